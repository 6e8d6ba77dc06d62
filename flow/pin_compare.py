#!/usr/bin/env python3
"""Outline and pins of two DEFs or two LEF macros, compared."""

import argparse
import re
import sys


def def_view(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for block in re.split(r"\n(?=    - )", section.group(2).strip()):
        block = " ".join(block.split())
        name = block.split()[1]
        pins[name] = block
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: {len(pins)} pins read of {section.group(1)}")
    order = sorted(pins, key=lambda name: pin_x(pins[name]))
    return {"outline": die.group(1), "pins": pins, "order": order}


def pin_x(block):
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
    return (int(placed.group(1)), int(placed.group(2))) if placed else (0, 0)


def lef_view(path, macro):
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}", text, re.M | re.S)
    if not body:
        raise ValueError(f"{path}: no macro {macro}")
    size = re.search(r"^\s*SIZE (.*?) ;", body.group(1), re.M)
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", body.group(1), re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    return {"outline": size.group(1) if size else None, "pins": pins, "order": sorted(pins)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("new")
    parser.add_argument("--lef-macro", help="compare LEF files, this macro")
    args = parser.parse_args()
    try:
        if args.lef_macro:
            base, new = lef_view(args.base, args.lef_macro), lef_view(args.new, args.lef_macro)
        else:
            base, new = def_view(args.base), def_view(args.new)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    faults = []
    if base["outline"] != new["outline"]:
        faults.append(f"outline {base['outline']} against {new['outline']}")
    for name in sorted(set(base["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            faults.append(f"pin {name} missing")
        elif name not in base["pins"]:
            faults.append(f"pin {name} added")
        elif base["pins"][name] != new["pins"][name]:
            faults.append(f"pin {name} differs: {base['pins'][name][:160]} against {new['pins'][name][:160]}")
    if base["order"] != new["order"]:
        faults.append("pin order differs")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} differences between {args.base} and {args.new}")
        return 1
    print(f"equal: outline {new['outline']}, {len(new['pins'])} pins with their layers, shapes and places, "
          f"and their order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
