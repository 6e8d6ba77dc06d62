#!/usr/bin/env python3
"""The top's side of each tile port group, worst over bits and tiles."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--out", required=True)
    parser.add_argument("--budgets", help="the tile's sign-off configuration: each group's side is checked "
                        "against the port budget ([[timing.port]]) that names it most closely")
    parser.add_argument("--pending", help="list of open items; a port-sides.GROUP row keeps that group's miss "
                        "open instead of failed, and a row with nothing under it fails")
    args = parser.parse_args()

    groups = {}
    for path, corner in ((args.slow, "slow"), (args.fast, "fast")):
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["corner"] != corner:
                    print(f"FAIL {path}: a {row['corner']} row")
                    return 1
                key = group_of(row["port"])
                entry = groups.setdefault(key, {"direction": row["direction"], "slow": None, "fast": None,
                                                "slow_at": "", "fast_at": "", "unconstrained": 0})
                if row["side_ps"] == "-":
                    entry["unconstrained"] += 1
                    continue
                side = float(row["side_ps"])
                # The top's greatest need at the slow corner, its least at the fast one
                if corner == "slow" and (entry["slow"] is None or side > entry["slow"]):
                    entry["slow"], entry["slow_at"] = side, f"{row['tile']}/{row['port']}"
                if corner == "fast" and (entry["fast"] is None or side < entry["fast"]):
                    entry["fast"], entry["fast_at"] = side, f"{row['tile']}/{row['port']}"

    lines = [f"{'group':12s} {'dir':6s} {'slow side':>10s} {'worst at':28s} {'fast side':>10s} {'unconstrained':>13s}"]
    for key in sorted(groups):
        entry = groups[key]
        slow = "-" if entry["slow"] is None else f"{entry['slow']:.1f}"
        fast = "-" if entry["fast"] is None else f"{entry['fast']:.1f}"
        lines.append(f"{key:12s} {entry['direction']:6s} {slow:>10s} {entry['slow_at']:28s} {fast:>10s} "
                     f"{entry['unconstrained']:13d}")
    faults = []
    opened = []
    pending = {}
    if args.pending:
        with open(args.pending) as handle:
            for line in handle:
                fields = line.split(None, 1)
                if fields and fields[0].startswith("port-sides."):
                    pending[fields[0][len("port-sides."):]] = fields[1].strip() if len(fields) > 1 else ""
    if args.budgets:
        with open(args.budgets, "rb") as handle:
            entries = tomllib.load(handle).get("timing", {}).get("port", [])
        lines.append("")
        lines.append(f"{'group':12s} {'budget (ps)':>16s} {'slow side':>10s} {'fast side':>10s}  verdict")
        for key in sorted(groups):
            entry = groups[key]
            # The most closely matching budget: the pattern with the most literal characters
            matches = [item for item in entries if "modes" not in item and fnmatch.fnmatchcase(key, item["name"])]
            matches = [item for item in matches if ("output_ns" if entry["direction"] == "output" else "input_ns") in item]
            if not matches:
                faults.append(f"{key}: no budget in {args.budgets}")
                continue
            best = max(matches, key=lambda item: len(item["name"].replace("*", "")))
            low, high = [1000.0 * value for value in best["output_ns" if entry["direction"] == "output" else "input_ns"]]
            verdict = "ok"
            misses = []
            if entry["slow"] is not None and entry["slow"] > high:
                verdict = "over"
                misses.append(f"{key}: slow side {entry['slow']:.1f} ps over the budget of {high:.0f} ps")
            if entry["fast"] is not None and entry["fast"] < low:
                verdict = "under"
                misses.append(f"{key}: fast side {entry['fast']:.1f} ps under the hold budget of {low:.0f} ps")
            if misses and key in pending:
                opened.extend(misses)
                pending[key] = None
            else:
                faults.extend(misses)
            slow = "-" if entry["slow"] is None else f"{entry['slow']:.1f}"
            fast = "-" if entry["fast"] is None else f"{entry['fast']:.1f}"
            lines.append(f"{key:12s} {low:7.0f} to {high:5.0f} {slow:>10s} {fast:>10s}  {verdict}  ({best['name']})")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    for key, reason in sorted(pending.items()):
        if reason is not None:
            faults.append(f"port-sides.{key} is listed open in {args.pending}, but nothing under it misses")
    for fault in faults:
        print(f"FAIL {fault}")
    for item in opened:
        print(f"OPEN {item}")
    if faults:
        print(f"{len(faults)} port groups leave their budgets or are listed open without a miss")
        return 1
    if opened:
        print(f"every port group within its budget but for {len(opened)} listed open in {args.pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
