#!/usr/bin/env python3
"""Copy a placed netlist with the scan inputs of two flip-flops of one chain swapped."""

import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains.json of the netlist, from scan_chains.py")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--places", default="10,20", help="places on the chain, counted from scan_in")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    chains = {chain["bit"]: chain for chain in json.loads(Path(options.chains).read_text())["chains"]}
    order = chains[options.chain]["order"]
    names = [order[int(place)] for place in options.places.split(",")]
    text = Path(options.netlist).read_text()

    # The SI connection of each named instance, in its pin list
    spans = []
    for name in names:
        instance = re.search(r"\s\\?" + re.escape(name) + r"\s+\(", text)
        if not instance:
            sys.exit(f"no instance {name} in {options.netlist}")
        pin = re.compile(r"\.SI\((\S+?)\)").search(text, instance.end())
        spans.append(pin.span(1))
    first, second = sorted(spans)
    first_net = text[first[0]:first[1]]
    second_net = text[second[0]:second[1]]
    text = text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:]

    Path(options.out).write_text(text)
    print(f"chain {options.chain}: SI of {names[0]} and {names[1]} swapped ({first_net}, {second_net})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
