#!/usr/bin/env python3
"""Self-tests of the reference model. Runs under pytest or as a plain script."""

import math
import os
import shutil
import sys
import tempfile
import traceback

import numpy as np

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL_DIR)

import case_files  # noqa: E402
import cde_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases")

# Largest error per part against a float IFFT. Measured at 1.67 over 200,000
# random and full-scale slices; a twiddle off by a few LSB stays below it, so
# the twiddle table has its own test.
IFFT_TOLERANCE = 2.0


def raises(function, *args):
    try:
        function(*args)
    except AssertionError:
        return True
    return False


def ifft_error(real, imag, twiddles=model.TWIDDLES):
    out_re, out_im = model.ifft32(real, imag, twiddles)
    reference = np.fft.ifft(np.asarray(real) + 1j * np.asarray(imag), axis=-1)
    return max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())


# Rounding helpers

def test_rhe_ties_to_even():
    cases = [(5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (6, 2, 2), (10, 2, 2),
             (-6, 2, -2), (-10, 2, -2), (11, 2, 3), (-3, 2, -1), (-1, 1, 0), (1, 1, 0),
             (3, 1, 2), (9, 0, 9), (-9, 0, -9), (-1024 * 1024, 11, -512)]
    for value, n, expected in cases:
        assert model.rhe(value, n) == expected, (value, n)


def test_rhe_matches_float_rounding():
    for value in range(-300, 301):
        for n in range(1, 6):
            assert model.rhe(value, n) == round(value / 2 ** n), (value, n)


def test_rha_ties_away_from_zero():
    cases = [(5, 1, 3), (-5, 1, -3), (3, 1, 2), (-3, 1, -2), (1, 1, 1), (-1, 1, -1),
             (6, 2, 2), (-6, 2, -2), (10, 2, 3), (-10, 2, -3), (9, 2, 2), (-9, 2, -2),
             (-9, 0, -9), (0, 5, 0), ((1 << 23) - 1, 31, 0), (-(1 << 23), 31, 0),
             ((1 << 22), 23, 1), (-(1 << 22), 23, -1)]
    for value, n, expected in cases:
        assert model.rha(value, n) == expected, (value, n)


def test_sat8_limits():
    values = np.array([-1000, -129, -128, -127, 0, 126, 127, 128, 1000])
    assert list(model.sat8(values)) == [-128, -128, -128, -127, 0, 126, 127, 127, 127]


# IFFT

def test_twiddle_table_matches_formula():
    for r, (cos, sin) in enumerate(model.TWIDDLES):
        assert cos == round(1024 * math.cos(2 * math.pi * r / 32)), r
        assert sin == round(1024 * math.sin(2 * math.pi * r / 32)), r


def test_ifft_matches_numpy_on_random_data():
    rng = np.random.default_rng(1)
    data = rng.integers(-1024, 1024, size=(2, 4000, 32))
    assert ifft_error(data[0], data[1]) <= IFFT_TOLERANCE


def test_ifft_matches_numpy_at_full_scale():
    rng = np.random.default_rng(2)
    data = np.where(rng.integers(0, 2, size=(2, 4000, 32)) == 0, -1024, 1023)
    assert ifft_error(data[0], data[1]) <= IFFT_TOLERANCE


def test_ifft_comparison_fails_with_wrong_twiddle():
    rng = np.random.default_rng(3)
    data = rng.integers(-1024, 1024, size=(2, 400, 32))
    wrong = list(model.TWIDDLES)
    wrong[3] = (wrong[3][0], -wrong[3][1])
    assert ifft_error(data[0], data[1], wrong) > IFFT_TOLERANCE


def test_ifft_impulse_and_full_scale_constant():
    real = np.full(32, -1024)
    out_re, out_im = model.ifft32(real, real)
    assert out_re[0] == -1024 and out_im[0] == -1024
    assert not out_re[1:].any() and not out_im[1:].any()


def test_ifft_rejects_input_beyond_11_bits():
    real = np.zeros(32, dtype=np.int64)
    real[5] = 1024
    assert raises(model.ifft32, real, np.zeros(32, dtype=np.int64))


def test_ifft_bound_catches_wide_twiddle():
    wrong = [(2 * cos, 2 * sin) for cos, sin in model.TWIDDLES]
    real = np.array([1023 if k % 2 else -1024 for k in range(32)])
    assert raises(model.ifft32, real, real, wrong)


def test_envelope_of_full_scale_constant():
    slices = np.full((32, 4), -1024)
    e = model.envelope(slices)
    assert e[0] == 4 * 1024 * 1024 and not e[1:].any()


# Envelope mean and quantizer

def test_mean_rounds_half_up():
    e = np.zeros(32, dtype=np.int64)
    e[0] = 32 * 10 + 16
    assert model.slice_mean(e)[0] == 11
    e[0] = 32 * 10 + 15
    assert model.slice_mean(e)[0] == 10


def test_quantizer_saturates():
    differences = [127, -127, 128, -128, 129, -129, 5000, -5000, 0, 0]
    differences += [0] * (32 - len(differences))
    e = 100000 + np.array(differences)
    q = model.quantize(e, 0)
    assert list(q[:10]) == [127, -127, 127, -128, 127, -128, 127, -128, 0, 0]
    q = model.quantize(e, 1)
    assert list(q[:10]) == [64, -64, 64, -64, 65, -65, 127, -128, 0, 0]


def test_quantizer_shift_31_gives_zero():
    e = np.arange(32) * 250000
    assert not model.quantize(e, 31).any()


# Capture

def test_capture_of_wrapping_window():
    beats, lanes = model.window_map(1010)
    assert (beats[0], lanes[0]) == (114, 7)
    assert (beats[13], lanes[13]) == (127, 7)
    assert (beats[14], lanes[14]) == (0, 0)
    assert (beats[31], lanes[31]) == (17, 0)


def test_capture_across_lane_boundary():
    beats, lanes = model.window_map(120)
    assert (beats[7], lanes[7]) == (127, 0)
    assert (beats[8], lanes[8]) == (0, 1)
    assert (beats[31], lanes[31]) == (23, 1)


def test_capture_takes_bin_first_plus_i():
    block = np.zeros((128, 4, 8), dtype=np.int64)
    for beat in range(128):
        for lane in range(8):
            block[beat, :, lane] = 128 * lane + beat
    for first in (0, 120, 600, 1000, 1010, 1023):
        samples = model.capture_slice(block, first)
        assert samples.shape == (32, 4)
        assert list(samples[:, 2]) == [(first + i) % 1024 for i in range(32)], first


def test_slice_buffer_word_layout():
    word = model.slice_buffer_word((-1, 0, 1, -1024))
    assert word == (0x7FF << 33) | (1 << 11) | 0x400
    assert word >> 44 == 0


# History and sweeps

def test_history_word_and_location():
    samples = [0] * 32
    samples[0] = -1
    samples[31] = -128
    samples[5] = 7
    word = model.history_word(samples)
    assert word == 0xFF | (7 << 40) | (0x80 << 248)
    assert model.history_location(5) == (1, 2)
    assert model.history_location(130) == (0, 1)


def test_sweep_blocks_and_pass_length():
    assert model.sweep_blocks(3, 32) == [16, 24, 32]
    assert model.sweep_blocks(2, 16) == [16, 32]
    assert model.sweep_blocks(2, 64) == [16, 20]
    assert model.blocks_needed(1, 32) == 35
    assert model.blocks_needed(2048, 16) == 35 + 16 * 2047


def test_correlation_matches_written_out_sum():
    rng = np.random.default_rng(4)
    lower_stream = rng.integers(-128, 128, size=40 * 32)
    upper = rng.integers(-128, 128, size=32)
    m = 20
    window = lower_stream[32 * (m - 16):32 * (m + 17)]
    fast = model.sweep_correlation(upper, window)
    assert np.array_equal(fast, model.sweep_correlation_direct(upper, lower_stream, m))


def test_accumulation_over_cyclic_stream():
    rng = np.random.default_rng(5)
    upper_env = rng.integers(-128, 128, size=(36, 32))
    lower_env = rng.integers(-128, 128, size=(36, 32))
    total = model.accumulate(upper_env, lower_env, 3, 16)
    expected = np.zeros(1024, dtype=np.int64)
    long_stream = np.tile(lower_env, (3, 1)).reshape(-1)
    for m in (16, 32, 48):
        expected += model.sweep_correlation_direct(upper_env[m % 36], long_stream, m)
    assert np.array_equal(total, expected)


# Peak and dispersion

def test_peak_tie_goes_to_lowest_lag():
    accumulated = np.zeros(1024, dtype=np.int64)
    accumulated[512 - 5] = 900
    accumulated[512 + 7] = 900
    accumulated[512 - 6] = 11
    accumulated[512 - 4] = -3
    assert model.find_peak(accumulated) == (-5, 900, 11, -3)


def test_peak_edges_read_zero_neighbours():
    accumulated = np.full(1024, -50, dtype=np.int64)
    accumulated[0] = 10
    assert model.find_peak(accumulated) == (-512, 10, 0, -50)
    accumulated[0] = -50
    accumulated[1023] = 10
    assert model.find_peak(accumulated) == (511, 10, -50, 0)
    accumulated[1022] = 10
    assert model.find_peak(accumulated) == (510, 10, -50, 10)


def test_peak_of_all_zero():
    assert model.find_peak(np.zeros(1024, dtype=np.int64)) == (-512, 0, 0, 0)


def test_dispersion_extremes():
    assert model.dispersion(-512, -32768) == 1 << 24
    assert model.dispersion(511, -32768) == -16744448
    assert model.dispersion(-512, 32767) == -16776704


# Case files

def test_beat_line_layout():
    beat = np.zeros((4, 8), dtype=np.int64)
    beat[0, 0] = 1
    beat[1, 1] = -1
    beat[3, 7] = -1024
    line = case_files.beat_line(beat)
    xq_lane1 = f"{0x7FF << 11:022x}"
    assert line == "0" * 21 + "1" + xq_lane1 + "0" * 22 + "8" + "0" * 21
    assert np.array_equal(case_files.parse_beat_line(line), beat)


def test_config_and_expect_text():
    case_dir = tempfile.mkdtemp()
    try:
        case_files.write_config(case_dir, model.Config(1010, 5, 31, 2047, -2))
        with open(os.path.join(case_dir, "config.hex")) as source:
            assert source.read().split() == ["3f2", "005", "1f", "7ff", "fffe"]
        result = model.PassResult(np.full(1024, -1, dtype=np.int64), (-512, -1, 0, -1), 1 << 24, 35)
        lines = case_files.expect_lines(result)
        assert len(lines) == 1030
        assert lines[0] == "ffffffff"
        assert lines[1024:] == ["fffffe00", "ffffffff", "00000000", "ffffffff", "01000000", "00000023"]
    finally:
        shutil.rmtree(case_dir)


def small_case(case_dir):
    rng = np.random.default_rng(6)
    blocks = rng.integers(-1024, 1024, size=(33, 128, 4, 8))
    config = model.Config(1010, 120, 9, 1, -3)
    case_files.write_spectrum(case_dir, blocks)
    case_files.write_config(case_dir, config)
    envelopes = model.pass_envelopes(blocks, config)
    for lanes in model.LANE_CHOICES:
        case_files.write_expect(case_dir, lanes, model.run_pass(blocks, config, lanes, envelopes))


def test_case_round_trip_and_changed_file_fails():
    case_dir = tempfile.mkdtemp()
    try:
        small_case(case_dir)
        assert model.check_case(case_dir)

        path = os.path.join(case_dir, "expect_L32.hex")
        with open(path) as source:
            lines = source.readlines()
        lines[700] = f"{(int(lines[700], 16) + 1) & 0xFFFFFFFF:08x}\n"
        with open(path, "w") as out:
            out.writelines(lines)
        assert not model.check_case(case_dir)
    finally:
        shutil.rmtree(case_dir)


def test_case_with_short_spectrum_fails():
    case_dir = tempfile.mkdtemp()
    try:
        small_case(case_dir)
        path = os.path.join(case_dir, "spectrum.hex")
        with open(path) as source:
            lines = source.readlines()
        with open(path, "w") as out:
            out.writelines(lines[:-1])
        assert raises(model.check_case, case_dir)
    finally:
        shutil.rmtree(case_dir)


# Cases of the 64-lane lag bank run

def read_case(case_dir):
    return case_files.read_spectrum(case_dir), model.Config(*case_files.read_config(case_dir))


def windows_alike(blocks, config, step):
    """The bench's test before its third-sweep abort: both windows of block b equal those of b + step."""
    for block in range(len(blocks)):
        later = (block + step) % len(blocks)
        for first in (config.upper_first, config.lower_first):
            for sample in range(model.SLICE):
                bin_number = (first + sample) % model.BINS
                beat, lane = bin_number % model.BEATS, bin_number // model.BEATS
                if not np.array_equal(blocks[block, beat, :, lane], blocks[later, beat, :, lane]):
                    return False
    return True


def sweeps_add_alike(blocks, config, lanes):
    one_sweep = model.Config(config.upper_first, config.lower_first, config.shift, 0, config.scale)
    envelopes = model.pass_envelopes(blocks, config)
    first = model.run_pass(blocks, one_sweep, lanes, envelopes).accumulated
    return np.array_equal(model.run_pass(blocks, config, lanes, envelopes).accumulated, config.sweeps * first)


def test_repeat4_holds_the_lag_bank_cases():
    for name in ("lag_p137_4sweeps", "lag_m203_1sweep", "peak_tie"):
        for lanes in model.LANE_CHOICES:
            assert os.path.isfile(os.path.join(CASES_DIR, "repeat4", name, f"expect_L{lanes}.hex")), name


def test_repeat4_peak_tie_sweeps_alike_at_every_width():
    blocks, config = read_case(os.path.join(CASES_DIR, "repeat4", "peak_tie"))
    assert config.sweeps == 2
    for lanes in model.LANE_CHOICES:
        assert windows_alike(blocks, config, model.sweep_step(lanes)), f"L{lanes}"
        assert sweeps_add_alike(blocks, config, lanes), f"L{lanes}"


def test_eight_block_peak_tie_differs_at_64_lanes():
    blocks, config = read_case(os.path.join(CASES_DIR, "peak_tie"))
    assert windows_alike(blocks, config, model.sweep_step(32))
    assert sweeps_add_alike(blocks, config, 32)
    assert not windows_alike(blocks, config, model.sweep_step(64))
    assert not sweeps_add_alike(blocks, config, 64)


def test_generator_rejects_a_wrong_period():
    blocks, config = read_case(os.path.join(CASES_DIR, "peak_tie"))
    claimed = gen_cases.variant("peak_tie", folder="repeat4", period_blocks=4)
    assert raises(gen_cases.check_sweeps_alike, claimed, blocks, config, model.pass_envelopes(blocks, config))


def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
            passed += 1
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
