from dataclasses import dataclass

from . import axi
from .codec import ParityCodec
from .codeword import (CODEWORD_BEATS, PAGE_CODEWORDS, PAGE_USER_BYTES, USER_BYTES,
                       beats_to_bytes, bytes_to_beats, crc_matches, host_codeword,
                       split_host_codeword)
from .descriptor import read_code
from .randomizer import scramble

CODEWORD_NAND_BYTES = CODEWORD_BEATS * 8


def check_host_range(host):
    if host < 0 or host + PAGE_USER_BYTES - 1 > (1 << 64) - 1:
        raise ValueError("HOST plus 14,335 wraps past 2^64 - 1")


# PAGE PROGRAM

def program_codeword(user_bytes, row, codeword, codec):
    """NAND beats of one program codeword, as the PHY gets them in DIN words."""
    encoded = codec.encode(host_codeword(user_bytes))
    return scramble(encoded, row, codeword)


def program_image(page_user_bytes, row, codec=None):
    codec = codec or ParityCodec()
    if len(page_user_bytes) != PAGE_USER_BYTES:
        raise ValueError(f"a page carries {PAGE_USER_BYTES} user bytes")
    image = bytearray()
    for codeword in range(PAGE_CODEWORDS):
        user = page_user_bytes[codeword * USER_BYTES:(codeword + 1) * USER_BYTES]
        image += beats_to_bytes(program_codeword(user, row, codeword, codec))
    return bytes(image)


def program_page(memory, host, row, codec=None):
    """Expected NAND page image of a page program from host memory."""
    check_host_range(host)
    return program_image(memory.read(host, PAGE_USER_BYTES), row, codec)


def program_read_bursts(host):
    """AXI read bursts of a page program, codeword by codeword."""
    check_host_range(host)
    return [axi.split_run(host + codeword * USER_BYTES, USER_BYTES, write=False,
                          burst_id=axi.DATA_READ_ID)
            for codeword in range(PAGE_CODEWORDS)]


# PAGE READ

@dataclass
class ReadResult:
    user_bytes: bytes                   # the 14,336 bytes written to HOST
    crc_mask: int
    uncorrectable_mask: int

    @property
    def code(self):
        return read_code(self.crc_mask, self.uncorrectable_mask)


def codeword_beats(image, codeword):
    start = codeword * CODEWORD_NAND_BYTES
    return bytes_to_beats(image[start:start + CODEWORD_NAND_BYTES])


def decode_stream(image, row, codeword):
    """The 256 beats that go to the codec in decode mode."""
    return scramble(codeword_beats(image, codeword), row, codeword)


def read_image(image, row, codec=None):
    """Host bytes and masks of a page read of the given NAND page image."""
    codec = codec or ParityCodec()
    if len(image) != PAGE_CODEWORDS * CODEWORD_NAND_BYTES:
        raise ValueError("a page image is 16 KiB")
    user = bytearray()
    crc_mask = 0
    uncorrectable_mask = 0
    for codeword in range(PAGE_CODEWORDS):
        host_beats, uncorrectable = codec.decode(decode_stream(image, row, codeword))
        user += split_host_codeword(host_beats)[0]
        if uncorrectable:
            uncorrectable_mask |= 1 << codeword
        if not crc_matches(host_beats):
            crc_mask |= 1 << codeword
    return ReadResult(bytes(user), crc_mask, uncorrectable_mask)


def read_write_bursts(result, host):
    """AXI write bursts of a page read, codeword by codeword, with data."""
    check_host_range(host)
    return [axi.write_bursts(host + codeword * USER_BYTES,
                             result.user_bytes[codeword * USER_BYTES:(codeword + 1) * USER_BYTES])
            for codeword in range(PAGE_CODEWORDS)]


def read_page(memory, image, host, row, codec=None):
    """Run a page read into host memory through its write bursts."""
    result = read_image(image, row, codec)
    for bursts in read_write_bursts(result, host):
        for burst in bursts:
            memory.apply(burst)
    return result
