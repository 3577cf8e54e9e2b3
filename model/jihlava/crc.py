POLYNOMIAL = 0xEDB88320                 # IEEE 802.3, reflected
INITIAL = 0xFFFFFFFF


def _make_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ POLYNOMIAL
            else:
                value >>= 1
        table.append(value)
    return table


TABLE = _make_table()


def crc32_update(state, data):
    for byte in data:
        state = (state >> 8) ^ TABLE[(state ^ byte) & 0xFF]
    return state


def crc32(data):
    return crc32_update(INITIAL, data) ^ 0xFFFFFFFF
