"""Splice the routed wiring of the ECO's nets from the scratch DEF into the
edited design's DEF. Every other line of the edited DEF is kept as it is.
Generated DEF, written by this script from the two DEF files named."""

import argparse
import re
import sys


def net_entries(lines, names):
    """Entries of the NETS section for the given net names, as line lists."""
    entries = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            name = match.group(1)
            current = [line] if name in names else None
            if current is not None:
                entries[name] = current
            if line.rstrip().endswith(";"):
                current = None
            elif current is None:
                current = False
            continue
        if current:
            current.append(line)
        if line.rstrip().endswith(";"):
            current = None
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    with open(args.routed) as handle:
        routed = net_entries(handle.readlines(), names)
    missing = names - routed.keys()
    if missing:
        sys.exit(f"FAIL: no routed entry for {len(missing)} nets: {' '.join(sorted(missing))}")
    for name, entry in routed.items():
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"FAIL: {name} has no wiring in {args.routed}")

    with open(args.edited) as handle:
        edited = handle.readlines()
    out = []
    inside = False
    skipping = False
    replaced = set()
    for line in edited:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and not skipping:
            match = re.match(r"\s*- (\S+)", line)
            if match and match.group(1) in names:
                name = match.group(1)
                out.extend(routed[name])
                replaced.add(name)
                skipping = not line.rstrip().endswith(";")
                continue
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        out.append(line)
    if replaced != names:
        sys.exit(f"FAIL: {len(names - replaced)} nets not found in {args.edited}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"spliced the wiring of {len(replaced)} nets into {args.out}")


if __name__ == "__main__":
    main()
