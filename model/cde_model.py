#!/usr/bin/env python3
"""Bit-exact reference model of the Lintonite-CDE measurement pass."""

import argparse
import sys

import numpy as np

import case_files

BINS = 1024
BEATS = 128
LANES_PER_BEAT = 8
SLICE = 32
LAGS = 1024
LAG_MIN = -512
LANE_CHOICES = (16, 32, 64)

# Stage values stay within this magnitude (complex), so every part fits 12 bits.
IFFT_BOUND = 1460

TWIDDLE_COS = (1024, 1004, 946, 851, 724, 569, 392, 200,
               0, -200, -392, -569, -724, -851, -946, -1004)
TWIDDLE_SIN = (0, 200, 392, 569, 724, 851, 946, 1004,
               1024, 1004, 946, 851, 724, 569, 392, 200)
TWIDDLES = tuple(zip(TWIDDLE_COS, TWIDDLE_SIN))


# Rounding and saturation

def rhe(value, n):
    if n == 0:
        return value
    quotient = value >> n
    remainder = value - (quotient << n)
    half = 1 << (n - 1)
    round_up = (remainder > half) | ((remainder == half) & ((quotient & 1) == 1))
    return quotient + round_up


def rha(value, n):
    if n == 0:
        return value
    half = 1 << (n - 1)
    magnitude = (np.abs(value) + half) >> n
    return np.where(value < 0, -magnitude, magnitude)


def sat8(value):
    return np.clip(value, -128, 127)


# Slice capture

def window_map(first):
    """Sample i -> (beat, lane) of the window that starts at bin `first`."""
    beat_of = [None] * SLICE
    lane_of = [None] * SLICE
    for beat in range(BEATS):
        d = (beat - first) % BEATS
        if d < SLICE:
            beat_of[d] = beat
            lane_of[d] = ((first + d) % BINS) // BEATS
    return beat_of, lane_of


def capture_slice(block, first):
    """Slice of one block as (32, 4) values xi, xq, yi, yq.

    block has shape (128 beats, 4 buses, 8 lanes), buses in the order
    in_xi, in_xq, in_yi, in_yq.
    """
    beat_of, lane_of = window_map(first)
    return block[beat_of, :, lane_of]


def slice_buffer_set(block_number):
    return block_number % 2


def slice_buffer_word(sample):
    xi, xq, yi, yq = (int(v) & 0x7FF for v in sample)
    return (xi << 33) | (xq << 22) | (yi << 11) | yq


# IFFT

def bitrev5(value):
    return int(f"{value:05b}"[::-1], 2)


def check_ifft_bound(real, imag):
    assert np.all((real >= -2048) & (real <= 2047)), "IFFT value beyond 12 bits"
    assert np.all((imag >= -2048) & (imag <= 2047)), "IFFT value beyond 12 bits"
    assert np.all(real * real + imag * imag <= IFFT_BOUND * IFFT_BOUND), \
        "IFFT value beyond the stage bound"


def ifft32(real, imag, twiddles=TWIDDLES):
    """Five radix-2 DIF stages over the last axis (32 points, natural order in).

    Returns the time samples in natural order t = 0..31.
    """
    a_re = np.array(real, dtype=np.int64)
    a_im = np.array(imag, dtype=np.int64)
    assert np.all((a_re >= -1024) & (a_re <= 1023)), "IFFT input beyond 11 bits"
    assert np.all((a_im >= -1024) & (a_im <= 1023)), "IFFT input beyond 11 bits"

    for stage in range(5):
        span = 16 >> stage
        next_re = a_re.copy()
        next_im = a_im.copy()
        for base in range(0, SLICE, 2 * span):
            for i in range(span):
                top = base + i
                bottom = base + i + span
                p_re, p_im = a_re[..., top], a_im[..., top]
                q_re, q_im = a_re[..., bottom], a_im[..., bottom]
                next_re[..., top] = rhe(p_re + q_re, 1)
                next_im[..., top] = rhe(p_im + q_im, 1)

                cos, sin = twiddles[i << stage]
                d_re = p_re - q_re
                d_im = p_im - q_im
                next_re[..., bottom] = rhe(d_re * cos - d_im * sin, 11)
                next_im[..., bottom] = rhe(d_re * sin + d_im * cos, 11)
        a_re, a_im = next_re, next_im
        check_ifft_bound(a_re, a_im)

    order = [bitrev5(t) for t in range(SLICE)]
    return a_re[..., order], a_im[..., order]


# Envelope and quantizer

def envelope(slices, twiddles=TWIDDLES):
    """Envelope e[t] of slices shaped (..., 32, 4) with parts xi, xq, yi, yq."""
    slices = np.asarray(slices, dtype=np.int64)
    x_re, x_im = ifft32(slices[..., 0], slices[..., 1], twiddles)
    y_re, y_im = ifft32(slices[..., 2], slices[..., 3], twiddles)
    e = x_re * x_re + x_im * x_im + y_re * y_re + y_im * y_im
    assert np.all(e < (1 << 23)), "envelope beyond 23 bits"
    return e


def slice_mean(e):
    return (e.sum(axis=-1, keepdims=True) + 16) // 32


def quantize(e, shift):
    return sat8(rha(e - slice_mean(e), shift))


def quantized_envelopes(blocks, first, shift):
    """Quantized envelope of the window at `first` for every block, (B, 32)."""
    slices = np.stack([capture_slice(block, first) for block in blocks])
    return quantize(envelope(slices), shift)


# History

def history_word(samples):
    word = 0
    for t, sample in enumerate(samples):
        word |= (int(sample) & 0xFF) << (8 * t)
    return word


