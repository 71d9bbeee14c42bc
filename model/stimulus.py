# Gastropod-RFI stimulus generator

"""Deterministic stimulus shared by the model and the testbench.

Every value is a pure function of its key, computed with 32-bit unsigned
arithmetic, so a stall or a skew on a link never changes what is sent.
The SystemVerilog package ``rfi_stimulus_pkg`` computes the same values
with functions of the same names (prefixed ``stim_``).

Hash
    ``mix(h)`` is the MurmurHash3 32-bit finalizer::

        h ^= h >> 16; h *= 0x85EBCA6B; h ^= h >> 13; h *= 0xC2B2AE35; h ^= h >> 16

    ``step(h, k) = mix(((h + 0x9E3779B9) mod 2^32) ^ k)`` and
    ``hash(seed, domain, k1, k2, k3)`` folds ``step`` over
    (seed, domain, k1, k2, k3) starting from h = 0.

Samples (domain 1)
    ``key = hash(seed, 1, partition, block, sample)`` where ``block`` is the
    position of the block in the partition's block list (from 0) and
    ``sample`` the position within the block. ``field(key, f) = step(key, f)``.

    Interferer, field 0: ``i_re = (h & 0xFF) % 9 - 4``,
    ``i_im = ((h >> 8) & 0xFF) % 9 - 4``.

    Reference, field 1: ``r = sat4(i + n)`` per part, where n is -1 for a
    nibble of 0, +1 for a nibble of 1 and 0 otherwise (real part from bits
    3:0, imaginary part from bits 7:4). Profile ``REF_ZERO`` sends r = 0.

    Antenna a, field 2 + a, coefficient index a::

        k_re = (c & 0xFF) % 13 - 6            k_im = ((c >> 8) & 0xFF) % 13 - 6
        a_re = sat4(((k_re*i_re - k_im*i_im + 4) >>> 3) + n_re)
        a_im = sat4(((k_re*i_im + k_im*i_re + 4) >>> 3) + n_im)

    with n from two bits (bits 1:0 real, 3:2 imaginary): -1 for 0, +1 for 1,
    else 0.

    Lane l, field 10 + l, coefficient index 8 + l::

        g_re = (c & 0xFFFF) % 401 - 200       g_im = ((c >> 16) & 0xFFFF) % 401 - 200
        n_re = (h & 0x3F) - 32                n_im = ((h >> 6) & 0x3F) - 32
        b_re = sat12(v*(g_re*i_re - g_im*i_im) + n_re)
        b_im = sat12(v*(g_re*i_im + g_im*i_re) + n_im)

    with v = -1 for profile ``BEAM_INVERT`` and +1 otherwise.

Coefficients (domain 2)
    ``c = hash(seed, 2, partition, channel, index)`` with the local channel,
    so every (partition, channel, antenna or lane) has its own fixed multiple
    of the interferer.

Visibilities (domain 3)
    ``h1 = hash(seed, 3, dump, channel, pair)`` and ``h2 = step(h1, 1)``, with
    ``dump`` the position of the dump in the case (from 0), the global channel
    and the pair index. Normal: ``re = (h1 & 0x1FFFFF) - 2^20``,
    ``im = (h2 & 0x1FFFFF) - 2^20``. Loud: ``re = -2^31 + (h1 & 0xF)``,
    ``im = 2^31 - 1 - (h2 & 0xF)``.

Pair order (domain 4)
    ``h = hash(seed, 4, dump, channel, 0)``, ``stride = STRIDES[h % 12]``,
    ``offset = (h >> 8) % 36``; position j of the channel carries pair
    ``(offset + j*stride) % 36``. Pair k counts (a, b) with a <= b in the
    order (0,0), (0,1) ... (0,7), (1,1) ... (7,7).

Block hash
    64-bit FNV-1a (offset 0xCBF29CE484222325, prime 0x100000001B3) over the
    3*LANES bytes of each cleaned sample's beam word, least significant byte
    first, for every sample from one ``bout_first`` to the next.
"""

