import random
import sys
import zlib
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from jihlava import axi, codeword, descriptor, page, phy, randomizer  # noqa: E402
from jihlava.codec import ParityCodec  # noqa: E402
from jihlava.crc import crc32  # noqa: E402

MASK64 = (1 << 64) - 1


def random_bytes(generator, length):
    return bytes(generator.getrandbits(8) for _ in range(length))


# CRC-32

def test_crc32_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc32_against_zlib():
    generator = random.Random(1)
    for length in (0, 1, 7, 8, 1792):
        data = random_bytes(generator, length)
        assert crc32(data) == zlib.crc32(data)


# RANDOMIZER

def test_randomizer_first_words_row0_codeword0():
    state = 0x9E3779B97F4A7C15
    expected = []
    for _ in range(4):
        state = state ^ ((state << 13) & MASK64)
        state = state ^ (state >> 7)
        state = state ^ ((state << 17) & MASK64)
        expected.append(state)
    assert randomizer.key_stream(0, 0, 4) == expected


def test_randomizer_seed_of_row_and_codeword():
    assert randomizer.seed(0x123456, 5) == 0x9E3779B97F4A7C15 ^ (0x123456 << 3) ^ 5
    assert randomizer.seed(0x1123456, 0) == randomizer.seed(0x123456, 0)


def test_randomizer_streams_differ_and_invert():
    beats = list(range(256))
    assert randomizer.key_stream(7, 0) != randomizer.key_stream(7, 1)
    assert randomizer.scramble(randomizer.scramble(beats, 7, 3), 7, 3) == beats


# CODEWORD FORMAT

def test_host_codeword_layout():
    user = bytes(range(256)) * 7
    beats = codeword.host_codeword(user)
    assert len(beats) == 225
    assert beats[0] == int.from_bytes(user[0:8], "little")
    assert beats[0] & 0xFF == user[0]
    assert beats[223] >> 56 == user[1791]
    assert beats[224] == crc32(user)
    assert beats[224] >> 32 == 0


def test_codec_beat_counts():
    assert codeword.BEATS_TO_CODEC == {0: 225, 1: 256}
    assert codeword.BEATS_FROM_CODEC == {0: 256, 1: 225}
    codec = ParityCodec()
    host_beats = codeword.host_codeword(bytes(1792))
    encoded = codec.encode(host_beats)
    assert len(encoded) == 256 and encoded[:225] == host_beats
    decoded, uncorrectable = codec.decode(encoded)
    assert len(decoded) == 225 and not uncorrectable


# DESCRIPTORS AND RECORDS

def test_descriptor_image():
    entry = descriptor.Descriptor(next=0x1_2345_6789_ABC0, host=0xFFFF_0000_0000_0003,
                                  opcode=descriptor.OP_PROGRAM, ce=3, irq=True, row=0xABCDEF)
    image = entry.encode()
    assert len(image) == 32
    assert image[0x10] == 0x32 and image[0x11] == 0x01
    assert image[0x14:0x18] == bytes([0xEF, 0xCD, 0xAB, 0x00])
    assert image[0x18:0x20] == bytes(8)
    assert descriptor.Descriptor.decode(image) == entry


def test_descriptor_ignores_low_next_bits():
    image = bytearray(descriptor.Descriptor(next=0x1000).encode())
    image[0] |= 0x1F
    assert descriptor.Descriptor.decode(bytes(image)).next == 0x1000


def test_record_image():
    record = descriptor.CompletionRecord(code=descriptor.CODE_UNCORRECTABLE, seq=0x1234,
                                         crc_mask=0x81, uncorrectable_mask=0x02, row=0x00BEEF)
    image = record.encode()
    assert image == bytes([0x30, 0x80, 0x34, 0x12, 0x81, 0x02, 0x00, 0x00,
                           0xEF, 0xBE, 0x00, 0x00, 0x00, 0x00, 0x00, 0x00])
    assert descriptor.CompletionRecord.decode(image) == record
    placed = descriptor.apply_record(bytes(range(32)), record)
    assert placed[:16] == bytes(range(16)) and placed[16:] == image


