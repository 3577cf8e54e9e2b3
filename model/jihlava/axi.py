from dataclasses import dataclass, field

from .descriptor import RECORD_OFFSET

BEAT_BYTES = 16
MAX_BEATS = 16
BOUNDARY = 4096
FULL_STROBE = 0xFFFF

# IDs
DATA_READ_ID = 0
WRITE_ID = 0
DESCRIPTOR_READ_ID_BASE = 4


@dataclass
class Burst:
    address: int                        # 16-byte aligned
    beats: int
    first_strobe: int = FULL_STROBE
    last_strobe: int = FULL_STROBE
    id: int = 0
    data: list = field(default_factory=list)   # 16-byte beats, write bursts only

    @property
    def length(self):
        return self.beats - 1

    def strobe(self, beat):
        value = FULL_STROBE
        if beat == 0:
            value &= self.first_strobe
        if beat == self.beats - 1:
            value &= self.last_strobe
        return value

    @property
    def end(self):
        return self.address + self.beats * BEAT_BYTES


def run_strobes(address, length):
    first = (FULL_STROBE << (address % BEAT_BYTES)) & FULL_STROBE
    tail = (address + length) % BEAT_BYTES
    last = FULL_STROBE if tail == 0 else (1 << tail) - 1
    return first, last


def split_run(address, length, write, burst_id=0):
    # The interface fixes the limits of a burst but not where a run is cut.
    # This split cuts greedily at 16 beats or a 4 KiB boundary, whichever comes
    # first. A bench should hold the block to check_bursts, not to this split.
    if length <= 0:
        raise ValueError("empty run")
    start = address - address % BEAT_BYTES
    end = address + length
    first_strobe, last_strobe = run_strobes(address, length)
    bursts = []
    position = start
    while position < end:
        limit = min(position + MAX_BEATS * BEAT_BYTES,
                    (position // BOUNDARY + 1) * BOUNDARY)
        stop = min(limit, end + (-end) % BEAT_BYTES)
        burst = Burst(address=position, beats=(stop - position) // BEAT_BYTES, id=burst_id)
        if write:
            if position == start:
                burst.first_strobe = first_strobe
            if stop >= end:
                burst.last_strobe = last_strobe
        bursts.append(burst)
        position = stop
    return bursts


def check_bursts(bursts, address, length, write):
    """Problems found in the bursts of one run, or an empty list."""
    problems = []
    start = address - address % BEAT_BYTES
    end = address + length
    aligned_end = end + (-end) % BEAT_BYTES
    first_strobe, last_strobe = run_strobes(address, length)
    position = start
    for index, burst in enumerate(bursts):
        where = f"burst {index} at {burst.address:#x}"
        if burst.address % BEAT_BYTES:
            problems.append(f"{where}: not 16-byte aligned")
        if not 1 <= burst.beats <= MAX_BEATS:
            problems.append(f"{where}: {burst.beats} beats")
        if burst.address // BOUNDARY != (burst.end - 1) // BOUNDARY:
            problems.append(f"{where}: crosses a 4 KiB boundary")
        if burst.address != position:
            problems.append(f"{where}: expected {position:#x}")
        position = burst.end
        for beat in range(burst.beats):
            beat_address = burst.address + beat * BEAT_BYTES
            expected = FULL_STROBE
            if write and beat_address == start:
                expected &= first_strobe
            if write and beat_address == aligned_end - BEAT_BYTES:
                expected &= last_strobe
            if burst.strobe(beat) != expected:
                problems.append(f"{where}: beat {beat} strobe {burst.strobe(beat):#06x}, "
                                f"expected {expected:#06x}")
    if position != aligned_end:
        problems.append(f"bursts end at {position:#x}, run ends at {aligned_end:#x}")
    return problems


def write_bursts(address, data, burst_id=WRITE_ID):
    """Write bursts of one run, with their beats filled from data."""
    bursts = split_run(address, len(data), write=True, burst_id=burst_id)
    offset = address % BEAT_BYTES
    padded = bytes(offset) + bytes(data) + bytes((-(offset + len(data))) % BEAT_BYTES)
    index = 0
    for burst in bursts:
        burst.data = [padded[(index + beat) * BEAT_BYTES:(index + beat + 1) * BEAT_BYTES]
                      for beat in range(burst.beats)]
        index += burst.beats
    return bursts


def descriptor_fetch(address, channel, first_half_only=False):
    # A re-fetch for the NEXT of the last descriptor reads its first 16 bytes.
    beats = 1 if first_half_only else 2
    return Burst(address=address & ~0x1F, beats=beats, id=DESCRIPTOR_READ_ID_BASE + channel)


def record_write(descriptor_address, record_image):
    return Burst(address=(descriptor_address & ~0x1F) + RECORD_OFFSET, beats=1,
                 id=WRITE_ID, data=[bytes(record_image)])


class HostMemory:
    """Sparse byte-addressed host memory, zero where never written."""

    PAGE = 4096

    def __init__(self):
        self.pages = {}

    def _page(self, number):
        if number not in self.pages:
            self.pages[number] = bytearray(self.PAGE)
        return self.pages[number]

    def write(self, address, data):
        for index, byte in enumerate(data):
            position = address + index
            self._page(position // self.PAGE)[position % self.PAGE] = byte

    def read(self, address, length):
        out = bytearray(length)
        for index in range(length):
            position = address + index
            page = self.pages.get(position // self.PAGE)
            if page is not None:
                out[index] = page[position % self.PAGE]
        return bytes(out)

    def write_beat(self, address, data, strobe):
        for lane in range(BEAT_BYTES):
            if strobe >> lane & 1:
                self.write(address + lane, data[lane:lane + 1])

    def apply(self, burst):
        for beat, data in enumerate(burst.data):
            self.write_beat(burst.address + beat * BEAT_BYTES, data, burst.strobe(beat))

    def read_burst(self, burst):
        return [self.read(burst.address + beat * BEAT_BYTES, BEAT_BYTES)
                for beat in range(burst.beats)]
