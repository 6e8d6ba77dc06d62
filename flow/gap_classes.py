#!/usr/bin/env python3
"""Failing endpoints of the crosstalk bound's timing runs, grouped by path class.

Reads the endpoint lists that flow/crosstalk.tcl writes for each scope
(tile, top, flat), mode and corner (endpoints_SCOPE_MODE_CORNER.tsv), and
gives for each path class the number of failing endpoints, the worst slack
and the total, in the readings at 1x (couplings counted once) and split
(twice on late paths, not at all on early ones). A missing list, or a
line that can't be read, fails the run.
"""

import argparse
import re
import sys
from collections import defaultdict

SCOPES = ("tile", "top", "flat")
READINGS = {"nominal": "1x", "split": "split"}
CHECKS = {"slow": "setup", "fast": "hold"}

# Classes in the order in which they are tried; the first that matches wins.
CLASSES = (
    ("crossing", "crossings at one clk_bist period"),
    ("arbitration", "crossbar arbitration (head_request loop)"),
    ("tile_to_input", "tile outputs into the input buffers"),
    ("crossbar", "crossbar output registers"),
    ("merge", "merge buffers"),
    ("capture", "capture SRAMs and banks"),
    ("tile_fifo", "tile fail FIFOs"),
    ("other", "any other"),
)

TILE_PREFIX = re.compile(r"^u_tile_[0-3][/.]")
INPUT_BUFFER = re.compile(r"^g_input\[[0-3]\]\.u_input_buffer\.")
CROSSBAR = re.compile(r"^g_bank\[[0-3]\]\.u_crossbar\.")
ARBITER_STATE = re.compile(r"^g_bank\[[0-3]\]\.u_crossbar\.first_choice")
MERGE = re.compile(r"^g_bank\[[0-3]\]\.u_merge\.")
CAPTURE = re.compile(r"^(u_capture_[0-3]\.|u_capture_[0-3]/)")
RESET_PORTS = {"rst_bist_n", "rst_host_n"}


def strip_tile(name):
    """Name inside a tile, for the tile's own classes, and whether it was in one."""
    match = TILE_PREFIX.match(name)
    if match:
        return name[match.end():], True
    return name, False


def classify(scope, start, end, start_clock, end_clock):
    if start_clock != end_clock and "-" not in (start_clock, end_clock):
        return "crossing", ""
    if start in RESET_PORTS:
        return "crossing", ""
    start_inner, start_in_tile = strip_tile(start)
    end_inner, end_in_tile = strip_tile(end)
    if scope == "tile":
        start_in_tile = end_in_tile = True
        start_inner, end_inner = start, end
    if not end_in_tile:
        if INPUT_BUFFER.match(end) or ARBITER_STATE.match(end):
            if start_in_tile:
                return "tile_to_input", ""
            if INPUT_BUFFER.match(start) or ARBITER_STATE.match(start):
                return "arbitration", ""
        if CROSSBAR.match(end):
            return "crossbar", ""
        if MERGE.match(end):
            return "merge", ""
        if CAPTURE.match(end) or CAPTURE.match(start):
            return "capture", ""
    if end_in_tile and end_inner.startswith("u_fifo_"):
        return "tile_fifo", ""
    # Any other: named by the first level of the endpoint's hierarchy
    where = re.split(r"[./]", end_inner, maxsplit=1)[0] if end_in_tile else re.split(r"[./]", end, maxsplit=1)[0]
    if "[" in where and not where.startswith("g_"):
        where = where.split("[", 1)[0]
    return "other", ("tile " if end_in_tile and scope != "tile" else "") + where


def read_list(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["reading", "check", "slack_ps", "startpoint", "endpoint", "start_clock", "end_clock"]
        if header != expected:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(expected):
                raise ValueError(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(expected, fields))
            row["slack_ps"] = float(row["slack_ps"])
            rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="output folder of make crosstalk-bound")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # (scope, mode, check, reading, class) -> [count, worst, total]
    groups = defaultdict(lambda: [0, 0.0, 0.0])
    others = defaultdict(lambda: [0, 0.0, 0.0])
    worst_paths = {}
    failures = 0
    for scope in SCOPES:
        for mode in args.modes.split():
            for corner, check in CHECKS.items():
                path = f"{args.folder}/endpoints_{scope}_{mode}_{corner}.tsv"
                try:
                    rows = read_list(path)
                except (OSError, ValueError) as error:
                    print(f"FAIL {error}")
                    failures += 1
                    continue
                for row in rows:
                    if row["reading"] not in READINGS:
                        continue
                    if row["check"] != check:
                        print(f"FAIL {path}: a {row['check']} line in the {check} list")
                        failures += 1
                        continue
                    name, detail = classify(scope, row["startpoint"], row["endpoint"], row["start_clock"],
                                            row["end_clock"])
                    key = (scope, mode, check, row["reading"], name)
                    entry = groups[key]
                    entry[0] += 1
                    entry[1] = min(entry[1], row["slack_ps"])
                    entry[2] += row["slack_ps"]
                    if name == "other":
                        other = others[key + (detail,)]
                        other[0] += 1
                        other[1] = min(other[1], row["slack_ps"])
                        other[2] += row["slack_ps"]
                    if key not in worst_paths or row["slack_ps"] < worst_paths[key][0]:
                        worst_paths[key] = (row["slack_ps"], row["startpoint"], row["endpoint"])
    if failures:
        print(f"{failures} endpoint lists could not be read")
        return 1

    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append("Failing endpoints by path class: count, worst and total slack (ps), at 1x and in the split")
    lines.append("reading; setup at the slow corner, hold at the fast corner. A class with no failing endpoint")
    lines.append("is left out; a scope, mode and check with none says so.")
    for scope in SCOPES:
        for mode in args.modes.split():
            for check in CHECKS.values():
                lines.append("")
                lines.append(f"{scope} {mode} {check}")
                any_row = False
                for reading, label in READINGS.items():
                    for name, title in CLASSES:
                        key = (scope, mode, check, reading, name)
                        if key not in groups:
                            continue
                        any_row = True
                        count, worst, total = groups[key]
                        lines.append(f"  {label:6s} {title:44s} {count:6d} {worst:8.1f} {total:11.1f}")
                        if name == "other":
                            for other_key, (o_count, o_worst, o_total) in sorted(others.items()):
                                if other_key[:5] == key:
                                    lines.append(f"  {'':6s}   {other_key[5]:42s} {o_count:6d} {o_worst:8.1f} {o_total:11.1f}")
                        slack, start, end = worst_paths[key]
                        lines.append(f"  {'':6s}   worst: {start} to {end}")
                if not any_row:
                    lines.append("  no failing endpoint at 1x or split")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
