#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and write a shift testbench for them."""

import argparse
import json
import re
import sys
from pathlib import Path

# Cells that a scan path may pass between flip-flops, and the scan cells
BUFFER_PATTERN = re.compile(r"^(BUF|HB)")
INVERTER_PATTERN = re.compile(r"^(INV|CKINV)")
SCAN_FLOP_PATTERN = re.compile(r"^SDFH")
CLOCK_GATE_PATTERN = re.compile(r"^ICG")

# Output pins of the kit's cells and of the SRAM macros
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


# Netlist reading
def tokenize(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
    return token_pattern.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    high = int(tokens[index + 1])
    low = int(tokens[index + 3])
    return (high, low), index + 5


def parse_net(tokens, index, module):
    """One connection expression, as a list of bit names, most significant first."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = parse_net(tokens, index, module)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], index + 1
    name = token[1:] if token.startswith("\\") else token
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == ":":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index + 5
        return [f"{name}[{tokens[index + 1]}]"], index + 3
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], index
    return [name], index


def parse_netlist(path):
    tokens = tokenize(Path(path).read_text())
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        module = Module(tokens[index + 1])
        modules[module.name] = module
        index += 2
        while tokens[index] != ";":
            index += 1
        index += 1
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                width, index = parse_range(tokens, index)
                while True:
                    name = tokens[index].lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.port_order.append(name)
                    index += 1
                    if tokens[index] == ",":
                        index += 1
                        continue
                    break
                index += 1
                continue
            cell = keyword
            name = tokens[index + 1].lstrip("\\")
            index += 2
            if tokens[index] == "#":
                depth = 0
                while True:
                    depth += tokens[index] == "("
                    depth -= tokens[index] == ")"
                    index += 1
                    if depth == 0 and tokens[index - 1] == ")":
                        break
            index += 1
            pins = {}
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                index += 3
                if tokens[index - 1] == "(" and tokens[index] == ")":
                    pins[pin] = []
                    index += 1
                    continue
                bits, index = parse_net(tokens, index, module)
                pins[pin] = bits
                index += 1
            module.instances.append((cell, name, pins))
            index += 2
        index += 1
    return modules


class Design:
    """Net connectivity of one module: for each bit, its driver and its loads."""

    def __init__(self, module, macro_outputs):
        self.module = module
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            outputs = macro_outputs.get(cell)
            for pin, bits in pins.items():
                is_output = (pin in outputs) if outputs is not None else pin in CELL_OUTPUTS
                for position, bit in enumerate(bits):
                    if is_output:
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))

    def cell_of(self, name):
        return self.cells[name][0]

    def pin_bit(self, name, pin):
        return self.cells[name][1][pin][0]


def port_bit(module, port, bit):
    return f"{port}[{bit}]" if port in module.widths else port


# Chain tracing
def follow(design, bit, inverted):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    for name, pin, position in design.loads.get(bit, []):
        cell = design.cell_of(name)
        if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
            out_bit = design.pin_bit(name, "Y")
            found.extend(follow(design, out_bit, inverted ^ bool(INVERTER_PATTERN.match(cell))))
        elif SCAN_FLOP_PATTERN.match(cell) and pin == "SI":
            found.append(("flop", name, inverted))
        elif pin.startswith("scan_in") and cell in design.blocks:
            found.append(("block", (name, position), inverted))
    if bit in design.scan_out_bits:
        found.append(("port", bit, inverted))
    return found


def clock_root(design, bit):
    """Top port that a clock pin is reached from, through buffers, inverters and clock gates."""
    seen = set()
    while bit not in design.input_bits:
        if bit in seen or bit not in design.driver:
            return None
        seen.add(bit)
        name, pin, _ = design.driver[bit]
        cell = design.cell_of(name)
        if BUFFER_PATTERN.match(cell) or INVERTER_PATTERN.match(cell):
            bit = design.pin_bit(name, "A")
        elif CLOCK_GATE_PATTERN.match(cell):
            bit = design.pin_bit(name, "CLK")
        else:
            return None
    return bit.split("[")[0]


def trace_chain(design, start_bit, end_bit, block_chains):
    """Stages of a chain from its input port: flip-flops and passes through blocks.

    Each stage is (kind, name, length, inverted), where inverted is the parity
    from the chain's input up to the stage's output. The trace ends at the first
    scan output reached, and the fault is None when that is the chain's own."""
    stages = []
    visited = set()
    bit = start_bit
    inverted = False
    while True:
        found = follow(design, bit, inverted)
        if len(found) == 0:
            return stages, f"net {bit} reaches no scan input and no port"
        if len(found) > 1:
            targets = ", ".join(str(target[1]) for target in found)
            return stages, f"net {bit} forks to {targets}"
        kind, target, inverted = found[0]
        if kind == "port":
            if target != end_bit:
                return stages, f"chain ends at {target}, not {end_bit}"
            return stages, None
        if target in visited:
            return stages, f"chain loops back to {target}"
        visited.add(target)
        if kind == "flop":
            inverted = not inverted
            stages.append(("flop", target, 1, inverted))
            bit = design.pin_bit(target, "QN")
        else:
            name, position = target
            cell = design.cell_of(name)
            width = len(design.cells[name][1]["scan_in"])
            chain = width - 1 - position
            if cell not in block_chains or chain not in block_chains[cell]:
                return stages, f"block {name} has no traced chain {chain}"
            length, parity = block_chains[cell][chain]
            inverted ^= parity
            stages.append(("block", f"{name}/{chain}", length, inverted))
            bit = design.cells[name][1]["scan_out"][width - 1 - chain]


def read_taken(path):
    """Instances of the spares that an ECO has taken, as the DEF names them but without escapes."""
    taken = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 6:
            sys.exit(f"FAIL: {path} line {number}: {len(words)} fields, expected instance, master, "
                     f"cluster, x_um, y_um and role")
        taken.add(words[0].replace("\\", ""))
    return taken


def read_eco_chains(path, top):
    record = json.loads(Path(path).read_text())
    if record.get("level") != top:
        sys.exit(f"FAIL: {path} is for {record.get('level')}, not {top}")
    entries = record.get("inserted")
    if not isinstance(entries, list):
        sys.exit(f"FAIL: {path} holds no list of inserted flip-flops")
    for number, entry in enumerate(entries):
        missing = [key for key in ("chain", "clock", "instance", "after", "before") if key not in entry]
        if missing:
            sys.exit(f"FAIL: {path} entry {number} has no {', '.join(missing)}")
        entry["chain"] = int(entry["chain"])
    return entries


def check_inserted(inserted, bit, stages, fault, start_bit, end_bit):
    """Each flip-flop inserted on this chain must sit between the two that the ECO names.
    The chain's ports stand for the neighbours of its first and last stage."""
    faults = []
    names = [start_bit] + [stage[1] for stage in stages] + ([end_bit] if fault is None else [])
    for entry in inserted:
        if entry["chain"] != bit:
            continue
        name = entry["instance"]
        if name not in names:
            faults.append(f"chain {bit}: inserted {name} is not on the chain"
                          + (" as far as it was traced" if fault else ""))
            continue
        place = names.index(name)
        previous = names[place - 1]
        following = names[place + 1] if place + 1 < len(names) else "the break"
        if previous != entry["after"]:
            faults.append(f"chain {bit}: inserted {name} follows {previous}, not {entry['after']}")
        if following != entry["before"]:
            faults.append(f"chain {bit}: inserted {name} feeds {following}, not {entry['before']}")
    return faults


def sector_lengths(count, chains):
    """Chain lengths of a clock whose flip-flops are cut into sectors of equal count."""
    return [(index + 1) * count // chains - index * count // chains for index in range(chains)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", required=True,
                        help="clock and scan port bits, as the flow's SCAN_CHAINS (clk_bist:0,1,2,3 clk_host:19)")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE=CHAINS.json: a hard block's chains, traced from its own netlist")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a hard block, for its port directions")
    parser.add_argument("--block-instances", default="",
                        help="instances of the hard block in scan port order: instance k owns bits "
                             "k*C to k*C+C-1 for a block of C chains")
    parser.add_argument("--spare-prefix", default="",
                        help="start of the names of spare flip-flops, which must be on no chain")
    parser.add_argument("--taken", help="spares that an ECO has made design cells, one a line: "
                                        "instance master cluster x_um y_um role")
    parser.add_argument("--eco-chains", help="JSON of the flip-flops that an ECO put on chains, each with its "
                                             "chain and the flip-flops before and after it")
    parser.add_argument("--shift-margin", type=int, default=96, help="shift cycles beyond the longest chain")
    parser.add_argument("--out", required=True, help="folder for the chain record and the testbench")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    faults = []

    modules = parse_netlist(options.netlist)
    if options.top not in modules:
        sys.exit(f"FAIL: no module {options.top} in {options.netlist}")
    module = modules[options.top]

    # Pin directions of macros and hard blocks
    macro_outputs = {}
    block_chains = {}
    for entry in options.block:
        name, record = entry.split("=")
        chains = json.loads(Path(record).read_text())["chains"]
        block_chains[name] = {int(chain["bit"]): (chain["length"], chain["parity"]) for chain in chains}
    empty = {cell for cell, _, pins in module.instances if not pins}
    for path in options.block_netlist:
        for name, block in parse_netlist(path).items():
            macro_outputs[name] = {port for port, direction in block.ports.items() if direction == "output"}
            empty |= {cell for cell, _, pins in block.instances if not pins}

    design = Design(module, macro_outputs)
    design.blocks = set(block_chains)
    design.input_bits = set()
    design.scan_out_bits = set()
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        bits = [port_bit(module, port, bit) for bit in range(min(width), max(width) + 1)] if width else [port]
        if direction == "input":
            design.input_bits.update(bits)
        elif port == "scan_out":
            design.scan_out_bits.update(bits)

    # Chains as the flow lists them
    listed = []
    for entry in options.chains.split():
        clock, bits = entry.split(":")
        listed.append((clock, [int(bit) for bit in bits.split(",")]))
    own_bits = {bit for _, bits in listed for bit in bits}

    # Spares taken by an ECO, and the flip-flops that it put on chains
    taken = read_taken(options.taken) if options.taken else set()
    for name in sorted(taken - set(design.cells)):
        faults.append(f"taken spare {name} is not in {options.top}")
    inserted = read_eco_chains(options.eco_chains, options.top) if options.eco_chains else []
    chain_clocks = {bit: clock for clock, bits in listed for bit in bits}
    inserted_on = {}
    for entry in inserted:
        name, bit = entry["instance"], entry["chain"]
        if name in inserted_on:
            faults.append(f"{name} is inserted twice")
        inserted_on[name] = bit
        if name not in design.cells or not SCAN_FLOP_PATTERN.match(design.cell_of(name)):
            faults.append(f"inserted {name} is no scan flip-flop of {options.top}")
        if bit not in chain_clocks:
            faults.append(f"inserted {name} names chain {bit}, which {options.top} does not own")
        elif entry["clock"] != chain_clocks[bit]:
            faults.append(f"inserted {name} names {entry['clock']} for chain {bit}, which is on {chain_clocks[bit]}")

    # Scan flip-flops by clock
    flops = {name: cell for name, (cell, _) in design.cells.items() if SCAN_FLOP_PATTERN.match(cell)}
    clock_of = {name: clock_root(design, design.pin_bit(name, "CLK")) for name in flops}
    spares = {name for name in flops
              if options.spare_prefix and name.startswith(options.spare_prefix) and name not in taken}
    flops = {name: cell for name, cell in flops.items() if name not in spares}
    for name, clock in clock_of.items():
        if clock not in [listed_clock for listed_clock, _ in listed]:
            faults.append(f"scan flip-flop {name} is clocked from {clock}, which owns no chain")

    # Own chains
    records = []
    on_chain = {}
    eco_flops = taken | set(inserted_on)
    for clock, bits in listed:
        # The chains were cut into equal sectors before the ECO, and each
        # inserted flip-flop makes its own chain one longer.
        count = sum(1 for name in flops if clock_of[name] == clock and name not in eco_flops)
        for bit, expected_length in zip(bits, sector_lengths(count, len(bits))):
            added = sum(1 for chain in inserted_on.values() if chain == bit)
            expected_length += added
            stages, fault = trace_chain(design, port_bit(module, "scan_in", bit),
                                        port_bit(module, "scan_out", bit), block_chains)
            if fault:
                faults.append(f"chain {bit}: {fault}")
            faults.extend(check_inserted(inserted, bit, stages, fault, port_bit(module, "scan_in", bit),
                                         port_bit(module, "scan_out", bit)))
            for kind, name, _, _ in stages:
                if name in on_chain:
                    faults.append(f"chain {bit}: {name} is also on chain {on_chain[name]}")
                on_chain[name] = bit
                if kind == "flop" and clock_of[name] != clock:
                    faults.append(f"chain {bit}: {name} is clocked from {clock_of[name]}, not {clock}")
            length = sum(stage[2] for stage in stages)
            if length != expected_length:
                faults.append(f"chain {bit}: {length} flip-flops traced, {expected_length} expected "
                              f"({count} on {clock} in {len(bits)} chains"
                              + (f", {added} inserted)" if added else ")"))
            records.append({"bit": bit, "clock": clock, "length": expected_length, "traced_length": length,
                            "parity": int(stages[-1][3]) if stages and not fault else 0,
                            "complete": fault is None, "stages": stages, "inserted": added})

    # Chains through hard blocks: every block chain from its input pin
    width = module.widths.get("scan_in")
    all_bits = range(min(width), max(width) + 1) if width else [0]
    for bit in all_bits:
        if bit in own_bits:
            continue
        stages, fault = trace_chain(design, port_bit(module, "scan_in", bit),
                                    port_bit(module, "scan_out", bit), block_chains)
        if fault:
            faults.append(f"chain {bit}: {fault}")
        if any(kind == "flop" for kind, *_ in stages):
            faults.append(f"chain {bit}: passes flip-flops of {options.top}, which lists no such chain")
        passed = [name for kind, name, *_ in stages if kind == "block"]
        if options.block_instances:
            instances = options.block_instances.split(",")
            per_block = len(next(iter(block_chains.values())))
            wanted = f"{instances[bit // per_block]}/{bit % per_block}" if bit // per_block < len(instances) else "none"
            if passed != [wanted]:
                faults.append(f"chain {bit}: passes {', '.join(passed) or 'no block'}, not {wanted}")
        length = sum(stage[2] for stage in stages)
        records.append({"bit": bit, "clock": ",".join(passed) or "none", "length": length, "traced_length": length,
                        "parity": int(stages[-1][3]) if stages and not fault else 0,
                        "complete": fault is None, "stages": stages})

    # A taken flip-flop may stay off the chains, but one on a chain must be listed as inserted.
    for name in flops:
        if name not in on_chain and (name not in taken or name in inserted_on):
            faults.append(f"scan flip-flop {name} is on no chain")
    for name in sorted((taken & set(on_chain)) - set(inserted_on)):
        faults.append(f"taken flip-flop {name} is on chain {on_chain[name]}, which the ECO's list does not insert")
    for name in sorted(spares & set(on_chain)):
        faults.append(f"spare flip-flop {name} is on chain {on_chain[name]}")

    records.sort(key=lambda record: record["bit"])
    summary = {"netlist": options.netlist, "top": options.top, "scan_flip_flops": len(flops),
               "faults": faults,
               "chains": [{key: record[key] for key in ("bit", "clock", "length", "traced_length", "parity",
                                                        "complete")}
                          | {"order": [stage[1] for stage in record["stages"]]} for record in records]}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    write_bench(out, module, records, options.shift_margin)

    # Cells without pins (taps, fill) need no model, only a name
    empty = sorted(empty)
    (out / "empty_cells.v").write_text("// Written by tests/scan/scan_chains.py, do not edit\n"
                                       + "".join(f"module {cell} ();\nendmodule\n" for cell in empty))

    for record in records:
        print(f"chain {record['bit']:2d} {record['clock']:12s} {record['traced_length']:5d} traced, "
              f"{record['length']:5d} expected, {'inverting' if record['parity'] else 'in phase'}"
              f"{'' if record['complete'] else ', broken'}"
              + (f", {record['inserted']} inserted" if record.get("inserted") else ""))
    print(f"{len(flops)} scan flip-flops, {len(spares)} spare ones left out, {len(faults)} faults")
    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  ... and {len(faults) - 40} more")
    return 1 if faults else 0


# Testbench
def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_bench(out, module, records, margin):
    """Shift bench: every chain gets its own pseudo-random stream. Each scan_out
    must repeat its stream after exactly the chain's length, with the chain's
    parity, and after the last shift every flip-flop must hold its own bit."""
    cycles = max(record["length"] for record in records) + margin
    lines = []
    lines.append("// Written by tests/scan/scan_chains.py, do not edit")
    lines.append("`timescale 1ns/1ps")
    lines.append("module scan_shift_tb;")
    lines.append("")
    ports = []
    for port in module.port_order:
        width = module.widths.get(port)
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        kind = "logic" if module.ports[port] == "input" else "wire"
        lines.append(f"  {kind} {range_text}{port};")
        ports.append(f".{port}({port})")
    width = module.widths.get("scan_in")
    bits = width[0] + 1 if width else 1
    lines.append("")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int BITS = {bits};")
    lines.append("  int length[BITS];")
    lines.append("  bit parity[BITS];")
    lines.append("  bit stream[BITS][CYCLES];")
    lines.append("  int errors = 0;")
    lines.append("  int checked = 0;")
    lines.append("  int flops_checked = 0;")
    lines.append("")
    lines.append(f"  {module.name} dut ({', '.join(ports)});")
    lines.append("")
    lines.append("  // Streams from a 31-bit LFSR, a different seed per chain")
    lines.append("  initial begin")
    lines.append("    bit [30:0] state;")
    for record in records:
        lines.append(f"    length[{record['bit']}] = {record['length']};")
        lines.append(f"    parity[{record['bit']}] = 1'b{record['parity']};")
    lines.append("    for (int chain = 0; chain < BITS; chain++) begin")
    lines.append("      state = 31'h2545_F491 ^ (31'(chain + 1) * 31'h0001_9B3D);")
    lines.append("      for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("        state = {state[29:0], state[30] ^ state[27]};")
    lines.append("        stream[chain][cycle] = state[0];")
    lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("  // Shift mode, clocks at 10 ns")
    lines.append("  initial begin")
    for port in module.port_order:
        if module.ports[port] != "input":
            continue
        if port.startswith("clk"):
            lines.append(f"    {port} = 1'b0;")
        elif port in ("test_mode", "scan_en") or port.startswith("rst"):
            lines.append(f"    {port} = 1'b1;")
        else:
            lines.append(f"    {port} = '0;")
    lines.append("    #1;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      for (int chain = 0; chain < BITS; chain++) scan_in[chain] = stream[chain][cycle];")
    lines.append("      #4;")
    lines.append("      for (int chain = 0; chain < BITS; chain++) begin")
    lines.append("        if (cycle >= length[chain]) begin")
    lines.append("          checked++;")
    lines.append("          if (scan_out[chain] !== (stream[chain][cycle - length[chain]] ^ parity[chain])) begin")
    lines.append("            errors++;")
    lines.append("            if (errors <= 20) $display(\"scan_out[%0d] cycle %0d: %b, expected %b\", chain, cycle,")
    lines.append("                                     scan_out[chain], stream[chain][cycle - length[chain]] ^ parity[chain]);")
    lines.append("          end")
    lines.append("        end")
    lines.append("      end")
    for port in module.port_order:
        if port.startswith("clk") and module.ports[port] == "input":
            lines.append(f"      {port} = 1'b1;")
    lines.append("      #5;")
    for port in module.port_order:
        if port.startswith("clk") and module.ports[port] == "input":
            lines.append(f"      {port} = 1'b0;")
    lines.append("      #1;")
    lines.append("    end")
    lines.append("    check_flops();")
    lines.append("    $display(\"%0d scan_out samples and %0d flip-flops checked, %0d errors\", checked, flops_checked, errors);")
    lines.append("    if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("    else $display(\"SCAN FAIL\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("  // Each flip-flop holds the bit that entered its chain as many")
    lines.append("  // cycles ago as its place, with the parity up to its output")
    lines.append("  task automatic check_flop(input logic value, input int chain, input int place, input bit inverted,")
    lines.append("                            input string name);")
    lines.append("    logic expected;")
    lines.append("    expected = stream[chain][CYCLES - 1 - place] ^ inverted;")
    lines.append("    flops_checked++;")
    lines.append("    if (value !== expected) begin")
    lines.append("      errors++;")
    lines.append("      if (errors <= 40) $display(\"chain %0d place %0d %s: %b, expected %b\", chain, place, name, value, expected);")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task automatic check_flops();")
    for record in records:
        if not record["complete"]:
            continue
        place = 0
        for kind, name, length, inverted in record["stages"]:
            if kind == "flop" and place < record["length"]:
                text = name.replace("\\", "\\\\").replace('"', '\\"')
                lines.append(f"    check_flop(dut.{escaped(name)}.QN, {record['bit']}, {place}, 1'b{int(inverted)}, \"{text}\");")
            place += length
    lines.append("  endtask")
    lines.append("")
    lines.append("endmodule")
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
