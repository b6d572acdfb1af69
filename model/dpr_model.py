#!/usr/bin/env python3
# Cottbus-DPR reference model

import argparse
import re
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE = REPOSITORY / "rtl" / "dpr_pkg.sv"

HALF_BITS = 12
TABLE_POINTS = 512
TABLE_FIELDS = 8
FIELD_BITS = 16
SENSOR_COLUMNS = 8192
INPUT_DIGITS = 12
OUTPUT_DIGITS = 9
CONFIG_DIGITS = 8
TABLE_DIGITS = 32

CONFIG_NAMES = ("FIRST_COLUMN", "WIDTH", "HEIGHT", "DISPARITY_THRESHOLD",
                "CONFIDENCE", "FILTER")
REGISTER_MASKS = {
    "FIRST_COLUMN": 0x1fff,
    "WIDTH": 0x3ff,
    "HEIGHT": 0xffff,
    "DISPARITY_THRESHOLD": 0xf,
    "CONFIDENCE": 0xf0f,
    "FILTER": 0x1fffff,
}


# Design parameter

def read_num_disparities(path=PACKAGE):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"localparam\s+(?:int\s+)?NUM_DISPARITIES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{path}: localparam NUM_DISPARITIES not found")
    value = int(match.group(1))
    check_num_disparities(value)
    return value


def check_num_disparities(num_disparities):
    if num_disparities % 2 != 1 or not 9 <= num_disparities <= 17:
        raise ValueError(f"NUM_DISPARITIES {num_disparities} is not odd within 9 to 17")


# Width checks of the specification

def check_bits(name, value, bits):
    value = np.asarray(value)
    if value.size and (value.min() < 0 or value.max() >= 1 << bits):
        raise AssertionError(f"{name} leaves its {bits} bits: "
                             f"{int(value.min())} to {int(value.max())}")


def check_range(name, value, low, high):
    value = np.asarray(value)
    if value.size and (value.min() < low or value.max() > high):
        raise AssertionError(f"{name} leaves {low} to {high}: "
                             f"{int(value.min())} to {int(value.max())}")


def as_array(name, value, bits, ndim):
    array = np.asarray(value, dtype=np.int64)
    if array.ndim != ndim:
        raise ValueError(f"{name} must have {ndim} dimensions, not {array.ndim}")
    if array.size and (array.min() < 0 or array.max() >= 1 << bits):
        raise ValueError(f"{name} holds values outside {bits} bits")
    return array


# Shading

def bayer_position(y, x):
    return 2 * (y % 2) + (x % 2)


def shade(halves_left, halves_right, first_column, table):
    halves = (as_array("halves_left", halves_left, HALF_BITS, 2),
              as_array("halves_right", halves_right, HALF_BITS, 2))
    table = as_array("table", table, FIELD_BITS, 2)
    if halves[0].shape != halves[1].shape:
        raise ValueError("left and right halves differ in shape")
    if table.shape != (TABLE_POINTS, TABLE_FIELDS):
        raise ValueError(f"table must be {TABLE_POINTS} x {TABLE_FIELDS}")
    height, width = halves[0].shape
    if first_column < 0 or first_column + width > SENSOR_COLUMNS:
        raise ValueError("stripe leaves the sensor")

    # find table point and fraction
    y, x = np.indices((height, width), dtype=np.int64)
    c = first_column + x
    k = c >> 4
    f = c % 16
    k1 = np.where(k == TABLE_POINTS - 1, TABLE_POINTS - 1, k + 1)

    # interpolate gain and scale each half
    shaded = []
    for h in (0, 1):
        fd = 2 * bayer_position(y, x) + h
        g_k = table[k, fd] & 0xfff
        g_k1 = table[k1, fd] & 0xfff
        G = (g_k * (16 - f) + g_k1 * f + 8) >> 4
        check_bits("G", G, 12)
        S = (halves[h] * G + 1024) >> 11
        check_bits("S", S, 13)
        check_range("S", S, 0, 8188)
        shaded.append(S)
    return shaded[0], shaded[1]


def summed_pixels(SL, SR):
    P = SL + SR
    check_bits("P", P, 14)
    return P


# Disparity search

def quad_luma(S):
    Y = (S[0::2, 0::2] + S[0::2, 1::2] + S[1::2, 0::2] + S[1::2, 1::2]) >> 2
    check_bits("quad luma", Y, 13)
    return Y


def disparity_order(num_disparities):
    check_num_disparities(num_disparities)
    M = (num_disparities - 1) // 2
    order = [0]
    for magnitude in range(1, M + 1):
        order += [-magnitude, magnitude]
    return order


