"""Bit-exact model of the SSB FFT unit: derotation, FFT, bins, SSS and DMRS metrics, quality, storage rule and PBCH
stream.

The arithmetic is the one that the design specification gives for the FFT unit (SSB capture and FFT, sections
Derotation, FFT, Bins, SSS search, DMRS search and Results), in integers throughout.
"""

import functools
import math
import zlib

import numpy as np

import sequences as nr

FFT_SIZE = 256
STAGES = 8
SYMBOL_STRIDE = 274
SYMBOL_FIRST = 8
PHASE_BITS = 20
UNITY = 16384
BIN_SCALE = 2048
SSS_GROUP = 8
DMRS_GROUP = 4
QUALITY_MAX = 0xFFFF
STORE_RATIO_RESET = 1
PBCH_WORDS = 576


# Twiddle table and complex product

def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


@functools.lru_cache(maxsize=None)
def twiddle_table():
    """W(a) = (round(16384 cos(2 pi a / 256)), round(-16384 sin(2 pi a / 256))) as two integer arrays."""
    angles = 2 * math.pi * np.arange(FFT_SIZE) / FFT_SIZE
    real = np.array([round_half_away(UNITY * math.cos(a)) for a in angles], dtype=np.int64)
    imag = np.array([round_half_away(-UNITY * math.sin(a)) for a in angles], dtype=np.int64)
    return real, imag


