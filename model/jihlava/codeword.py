from .crc import crc32

BEAT_BYTES = 8
CODEWORD_BEATS = 256
USER_BEATS = 224
USER_BYTES = USER_BEATS * BEAT_BYTES    # 1,792
HOST_BEATS = USER_BEATS + 1             # user data and the CRC beat
PARITY_BEATS = CODEWORD_BEATS - HOST_BEATS
CRC_BEAT = USER_BEATS
PAGE_CODEWORDS = 8
PAGE_USER_BYTES = PAGE_CODEWORDS * USER_BYTES   # 14,336
PAGE_NAND_BYTES = PAGE_CODEWORDS * CODEWORD_BEATS * BEAT_BYTES  # 16,384

# beats to and from the codec, by mode
ENCODE = 0
DECODE = 1
BEATS_TO_CODEC = {ENCODE: HOST_BEATS, DECODE: CODEWORD_BEATS}
BEATS_FROM_CODEC = {ENCODE: CODEWORD_BEATS, DECODE: HOST_BEATS}


def bytes_to_beats(data):
    if len(data) % BEAT_BYTES:
        raise ValueError("data is not a whole number of beats")
    return [int.from_bytes(data[i:i + BEAT_BYTES], "little")
            for i in range(0, len(data), BEAT_BYTES)]


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


def host_codeword(user_bytes):
    """The 225 beats of a program codeword on codec_tx."""
    if len(user_bytes) != USER_BYTES:
        raise ValueError(f"a codeword carries {USER_BYTES} user bytes")
    return bytes_to_beats(user_bytes) + [crc32(user_bytes)]


def split_host_codeword(beats):
    """User bytes and the received CRC of the 225 beats of a decoded codeword."""
    if len(beats) != HOST_BEATS:
        raise ValueError(f"a decoded codeword has {HOST_BEATS} beats")
    user_bytes = beats_to_bytes(beats[:USER_BEATS])
    return user_bytes, beats[CRC_BEAT] & 0xFFFFFFFF


def crc_matches(beats):
    # Only bits 31:0 of the CRC beat are compared. Bits 63:32 are zero when
    # written and carry no check of their own.
    user_bytes, received = split_host_codeword(beats)
    return crc32(user_bytes) == received


def page_codeword_user_bytes(page_user_bytes, codeword):
    start = codeword * USER_BYTES
    return page_user_bytes[start:start + USER_BYTES]
