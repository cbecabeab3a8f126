# PUSCH DMRS reference

from functools import lru_cache

GOLD_OFFSET = 1600

# Largest element index is 6 * 511 + 198 * 7 + 197, two bits each.
SEQUENCE_LENGTH = 2 * 4650


def c_init(slot, symbol, n_id, n_scid):
    return ((1 << 17) * (14 * slot + symbol + 1) * (2 * n_id + 1)
            + 2 * n_id + n_scid) % (1 << 31)


@lru_cache(maxsize=64)
def gold_sequence(seed, length=SEQUENCE_LENGTH):
    total = GOLD_OFFSET + length
    x1 = [1] + [0] * 30 + [0] * total
    x2 = [(seed >> i) & 1 for i in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2
    return tuple((x1[n + GOLD_OFFSET] + x2[n + GOLD_OFFSET]) % 2 for n in range(length))


def element_index(crb, segment, visit, lanes=2):
    # Element k/2 of the even subcarrier k of the transfer's lane 0. At one lane a segment
    # holds 198 subcarriers and only even visits are on even subcarriers.
    if lanes == 1:
        return 6 * crb + 99 * (segment % 16) + visit // 2
    return 6 * crb + 198 * (segment % 8) + visit


def pilot_decision(sequence, m):
    # Lane-0 decision code, LSB 2^-8, 3 dB above the QPSK reference
    x_i = 256 * (1 - 2 * sequence[2 * m])
    x_q = 256 * (1 - 2 * sequence[2 * m + 1])
    return x_i, x_q
