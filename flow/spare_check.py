#!/usr/bin/env python3
"""Spare cell clusters of a placed or routed DEF: wiring, clock and reach."""

import argparse
import gzip
import math
import re
import sys
from collections import defaultdict

# Cells that the final report leaves out of its cell count
NOT_COUNTED = re.compile(r"^(TAPCELL|DECAP|FILL)")


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1].lower()
            elif words[0] == "USE" and pin:
                macros[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    if not macros:
        raise ValueError("no MACRO in the LEF files")
    return macros


# The kit's cell LEF gives no pin directions, so Liberty supplies them.
LIBERTY_ITEM = re.compile(r'\b(cell|pin|direction)\s*[(:]\s*"?([A-Za-z0-9_]+)')


def read_liberty_directions(paths, macros):
    found = 0
    for path in paths:
        cell = pin = None
        for kind, value in LIBERTY_ITEM.findall(read_text(path)):
            if kind == "cell":
                cell, pin = value, None
            elif kind == "pin":
                pin = value
            elif cell in macros and pin in macros[cell]["pins"]:
                if macros[cell]["pins"][pin]["direction"] is None:
                    macros[cell]["pins"][pin]["direction"] = value
                    found += 1
    return found


def statements(text, section):
    start = re.search(rf"^\s*{section}\s+\d+\s*;", text, re.M)
    if not start:
        raise ValueError(f"no {section} section")
    end = text.index(f"END {section}", start.end())
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if statement.startswith("-"):
            yield statement[1:].strip()


def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    units = float(units.group(1))

    components = {}
    place = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        found = place.search(statement)
        components[words[0]] = {
            "master": words[1],
            "place": (int(found.group(2)) / units, int(found.group(3)) / units, found.group(4)) if found else None,
        }

    nets = {}
    pins_of = defaultdict(dict)
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in statements(text, "NETS"):
        name, rest = (statement.split(None, 1) + [""])[:2]
        parts = re.split(r"(?:^|\s)\+\s", rest, maxsplit=1)
        terms = connection.findall(parts[0])
        use = re.search(r"\bUSE\s+(\w+)", parts[1]) if len(parts) > 1 else None
        nets[name] = {"terms": terms, "use": use.group(1) if use else "SIGNAL"}
        for instance, pin in terms:
            if instance != "PIN":
                pins_of[instance][pin] = name
    return components, nets, pins_of


def centre(component, macros):
    x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


# Spares that an ECO has taken: instance, master, cluster, x_um, y_um, role
def read_taken(path):
    taken = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 6:
            raise ValueError(f"{path} line {number}: {len(words)} fields, expected instance, master, "
                             f"cluster, x_um, y_um and role")
        try:
            point = (float(words[3]), float(words[4]))
        except ValueError:
            raise ValueError(f"{path} line {number}: location {words[3]} {words[4]} is no number pair")
        if words[0] in taken:
            raise ValueError(f"{path} line {number}: {words[0]} is listed twice")
        taken[words[0]] = {"master": words[1], "cluster": words[2], "point": point, "role": " ".join(words[5:])}
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--clock", required=True, help="port at the root of the spare flip-flops' clock")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--tie", default=r"^TIE(LO|HI)")
    parser.add_argument("--max-distance", type=float, default=30.0,
                        help="largest distance in um from a logic cell to the nearest cluster")
    parser.add_argument("--reach-skip", default="",
                        help="instances left out of the distance, such as the routing repair's repeaters")
    parser.add_argument("--share", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="spares as a percentage of the design's cells must lie in [LOW, HIGH]: "
                             "the specification's 'about 1%%' of each level's placed cells")
    parser.add_argument("--taken", help="spares that an ECO has made design cells, one a line: "
                                        "instance master cluster x_um y_um role")
    options = parser.parse_args()

    macros = read_lefs(options.lef)
    read_liberty_directions(options.liberty, macros)
    components, nets, pins_of = read_def(options.def_file)
    tie = re.compile(options.tie)
    faults = []

    def direction(master, pin):
        entry = macros[master]["pins"].get(pin)
        return entry["direction"] if entry else None

    def driver(net_name):
        for instance, pin in nets[net_name]["terms"]:
            if instance == "PIN":
                continue
            if direction(components[instance]["master"], pin) == "output":
                return instance, pin
        return None

    def port_of(net_name):
        for instance, pin in nets[net_name]["terms"]:
            if instance == "PIN":
                return pin
        return None

    # Follows a clock net up through the tree's cells to its port
    def clock_root(net_name):
        for _ in range(64):
            port = port_of(net_name)
            if port:
                return port
            source = driver(net_name)
            if not source:
                return None
            instance = source[0]
            wired = pins_of[instance]
            master = components[instance]["master"]
            inputs = [pin for pin in wired if direction(master, pin) == "input"]
            pin = options.clock_pin if options.clock_pin in inputs else (inputs[0] if len(inputs) == 1 else None)
            if pin is None:
                return None
            net_name = wired[pin]
        return None

    missing = sorted({c["master"] for c in components.values() if c["master"] not in macros})
    if missing:
        raise ValueError(f"no LEF for {', '.join(missing[:5])}")

    # Taken spares
    # A taken spare is a design cell, so it is held to no spare rule and
    # counted with the design. The list must describe this very layout.
    spare_name = re.compile(rf"^{re.escape(options.prefix)}([A-Za-z0-9]+)_")
    taken = read_taken(options.taken) if options.taken else {}
    for name, entry in taken.items():
        component = components.get(name)
        found = spare_name.match(name)
        if component is None:
            faults.append(f"taken spare {name} is not in the DEF")
            continue
        if not found:
            faults.append(f"taken {name} is no spare: its name does not start {options.prefix}<cluster>_")
            continue
        if entry["master"] != component["master"]:
            faults.append(f"taken spare {name} is listed as {entry['master']}, but is a {component['master']}")
        if entry["cluster"] not in (found.group(1), f"{options.prefix}{found.group(1)}"):
            faults.append(f"taken spare {name} is listed in cluster {entry['cluster']}, not {found.group(1)}")
        if component["place"] is None:
            faults.append(f"taken spare {name} is not placed")
            continue

        # The list may give the cell's origin or its centre, so any point on the cell will do.
        x, y = centre(component, macros)
        width, height = macros[component["master"]]["size"]
        if component["place"][2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        listed_x, listed_y = entry["point"]
        if abs(listed_x - x) > width / 2 + 0.5 or abs(listed_y - y) > height / 2 + 0.5:
            faults.append(f"taken spare {name} is listed at {listed_x:.2f}, {listed_y:.2f} um, "
                          f"but placed with its centre at {x:.2f}, {y:.2f} um")
        print(f"taken spare {name} ({component['master']}) of cluster {found.group(1)}: {entry['role']}")

    # Spare cells by cluster
    clusters = defaultdict(list)
    for name in components:
        found = spare_name.match(name)
        if found and name not in taken:
            clusters[found.group(1)].append(name)
    if not clusters:
        faults.append(f"no instance named {options.prefix}<cluster>_<kind>")

    for name in sorted(n for members in clusters.values() for n in members):
        component = components[name]
        master = component["master"]
        wired = pins_of.get(name, {})
        if component["place"] is None:
            faults.append(f"{name} is not placed")
        sequential = False
        for pin, entry in macros[master]["pins"].items():
            if entry["use"] in ("POWER", "GROUND"):
                continue
            kind = entry["direction"]
            net = wired.get(pin)
            if kind is None:
                faults.append(f"{name}/{pin} ({master}) has no direction in LEF or Liberty")
            elif kind == "output" and tie.match(master):
                if net is None:
                    faults.append(f"tie output {name}/{pin} is open")
                    continue
                for instance, load in nets[net]["terms"]:
                    if instance == "PIN" or not spare_name.match(instance):
                        faults.append(f"spare tie net {net} reaches {instance}/{load}, which is no spare")
            elif kind == "output":
                others = [t for t in nets[net]["terms"] if t != (name, pin)] if net else []
                if others:
                    faults.append(f"output {name}/{pin} is not open: {net} reaches "
                                  + ", ".join("/".join(t) for t in others[:3]))
            elif pin == options.clock_pin:
                sequential = True
                if net is None:
                    faults.append(f"clock {name}/{pin} is open")
                    continue
                root = clock_root(net)
                if root != options.clock:
                    faults.append(f"clock {name}/{pin} is on {net} (USE {nets[net]['use']}), "
                                  f"which comes from {root or 'no port'}, not from {options.clock}")
            else:
                source = driver(net) if net else None
                if source is None or not tie.match(components[source[0]]["master"]):
                    faults.append(f"input {name}/{pin} is not tied: "
                                  + (f"{net} is driven by {'/'.join(source) if source else 'nothing'}"
                                     if net else "open"))
        if sequential:
            scan_in = wired.get("SI")
            source = driver(scan_in) if scan_in else None
            if source is None or not tie.match(components[source[0]]["master"]) \
                    or any(macros[master]["pins"][pin]["direction"] == "output" for pin in wired):
                faults.append(f"{name} may be on a scan chain: its scan input is not tied or its output is wired")

    # Cell counts and reach
    logic = []
    counted = 0
    for name, component in components.items():
        master = component["master"]
        kind = macros[master]["class"]
        if kind.startswith("BLOCK") or kind.startswith("PAD") or "SPACER" in kind or "ENDCAP" in kind \
                or "WELLTAP" in kind or NOT_COUNTED.match(master):
            continue
        counted += 1
        if options.reach_skip and re.match(options.reach_skip, name):
            continue
        if (name in taken or not spare_name.match(name)) and component["place"]:
            logic.append((name, centre(component, macros)))

    spares = sum(len(members) for members in clusters.values())
    share = 100.0 * spares / max(1, counted - spares)
    print(f"cells {counted}: design {counted - spares}, spares {spares} ({share:.2f}% of the design's)")
    if options.share:
        low, high = options.share
        verdict = "within" if low <= round(share, 2) <= high else "outside"
        print(f"spare share {share:.2f}%, {verdict} {low:g} to {high:g}%")
        if verdict == "outside":
            faults.insert(0, f"spares are {share:.2f}% of the design's cells, outside {low:g} to {high:g}%")

    centres = {}
    print(f"{'cluster':8s} {'x_um':>8s} {'y_um':>8s} {'spread_um':>9s}  cells")
    for label in sorted(clusters):
        points = [centre(components[n], macros) for n in clusters[label] if components[n]["place"]]
        if not points:
            continue
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        centres[label] = (x, y)
        spread = max(math.hypot(p[0] - x, p[1] - y) for p in points)
        kinds = " ".join(sorted(n[len(options.prefix) + len(label) + 1:] for n in clusters[label]))
        print(f"{label:8s} {x:8.2f} {y:8.2f} {spread:9.2f}  {kinds}")

    if centres and logic:
        reaches = sorted(((min(math.hypot(x - cx, y - cy) for cx, cy in centres.values()), name, x, y)
                          for name, (x, y) in logic), reverse=True)
        for distance, name, x, y in reaches[:5]:
            print(f"far logic cell {name} ({components[name]['master']}) at {x:.1f}, {y:.1f} um: "
                  f"{distance:.1f} um from a cluster")
        reach, farthest = reaches[0][:2]
        verdict = "within" if reach <= options.max_distance else "beyond"
        print(f"farthest logic cell {farthest}, {reach:.1f} um from a cluster ({verdict} {options.max_distance:g} um)")
        if reach > options.max_distance:
            faults.append(f"{farthest} lies {reach:.1f} um from the nearest cluster, over {options.max_distance:g} um")
    elif not logic:
        faults.append("no placed logic cell")

    for fault in faults[:60]:
        print(f"FAIL: {fault}")
    if len(faults) > 60:
        print(f"FAIL: ... and {len(faults) - 60} more")
    print(f"spare check {'failed' if faults else 'passed'}: {len(clusters)} clusters, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
