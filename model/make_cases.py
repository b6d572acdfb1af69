#!/usr/bin/env python3
# Test case generator

import argparse
import shutil
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import dpr_model as model

CASES_FOLDER = model.REPOSITORY / "tests" / "cases"
MAX_BEATS = 8192
MAX_BYTES = 4 * 1024 * 1024
PAD = 16
DISPARITY_BITS = 5


# Tables

def flat_table(gains=(2048,) * 8, upper=0):
    table = np.zeros((model.TABLE_POINTS, model.TABLE_FIELDS), dtype=np.int64)
    for fd, gain in enumerate(gains):
        table[:, fd] = upper << 12 | gain
    return table


def vignetting_gain(columns, fd):
    # Left and right halves tilt in opposite directions, as the two photodiodes do.
    position, half = divmod(fd, 2)
    strength = (0.58, 0.54, 0.50, 0.56)[position]
    tilt = (0.035 + 0.01 * position) * (1 if half == 0 else -1)
    r = (np.asarray(columns, dtype=float) - 4096) / 4096
    return 1 + strength * r * r + tilt * r


def vignetting_table():
    table = flat_table()
    centres = 16 * np.arange(model.TABLE_POINTS) + 8
    for fd in range(model.TABLE_FIELDS):
        table[:, fd] = np.round(2048 * vignetting_gain(centres, fd)).astype(np.int64)
    return table


def random_table(rng, low=1400, high=3600):
    gains = rng.integers(low, high, size=(model.TABLE_POINTS, model.TABLE_FIELDS))
    upper = rng.integers(0, 16, size=gains.shape)
    return upper << 12 | gains


# Scenes

def smooth_noise(rng, shape, length):
    noise = rng.normal(0, 1, size=shape)
    kernel = np.ones(length) / length
    smooth = np.apply_along_axis(lambda row: np.convolve(row, kernel, "same"), -1, noise)
    return smooth / max(smooth.std(), 1e-9)


def quad_map(values, height, width):
    # Expand a quad-row by quad-column map to pixels.
    return np.repeat(np.repeat(values, 2, axis=0), 2, axis=1)[:height, :width]


def make_halves(scene, shift, rng=None, noise=0.0, attenuation=None):
    # Right half at column x sees the scene 2*shift columns to the left, so the
    # search finds D = shift where the scene has texture.
    height, padded = scene.shape
    width = padded - 2 * PAD
    y, x = np.indices((height, width))
    left = scene[:, PAD:PAD + width].astype(float)
    right = scene[y, PAD + x - 2 * shift].astype(float)
    if attenuation is not None:
        left = left * attenuation[0]
        right = right * attenuation[1]
    if rng is not None and noise:
        left = left + rng.normal(0, noise, size=left.shape)
        right = right + rng.normal(0, noise, size=right.shape)
    clip = lambda value: np.clip(np.round(value), 0, 4095).astype(np.int64)
    return clip(left), clip(right)


def colour_scale(height, padded, scales=(0.8, 1.0, 1.0, 0.6)):
    y, x = np.indices((height, padded))
    return np.asarray(scales)[model.bayer_position(y, x)]