def edge_column(n, Q):
    return np.minimum(np.maximum(n, 0), Q - 1)


def previous_quad_rows(J):
    return np.concatenate(([0], np.arange(J - 1)))


def column_costs(YL, YR, d):
    J, Q = YL.shape
    i = np.arange(Q)
    above = previous_quad_rows(J)
    e = edge_column(i + d, Q)
    C = np.abs(YL[above][:, i] - YR[above][:, e]) + np.abs(YL[:, i] - YR[:, e])
    check_bits("C", C, 14)
    return C


def window_sums(C):
    J, Q = C.shape
    SAD = np.zeros((J, Q), dtype=np.int64)
    for q in range(Q):
        first = max(0, q - 4)
        last = min(Q - 1, q + 3)
        SAD[:, q] = C[:, first:last + 1].sum(axis=1)
    check_bits("SAD", SAD, 17)
    return SAD


def choose_disparity(sads, order):
    # Strict comparison keeps the earlier candidate on a tie.
    best_d = np.full(sads[order[0]].shape, order[0], dtype=np.int64)
    best_sad = sads[order[0]].copy()
    for d in order[1:]:
        better = sads[d] < best_sad
        best_d = np.where(better, d, best_d)
        best_sad = np.where(better, sads[d], best_sad)
    return best_d, best_sad


def search(SL, SR, num_disparities, disparity_threshold, confidence_threshold,
           confidence_shift):
    SL = np.asarray(SL, dtype=np.int64)
    SR = np.asarray(SR, dtype=np.int64)

    # form quad luma of both sides
    YL = quad_luma(SL)
    YR = quad_luma(SR)

    # sum costs over the window for every candidate
    order = disparity_order(num_disparities)
    sads = {d: window_sums(column_costs(YL, YR, d)) for d in order}

    # pick disparity and rate it
    D, best = choose_disparity(sads, order)
    CONF = np.minimum(15, (sads[0] - best) >> confidence_shift)
    check_bits("CONF", CONF, 4)
    FLAG = ((np.abs(D) >= disparity_threshold) & (CONF >= confidence_threshold))
    return D, CONF, FLAG.astype(np.int64)


# Reconstruction

def neighbourhood(P):
    H, W = P.shape
    y, x = np.indices((H, W), dtype=np.int64)
    neighbours = []
    for a in (-1, 0, 1):
        ny = y + 2 * a
        ny = np.where((ny >= 0) & (ny < H), ny, y)
        for b in (-1, 0, 1):
            nx = x + 2 * b
            nx = np.where((nx >= 0) & (nx < W), nx, x)
            neighbours.append(P[ny, nx])
    return np.stack(neighbours)


def highest_bit(N):
    n = np.zeros_like(N)
    for bit in range(1, 63):
        n = np.where((N >> bit) > 0, bit, n)
    return n


def reciprocal(m):
    return (32768 + m) // (2 * m)


def ratio(V, N):
    V = np.asarray(V, dtype=np.int64)
    N = np.asarray(N, dtype=np.int64)
    n = highest_bit(N)
    down = np.maximum(n - 6, 0)
    up = np.maximum(6 - n, 0)
    m = (N >> down) << up
    v = (V >> down) << up
    nonzero = N > 0
    check_range("m", m[nonzero], 64, 127)
    check_range("v", v[nonzero], 0, 127)
    R = reciprocal(np.where(nonzero, m, 64))
    check_range("R", R, 129, 256)
    a = np.minimum(256, (v * R) >> 6)
    a = np.where(nonzero, a, 0)
    check_bits("a", a, 9)
    return a


def guided_filter(Pk, Pc, epsilon):
    gk = Pk >> 4
    check_bits("gk", gk, 10)
    s1 = gk.sum(axis=0)
    check_bits("s1", s1, 14)
    s2 = (gk * gk).sum(axis=0)
    check_bits("s2", s2, 24)
    V = 9 * s2 - s1 * s1
    check_bits("V", V, 27)
    N = V + epsilon
    check_bits("N", N, 27)

    a = ratio(V, N)

    mean = (Pk.sum(axis=0) * 7282 + 32768) >> 16
    check_bits("mean", mean, 14)
    F = mean + ((a * (Pc - mean)) >> 8)
    check_bits("F", F, 14)
    if np.any((F < np.minimum(mean, Pc)) | (F > np.maximum(mean, Pc))):
        raise AssertionError("F leaves the span from mean to Pc")
    return F


