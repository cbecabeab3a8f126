# Fixed-point helpers


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def logadd(a, b):
    distance = abs(a - b)
    step = 8 >> (distance >> 3) if distance < 32 else 0
    return min(255, max(a, b) + step)


def log8(energy):
    if energy <= 0:
        return 0
    lead = energy.bit_length() - 1
    mantissa = ((energy << 3) >> lead) & 7
    return 8 * lead + mantissa


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)