def test_read_code_priority():
    assert descriptor.read_code(0, 0) == descriptor.CODE_OK
    assert descriptor.read_code(0x04, 0) == descriptor.CODE_CRC
    assert descriptor.read_code(0x04, 0x10) == descriptor.CODE_UNCORRECTABLE


# AXI BURSTS

@pytest.mark.parametrize("address", [0x1000, 0x1001, 0x100F, 0x0FF0, 0x0FF7, 0x0E80, 0x2B79])
@pytest.mark.parametrize("write", [False, True])
def test_burst_split_is_legal(address, write):
    bursts = axi.split_run(address, 1792, write)
    assert axi.check_bursts(bursts, address, 1792, write) == []
    assert all(burst.beats <= 16 for burst in bursts)
    assert sum(burst.beats for burst in bursts) == (112 if address % 16 == 0 else 113)


def test_burst_split_at_4k():
    bursts = axi.split_run(0x0FF0, 1792, write=False)
    assert bursts[0].address == 0x0FF0 and bursts[0].beats == 1
    assert bursts[1].address == 0x1000


def test_write_strobes():
    bursts = axi.split_run(0x1003, 1792, write=True)
    assert bursts[0].strobe(0) == 0xFFF8
    assert bursts[0].strobe(1) == 0xFFFF
    # 0x1003 + 1792 = 0x1703, so the last beat has bytes 0 to 2
    assert bursts[-1].strobe(bursts[-1].beats - 1) == 0x0007
    reads = axi.split_run(0x1003, 1792, write=False)
    assert all(burst.strobe(beat) == 0xFFFF for burst in reads for beat in range(burst.beats))


def test_check_bursts_finds_faults():
    bursts = [axi.Burst(address=0x0F80, beats=16)] + axi.split_run(0x1080, 1792 - 256, False)
    problems = axi.check_bursts(bursts, 0x0F80, 1792, write=False)
    assert any("4 KiB" in problem for problem in problems)
    bursts = axi.split_run(0x2001, 1792, write=True)
    bursts[0].first_strobe = 0xFFFF
    assert axi.check_bursts(bursts, 0x2001, 1792, write=True)


def test_descriptor_and_record_bursts():
    fetch = axi.descriptor_fetch(0x4020, channel=2)
    assert (fetch.address, fetch.beats, fetch.id) == (0x4020, 2, 6)
    assert axi.descriptor_fetch(0x4020, 2, first_half_only=True).beats == 1
    write = axi.record_write(0x4020, bytes(16))
    assert (write.address, write.beats, write.id, write.strobe(0)) == (0x4030, 1, 0, 0xFFFF)


# PAGE PROGRAM AND READ

def test_program_round_trip():
    generator = random.Random(7)
    memory = axi.HostMemory()
    source = 0x7_0000_0FF5
    user = random_bytes(generator, 14336)
    memory.write(source, user)
    row = 0x02A1C3

    image = page.program_page(memory, source, row)
    assert len(image) == 16384

    # the CRC beat of codeword 5, found again through the randomizer
    keys = randomizer.key_stream(row, 5)
    crc_beat = int.from_bytes(image[5 * 2048 + 224 * 8:5 * 2048 + 225 * 8], "little")
    assert crc_beat ^ keys[224] == crc32(user[5 * 1792:6 * 1792])

    destination = 0x9_0000_0003
    memory.write(destination - 16, b"\xA5" * 16)
    memory.write(destination + 14336, b"\x5A" * 16)
    result = page.read_page(memory, image, destination, row)
    assert (result.crc_mask, result.uncorrectable_mask, result.code) == (0, 0, 0)
    assert memory.read(destination, 14336) == user
    assert memory.read(destination - 16, 16) == b"\xA5" * 16
    assert memory.read(destination + 14336, 16) == b"\x5A" * 16


def test_program_read_bursts_cover_the_page():
    source = 0x3_0000_0777
    for index, bursts in enumerate(page.program_read_bursts(source)):
        start = source + index * 1792
        assert axi.check_bursts(bursts, start, 1792, write=False) == []
        assert all(burst.id == 0 for burst in bursts)


