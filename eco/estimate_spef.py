#!/usr/bin/env python3
"""Parasitics of the patched top before routing: the start layout's extracted
SPEF for every net the patch leaves alone, and a star estimate from the
placement for each patch net. Generated SPEF, written by this script."""

import argparse
import re
import sys

# Signal wire of the platform's RC settings, per um (ohm, pF), and the
# share of a star's length that a routed tree keeps in the estimate
WIRE_OHM_PER_UM = 32.3
WIRE_PF_PER_UM = 1.733e-4
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def read_def(path, names):
    """Cell origins, in um, and the pins of the named nets."""
    places = {}
    pins = {}
    units = 1000.0
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1) if match.group(1) in names else None
                    if current:
                        pins[current] = []
                if current:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        pins[current].append((instance, pin))
                if line.rstrip().endswith(";"):
                    current = None
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, help="extracted SPEF of the start layout")
    parser.add_argument("--def", dest="def_file", required=True, help="edited DEF of the patch")
    parser.add_argument("--nets", required=True, help="the patch's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = set(open(args.nets).read().split())
    places, pins = read_def(args.def_file, names)
    missing = names - pins.keys()
    if missing:
        sys.exit(f"FAIL: {len(missing)} patch nets not in {args.def_file}: {' '.join(sorted(missing))}")

    # Start SPEF without the patch nets
    name_map = {}
    codes = {}
    start_blocks = {}
    dropped = 0
    out = []
    with open(args.spef) as handle:
        lines = handle.readlines()
    index = 0
    in_map = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and re.match(r"\*\d+ ", line):
            code, value = line.split(None, 1)
            name_map[value.strip()] = code
            codes[code] = value.strip().replace("\\", "")
        elif in_map and line.strip():
            in_map = False
        if line.startswith("*D_NET"):
            end = index
            while not lines[end].startswith("*END"):
                end += 1
            code = line.split()[1]
            if codes.get(code, code) in names:
                dropped += 1
                start_blocks[codes[code]] = lines[index:end + 1]
            else:
                out.extend(lines[index:end + 1])
            index = end + 1
            continue
        out.append(line)
        index += 1
    expected = len(names & set(codes.values()))
    if dropped != expected:
        sys.exit(f"FAIL: dropped {dropped} nets of the start SPEF, {expected} patch nets are in its map")

    # Star estimates
    # The SPEF escapes '.', '[', ']' and '$' in its map, the DEF only the brackets
    by_plain = {plain: code for code, plain in codes.items()}

    def spef_name(name):
        plain = name.replace("\\", "")
        return by_plain.get(plain, re.sub(r"([.\[\]$])", r"\\\1", plain))

    def node(entry):
        return f"{spef_name(entry[0])}:{entry[1]}"

    def distance(first, second):
        return abs(places[first][0] - places[second][0]) + abs(places[first][1] - places[second][1]) + 1.0

    # A net of the start layout keeps its extracted tree: a pin that left
    # it becomes an inner node, and a new pin hangs on a branch from the
    # nearest pin that stays.
    added_um = 0.0
    for net in sorted(names & start_blocks.keys()):
        block = start_blocks[net]
        now = set(pins[net])
        kept = []
        inner = 0
        renames = {}
        start_pins = set()
        for line in block:
            match = re.match(r"\*I (\S+):(\S+) ", line)
            if match:
                instance = codes.get(match.group(1), match.group(1))
                entry = (instance, match.group(2))
                start_pins.add(entry)
                if not any(instance == plain.replace("\\", "") and pin == entry[1] for plain, pin in now):
                    inner += 1
                    renames[f"{match.group(1)}:{match.group(2)}"] = f"{spef_name(net)}:9000{inner}"
                    continue
            kept.append(line)
        text = "".join(kept)
        for old_node, new_node in renames.items():
            text = re.sub(re.escape(old_node) + r"(?=\s)", new_node, text)
        kept = text.splitlines(keepends=True)
        staying = [(instance, pin) for instance, pin in now if (instance.replace("\\", ""), pin) in start_pins]
        new_pins = [(instance, pin) for instance, pin in now if (instance.replace("\\", ""), pin) not in start_pins]
        if new_pins and not staying:
            sys.exit(f"FAIL: {net} keeps no pin of the start layout")
        branches = []
        for entry in new_pins:
            nearest = min(staying, key=lambda other: distance(other[0], entry[0]))
            branches.append((nearest, entry, distance(nearest[0], entry[0])))
            added_um += branches[-1][2]
        end = len(kept) - 1
        conn = next(index for index, line in enumerate(kept) if line.startswith("*CONN"))
        cap = next(index for index, line in enumerate(kept) if line.startswith("*CAP"))
        res = next(index for index, line in enumerate(kept) if line.startswith("*RES"))
        caps = [f"{90000 + number} {node(entry)} {length * WIRE_PF_PER_UM:.6g}\n"
                for number, (_, entry, length) in enumerate(branches)]
        resistors = [f"{90000 + number} {node(nearest)} {node(entry)} {length * WIRE_OHM_PER_UM:.6g}\n"
                     for number, (nearest, entry, length) in enumerate(branches)]
        direction = {True: "O", False: "I"}
        conns = [f"*I {node(entry)} {direction[entry[1] in OUTPUT_PINS]}\n" for _, entry, _ in branches]
        kept = kept[:conn + 1] + conns + kept[conn + 1:cap + 1] + caps + kept[cap + 1:res + 1] + resistors + kept[res + 1:end] + [kept[end]]
        out.append("\n")
        out.extend(kept)

    # A new net is a star from its driver
    total_um = 0.0
    for net in sorted(names - start_blocks.keys()):
        connections = pins[net]
        drivers = [entry for entry in connections if entry[1] in OUTPUT_PINS]
        if len(drivers) != 1:
            sys.exit(f"FAIL: {net} has {len(drivers)} drivers")
        driver = drivers[0]
        branches = [(entry, distance(driver[0], entry[0])) for entry in connections if entry != driver]
        length = sum(length for _, length in branches)
        total_um += length
        out.append(f"\n*D_NET {spef_name(net)} {length * WIRE_PF_PER_UM:.6g}\n*CONN\n")
        out.append(f"*I {node(driver)} O\n")
        for entry, _ in branches:
            out.append(f"*I {node(entry)} I\n")
        out.append("*CAP\n")
        for number, (entry, branch) in enumerate(branches, 1):
            out.append(f"{number} {node(entry)} {branch * WIRE_PF_PER_UM:.6g}\n")
        out.append("*RES\n")
        for number, (entry, branch) in enumerate(branches, 1):
            out.append(f"{number} {node(driver)} {node(entry)} {branch * WIRE_OHM_PER_UM:.6g}\n")
        out.append("*END\n")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"{dropped} patch nets kept their extracted trees with {added_um:.0f} um of new branches, "
          f"{len(names) - dropped} new nets estimated as stars of {total_um:.0f} um")


if __name__ == "__main__":
    main()
