#!/usr/bin/env python3
"""Crosstalk bound of every scope and mode from the timing logs, against the
figures with the couplings counted once. The bound (2 for setup, 0 for hold)
and the split reading (2 on late paths, 0 on early ones) are judged."""

import argparse
import os
import re
import sys
from pathlib import Path

SCOPES = ["tile", "top", "flat"]
# The bound's factors, which the make target may set (XTALK_SLOW_FACTOR)
CORNERS = {"slow": ("setup", os.environ.get("XTALK_SLOW_FACTOR", "2")), "fast": ("hold", "0")}
READINGS = ["setup_1", "setup_2", "setup_split", "hold_1", "hold_0", "hold_split"]
TITLES = {"setup_1": "setup 1x", "setup_2": "setup 2x", "setup_split": "setup split",
          "hold_1": "hold 1x", "hold_0": "hold 0x", "hold_split": "hold split"}
JUDGED = {"bound": ["setup_2", "hold_0"], "split": ["setup_split", "hold_split"]}
SLACK = re.compile(r"^slack (\S+) (\S+) (\S+) (\S+) factor (\S+) worst (\S+) ps total (\S+) ps from (\S+) to (\S+)$")
NET = re.compile(r"^net \S+ (\S+): wire capacitance (\S+) to (\S+) fF, worst path (.+)$")
NEAR = re.compile(r"^near \S+ \S+ \S+ \S+ (\S+): (\d+) endpoints within 10 ps, (\d+) below 0$")
SPEF = re.compile(r"^spef (\S+): .*$")
LEVELS = ["mbist_tile", "mbist_top"]


def read_run(folder, modes):
    """Worst slack, its path and the failing endpoints of each reading, by
    scope and mode, with what kept a reading from being read."""
    missing = []
    faults = []
    effects = []
    rows = {}
    for scope in SCOPES:
        for mode in modes:
            row = rows.setdefault((scope, mode), {})
            for corner, (check, factor) in CORNERS.items():
                tag = f"{scope}_{mode}_{corner}"
                log = folder / f"timing_{tag}.log"
                if not log.exists():
                    missing.append(f"{tag} (no log)")
                    continue
                lines = log.read_text().splitlines()
                faults += [line.removeprefix("FAIL ") for line in lines if line.startswith(("FAIL", "Error"))]
                if f"done {tag}" not in lines:
                    missing.append(f"{tag} (unfinished)")
                near = {}
                for line in lines:
                    match = NEAR.match(line)
                    if match:
                        near[match.group(1)] = (int(match.group(2)), int(match.group(3)))
                keys = {"1": "nominal", factor: "bound", "2/0": "split"}
                for line in lines:
                    match = SLACK.match(line)
                    if not match or match.group(4) != check or match.group(5) not in keys:
                        continue
                    reading = "split" if match.group(5) == "2/0" else match.group(5)
                    row[f"{check}_{reading}"] = {
                        "slack": float(match.group(6)),
                        "path": f"{match.group(8)} to {match.group(9)}",
                        "failing": near.get(keys[match.group(5)], (0, 0))[1],
                    }
                for reading in ("1", factor, "split"):
                    if f"{check}_{reading}" not in row:
                        missing.append(f"{tag} {check} {reading if reading == 'split' else reading + 'x'}")
                moved = [NET.match(line) for line in lines if NET.match(line)]
                if not moved:
                    missing.append(f"{tag} nets moved by the factor")
                shifts = [float(match.group(4).split()[0]) for match in moved if match.group(4).endswith(" ps")]
                counts = {key: f"{value[0]} ({value[1]})" for key, value in near.items()}
                effects.append(f"{tag}: {len(moved)} nets, paths through {len(shifts)} moved "
                               + (f"{min(shifts):+.1f} to {max(shifts):+.1f} ps" if shifts else "not at all")
                               + f"; endpoints within 10 ps (below 0) at 1x {counts.get('nominal', '?')}, "
                               f"at {factor}x {counts.get('bound', '?')}, split {counts.get('split', '?')}")
    return rows, missing, faults, effects


def figure(row, key):
    if key not in row:
        return "-"
    return f"{row[key]['slack']:+.1f}"


def spef_lines(folder):
    lines = []
    for level in LEVELS:
        log = folder / f"spef_{level}.log"
        if log.exists():
            lines += [line for line in log.read_text().splitlines() if SPEF.match(line)]
    return lines