def test_read_of_wrong_row_is_uncorrectable():
    user = random_bytes(random.Random(3), 14336)
    image = page.program_image(user, row=10)
    result = page.read_image(image, row=11)
    assert result.uncorrectable_mask == 0xFF
    assert result.code == descriptor.CODE_UNCORRECTABLE


def test_read_crc_error_alone():
    # A codec that returns parity-consistent but wrong data gives CRC error.
    user = random_bytes(random.Random(4), 14336)
    row = 0x000100
    image = bytearray(page.program_image(user, row))
    codec = ParityCodec()
    host_beats = codeword.host_codeword(user[3 * 1792:4 * 1792])
    host_beats[17] ^= 1 << 40
    bad = randomizer.scramble(codec.encode(host_beats), row, 3)
    image[3 * 2048:4 * 2048] = codeword.beats_to_bytes(bad)
    result = page.read_image(bytes(image), row)
    assert (result.crc_mask, result.uncorrectable_mask) == (0x08, 0)
    assert result.code == descriptor.CODE_CRC
    assert result.user_bytes[3 * 1792 + 17 * 8 + 5] == user[3 * 1792 + 17 * 8 + 5] ^ 1


def test_host_range_must_not_wrap():
    with pytest.raises(ValueError):
        page.program_read_bursts((1 << 64) - 14335)
    page.program_read_bursts((1 << 64) - 14336)


# PHY WORD SEQUENCES

def test_program_sequence():
    row = 0x0A0B0C
    image = page.program_image(bytes(14336), row)
    items = phy.page_program(row, image)
    words = phy.tx_words(items)
    assert words[:6] == [phy.Word(phy.CMD, 0x80), phy.Word(phy.ADDR, 0), phy.Word(phy.ADDR, 0),
                         phy.Word(phy.ADDR, 0x0C), phy.Word(phy.ADDR, 0x0B),
                         phy.Word(phy.ADDR, 0x0A)]
    assert items[6] == phy.Wait("tADL")
    data = [word for word in words if word.kind == phy.DIN]
    assert len(data) == 2048
    assert [index for index, word in enumerate(data) if word.last] == list(range(255, 2048, 256))
    assert codeword.beats_to_bytes([word.data for word in data]) == image
    assert items[-7:] == [phy.Word(phy.CMD, 0x10), phy.Wait("tWB"), phy.WaitReady(),
                          phy.Word(phy.CMD, 0x70), phy.Wait("tWHR"), phy.Word(phy.DOUT, 1),
                          phy.Receive(1)]


def test_read_sequence():
    items = phy.page_read(0x000001)
    assert items[:9] == [phy.Word(phy.CMD, 0x00), phy.Word(phy.ADDR, 0), phy.Word(phy.ADDR, 0),
                         phy.Word(phy.ADDR, 1), phy.Word(phy.ADDR, 0), phy.Word(phy.ADDR, 0),
                         phy.Word(phy.CMD, 0x30), phy.Wait("tWB"), phy.WaitReady()]
    assert items[9] == phy.Wait("tRR")
    assert items[10:] == [phy.Word(phy.DOUT, 256), phy.Receive(256)] * 8


def test_erase_sequence_with_busy_status():
    items = phy.block_erase(0x123456, busy_polls=1)
    assert items[:5] == [phy.Word(phy.CMD, 0x60), phy.Word(phy.ADDR, 0x56),
                         phy.Word(phy.ADDR, 0x34), phy.Word(phy.ADDR, 0x12),
                         phy.Word(phy.CMD, 0xD0)]
    poll = [phy.Word(phy.CMD, 0x70), phy.Wait("tWHR"), phy.Word(phy.DOUT, 1), phy.Receive(1)]
    assert items[5:] == [phy.Wait("tWB"), phy.WaitReady()] + poll * 2


def test_status_and_timing():
    assert phy.status_accepted(0x40) and not phy.status_accepted(0x01)
    assert phy.status_failed(0x41) and not phy.status_failed(0x40)
    timing = phy.Timing.from_register(phy.TIMING_RESET)
    assert timing == phy.Timing(4, 4, 4, 4)
    timing = phy.Timing.from_register(0x01020304)
    assert (timing.cycles(phy.Wait("tWB")), timing.cycles(phy.Wait("tRR"))) == (4, 1)
