#!/usr/bin/env python3
"""SLVT share of the placed cells, per level and over the whole block."""

import argparse
import re
import sys
from pathlib import Path

from layout_files import read_def

LIMIT_PCT = 32.0
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# Fill, decap and tap cells carry no logic and are left out, as in the stage summaries,
# and so are the spare cells, which are counted apart from the design's.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")
SPARE = re.compile(r"^spare_")


def count(design, blocks):
    counts = {"R": 0, "L": 0, "SL": 0}
    copies = {}
    for component in design.components:
        cell = component["cell"]
        if PHYSICAL.match(cell) or MACRO.match(cell) or SPARE.match(component["name"]):
            continue
        if cell in blocks:
            copies[cell] = copies.get(cell, 0) + 1
            continue
        match = VT_SUFFIX.search(cell)
        if not match:
            raise ValueError(f"{design.name}: {component['name']} is a {cell}, of no known threshold voltage")
        counts[match[1]] += 1
    return counts, copies


def judge(name, counts):
    cells = sum(counts.values())
    if not cells:
        raise ValueError(f"{name}: no cells counted")
    share = 100.0 * counts["SL"] / cells
    ok = share <= LIMIT_PCT
    print(f"{'ok' if ok else 'FAIL':4} {name:<22} SLVT {counts['SL']:6d} of {cells:6d} cells, {share:5.1f}% "
          f"(LVT {counts['L']}, RVT {counts['R']}), limit {LIMIT_PCT:.0f}%")
    return not ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="defs", action="append", required=True, type=Path,
                        help="a level's final DEF; a level placed in another counts once per copy")
    arguments = parser.parse_args()

    designs = [read_def(path) for path in arguments.defs]
    names = {design.name for design in designs}
    failures = 0
    whole = {"R": 0, "L": 0, "SL": 0}
    placed = {}
    own = {}
    for design in designs:
        own[design.name], copies = count(design, names)
        failures += judge(design.name, own[design.name])
        for block, number in copies.items():
            placed[block] = placed.get(block, 0) + number

    # The whole block: every level once per copy, and the level that no other places once
    tops = [name for name in own if name not in placed]
    if len(tops) != 1:
        raise ValueError(f"expected one level above the others, found {tops}")
    for name, counts in own.items():
        for vt in whole:
            whole[vt] += counts[vt] * placed.get(name, 1)
    label = " + ".join(f"{placed[name]} x {name}" for name in placed) + f" + {tops[0]}" if placed else tops[0]
    failures += judge(f"overall ({label})", whole)
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
    print(f"{failures} of the Vt mix targets missed")
    sys.exit(1 if failures else 0)