def product(a, b, c, d):
    """(A + jB)(C + jD) / 16384, each part rounded half up, as in every multiplier use of the engine."""
    return (a * c - b * d + UNITY // 2) >> 14, (a * d + b * c + UNITY // 2) >> 14


def wrap16(value):
    return ((value + 0x8000) & 0xFFFF) - 0x8000


# Derotation and FFT

def rotation_step(f_idx, offsets, slow):
    """Phase step per sample in units of 2^-20 cycle, s7 at 7.68 Msps and 2 s7 at 3.84 Msps."""
    offset = -15000 + f_idx * (30000 // (offsets - 1))
    magnitude = (512 * abs(offset) + 1875) // 3750
    step = -magnitude if offset < 0 else magnitude
    return 2 * step if slow else step


@functools.lru_cache(maxsize=None)
def bit_reversed():
    return np.array([int(f"{m:08b}"[::-1], 2) for m in range(FFT_SIZE)])


def transform_symbol(window, symbol, step):
    """Bins of one symbol: (real, imag) arrays of shape (256, 4), word k of the working store holding bin k.

    window is the capture window as an int array (1280, 4, 2) of 8-bit I and Q.
    """
    w_real, w_imag = twiddle_table()
    n = SYMBOL_FIRST + SYMBOL_STRIDE * symbol + np.arange(FFT_SIZE)
    phase = (n * step + (1 << 11)) % (1 << PHASE_BITS)
    angle = phase >> 12
    samples = window[n]
    rotated_real, rotated_imag = product(128 * samples[:, :, 0], 128 * samples[:, :, 1],
                                         w_real[angle][:, None], w_imag[angle][:, None])
    real = np.zeros((FFT_SIZE, 4), dtype=np.int64)
    imag = np.zeros((FFT_SIZE, 4), dtype=np.int64)
    real[bit_reversed()] = wrap16(rotated_real)
    imag[bit_reversed()] = wrap16(rotated_imag)

    butterflies = np.arange(FFT_SIZE // 2)
    for stage in range(STAGES):
        half = 1 << stage
        low = butterflies % half
        top = 2 * half * (butterflies // half) + low
        bottom = top + half
        twiddle = low << (STAGES - 1 - stage)
        p_real, p_imag = product(real[bottom], imag[bottom], w_real[twiddle][:, None], w_imag[twiddle][:, None])
        top_real, top_imag = real[top], imag[top]
        real[top] = wrap16((top_real + p_real + 1) >> 1)
        imag[top] = wrap16((top_imag + p_imag + 1) >> 1)
        real[bottom] = wrap16((top_real - p_real + 1) >> 1)
        imag[bottom] = wrap16((top_imag - p_imag + 1) >> 1)
    return real, imag


def to_bins(real, imag, subcarriers):
    """8-bit bins of SSB subcarriers k, shape (len(k), 4, 2), from word (k + 136) mod 256."""
    words = (np.asarray(subcarriers) + 136) % FFT_SIZE
    scaled = product(real[words], imag[words], BIN_SCALE, 0)
    return np.clip(np.stack(scaled, axis=-1), -128, 127)


# Detectors

@functools.lru_cache(maxsize=None)
def sss_sequences(nid2):
    table = np.zeros((336, 128), dtype=np.int64)
    for nid1 in range(336):
        table[nid1, :127] = nr.sss(nid1, nid2)
    return table


def group_energy(real, imag, group):
    """Sum over antennas and groups of the squared group sums; real and imag are (hypotheses, elements, 4)."""
    hypotheses, elements, antennas = real.shape
    sums_real = real.reshape(hypotheses, elements // group, group, antennas).sum(axis=2)
    sums_imag = imag.reshape(hypotheses, elements // group, group, antennas).sum(axis=2)
    return (sums_real * sums_real + sums_imag * sums_imag).sum(axis=(1, 2))


def first_best(metrics):
    """Winner (the first hypothesis with the largest metric), its metric and the largest of all others."""
    winner = int(np.argmax(metrics))
    ordered = np.sort(metrics)
    return winner, int(ordered[-1]), int(ordered[-2])


@functools.lru_cache(maxsize=None)
def dmrs_signs(cell_id):
    """s0 and s1 of every i_bar, shape (8, 144)."""
    s0 = np.zeros((8, 144), dtype=np.int64)
    s1 = np.zeros((8, 144), dtype=np.int64)
    for i_bar in range(8):
        c_init = (1 << 11) * (i_bar + 1) * (cell_id // 4 + 1) + (1 << 6) * (i_bar + 1) + (cell_id % 4)
        c = nr.gold(c_init, 288)
        s0[i_bar] = 1 - 2 * c[0::2]
        s1[i_bar] = 1 - 2 * c[1::2]
    return s0, s1


# One capture window

def process_window(window, nid2, f_idx, slow, offsets, lmax8):
    """Everything the unit gives for one window: NID1, i_bar, SSS metrics, quality and, for Lmax 8, PBCH words."""
    step = rotation_step(f_idx, offsets, slow)
    spectra = {symbol: transform_symbol(window, symbol, step) for symbol in (1, 2, 3)}

    sss_bins = np.zeros((128, 4, 2), dtype=np.int64)
    sss_bins[:127] = to_bins(*spectra[2], range(nr.PSS_FIRST, nr.PSS_FIRST + nr.PSS_LENGTH))
    signs = sss_sequences(nid2)[:, :, None]
    sss_metrics = group_energy(signs * sss_bins[None, :, :, 0], signs * sss_bins[None, :, :, 1], SSS_GROUP)
    nid1, best, second = first_best(sss_metrics)
    quality = min(QUALITY_MAX, (best - second) // 256)

    cell_id = 3 * nid1 + nid2
    positions = nr.dmrs_positions(cell_id)
    dmrs_bins = np.array([to_bins(*spectra[symbol], [k])[0] for symbol, k in positions])
    y_real = dmrs_bins[None, :, :, 0]
    y_imag = dmrs_bins[None, :, :, 1]
    s0, s1 = (s[:, :, None] for s in dmrs_signs(cell_id))
    dmrs_metrics = group_energy(s0 * y_real + s1 * y_imag, s0 * y_imag - s1 * y_real, DMRS_GROUP)
    i_bar, dmrs_best, dmrs_second = first_best(dmrs_metrics)

    pbch = []
    if lmax8:
        order = ((1, range(240)), (2, list(range(48)) + list(range(192, 240))), (3, range(240)))
        for symbol, subcarriers in order:
            for bins in to_bins(*spectra[symbol], subcarriers):
                word = 0
                for antenna in range(4):
                    word |= (int(bins[antenna, 0]) & 0xFF) << (16 * antenna)
                    word |= (int(bins[antenna, 1]) & 0xFF) << (16 * antenna + 8)
                pbch.append(word)
    return {"nid1": nid1, "i_bar": i_bar, "sss_best": best, "sss_second": second, "quality": quality,
            "dmrs_best": dmrs_best, "dmrs_second": dmrs_second, "pbch": pbch}


def meets_storage_rule(result, ratio_shift=STORE_RATIO_RESET):
    """True when both the SSS and the DMRS winner exceed 2^n times their second best (STORE_RATIO n).

    The comparison is strict so that a silent window, whose metrics are all 0, is never stored.
    """
    return (result["sss_best"] > result["sss_second"] << ratio_shift
            and result["dmrs_best"] > result["dmrs_second"] << ratio_shift)


def pbch_checksum(words):
    """CRC-32 (as zlib's) of the PBCH words, each word least significant byte first."""
    return zlib.crc32(b"".join(int(word).to_bytes(8, "little") for word in words))
