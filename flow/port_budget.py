#!/usr/bin/env python3
"""The top's side of each tile port group, worst over bits and tiles."""

import argparse
import csv
import re
import sys


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--out", required=True)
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
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