def history_location(word_number):
    return word_number % 2, (word_number // 2) % 64


# Sweeps and accumulation

def sweep_step(lanes):
    assert lanes in LANE_CHOICES, f"LANES must be one of {LANE_CHOICES}"
    return 256 // lanes


def sweep_blocks(sweeps, lanes):
    step = sweep_step(lanes)
    return [16 + i * step for i in range(sweeps)]


def blocks_needed(sweeps, lanes):
    # Last word read by the last sweep, then three blocks for its envelope
    # to leave the front end.
    return 16 + sweep_step(lanes) * (sweeps - 1) + 16 + 3


def sweep_correlation(upper, lower_window):
    """C(l) for l = -512..511.

    upper holds U_m[0..31]; lower_window holds L[32(m-16)] .. L[32(m+17)-1].
    """
    lower = np.asarray(lower_window, dtype=np.int64)[:LAGS + SLICE - 1]
    return np.correlate(lower, np.asarray(upper, dtype=np.int64), "valid")


def sweep_correlation_direct(upper, lower_stream, m):
    """Same as sweep_correlation, written out as the sum over k."""
    result = []
    for lag in range(LAG_MIN, LAG_MIN + LAGS):
        total = 0
        for k in range(SLICE):
            total += int(upper[k]) * int(lower_stream[32 * m + k + lag])
        result.append(total)
    return np.array(result, dtype=np.int64)


def accumulate(upper_env, lower_env, sweeps, lanes):
    """A(l) over the sweeps of a pass; block n of the stream is file block n mod B."""
    file_blocks = len(upper_env)
    total = np.zeros(LAGS, dtype=np.int64)
    for m in sweep_blocks(sweeps, lanes):
        words = [(m - 16 + j) % file_blocks for j in range(33)]
        lower_window = lower_env[words].reshape(-1)
        correlation = sweep_correlation(upper_env[m % file_blocks], lower_window)
        assert np.all(np.abs(correlation) <= 1 << 19)
        total += correlation
    assert np.all((total >= -(1 << 31)) & (total < (1 << 31))), "A(l) wraps"
    return total


# Peak and dispersion

def find_peak(accumulated):
    index = int(np.argmax(accumulated))
    lag = LAG_MIN + index
    value = int(accumulated[index])
    below = int(accumulated[index - 1]) if index > 0 else 0
    above = int(accumulated[index + 1]) if index < LAGS - 1 else 0
    return lag, value, below, above


def dispersion(lag, scale):
    assert -512 <= lag <= 511
    assert -32768 <= scale <= 32767
    product = lag * scale
    assert -(1 << 25) <= product < (1 << 25)
    return product


# Pass

class Config:
    def __init__(self, upper_first, lower_first, shift, sweeps_minus_one, scale):
        assert 0 <= upper_first < BINS and 0 <= lower_first < BINS
        assert 0 <= shift <= 31
        assert 0 <= sweeps_minus_one <= 2047
        assert -32768 <= scale <= 32767
        self.upper_first = upper_first
        self.lower_first = lower_first
        self.shift = shift
        self.sweeps_minus_one = sweeps_minus_one
        self.scale = scale

    @property
    def sweeps(self):
        return self.sweeps_minus_one + 1


class PassResult:
    def __init__(self, accumulated, peak, dispersion_value, blocks):
        self.accumulated = accumulated
        self.peak_lag, self.peak_value, self.peak_below, self.peak_above = peak
        self.dispersion = dispersion_value
        self.blocks_needed = blocks


def run_pass(blocks, config, lanes, envelopes=None):
    """Results of one pass over blocks shaped (B, 128, 4, 8).

    Block 0 is the first start after the arm. A pass that needs more than B
    blocks plays them cyclically, block n being file block n mod B.
    """
    if envelopes is None:
        envelopes = pass_envelopes(blocks, config)
    upper_env, lower_env = envelopes
    accumulated = accumulate(upper_env, lower_env, config.sweeps, lanes)
    peak = find_peak(accumulated)
    return PassResult(accumulated, peak, dispersion(peak[0], config.scale),
                      blocks_needed(config.sweeps, lanes))


def pass_envelopes(blocks, config):
    upper_env = quantized_envelopes(blocks, config.upper_first, config.shift)
    lower_env = quantized_envelopes(blocks, config.lower_first, config.shift)
    return upper_env, lower_env


# Case check

def check_case(case_dir):
    blocks = case_files.read_spectrum(case_dir)
    config = Config(*case_files.read_config(case_dir))
    envelopes = pass_envelopes(blocks, config)
    failures = 0
    for lanes in LANE_CHOICES:
        result = run_pass(blocks, config, lanes, envelopes)
        expected = case_files.read_expect(case_dir, lanes)
        computed = case_files.expect_lines(result)
        if len(expected) != len(computed):
            print(f"{case_dir}: L{lanes}: {len(expected)} lines, expected {len(computed)}")
            failures += 1
            continue
        differences = [n for n, (a, b) in enumerate(zip(expected, computed)) if a != b]
        for n in differences[:5]:
            print(f"{case_dir}: L{lanes}: line {n + 1}: file {expected[n]}, model {computed[n]}")
        if differences:
            failures += 1
        else:
            print(f"{case_dir}: L{lanes}: match, peak lag {result.peak_lag}, "
                  f"value {result.peak_value}, {result.blocks_needed} blocks")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Recompute test cases and compare.")
    parser.add_argument("--case", nargs="+", required=True, metavar="DIR")
    args = parser.parse_args()
    ok = True
    for case_dir in args.case:
        try:
            ok &= check_case(case_dir)
        except Exception as error:
            print(f"{case_dir}: error: {error}")
            ok = False
    print("PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
