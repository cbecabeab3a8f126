# Per-lane and per-transfer arithmetic

from .fixed import rnd, sat, clamp, logadd
from .tables import GAIN, SHRINK, RECIP, EXP8

LEVELS = (2, 4, 8, 16)
UNITS = (724, 324, 158, 79)


# Partition, forward half

def predict(previous, frequency, config):
    if previous is not None and frequency is not None:
        h_i = sat(rnd(config.w_time * previous[0] + config.w_freq * frequency[0], 8), 12)
        h_q = sat(rnd(config.w_time * previous[1] + config.w_freq * frequency[1], 8), 12)
        base = min(previous[2], frequency[2])
    elif previous is not None:
        h_i, h_q, base = previous
    elif frequency is not None:
        h_i, h_q, base = frequency
    else:
        return 0, 0, 255
    return h_i, h_q, logadd(base, config.q_log)


def matched_filter(h_i, h_q, y_i, y_q):
    mf_i = sat(rnd(h_i * y_i + h_q * y_q, 6), 20)
    mf_q = sat(rnd(h_i * y_q - h_q * y_i, 6), 20)
    power = (h_i * h_i + h_q * h_q) >> 4
    return mf_i, mf_q, power


# Partition, backward half

def error(h_i, h_q, y_i, y_q, x_i, x_q):
    g_i = h_i * x_i - h_q * x_q
    g_q = h_i * x_q + h_q * x_i
    e_i = sat(rnd((y_i << 6) - g_i, 6), 17)
    e_q = sat(rnd((y_q << 6) - g_q, 6), 17)
    power = min((1 << 20) - 1, (e_i * e_i + e_q * e_q) >> 8)
    return e_i, e_q, power


def data_update(h_i, h_q, l_pred, e_i, e_q, x_i, x_q, noise):
    distance = l_pred - noise
    gain = GAIN[clamp(distance, -64, 64) + 64]
    u_i = sat(rnd(e_i * x_i + e_q * x_q, 8), 18)
    u_q = sat(rnd(e_q * x_i - e_i * x_q, 8), 18)
    new_i = sat(h_i + rnd(gain * u_i, 12), 12)
    new_q = sat(h_q + rnd(gain * u_q, 12), 12)
    if distance < 0:
        l_new = max(0, l_pred - SHRINK[max(distance, -64) + 64])
    else:
        l_new = max(0, noise - SHRINK[64 - min(distance, 64)])
    return new_i, new_q, l_new


def pilot_update(y_i, y_q, x_i, x_q, noise):
    s_i = 1 if x_i > 0 else -1
    s_q = 1 if x_q > 0 else -1
    p_i = s_i * y_i + s_q * y_q
    p_q = s_i * y_q - s_q * y_i
    return sat(rnd(p_i, 3), 12), sat(rnd(p_q, 3), 12), max(0, noise - 8)


# Top level

def slice_axis(value, threshold, modulation):
    levels = LEVELS[modulation]
    count = sum(1 for j in range(1, levels) if value > (2 * j - levels) * threshold)
    level = 2 * count - (levels - 1)
    return (level * UNITS[modulation] + 2) >> 2


def slicer(sum_i, sum_q, power, modulation):
    threshold = (power * UNITS[modulation]) >> 10
    return slice_axis(sum_i, threshold, modulation), slice_axis(sum_q, threshold, modulation)


def normalize(sum_i, sum_q, power):
    if power == 0:
        return 0, 0
    lead = power.bit_length() - 1
    fraction = ((power << 7) >> lead) & 127
    reciprocal = RECIP[fraction]
    return (sat(rnd(sum_i * reciprocal, lead + 5), 14),
            sat(rnd(sum_q * reciprocal, lead + 5), 14))


def axis_functions(z, modulation):
    # F0 is z itself, and each further bit folds the axis about the next boundary.
    unit = UNITS[modulation]
    functions = [z]
    folded = abs(z)
    half = LEVELS[modulation] // 2
    while len(functions) < LEVELS[modulation].bit_length() - 1:
        functions.append(half * unit - folded)
        folded = abs(folded - half * unit)
        half //= 2
    return functions


def llrs(z_i, z_q, power, noise, modulation, shift):
    q, r = noise >> 3, noise & 7
    scale = (power * EXP8[r]) >> 8
    scale = (scale * UNITS[modulation]) >> 10
    values = [0] * 8
    for index, (f_i, f_q) in enumerate(zip(axis_functions(z_i, modulation),
                                           axis_functions(z_q, modulation))):
        values[2 * index] = clamp(rnd((f_i * scale) << shift, q), -127, 127)
        values[2 * index + 1] = clamp(rnd((f_q * scale) << shift, q), -127, 127)
    return values
