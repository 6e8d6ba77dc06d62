#!/usr/bin/env python3
"""Floorplan figures of both levels: tile outline and utilization, channels and pin sides."""

import argparse
import sys
from pathlib import Path

from layout_files import read_def, read_lefs

# Tile outline about 1.6:1 at 54% utilization after placement, with the
# same bands as the flow's own floorplan check
UTILIZATION_PCT = (52.5, 55.5)
ASPECT = (1.5, 1.7)
MAX_CHANNEL_UM = 12.0
# Host link pins and clk_bist stand in the west quarter of the south edge.
CORNER_SPAN = 0.25
EDGE_TOLERANCE_UM = 0.5
# The top's core stands 1.08 um inside its die (CORE_AREA in flow/mbist_top/config.mk).
CORE_MARGIN_UM = 1.08
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")

failures = 0


def judge(name, ok, text):
    global failures
    failures += not ok
    print(f"{'ok' if ok else 'FAIL':4} {name:<24} {text}")


def pin_box(pin):
    """Pin shapes in um for the orientations that keep them upright or turned by 180 degrees."""
    if not pin["placed"] or not pin["shapes"]:
        return None
    sign_x = -1 if pin["orient"] in ("S", "FN") else 1
    sign_y = -1 if pin["orient"] in ("S", "FS") else 1
    if pin["orient"] not in ("N", "S", "FN", "FS"):
        raise ValueError(f"pin {pin['name']} is turned {pin['orient']}")
    xs = [pin["x"] + sign_x * value for _, x_low, _, x_high, _ in pin["shapes"] for value in (x_low, x_high)]
    ys = [pin["y"] + sign_y * value for _, _, y_low, _, y_high in pin["shapes"] for value in (y_low, y_high)]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(design, box):
    x_low, y_low, x_high, y_high = design.die
    if box[1] <= y_low + EDGE_TOLERANCE_UM:
        return "south"
    if box[3] >= y_high - EDGE_TOLERANCE_UM:
        return "north"
    if box[0] <= x_low + EDGE_TOLERANCE_UM:
        return "west"
    if box[2] >= x_high - EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def signal_pins(design):
    pins = [pin for pin in design.pins if pin["use"] not in ("POWER", "GROUND")]
    if not pins:
        raise ValueError(f"{design.name} has no signal pins")
    return pins


def utilization(design, cells, sites):
    area = 0.0
    for component in design.components:
        if component["cell"] not in cells:
            raise ValueError(f"no LEF gives the size of {component['cell']}")
        kind, width, height = cells[component["cell"]]
        if kind not in PHYSICAL_CLASSES:
            area += width * height
    x_low, y_low, x_high, y_high = design.core(sites)
    return 100.0 * area / ((x_high - x_low) * (y_high - y_low)), area


def check_tile(placed, final, cells, sites):
    percent, area = utilization(placed, cells, sites)
    x_low, y_low, x_high, y_high = placed.core(sites)
    judge("tile utilization", UTILIZATION_PCT[0] <= percent <= UTILIZATION_PCT[1],
          f"{percent:.1f}% after placement ({area:.0f} um2 of cells and SRAMs in {x_high - x_low:.2f} x {y_high - y_low:.2f} um), "
          f"band {UTILIZATION_PCT[0]} to {UTILIZATION_PCT[1]}%")
    percent, area = utilization(final, cells, sites)
    print(f"     {'':<24} {percent:.1f}% after routing, with the clock tree and hold buffers (not judged)")

    width = final.die[2] - final.die[0]
    height = final.die[3] - final.die[1]
    judge("tile outline", ASPECT[0] <= width / height <= ASPECT[1],
          f"{width:.3f} x {height:.3f} um, {width / height:.2f}:1, band {ASPECT[0]} to {ASPECT[1]}")

    off = [f"{pin['name']}:{edge_of(final, pin_box(pin)) if pin_box(pin) else 'unplaced'}"
           for pin in signal_pins(final) if not pin_box(pin) or edge_of(final, pin_box(pin)) != "south"]
    judge("tile pins south", not off, f"{len(signal_pins(final)) - len(off)} of {len(signal_pins(final))} signal pins "
          f"on the south edge{'; off: ' + ' '.join(off[:5]) if off else ''}")


def check_top(top, tile_name, cells, sites):
    if tile_name not in cells:
        raise ValueError(f"no LEF gives the size of {tile_name}")
    _, width, height = cells[tile_name]
    tiles = sorted((component for component in top.components if component["cell"] == tile_name), key=lambda c: c["x"])
    if len(tiles) != 4:
        raise ValueError(f"{top.name} places {len(tiles)} copies of {tile_name}, not 4")
    for tile in tiles:
        if tile["orient"] not in ("N", "S", "FN", "FS"):
            raise ValueError(f"{tile['name']} is turned {tile['orient']}")
    gaps = [right["x"] - (left["x"] + width) for left, right in zip(tiles, tiles[1:])]
    judge("channels", all(0 < gap <= MAX_CHANNEL_UM for gap in gaps),
          f"{' '.join(f'{gap:.2f}' for gap in gaps)} um between {', '.join(tile['name'] for tile in tiles)}, "
          f"at most {MAX_CHANNEL_UM}")
    # The rows under and between the tiles are cut, so the rows' box ends below
    # the tile row; the row is judged against the die's north edge and margin.
    tops = {round(tile["y"] + height, 3) for tile in tiles}
    north = top.die[3] - CORE_MARGIN_UM
    judge("tile row", len(tops) == 1 and abs(min(tops) - north) <= EDGE_TOLERANCE_UM,
          f"tiles end at y = {' '.join(f'{y:.2f}' for y in sorted(tops))} um, the core at {north:.2f} um")

    corner_limit = top.die[0] + CORNER_SPAN * (top.die[2] - top.die[0])
    host = [pin for pin in signal_pins(top) if pin["name"].startswith("host_") or pin["name"] == "clk_bist"]
    if not any(pin["name"].startswith("host_") for pin in host):
        raise ValueError(f"{top.name} has no host_* pins")
    stray = [pin["name"] for pin in host
             if not pin_box(pin) or edge_of(top, pin_box(pin)) != "south" or pin_box(pin)[2] > corner_limit]
    furthest = max(pin_box(pin)[2] for pin in host if pin_box(pin))
    judge("host pins at corner", not stray,
          f"{len(host) - len(stray)} of {len(host)} host_* and clk_bist pins on the south edge west of "
          f"x = {corner_limit:.0f} um (furthest {furthest:.1f} um){'; off: ' + ' '.join(stray[:5]) if stray else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-placed", type=Path, required=True, help="the tile's DEF after detailed placement")
    parser.add_argument("--tile", type=Path, required=True, help="the tile's final DEF")
    parser.add_argument("--top", type=Path, required=True, help="the top's final DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True)
    arguments = parser.parse_args()

    cells, sites = read_lefs(arguments.lef)
    tile = read_def(arguments.tile)
    check_tile(read_def(arguments.tile_placed), tile, cells, sites)
    check_top(read_def(arguments.top), tile.name, cells, sites)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
    print(f"{failures} of the floorplan targets missed")
    sys.exit(1 if failures else 0)
