"""Reading and writing the test case files in tests/cases/."""

import os

import numpy as np

BEATS = 128
LANES_PER_BEAT = 8
LAGS = 1024
BUS_BITS = 88
BEAT_DIGITS = 4 * BUS_BITS // 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Spectrum

def beat_line(beat):
    """beat: (4 buses, 8 lanes) in the order in_xi, in_xq, in_yi, in_yq."""
    word = 0
    for bus in beat:
        bus_value = 0
        for lane, value in enumerate(bus):
            bus_value |= (int(value) & 0x7FF) << (11 * lane)
        word = (word << BUS_BITS) | bus_value
    return f"{word:0{BEAT_DIGITS}x}"


def parse_beat_line(line):
    assert len(line) == BEAT_DIGITS, f"beat line of {len(line)} digits"
    word = int(line, 16)
    beat = np.zeros((4, LANES_PER_BEAT), dtype=np.int64)
    for bus in range(4):
        bus_value = word >> (BUS_BITS * (3 - bus))
        for lane in range(LANES_PER_BEAT):
            beat[bus, lane] = to_signed(bus_value >> (11 * lane), 11)
    return beat


def write_spectrum(case_dir, blocks):
    with open(os.path.join(case_dir, "spectrum.hex"), "w") as out:
        for block in blocks:
            for beat in block:
                out.write(beat_line(beat) + "\n")
    write_lines(case_dir, "blocks.hex", [f"{len(blocks):08x}"])


def read_spectrum(case_dir):
    lines = read_lines(case_dir, "spectrum.hex")
    block_count = int(read_lines(case_dir, "blocks.hex")[0], 16)
    assert len(lines) == block_count * BEATS, \
        f"spectrum.hex has {len(lines)} lines, blocks.hex says {block_count} blocks"
    beats = np.stack([parse_beat_line(line) for line in lines])
    return beats.reshape(block_count, BEATS, 4, LANES_PER_BEAT)


# Configuration

def write_config(case_dir, config):
    write_lines(case_dir, "config.hex", [
        f"{config.upper_first:03x}",
        f"{config.lower_first:03x}",
        f"{config.shift:02x}",
        f"{config.sweeps_minus_one:03x}",
        f"{config.scale & 0xFFFF:04x}",
    ])


def read_config(case_dir):
    """UPPER_FIRST, LOWER_FIRST, SHIFT, SWEEPS (count less one), SCALE."""
    fields = [int(line, 16) for line in read_lines(case_dir, "config.hex")]
    assert len(fields) == 5, f"config.hex has {len(fields)} lines"
    fields[4] = to_signed(fields[4], 16)
    return fields


# Expected results

def expect_lines(result):
    words = [int(value) for value in result.accumulated]
    words += [result.peak_lag, result.peak_value, result.peak_below,
              result.peak_above, result.dispersion, result.blocks_needed]
    assert len(words) == LAGS + 6
    return [f"{word & 0xFFFFFFFF:08x}" for word in words]


def write_expect(case_dir, lanes, result):
    write_lines(case_dir, f"expect_L{lanes}.hex", expect_lines(result))


def read_expect(case_dir, lanes):
    return read_lines(case_dir, f"expect_L{lanes}.hex")


# Plain line files

def write_lines(case_dir, name, lines):
    with open(os.path.join(case_dir, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def read_lines(case_dir, name):
    with open(os.path.join(case_dir, name)) as source:
        lines = [line.strip() for line in source]
    while lines and lines[-1] == "":
        lines.pop()
    for number, line in enumerate(lines):
        assert line and all(c in "0123456789abcdefABCDEF" for c in line), \
            f"{name}: line {number + 1} is not plain hex: {line!r}"
    return [line.lower() for line in lines]

