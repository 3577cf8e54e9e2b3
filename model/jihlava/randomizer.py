MASK64 = (1 << 64) - 1
SEED_BASE = 0x9E3779B97F4A7C15
ROW_MASK = (1 << 24) - 1


def seed(row, codeword):
    return SEED_BASE ^ ((row & ROW_MASK) << 3) ^ codeword


def step(state):
    state ^= (state << 13) & MASK64
    state ^= state >> 7
    state ^= (state << 17) & MASK64
    return state


def key_stream(row, codeword, beats=256):
    # Beat 0 takes the state after one step, never the seed itself.
    state = seed(row, codeword)
    keys = []
    for _ in range(beats):
        state = step(state)
        keys.append(state)
    return keys


def scramble(beats, row, codeword):
    keys = key_stream(row, codeword, len(beats))
    return [beat ^ key for beat, key in zip(beats, keys)]