import os
import re

import numpy as np

MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
GOLDEN = 0x9E3779B9

FNV_OFFSET = 0xCBF29CE484222325
FNV_PRIME = 0x100000001B3

DOMAIN_SAMPLE = 1
DOMAIN_COEFFICIENT = 2
DOMAIN_VISIBILITY = 3
DOMAIN_ORDER = 4

FIELD_INTERFERER = 0
FIELD_REFERENCE = 1
FIELD_ANTENNA = 2
FIELD_BEAM = 10

COEFFICIENT_BEAM = 8

PROFILE_NORMAL = 0
PROFILE_REF_ZERO = 1
PROFILE_BEAM_INVERT = 2

STRIDES = (1, 5, 7, 11, 13, 17, 19, 23, 25, 29, 31, 35)

ANTENNAS = 8
PAIRS = 36
BLOCK_SAMPLES = 256

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common", "rfi_pkg.sv")


def read_lanes(path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if found is None:
        raise RuntimeError("LANES not found in " + path)
    return int(found.group(1))


LANES = read_lanes()


# Hash core, for Python ints and numpy uint64 arrays alike
def mix(h):
    h = h ^ (h >> 16)
    h = (h * 0x85EBCA6B) & MASK32
    h = h ^ (h >> 13)
    h = (h * 0xC2B2AE35) & MASK32
    h = h ^ (h >> 16)
    return h


def step(h, k):
    return mix(((h + GOLDEN) & MASK32) ^ k)


def hash_key(seed, domain, k1, k2, k3):
    h = 0
    for k in (seed, domain, k1, k2, k3):
        h = step(h, k)
    return h


def _signed(x):
    if isinstance(x, np.ndarray):
        return x.astype(np.int64)
    return int(x)


def _clamp(x, low, high):
    if isinstance(x, np.ndarray):
        return np.clip(x, low, high)
    return min(max(x, low), high)


def sat4(x):
    return _clamp(x, -8, 7)


def sat12(x):
    return _clamp(x, -2048, 2047)


def _noise_nibble(u):
    return _signed(u == 1) - _signed(u == 0)


def sample_key(seed, partition, block, sample):
    return hash_key(seed, DOMAIN_SAMPLE, partition, block, sample)


def field(key, index):
    return step(key, index)


def coefficient(seed, partition, channel, index):
    return hash_key(seed, DOMAIN_COEFFICIENT, partition, channel, index)


# Sample fields
def interferer(key):
    h = field(key, FIELD_INTERFERER)
    i_re = _signed((h & 0xFF) % 9) - 4
    i_im = _signed(((h >> 8) & 0xFF) % 9) - 4
    return i_re, i_im


def reference(key, profile=PROFILE_NORMAL):
    i_re, i_im = interferer(key)
    h = field(key, FIELD_REFERENCE)
    r_re = sat4(i_re + _noise_nibble(h & 0xF))
    r_im = sat4(i_im + _noise_nibble((h >> 4) & 0xF))
    if profile == PROFILE_REF_ZERO:
        return r_re * 0, r_im * 0
    return r_re, r_im


def antenna_coefficient(seed, partition, channel, antenna):
    c = coefficient(seed, partition, channel, antenna)
    return (c & 0xFF) % 13 - 6, ((c >> 8) & 0xFF) % 13 - 6


def antenna(seed, partition, channel, key, index):
    k_re, k_im = antenna_coefficient(seed, partition, channel, index)
    i_re, i_im = interferer(key)
    h = field(key, FIELD_ANTENNA + index)
    n_re = _noise_nibble(h & 0x3)
    n_im = _noise_nibble((h >> 2) & 0x3)
    a_re = sat4(((k_re * i_re - k_im * i_im + 4) >> 3) + n_re)
    a_im = sat4(((k_re * i_im + k_im * i_re + 4) >> 3) + n_im)
    return a_re, a_im


def beam_coefficient(seed, partition, channel, lane):
    c = coefficient(seed, partition, channel, COEFFICIENT_BEAM + lane)
    return (c & 0xFFFF) % 401 - 200, ((c >> 16) & 0xFFFF) % 401 - 200


def beam(seed, partition, channel, key, lane, profile=PROFILE_NORMAL):
    g_re, g_im = beam_coefficient(seed, partition, channel, lane)
    i_re, i_im = interferer(key)
    h = field(key, FIELD_BEAM + lane)
    n_re = _signed(h & 0x3F) - 32
    n_im = _signed((h >> 6) & 0x3F) - 32
    sign = -1 if profile == PROFILE_BEAM_INVERT else 1
    b_re = sat12(sign * (g_re * i_re - g_im * i_im) + n_re)
    b_im = sat12(sign * (g_re * i_im + g_im * i_re) + n_im)
    return b_re, b_im


def block(seed, partition, channel, block_index, length=BLOCK_SAMPLES, profile=PROFILE_NORMAL):
    """Return the block's samples as int64 arrays.

    ``ant`` has shape (length, 8, 2), ``ref`` (length, 2) and ``beam``
    (length, LANES, 2), with the real part at index 0.
    """
    samples = np.arange(length, dtype=np.uint64)
    key = sample_key(seed, partition, block_index, samples)
    ref = np.stack(reference(key, profile), axis=-1)
    ant = np.stack([np.stack(antenna(seed, partition, channel, key, a), axis=-1) for a in range(ANTENNAS)], axis=1)
    lanes = np.stack([np.stack(beam(seed, partition, channel, key, l, profile), axis=-1) for l in range(LANES)], axis=1)
    return ant, ref, lanes


# Bus packing
def pack_complex(re, im, bits):
    mask = (1 << bits) - 1
    return (int(re) & mask) | ((int(im) & mask) << bits)


def pack_antennas(ant):
    word = 0
    for a in range(ANTENNAS):
        word |= pack_complex(ant[a][0], ant[a][1], 4) << (8 * a)
    return word


def pack_beam(lanes):
    word = 0
    for l in range(len(lanes)):
        word |= pack_complex(lanes[l][0], lanes[l][1], 12) << (24 * l)
    return word


def beam_words(lanes):
    """Pack an array of shape (samples, LANES, 2) into beam words (Python ints)."""
    parts = (np.asarray(lanes, dtype=np.int64) & 0xFFF).astype(np.uint64)
    words = np.zeros(parts.shape[0], dtype=np.uint64)
    for l in range(parts.shape[1]):
        words |= (parts[:, l, 0] | (parts[:, l, 1] << np.uint64(12))) << np.uint64(24 * l)
    return [int(w) for w in words]


# Visibilities
def visibility(seed, dump, channel, pair, loud=False):
    h1 = hash_key(seed, DOMAIN_VISIBILITY, dump, channel, pair)
    h2 = step(h1, 1)
    if loud:
        return -(1 << 31) + (h1 & 0xF), (1 << 31) - 1 - (h2 & 0xF)
    return (h1 & 0x1FFFFF) - (1 << 20), (h2 & 0x1FFFFF) - (1 << 20)


def pack_visibility(re, im):
    return (re & MASK32) | ((im & MASK32) << 32)


def pair_at(seed, dump, channel, position):
    h = hash_key(seed, DOMAIN_ORDER, dump, channel, 0)
    stride = STRIDES[h % len(STRIDES)]
    offset = (h >> 8) % PAIRS
    return (offset + position * stride) % PAIRS


def pair_antennas(pair):
    a = 0
    while pair >= ANTENNAS - a:
        pair -= ANTENNAS - a
        a += 1
    return a, a + pair


# Cleaned-beam block hash
def fnv_beam(h, word, lanes=LANES):
    for i in range(3 * lanes):
        h ^= (word >> (8 * i)) & 0xFF
        h = (h * FNV_PRIME) & MASK64
    return h


def block_hash(words, lanes=LANES):
    h = FNV_OFFSET
    for word in words:
        h = fnv_beam(h, word, lanes)
    return h