def coupled_nets(folder, level):
    table = folder / f"{level}_coupled.tsv"
    if not table.exists():
        return None
    rows = []
    for line in table.read_text().splitlines():
        if line.startswith("#") or line.startswith("net\t"):
            continue
        fields = line.split("\t")
        if len(fields) >= 9:
            rows.append(fields)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--judge", default="bound split", help="readings that fail the run: bound, split")
    parser.add_argument("--before", help="folder of an earlier run, to compare each reading with")
    parser.add_argument("--table-out")
    parser.add_argument("--pending", help="list of open items; crosstalk-bound.SCOPE.READING rows keep a judged "
                        "reading open instead of failed")
    args = parser.parse_args()
    folder = Path(args.folder)
    modes = args.modes.split()
    judged = args.judge.split()
    for name in judged:
        if name not in JUDGED:
            print(f"FAIL unknown reading to judge: {name}")
            return 1

    rows, missing, faults, effects = read_run(folder, modes)
    before = None
    if args.before:
        before, before_missing, before_faults, _ = read_run(Path(args.before), modes)
        missing += [f"before: {item}" for item in before_missing]
        faults += [f"before: {item}" for item in before_faults]

    judged_note = " and ".join(judged) if judged else "nothing"
    table = ["# generated by flow/crosstalk_summary.py: worst slack (ps), setup at SS with the couplings "
             "counted once and twice, hold at FF counted once and not at all, and both split 2/0 "
             f"(late paths 2x, early 0x); judged: {judged_note}",
             f"{'scope':<6}{'mode':<9}" + "".join(f"{TITLES[key]:>13}" for key in READINGS)]
    for (scope, mode), row in rows.items():
        table.append(f"{scope:<6}{mode:<9}" + "".join(f"{figure(row, key):>13}" for key in READINGS))

    if before is not None:
        table.append("")
        table.append(f"before ({args.before}) and after")
        table.append(f"{'scope':<6}{'mode':<9}" + "".join(f"{TITLES[key]:>18}" for key in READINGS))
        for key, row in rows.items():
            old = before.get(key, {})
            cells = [f"{figure(old, reading)} > {figure(row, reading)}" for reading in READINGS]
            table.append(f"{key[0]:<6}{key[1]:<9}" + "".join(f"{cell:>18}" for cell in cells))

    table.append("")
    table.append("endpoints below 0 in each reading")
    for (scope, mode), row in rows.items():
        counts = [f"{TITLES[key]} {row[key]['failing']}" for key in READINGS if key in row]
        table.append(f"{scope} {mode}: " + ", ".join(counts))

    for reading, title in (("setup_2", "setup at the bound"), ("hold_0", "hold at the bound"),
                           ("setup_split", "setup split"), ("hold_split", "hold split")):
        table.append("")
        table.append(f"worst paths, {title}")
        for (scope, mode), row in rows.items():
            if reading in row:
                table.append(f"{scope} {mode}: {row[reading]['path']}")

    table.append("")
    table.append("extraction")
    lines = spef_lines(folder)
    table += lines
    for level in LEVELS:
        if not any(line.startswith(f"spef {level}:") for line in lines):
            missing.append(f"coupling totals of {level}")

    nets = coupled_nets(folder, "mbist_top")
    if nets is None:
        missing.append("mbist_top_coupled.tsv")
    else:
        table.append("")
        table.append(f"the top's {len(nets)} nets with the largest share of coupling")
        columns = [["net", "total fF", "share", "layers (um)", "from", "neighbours (their source) fF"]]
        columns += [[fields[0], fields[1], fields[3], fields[4], fields[7], fields[6]] for fields in nets]
        widths = [max(len(row[index]) for row in columns) for index in range(5)]
        for row in columns:
            table.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)) + "  " + row[5])

    table.append("")
    table.append("listed nets at the bound against 1x")
    table += effects
    text = "\n".join(table) + "\n"
    print(text, end="")
    if args.table_out:
        Path(args.table_out).write_text(text)

    # Open items: a row "crosstalk-bound.SCOPE.READING reason" keeps that
    # judged reading open in every mode, and a row with nothing under it
    # fails, as sign-off treats its own pending rows. The key has no colon,
    # since keys with one are sign-off's own (NAME:CHECK:ITEM).
    pending = {}
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            fields = line.split(None, 1)
            if fields and fields[0].startswith("crosstalk-bound."):
                pending[fields[0]] = fields[1] if len(fields) > 1 else ""
    used = set()
    broken = []
    opened = []
    for (scope, mode), row in rows.items():
        for name in judged:
            for reading in JUDGED[name]:
                if reading in row and row[reading]["slack"] < 0.0:
                    text = (f"{scope}_{mode} {TITLES[reading]}: {row[reading]['slack']:.1f} ps, "
                            f"{row[reading]['failing']} endpoints, {row[reading]['path']}")
                    key = f"crosstalk-bound.{scope}.{reading}"
                    if key in pending:
                        used.add(key)
                        opened.append(text)
                    else:
                        broken.append(text)
    for key in sorted(set(pending) - used):
        faults.append(f"{key} is listed open in {args.pending}, but nothing under it fails")
    for item in missing:
        print(f"FAIL missing {item}")
    for item in faults:
        print(f"FAIL {item}")
    for item in broken:
        print(f"BROKEN {item}")
    for item in opened:
        print(f"OPEN {item}")
    if missing or faults:
        print(f"{len(missing) + len(faults)} of the crosstalk checks could not run")
        return 1
    if broken:
        print(f"the crosstalk bound breaks in {len(broken)} judged readings ({judged_note})")
        return 1
    if opened:
        print(f"the crosstalk bound holds in every scope and mode ({judged_note} judged) but for "
              f"{len(opened)} readings listed open in {args.pending}")
        return 0
    print(f"the crosstalk bound holds in every scope and mode ({judged_note} judged)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
