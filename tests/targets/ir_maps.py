#!/usr/bin/env python3
"""Static IR drop maps of both rails at 1.25 times the virus power, per level."""

import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

# Static drop is linear in the load current, so the drop at 1.25 times the
# virus power is the sign-off drop scaled by 1.25.
LOAD_SCALE = 1.25
TOTAL_LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")

# Colour ramp from no drop to the level's share of the limit
RAMP = np.array([[0.0, 20, 20, 90], [0.25, 30, 90, 200], [0.5, 40, 190, 190],
                 [0.75, 240, 220, 40], [1.0, 220, 30, 30]])
NO_DATA = (90, 90, 90)

# 3x5 glyphs for the colour bar labels
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001010010010",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
}


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected {sorted(needed)}")
        for number, row in enumerate(reader, 2):
            try:
                xs.append(float(row["X location"]))
                ys.append(float(row["Y location"]))
                volts.append(float(row["Voltage"]))
            except (TypeError, ValueError):
                raise ValueError(f"{path} line {number}: unparsed row {row}")
            names.append(row["Instance"])
    if not volts:
        raise ValueError(f"{path} has no rows")
    return names, np.array(xs), np.array(ys), np.array(volts)


def block_instances(path, levels):
    """Instances that are hardened levels placed in this one, from sign-off's per-instance power."""
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell"} <= set(reader.fieldnames):
            raise ValueError(f"{path}: columns {reader.fieldnames}, expected instance and cell")
        return {row["instance"] for row in reader if row["cell"] in levels}


def supply_volts(log):
    match = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V", log.read_text(), re.M)
    if not match or float(match[1]) <= 0:
        raise ValueError(f"{log} gives no supply voltage")
    return float(match[1])


def colour(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def draw_text(image, text, left, top, scale):
    for character in text:
        glyph = GLYPHS[character]
        for index, bit in enumerate(glyph):
            if bit == "1":
                row, column = divmod(index, 3)
                image[top + row * scale: top + (row + 1) * scale,
                      left + column * scale: left + (column + 1) * scale] = 255
        left += 4 * scale
    return left


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_map(path, xs, ys, drop_pct, worst, full_scale_pct):
    """Highest drop in each bin, full scale at the level's share of the limit."""
    # Bins of at least two row pitches, so the rails of every row pair land in each.
    x_low, y_low = xs.min(), ys.min()
    width_um, height_um = xs.max() - x_low, ys.max() - y_low
    bin_um = max(1.08, max(width_um, height_um) / 300.0)
    columns = int(width_um / bin_um) + 1
    rows = int(height_um / bin_um) + 1
    column = ((xs - x_low) / bin_um).astype(int)
    row = rows - 1 - ((ys - y_low) / bin_um).astype(int)
    grid = np.full((rows, columns), -1.0)
    np.maximum.at(grid, (row, column), drop_pct)

    # Cells a little wider than a bin can leave one empty bin between two
    # pins, so such a bin takes the higher drop of its neighbours.
    padded = np.pad(grid, ((0, 0), (1, 1)), constant_values=-1.0)
    left, right = padded[:, :-2], padded[:, 2:]
    gap = (grid < 0) & (left >= 0) & (right >= 0)
    grid[gap] = np.maximum(left, right)[gap]

    image = np.empty((rows, columns, 3))
    image[:] = NO_DATA
    filled = grid >= 0
    image[filled] = colour(grid[filled] / full_scale_pct)
    scale = max(1, int(900 / max(rows, columns)))
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)

    # Cross on the worst instance
    centre_row = row[worst] * scale + scale // 2
    centre_column = column[worst] * scale + scale // 2
    for offset in range(-8, 9):
        for thickness in (-1, 0, 1):
            for r, c in ((centre_row + thickness, centre_column + offset), (centre_row + offset, centre_column + thickness)):
                if 0 <= r < image.shape[0] and 0 <= c < image.shape[1]:
                    image[r, c] = 255

    # Colour bar with zero, the full scale and a tick at the worst drop
    bar = np.zeros((34, image.shape[1], 3))
    margin = 40
    length = image.shape[1] - 2 * margin
    bar[4:16, margin:margin + length] = colour(np.linspace(0.0, 1.0, length))[None, :, :]
    tick = margin + int(min(drop_pct[worst] / full_scale_pct, 1.0) * (length - 1))
    bar[0:20, tick - 1:tick + 2] = 255
    draw_text(bar, "0", margin - 4, 20, 2)
    label = f"{full_scale_pct:.2f}%"
    draw_text(bar, label, margin + length - 8 * len(label) + 2, 20, 2)
    write_png(path, np.concatenate([image, bar]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, nargs=3, metavar=("NAME", "SIGNOFF_DIR", "LIMITS"),
                        help="a level, its sign-off folder and its limits file")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    failures = 0
    levels = []
    worst_by_rail = {rail: [] for rail in RAILS}
    print(f"static drop scaled by {LOAD_SCALE} from the virus power that sign-off ran")
    for name, folder, limits_file in arguments.level:
        levels.append(name)
        limits = tomllib.loads(Path(limits_file).read_text())
        share_pct = limits["limits"]["ir_drop_pct"] * LOAD_SCALE
        supply = supply_volts(Path(folder) / "ir" / "VDD.log")
        blocks = block_instances(Path(folder) / "power" / "instances.tsv", [level[0] for level in arguments.level])
        for rail in RAILS:
            names, xs, ys, volts = read_voltages(Path(folder) / "ir" / f"{rail}.voltage.csv")
            drop_volts = supply - volts if rail == "VDD" else volts
            drop_pct = 100.0 * LOAD_SCALE * drop_volts / supply
            worst = int(np.argmax(drop_pct))
            worst_by_rail[rail].append(drop_pct[worst])
            picture = arguments.out / f"ir_{name}_{rail}.png"
            draw_map(picture, xs, ys, drop_pct, worst, share_pct)
            ok = drop_pct[worst] <= share_pct
            failures += not ok
            print(f"{'ok' if ok else 'FAIL':4} {name} {rail:3} worst {drop_pct[worst]:.3f}% "
                  f"({1e3 * LOAD_SCALE * drop_volts[worst]:.2f} mV) at {names[worst]} "
                  f"({xs[worst]:.2f}, {ys[worst]:.2f}) um, share {share_pct:.2f}%, map {picture}")

            # A placed level shows as one point at its centre, so the worst cell of this level's own follows.
            if names[worst] in blocks:
                own = np.array([instance not in blocks for instance in names])
                if own.any():
                    cell = int(np.flatnonzero(own)[np.argmax(drop_pct[own])])
                    print(f"     {name} {rail:3} own cells: worst {drop_pct[cell]:.3f}% "
                          f"({1e3 * LOAD_SCALE * drop_volts[cell]:.2f} mV) at {names[cell]} ({xs[cell]:.2f}, {ys[cell]:.2f}) um")

    # The levels' drops add, so the sum of their worst drops bounds the total.
    for rail in RAILS:
        total = sum(worst_by_rail[rail])
        ok = total <= TOTAL_LIMIT_PCT
        failures += not ok
        print(f"{'ok' if ok else 'FAIL':4} total {rail:3} {total:.3f}% summed over {' and '.join(levels)}, "
              f"limit {TOTAL_LIMIT_PCT:.1f}%")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
    print(f"{failures} of the IR targets missed")
    sys.exit(1 if failures else 0)