def reconstruct(SL, SR, FLAG, CONF, epsilon, blend):
    P = summed_pixels(np.asarray(SL, dtype=np.int64), np.asarray(SR, dtype=np.int64))
    H, W = P.shape
    y, x = np.indices((H, W), dtype=np.int64)

    # filter every pixel over its colour neighbourhood
    Pk = neighbourhood(P)
    Pc = P
    F = guided_filter(Pk, Pc, epsilon)

    # blend flagged quads
    flagged = np.asarray(FLAG)[y // 2, x // 2] != 0
    B = blend
    O = np.where(flagged, (Pc * (16 - B) + F * B + 8) >> 4, Pc)
    check_bits("O", O, 14)
    C = np.asarray(CONF, dtype=np.int64)[y // 2, x // 2]
    return O, C


# Registers

def config_fields(config):
    for name in CONFIG_NAMES:
        value = config[name]
        if value < 0 or value & ~REGISTER_MASKS[name]:
            raise ValueError(f"{name} 0x{value:x} sets bits outside its fields")
    fields = {
        "first_column": config["FIRST_COLUMN"],
        "width": config["WIDTH"],
        "height": config["HEIGHT"],
        "disparity_threshold": config["DISPARITY_THRESHOLD"],
        "confidence_threshold": config["CONFIDENCE"] & 0xf,
        "confidence_shift": (config["CONFIDENCE"] >> 8) & 0xf,
        "epsilon": config["FILTER"] & 0xffff,
        "blend": (config["FILTER"] >> 16) & 0x1f,
    }

    # apply the commit rules
    if fields["first_column"] % 2:
        raise ValueError("FIRST_COLUMN is odd")
    if fields["width"] % 2 or not 64 <= fields["width"] <= 512:
        raise ValueError("WIDTH is odd or outside 64 to 512")
    if fields["height"] % 2 or fields["height"] < 4:
        raise ValueError("HEIGHT is odd or below 4")
    if fields["first_column"] + fields["width"] > SENSOR_COLUMNS:
        raise ValueError("FIRST_COLUMN plus WIDTH is over 8192")
    if fields["blend"] > 16:
        raise ValueError("BLEND is over 16")
    return fields


def make_config(first_column, width, height, disparity_threshold=2,
                confidence_threshold=4, confidence_shift=4, epsilon=256, blend=16):
    return {
        "FIRST_COLUMN": first_column,
        "WIDTH": width,
        "HEIGHT": height,
        "DISPARITY_THRESHOLD": disparity_threshold,
        "CONFIDENCE": confidence_threshold | confidence_shift << 8,
        "FILTER": epsilon | blend << 16,
    }


# Stream words

def unpack_input(input_beats, height, width):
    Q = width // 2
    if len(input_beats) != height * Q:
        raise ValueError(f"{len(input_beats)} input beats, {height * Q} expected")
    beats = np.array([int(beat) for beat in input_beats], dtype=np.int64)
    if beats.size and (beats.min() < 0 or beats.max() >= 1 << 48):
        raise ValueError("input beat outside 48 bits")
    beats = beats.reshape(height, Q)
    halves_left = np.zeros((height, width), dtype=np.int64)
    halves_right = np.zeros((height, width), dtype=np.int64)
    halves_left[:, 0::2] = beats & 0xfff
    halves_right[:, 0::2] = (beats >> 12) & 0xfff
    halves_left[:, 1::2] = (beats >> 24) & 0xfff
    halves_right[:, 1::2] = (beats >> 36) & 0xfff
    return halves_left, halves_right


def pack_input(halves_left, halves_right):
    L = as_array("halves_left", halves_left, HALF_BITS, 2)
    R = as_array("halves_right", halves_right, HALF_BITS, 2)
    beats = (R[:, 1::2] << 36) | (L[:, 1::2] << 24) | (R[:, 0::2] << 12) | L[:, 0::2]
    return [int(beat) for beat in beats.ravel()]


def pack_output(O, C):
    words = (C[:, 1::2] << 32) | (O[:, 1::2] << 18) | (C[:, 0::2] << 14) | O[:, 0::2]
    return [int(word) for word in words.ravel()]


# Frame

def process_frame(halves_left, halves_right, config, table, num_disparities):
    fields = config_fields(config)
    SL, SR = shade(halves_left, halves_right, fields["first_column"], table)
    D, CONF, FLAG = search(SL, SR, num_disparities, fields["disparity_threshold"],
                           fields["confidence_threshold"], fields["confidence_shift"])
    O, C = reconstruct(SL, SR, FLAG, CONF, fields["epsilon"], fields["blend"])
    return {"SL": SL, "SR": SR, "D": D, "CONF": CONF, "FLAG": FLAG, "O": O, "C": C}


def run_frame(input_beats, config, table, num_disparities=None):
    if num_disparities is None:
        num_disparities = read_num_disparities()
    fields = config_fields(config)
    halves_left, halves_right = unpack_input(input_beats, fields["height"],
                                             fields["width"])
    result = process_frame(halves_left, halves_right, config, table, num_disparities)
    return pack_output(result["O"], result["C"])


# Case files

def write_hex(path, values, digits):
    lines = []
    for value in values:
        value = int(value)
        if value < 0 or value >= 1 << (4 * digits):
            raise ValueError(f"{path}: 0x{value:x} does not fit {digits} digits")
        lines.append(f"{value:0{digits}x}\n")
    Path(path).write_text("".join(lines))


def read_hex(path, digits):
    values = []
    pattern = re.compile(f"[0-9a-f]{{{digits}}}")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not pattern.fullmatch(line):
            raise ValueError(f"{path}:{number}: not {digits} lower-case hex digits")
        values.append(int(line, 16))
    return values


def table_words(table):
    table = as_array("table", table, FIELD_BITS, 2)
    words = []
    for point in table:
        word = 0
        for f, field in enumerate(point):
            word |= int(field) << (FIELD_BITS * f)
        words.append(word)
    return words


def table_from_words(words):
    if len(words) != TABLE_POINTS:
        raise ValueError(f"{len(words)} table points, {TABLE_POINTS} expected")
    table = np.zeros((TABLE_POINTS, TABLE_FIELDS), dtype=np.int64)
    for k, word in enumerate(words):
        for f in range(TABLE_FIELDS):
            table[k, f] = (word >> (FIELD_BITS * f)) & 0xffff
    return table


def config_words(config, num_disparities):
    return [config[name] for name in CONFIG_NAMES] + [num_disparities, 0]


def write_case(folder, input_beats, config, table, num_disparities, expected):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=False)
    write_hex(folder / "config.hex", config_words(config, num_disparities), CONFIG_DIGITS)
    write_hex(folder / "table.hex", table_words(table), TABLE_DIGITS)
    write_hex(folder / "input.hex", input_beats, INPUT_DIGITS)
    write_hex(folder / "expected.hex", expected, OUTPUT_DIGITS)


def read_case(folder):
    folder = Path(folder)
    words = read_hex(folder / "config.hex", CONFIG_DIGITS)
    if len(words) != 8:
        raise ValueError(f"{folder}/config.hex: {len(words)} lines, 8 expected")
    config = dict(zip(CONFIG_NAMES, words[:6]))
    num_disparities = words[6]
    table = table_from_words(read_hex(folder / "table.hex", TABLE_DIGITS))
    input_beats = read_hex(folder / "input.hex", INPUT_DIGITS)
    expected = read_hex(folder / "expected.hex", OUTPUT_DIGITS)
    return input_beats, config, table, num_disparities, expected


# Comparison

def compare_words(expected, actual):
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches


def describe_word(word):
    if word is None:
        return "missing"
    return (f"sum0 {word & 0x3fff} conf0 {(word >> 14) & 0xf} "
            f"sum1 {(word >> 18) & 0x3fff} conf1 {(word >> 32) & 0xf}")


def describe_mismatch(mismatch, beats_per_row):
    index, want, got = mismatch
    row, beat = divmod(index, beats_per_row)
    return f"row {row} beat {beat}: expected {describe_word(want)}, got {describe_word(got)}"


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a test case.")
    parser.add_argument("case", help="case folder with config, table, input and expected")
    parser.add_argument("output", nargs="?",
                        help="output words to check instead of the model's own")
    parser.add_argument("--limit", type=int, default=10, help="mismatches to print")
    arguments = parser.parse_args()

    input_beats, config, table, num_disparities, expected = read_case(arguments.case)
    if arguments.output:
        actual = read_hex(arguments.output, OUTPUT_DIGITS)
        source = arguments.output
    else:
        actual = run_frame(input_beats, config, table, num_disparities)
        source = "model"
    mismatches = compare_words(expected, actual)
    for mismatch in mismatches[:arguments.limit]:
        print(describe_mismatch(mismatch, config["WIDTH"] // 2))
    print(f"{arguments.case}: {source}: {len(expected)} words, "
          f"{len(mismatches)} mismatches")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
