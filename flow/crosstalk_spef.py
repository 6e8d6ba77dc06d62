#!/usr/bin/env python3
"""Coupling in a level's SPEF: totals, and the nets with the largest share of
coupling in their capacitance, with layers, routed length and neighbours."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_spef(path):
    names = {}
    net_total = {}
    ground = defaultdict(float)
    couplings = []
    pin_net = {}
    scale = 1.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                net = fields[1]
                net_total[net] = float(fields[2]) * scale
                section = None
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key in ("*RES", "*INDUC"):
                section = None
            elif key == "*END":
                section = None
                net = None
            elif section == "names" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif section == "conn" and key in ("*I", "*P"):
                pin_net[fields[1]] = net
            elif section == "cap" and len(fields) == 3:
                ground[net] += float(fields[2]) * scale
            elif section == "cap" and len(fields) == 4:
                couplings.append((net, fields[1], fields[2], float(fields[3]) * scale))
    return names, net_total, ground, couplings, pin_net


def node_net(node, pin_net):
    if node in pin_net:
        return pin_net[node]
    head, _, tail = node.rpartition(":")
    if head and tail.isdigit():
        return head
    return node


def read_wires(path):
    wires = {}
    if not path:
        return wires
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) < 14 or fields[0] != "drt:":
                continue
            lengths = [float(value) for value in fields[5:14]]
            wires[fields[1]] = (float(fields[2]), dict(zip(LAYERS, lengths)))
    return wires


def read_connections(path):
    drivers = {}
    loads = defaultdict(list)
    outputs = {}
    if not path:
        return drivers, loads, outputs
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            net = fields[0]
            for end in fields[1:]:
                role, inst, master, pin, source = end.split(" ")
                if role == "driver":
                    drivers[net] = (inst, master, pin, source)
                    outputs[inst] = net
                else:
                    loads[net].append((inst, master, pin))
    return drivers, loads, outputs


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def end_name(inst, pin):
    return plain(pin if inst == "port" else f"{inst}/{pin}")


def signal_ends(net, drivers, loads, outputs):
    """The logic that drives a net and that it reaches, through buffers and
    inverters on both sides."""
    seen = {net}
    source = net
    while source in drivers:
        inst, master, pin, behind = drivers[source]
        if not is_repeater(master) or behind == "-" or behind in seen:
            break
        seen.add(behind)
        source = behind
    driver = end_name(*drivers[source][0:3:2]) if source in drivers else "?"
    sinks = []
    frontier = [net]
    while frontier and len(seen) < 500:
        current = frontier.pop()
        for inst, master, pin in loads.get(current, []):
            after = outputs.get(inst)
            if is_repeater(master) and after and after not in seen:
                seen.add(after)
                frontier.append(after)
            else:
                sinks.append(end_name(inst, pin))
    sinks.sort()
    if not sinks:
        return driver, "?"
    more = f" and {len(sinks) - 1} more" if len(sinks) > 1 else ""
    return driver, sinks[0] + more


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--level", required=True)
    parser.add_argument("--wires")
    parser.add_argument("--connections")
    parser.add_argument("--min-total", type=float, default=5.0, help="fF")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--nets-out", required=True)
    parser.add_argument("--table-out", required=True)
    args = parser.parse_args()

    names, net_total, ground, couplings, pin_net = read_spef(args.spef)
    if not net_total:
        print(f"FAIL {args.level}: no net in {args.spef}")
        return 1

    # Totals
    # Each coupling is listed under both of its nets, with its nodes in
    # either order, so it is counted once where the first node sorts low.
    capacitors = 0
    unique_coupling = 0.0
    per_net = defaultdict(float)
    neighbours = defaultdict(lambda: defaultdict(float))
    for net, node_a, node_b, value in couplings:
        per_net[net] += value
        neighbours[net][node_net(node_b, pin_net)] += value
        if node_a < node_b:
            capacitors += 1
            unique_coupling += value
    if 2 * capacitors != len(couplings):
        print(f"FAIL {args.level}: {len(couplings)} coupling entries do not pair up ({capacitors} one way)")
        return 1
    ground_total = sum(ground.values())
    share = unique_coupling / (unique_coupling + ground_total) if unique_coupling + ground_total else 0.0
    print(f"spef {args.level}: {len(net_total)} nets, {capacitors} coupling capacitors "
          f"({len(couplings)} entries), coupling {unique_coupling / 1e3:.3f} pF, "
          f"ground {ground_total / 1e3:.3f} pF, coupling {100 * share:.1f}% of the whole")
    if not capacitors:
        print(f"FAIL {args.level}: {args.spef} holds no coupling capacitor")
        return 1

    # Nets with the largest share of coupling
    wires = read_wires(args.wires)
    drivers, loads, outputs = read_connections(args.connections)
    ranked = []
    for net, total in net_total.items():
        if total < args.min_total or net not in per_net:
            continue
        ranked.append((per_net[net] / total, net))
    ranked.sort(reverse=True)
    ranked = ranked[:args.count]
    if not ranked:
        print(f"FAIL {args.level}: no net of {args.min_total} fF or more has a coupling")
        return 1

    with open(args.nets_out, "w") as nets_handle, open(args.table_out, "w") as table:
        nets_handle.write(f"# generated by flow/crosstalk_spef.py from {args.spef}\n")
        table.write(f"# generated by flow/crosstalk_spef.py: {args.count} nets of at least "
                    f"{args.min_total:g} fF with the largest share of coupling\n")
        table.write("net\ttotal_fF\tcoupling_fF\tshare\tlayers\tlength_um\tneighbours (their source) fF\tfrom\tto\n")
        for fraction, net in ranked:
            name = plain(names.get(net, net))

            def describe(other):
                return signal_ends(names.get(other, other), drivers, loads, outputs)[0]

            length, layers = wires.get(name, (None, {}))
            spread = " ".join(f"{layer} {value:.1f}" for layer, value in layers.items() if value > 0)
            closest = sorted(neighbours[net].items(), key=lambda item: -item[1])[:3]
            closest = ", ".join(f"{plain(names.get(other, other))} ({describe(other)}) {value:.2f}"
                                for other, value in closest)
            source, sink = signal_ends(names.get(net, net), drivers, loads, outputs)
            table.write(f"{name}\t{net_total[net]:.2f}\t{per_net[net]:.2f}\t{100 * fraction:.1f}%\t{spread}\t"
                        f"{'' if length is None else f'{length:.1f}'}\t{closest}\t{source}\t{sink}\n")
            nets_handle.write(names.get(net, net) + "\n")
    print(f"wrote {args.table_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