def random_shifts(rng, height, width, limit, block):
    J, Q = height // 2, width // 2
    blocks = rng.integers(-limit, limit + 1, size=(J, (Q + block - 1) // block))
    return quad_map(np.repeat(blocks, block, axis=1)[:, :Q], height, width)


def vignetting_attenuation(first_column, height, width):
    # Divide each half by its lens gain so that shading restores the scene.
    y, x = np.indices((height, width))
    position = model.bayer_position(y, x)
    attenuation = []
    for half in (0, 1):
        gain = np.zeros((height, width))
        for p in range(4):
            gain = np.where(position == p,
                            vignetting_gain(first_column + x + 0.5, 2 * p + half), gain)
        attenuation.append(1 / gain)
    return attenuation


def natural_scene(rng, height, width):
    # Build gradients, edges and textured patches over a padded width.
    padded = width + 2 * PAD
    y, x = np.indices((height, padded), dtype=float)
    u = (x - PAD) / width
    scene = 1300 + 500 * np.sin(2 * np.pi * (u * 1.3 + 0.1)) + 12 * y
    for start, end, step in ((0.12, 0.22, 700), (0.30, 0.34, -600), (0.55, 0.60, 900),
                             (0.80, 0.83, -500), (0.90, 0.97, 600)):
        scene += step * ((u >= start) & (u < end))
    texture = smooth_noise(rng, (height, padded), 3)
    weight = np.abs(np.sin(2 * np.pi * u * 2.5 + 0.7)) > 0.5
    scene += 420 * texture * weight

    # flatten two defocused patches, which leaves their search with low confidence
    for start, end, level in ((0.245, 0.305, 1500), (0.775, 0.845, 2300)):
        scene[(u >= start) & (u < end)] = level
    scene *= colour_scale(height, padded)
    return scene


def workload_disparity(height, width):
    # Keep three parts of the frame in focus and put the rest up to five pairs
    # in front of or behind the focal plane.
    J, Q = height // 2, width // 2
    j, i = np.indices((J, Q), dtype=float)
    knots = (0.0, 0.12, 0.22, 0.32, 0.42, 0.52, 0.66, 0.76, 0.86, 0.94, 1.0)
    values = (0.0, 0.0, 5.0, 5.0, 0.0, 0.0, 0.0, -5.0, -5.0, -2.0, -2.0)
    u = i / Q + 0.01 * j
    shifts = np.round(np.interp(u, knots, values)).astype(np.int64)
    return quad_map(shifts, height, width)


# Cases

def case_workload(rng, num_disparities):
    width, height, first_column = 512, 16, 0
    scene = natural_scene(rng, height, width)
    shift = workload_disparity(height, width)
    halves = make_halves(scene, shift, rng, 6.0,
                         vignetting_attenuation(first_column, height, width))
    return model.make_config(first_column, width, height), vignetting_table(), halves


def case_small(rng, num_disparities):
    width, height = 64, 4
    scene = rng.integers(200, 3800, size=(height, width + 2 * PAD))
    shift = random_shifts(rng, height, width, 6, 8)
    halves = make_halves(scene, shift, rng, 20.0)
    return model.make_config(0, width, height), random_table(rng), halves


def medium_halves(rng):
    width, height = 128, 8
    scene = rng.integers(0, 4096, size=(height, width + 2 * PAD))
    shift = random_shifts(rng, height, width, 6, 6)
    return make_halves(scene, shift, rng, 30.0)


def medium_config():
    return model.make_config(1000, 128, 8, disparity_threshold=1, confidence_threshold=1,
                             confidence_shift=3, epsilon=40, blend=9)


def case_medium(rng, num_disparities):
    return medium_config(), random_table(rng), medium_halves(rng)


def case_second_table(rng, num_disparities):
    # reuse the medium frame, so that only the table differs
    medium_rng = np.random.default_rng(SEEDS["medium"])
    first = random_table(medium_rng)
    halves = medium_halves(medium_rng)
    second = random_table(rng, 1000, 3000)
    # differ in every field of every point
    same = (second & 0xfff) == (first & 0xfff)
    second = np.where(same, second ^ 0x001, second)
    second = ((first >> 12) ^ 0x5) << 12 | (second & 0xfff)
    return medium_config(), second, halves


def case_wide(rng, num_disparities):
    width, height, first_column = 512, 4, 7680
    table = vignetting_table()
    # make the last points stand out so that a wrong neighbour point shows
    table[510] = table[510] - 150
    table[511] = table[511] + 200
    scene = natural_scene(rng, height, width)
    shift = workload_disparity(height, width)
    halves = make_halves(scene, shift, rng, 6.0,
                         vignetting_attenuation(first_column, height, width))
    return model.make_config(first_column, width, height, blend=16), table, halves


def case_edge_tail(rng, num_disparities):
    width, height, first_column = 64, 8, 8128
    table = random_table(rng, 1800, 3400)
    scene = 600 + 2800 * rng.random((height, width + 2 * PAD))
    Q = width // 2
    i = np.arange(Q)
    shifts = np.where(i < 10, 5, np.where(i >= Q - 10, -5, 0))
    shifts = np.tile(shifts, (height // 2, 1))
    shifts[1::2] = np.where(i < 10, 6, np.where(i >= Q - 10, -6, 1))
    halves = make_halves(scene, quad_map(shifts, height, width), rng, 10.0)
    return model.make_config(first_column, width, height), table, halves


def case_flat(rng, num_disparities):
    # Dither each quad by offsets that sum to zero and stay within one coarse
    # step of 16, so luma and gk are constant while Pc differs from the mean.
    width, height = 96, 6
    pattern = np.array([[1, -1], [-2, 2]])
    halves = []
    for _ in (0, 1):
        signs = quad_map(rng.integers(-1, 2, size=(height // 2, width // 2)), height, width)
        halves.append(1804 + signs * np.tile(pattern, (height // 2, width // 2)))
    config = model.make_config(2048, width, height, disparity_threshold=0,
                               confidence_threshold=0, epsilon=0, blend=11)
    return config, flat_table(), tuple(halves)


def case_extremes(rng, num_disparities):
    width, height, first_column = 64, 6, 4064
    # alternate full-scale gains between points, bits 15:12 set
    table = flat_table((0xfff,) * 8, upper=0xf)
    k = np.arange(model.TABLE_POINTS)
    table[:, 0] = 0xf000 | np.where(k % 2 == 0, 0xfff, 0x000)
    table[:, 1] = 0xf000 | np.where(k % 2 == 0, 0x000, 0xfff)
    table[:, 3] = 0xf000
    table[:, 6] = 0xf000 | np.where(k % 3 == 0, 0x000, 0xfff)
    scene = np.where(rng.random((height, width + 2 * PAD)) < 0.5, 0, 4095)
    scene[:, PAD + 24:PAD + 32] = 4095
    shift = random_shifts(rng, height, width, 6, 4)
    left, right = make_halves(scene, shift)
    right[4:, 40:52] = 0
    left[4:, 40:52] = 4095
    config = model.make_config(first_column, width, height, disparity_threshold=1,
                               confidence_threshold=2, confidence_shift=12,
                               epsilon=0xffff, blend=16)
    return config, table, (left, right)


def periodic_band(period, shift, rows, width, low=600, high=3000):
    # Set every half of a quad to one level that repeats every period quads.
    Q = width // 2
    levels = np.linspace(low, high, period).round().astype(np.int64)
    i = np.arange(Q)
    left = np.repeat(levels[i % period], 2)
    right = np.repeat(levels[(i - shift) % period], 2)
    return np.tile(left, (rows, 1)), np.tile(right, (rows, 1))


def case_ties(rng, num_disparities):
    # Each band of two quad rows has equal SAD at several candidates. Only the
    # magnitude of D reaches the output, through the flag, so the threshold sits
    # between the tied magnitudes: 0 against 2, 2 against 3, 2 against 6 and
    # 1 against 3, with 3 against 3 as the flagged control.
    width = 128
    bands = ((2, 0), (5, 2), (5, 3), (4, 2), (6, 3), (2, 1))
    left_rows, right_rows = [], []
    for period, shift in bands:
        left, right = periodic_band(period, shift, 4, width)
        left_rows.append(left)
        right_rows.append(right)
    left = np.vstack(left_rows)
    right = np.vstack(right_rows)
    height = left.shape[0]
    config = model.make_config(0, width, height, disparity_threshold=3,
                               confidence_threshold=0, confidence_shift=4,
                               epsilon=512, blend=12)
    return config, flat_table(), (left, right)


def case_borders(rng, num_disparities):
    # Make the first and last rows and columns differ strongly from their inner
    # neighbours, and give quad row 1 more texture than quad row 0 with another
    # shift, so that any other edge rule changes the output.
    width, height, first_column = 66, 6, 2
    table = random_table(rng, 1800, 2600)
    padded = width + 2 * PAD
    scene = np.zeros((height, padded))
    scene[0:2] = 2300 + 700 * rng.random((2, padded))
    scene[2:4] = 200 + 3000 * rng.random((2, padded))
    scene[4:6] = 1200 + 1800 * rng.random((2, padded))
    scene[:, :PAD + 2] += 500
    scene[:, PAD + width - 2:] -= 200
    Q = width // 2
    shifts = np.zeros((height // 2, Q), dtype=np.int64)
    shifts[0] = 4
    shifts[1] = -3
    shifts[2] = np.where(np.arange(Q) < Q // 2, 0, 6)
    halves = make_halves(scene, quad_map(shifts, height, width), rng, 8.0)
    config = model.make_config(first_column, width, height, disparity_threshold=1,
                               confidence_threshold=2, confidence_shift=8,
                               epsilon=100, blend=13)
    return config, table, halves


def case_limits(rng, num_disparities):
    # Shifts reach past the candidate range; only the outermost disparity flags.
    width, height, first_column = 200, 8, 3000
    table = random_table(rng, 1500, 3000)
    scene = rng.integers(100, 4000, size=(height, width + 2 * PAD))
    M = (num_disparities - 1) // 2
    shift = random_shifts(rng, height, width, M + 2, 5)
    halves = make_halves(scene, shift, rng, 15.0)
    config = model.make_config(first_column, width, height, disparity_threshold=M,
                               confidence_threshold=15, confidence_shift=0,
                               epsilon=0xffff, blend=1)
    return config, table, halves


CASES = {
    "workload": case_workload,
    "small": case_small,
    "medium": case_medium,
    "wide": case_wide,
    "edge_tail": case_edge_tail,
    "flat": case_flat,
    "extremes": case_extremes,
    "second_table": case_second_table,
    "ties": case_ties,
    "borders": case_borders,
    "limits": case_limits,
}
SEEDS = {name: 7100 + 17 * index for index, name in enumerate(CASES)}


# Output folder

def write_disparity(folder, D):
    # Write D(j, q) as the 5-bit signed field of the line-buffer word, quad row 0
    # first. Unlike the other case files it opens with a comment line, which
    # $readmemh skips.
    limit = 1 << (DISPARITY_BITS - 1)
    if D.size and (D.min() < -limit or D.max() >= limit):
        raise SystemExit(f"{folder}: disparity outside {DISPARITY_BITS} signed bits")
    mask = (1 << DISPARITY_BITS) - 1
    lines = ["// generated by model/make_cases.py; rerun it instead of editing this file\n"]
    lines += [f"{int(d) & mask:02x}\n" for d in D.ravel()]
    (folder / "disparity.hex").write_text("".join(lines))


def clear_folder(folder):
    if not folder.exists():
        return
    for entry in sorted(folder.iterdir()):
        generated = (entry.name == "README.txt" and entry.is_file()) \
            or (entry.is_dir() and (entry / "config.hex").is_file())
        if not generated:
            print(f"keeping {entry}, which is not a generated case")
            continue
        print(f"removing {entry}")
        if entry.is_dir():
            shutil.rmtree(entry)
        else:
            entry.unlink()


def folder_bytes(folder):
    return sum(path.stat().st_size for path in folder.rglob("*") if path.is_file())


def describe(name, config, result):
    fields = model.config_fields(config)
    FLAG, D = result["FLAG"], result["D"]
    quads = FLAG.size
    share = FLAG.sum() / quads
    return {
        "name": name,
        "geometry": f"{fields['width']} x {fields['height']}",
        "first_column": fields["first_column"],
        "beats": fields["height"] * fields["width"] // 2,
        "flagged": f"{int(FLAG.sum())} of {quads} ({100 * share:.1f} %)",
        "disparity": f"{int(D.min())} to {int(D.max())}",
        "confidence": f"{int(result['CONF'].min())} to {int(result['CONF'].max())}",
    }


def write_readme(folder, rows, num_disparities):
    lines = [
        "generated by model/make_cases.py; rerun it instead of editing these files",
        "",
        f"NUM_DISPARITIES {num_disparities}",
        "",
        f"{'case':14} {'geometry':10} {'first':>5} {'beats':>6}  {'flagged quads':22}"
        f" {'disparity':10} confidence",
    ]
    for row in rows:
        lines.append(f"{row['name']:14} {row['geometry']:10} {row['first_column']:5} "
                     f"{row['beats']:6}  {row['flagged']:22} {row['disparity']:10} "
                     f"{row['confidence']}")
    (folder / "README.txt").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of the reference model.")
    parser.add_argument("--output", type=Path, default=CASES_FOLDER,
                        help="cases folder, rewritten on every run")
    arguments = parser.parse_args()
    start = time.monotonic()

    # read design parameter
    num_disparities = model.read_num_disparities()
    print(f"NUM_DISPARITIES {num_disparities} from {model.PACKAGE}")

    # clear previous cases
    folder = arguments.output
    clear_folder(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # build, run and write every case
    rows = []
    for name, build in CASES.items():
        rng = np.random.default_rng(SEEDS[name])
        config, table, (left, right) = build(rng, num_disparities)
        result = model.process_frame(left, right, config, table, num_disparities)
        input_beats = model.pack_input(left, right)
        expected = model.pack_output(result["O"], result["C"])
        if len(input_beats) > MAX_BEATS:
            raise SystemExit(f"{name}: {len(input_beats)} beats, over {MAX_BEATS}")
        if model.run_frame(input_beats, config, table, num_disparities) != expected:
            raise SystemExit(f"{name}: stream words disagree with the frame arrays")
        model.write_case(folder / name, input_beats, config, table, num_disparities,
                         expected)
        write_disparity(folder / name, result["D"])
        row = describe(name, config, result)
        rows.append(row)
        print(f"wrote {folder / name}: {row['geometry']} at column {row['first_column']}, "
              f"{row['beats']} beats, flagged {row['flagged']}, "
              f"disparity {row['disparity']}, confidence {row['confidence']}")

    # write summary and check size
    write_readme(folder, rows, num_disparities)
    size = folder_bytes(folder)
    print(f"wrote {folder / 'README.txt'}")
    if size > MAX_BYTES:
        raise SystemExit(f"{folder}: {size} bytes, over {MAX_BYTES}")
    print(f"{len(rows)} cases, {size} bytes, {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    main()
