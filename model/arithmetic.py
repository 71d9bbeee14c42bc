# Gastropod-RFI datapath arithmetic

"""Bit-exact arithmetic of the specification, section Arithmetic.

Scalar functions take Python ints. The per-block functions take the int64
arrays that ``stimulus.block`` returns.
"""

import numpy as np


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    return min(max(x, -high - 1), high)


def shift(x, t):
    if t >= 0:
        return x << t
    return (x + (1 << (-t - 1))) >> -t


# Correlator block sums
def block_sums(ant, ref, beam):
    """Return (antenna sums (8, 2), rounded lane sums (LANES, 2), power)."""
    r_re = ref[:, 0][:, None]
    r_im = ref[:, 1][:, None]
    a_re = ant[:, :, 0]
    a_im = ant[:, :, 1]
    b_re = beam[:, :, 0]
    b_im = beam[:, :, 1]
    x_re = (a_re * r_re + a_im * r_im).sum(axis=0)
    x_im = (a_im * r_re - a_re * r_im).sum(axis=0)
    y_re = (b_re * r_re + b_im * r_im).sum(axis=0)
    y_im = (b_im * r_re - b_re * r_im).sum(axis=0)
    power = int((ref[:, 0] * ref[:, 0] + ref[:, 1] * ref[:, 1]).sum())
    assert np.all(np.abs(x_re) < (1 << 16)) and np.all(np.abs(x_im) < (1 << 16)), "antenna sum exceeds 17 bits"
    assert np.all(np.abs(y_re) < (1 << 24)) and np.all(np.abs(y_im) < (1 << 24)), "lane sum exceeds 25 bits"
    assert 0 <= power < (1 << 16), "power sum exceeds 16 bits"
    antennas = np.stack([x_re, x_im], axis=-1)
    lanes = np.stack([(y_re + 128) >> 8, (y_im + 128) >> 8], axis=-1)
    return antennas, lanes, power


# Reciprocal
def reciprocal(power):
    """Return (word, e, R) for an integrated reference power."""
    if power == 0:
        return 0, 0, 0
    e = power.bit_length() - 1
    r = min((1 << (16 + e)) // power, 65535)
    word = (1 << 31) | (e << 26) | r
    return word, e, r


def reciprocal_fields(word):
    return (word >> 31) & 1, (word >> 26) & 0x1F, word & 0xFFFF


# Normalization
def normalize(re, im):
    for s in range(17):
        m_re = re >> s
        m_im = im >> s
        if -32768 <= m_re <= 32767 and -32768 <= m_im <= 32767:
            return m_re, m_im, s
    raise ValueError("value exceeds 32 bits")


# Gains
def gain(y_re, y_im, word):
    """Return (G_re, G_im) for an integrated lane cross-power and a reciprocal word."""
    nonzero, e, r = reciprocal_fields(word)
    if not nonzero:
        return 0, 0
    m_re, m_im, s = normalize(y_re, y_im)
    t = s - 2 - e
    return sat(shift(m_re * r, t), 16), sat(shift(m_im * r, t), 16)


def gain_words(gains):
    """Pack per-lane gains [(re, im), ...] into the SRAM 3 words of one channel."""
    words = []
    for w in range((len(gains) + 1) // 2):
        word = 0
        for half in range(2):
            lane = 2 * w + half
            if lane < len(gains):
                g_re, g_im = gains[lane]
                word |= ((g_re & 0xFFFF) | ((g_im & 0xFFFF) << 16)) << (32 * half)
        words.append(word)
    return words


# Canceller
def clean(beam, ref, gains):
    """Return (cleaned lanes, saturation count) for one block."""
    g = np.asarray(gains, dtype=np.int64).reshape(-1, 2)
    r_re = ref[:, 0][:, None]
    r_im = ref[:, 1][:, None]
    g_re = g[:, 0][None, :]
    g_im = g[:, 1][None, :]
    c_re = beam[:, :, 0] - ((g_re * r_re - g_im * r_im + 32) >> 6)
    c_im = beam[:, :, 1] - ((g_re * r_im + g_im * r_re + 32) >> 6)
    cleaned = np.stack([np.clip(c_re, -2048, 2047), np.clip(c_im, -2048, 2047)], axis=-1)
    saturated = int(np.count_nonzero((cleaned != np.stack([c_re, c_im], axis=-1)).any(axis=-1).any(axis=-1)))
    return cleaned, saturated


# Visibility correction
def correction(x_a, x_b, word):
    """Return (C_re, C_im), the correction of a pair before the subtraction."""
    nonzero, e, r = reciprocal_fields(word)
    if not nonzero:
        return 0, 0
    ma_re, ma_im, sa = normalize(*x_a)
    mb_re, mb_im, sb = normalize(*x_b)
    q_re = ma_re * mb_re + ma_im * mb_im
    q_im = ma_im * mb_re - ma_re * mb_im
    t = sa + sb - 16 - e
    return shift(q_re * r, t), shift(q_im * r, t)


def correct(v, x_a, x_b, word):
    """Return ((out_re, out_im), saturated) for one visibility."""
    c_re, c_im = correction(x_a, x_b, word)
    d_re = v[0] - c_re
    d_im = v[1] - c_im
    out = (sat(d_re, 32), sat(d_im, 32))
    return out, out != (d_re, d_im)
