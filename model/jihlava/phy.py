from dataclasses import dataclass

from .codeword import CODEWORD_BEATS, PAGE_CODEWORDS, bytes_to_beats

# word kinds
CMD = 0
ADDR = 1
DIN = 2
DOUT = 3

# status word bits
STATUS_FAIL = 1 << 0
STATUS_READY = 1 << 6

TIMING_RESET = 0x04040404


@dataclass(frozen=True)
class Word:
    kind: int
    data: int
    last: bool = False


@dataclass(frozen=True)
class Wait:
    name: str                           # tWB, tADL, tWHR or tRR


@dataclass(frozen=True)
class WaitReady:
    pass                                # rb_n of the chip enable high


@dataclass(frozen=True)
class Receive:
    words: int                          # words on rx, rx_last on the last


@dataclass(frozen=True)
class Timing:
    twb: int = 4
    tadl: int = 4
    twhr: int = 4
    trr: int = 4

    @classmethod
    def from_register(cls, value):
        return cls(value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF, (value >> 24) & 0xFF)

    def cycles(self, wait):
        """clk_q cycles with tx_valid low for a wait item."""
        return {"tWB": self.twb, "tADL": self.tadl, "tWHR": self.twhr, "tRR": self.trr}[wait.name]


def address_words(row, column=True):
    row_bytes = [row & 0xFF, (row >> 8) & 0xFF, (row >> 16) & 0xFF]
    column_bytes = [0, 0] if column else []
    return [Word(ADDR, value) for value in column_bytes + row_bytes]


def status_poll(busy_polls=0):
    # The block reads the status again for every word without RDY.
    items = []
    for _ in range(busy_polls + 1):
        items += [Word(CMD, 0x70), Wait("tWHR"), Word(DOUT, 1), Receive(1)]
    return items


def status_accepted(status_word):
    return bool(status_word & STATUS_READY)


def status_failed(status_word):
    return bool(status_word & STATUS_FAIL)


def page_read(row):
    items = [Word(CMD, 0x00)] + address_words(row) + [Word(CMD, 0x30), Wait("tWB"), WaitReady(),
                                                      Wait("tRR")]
    for _ in range(PAGE_CODEWORDS):
        items += [Word(DOUT, CODEWORD_BEATS), Receive(CODEWORD_BEATS)]
    return items


def page_program(row, image, busy_polls=0):
    items = [Word(CMD, 0x80)] + address_words(row) + [Wait("tADL")]
    beats = bytes_to_beats(image)
    for codeword in range(PAGE_CODEWORDS):
        for beat in range(CODEWORD_BEATS):
            data = beats[codeword * CODEWORD_BEATS + beat]
            items.append(Word(DIN, data, last=beat == CODEWORD_BEATS - 1))
    items += [Word(CMD, 0x10), Wait("tWB"), WaitReady()] + status_poll(busy_polls)
    return items


def block_erase(row, busy_polls=0):
    items = [Word(CMD, 0x60)] + address_words(row, column=False) + [Word(CMD, 0xD0), Wait("tWB"),
                                                                    WaitReady()]
    return items + status_poll(busy_polls)


def tx_words(items):
    return [item for item in items if isinstance(item, Word)]
