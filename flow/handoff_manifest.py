#!/usr/bin/env python3
"""Manifest of the hand-off folder, with the checks that tie its files to sign-off."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# File, its source in the build folder (for sign-off's record), the step
# that wrote it and the check that read it
VIEWS = [
    ("tile/mbist_tile.lef", "mbist_tile/views/mbist_tile.lef", "make tile-abstract (flow/write_abstract.tcl)",
     "sign-off of mbist_top (macros, routing, lvs), the top's layout"),
    ("tile/mbist_tile_slow.lib", "mbist_tile/views/mbist_tile_slow.lib", "make tile-abstract, slow session",
     "sign-off of mbist_top (slack, corners), Liberty check"),
    ("tile/mbist_tile_typical.lib", "mbist_tile/views/mbist_tile_typical.lib", "make tile-abstract, typical session",
     "sign-off of mbist_top (power, corners)"),
    ("tile/mbist_tile_fast.lib", "mbist_tile/views/mbist_tile_fast.lib", "make tile-abstract, fast session",
     "sign-off of mbist_top (slack, corners), Liberty check"),
    ("tile/mbist_tile.v", "mbist_tile/final.v", "make tile-route", "Liberty check, virus activity run"),
    ("tile/mbist_tile.spef", "mbist_tile/final.spef", "make tile-route", "Liberty check, SDC read-back"),
    ("tile/mbist_tile_func.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("tile/mbist_tile_shift.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("tile/mbist_tile_capture.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("tile/mbist_tile.gds", "mbist_tile/final.gds", "make tile-route", "sign-off of mbist_tile (drc, lvs)"),
    ("top/mbist_top.gds", "mbist_top/final.gds", "make top-route, tiles merged",
     "sign-off of mbist_top (drc, lvs)"),
    ("top/mbist_top.lef", None, "flow/handoff_abstract.tcl", "size and pins against the top's DEF"),
    ("top/mbist_top.v", "mbist_top/final.v", "make top-route", "SDC read-back, virus activity run"),
    ("top/mbist_top.spef", "mbist_top/final.spef", "make top-route", "SDC read-back"),
    ("top/mbist_top_func.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("top/mbist_top_shift.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("top/mbist_top_capture.sdc", None, "flow/handoff_sdc.tcl", "SDC read-back"),
    ("activity/virus_workload.saif", None, "the simulator on both netlists (tools/virus_activity.sh)",
     "window and clock against sign-off's power run"),
    ("ir/ir_mbist_tile_VDD.png", None, "tests/targets/ir_maps.py", "IR targets (ir_maps.log)"),
    ("ir/ir_mbist_tile_VSS.png", None, "tests/targets/ir_maps.py", "IR targets (ir_maps.log)"),
    ("ir/ir_mbist_top_VDD.png", None, "tests/targets/ir_maps.py", "IR targets (ir_maps.log)"),
    ("ir/ir_mbist_top_VSS.png", None, "tests/targets/ir_maps.py", "IR targets (ir_maps.log)"),
    ("liberty_check.txt", None, "flow/liberty_check.py", "its own verdict, last line"),
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def lef_facts(path):
    text = path.read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    return (float(size[1]), float(size[2])) if size else None, set(re.findall(r"^\s*PIN\s+(\S+)", text, re.M))


def def_facts(path):
    pins, units, die = set(), None, None
    with open(path) as handle:
        in_pins = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins and line.lstrip().startswith("- "):
                pins.add(line.split()[1].replace("\\", ""))
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area")
    width = (max(die[0::2]) - min(die[0::2])) / units
    height = (max(die[1::2]) - min(die[1::2])) / units
    return (width, height), pins


def saif_facts(path):
    head = path.read_text()[:4000]
    duration = re.search(r"\(DURATION (\d+)\)", head)
    scale = re.search(r"\(TIMESCALE (\d+) (\w+)\)", head)
    if not duration or not scale or scale[2] != "ps":
        raise ValueError(f"{path}: no duration or timescale in ps")
    toggles = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*\((clk_bist|clk_host) \(T0 \d+\) \(T1 \d+\) \(TX \d+\) \(TC (\d+)\)\)", line)
            if match and match[1] not in toggles:
                toggles[match[1]] = int(match[2])
    return int(duration[1]) * int(scale[1]), toggles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--top-folder", default="mbist_top")
    parser.add_argument("--top-report", default="mbist_top")
    parser.add_argument("--top-step", default="make top-route")
    arguments = parser.parse_args()
    out = arguments.out
    failures = []

    # Sign-off read these files, so each must be the very file of its run.
    recorded = {}
    for level in ("mbist_tile", arguments.top_report):
        report = json.loads((arguments.build / "signoff" / level / "report.json").read_text())
        recorded.update({name[len("build/"):]: value for name, value in report["inputs"].items()
                         if name.startswith("build/")})
        if level == arguments.top_report:
            window = (report["figures"]["bench_virus_from_ns"], report["figures"]["bench_virus_to_ns"])

    rows = []
    for name, source, step, check in VIEWS:
        if source and source.startswith("mbist_top/"):
            source = f"{arguments.top_folder}/{source[len('mbist_top/'):]}"
            step = step.replace("make top-route", arguments.top_step)
        path = out / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
            rows.append((name, "missing", step, check))
            continue
        sha = digest(path)
        if source in recorded and recorded[source] != sha:
            failures.append(f"{name} is not the file that sign-off read ({source})")
        rows.append((name, sha[:12], step, check + (" (same sha256)" if source in recorded else "")))

    # Top abstract against the top's DEF
    lef = out / "top/mbist_top.lef"
    if lef.is_file():
        lef_size, lef_pins = lef_facts(lef)
        def_size, def_pins = def_facts(arguments.top_def)
        if lef_size is None or any(abs(a - b) > 0.001 for a, b in zip(lef_size, def_size)):
            failures.append(f"top LEF size {lef_size} against the DEF's die {def_size}")
        if lef_pins != def_pins:
            failures.append(f"top LEF pins differ from the DEF's: {sorted(lef_pins ^ def_pins)[:6]}")

    # Activity window and clock against sign-off's power run
    saif = out / "activity/virus_workload.saif"
    window_text = "not written"
    if saif.is_file():
        duration_ps, toggles = saif_facts(saif)
        cycles = round((window[1] - window[0]) / arguments.period_ns)
        if duration_ps != round((window[1] - window[0]) * 1000):
            failures.append(f"activity covers {duration_ps} ps, sign-off's window {window[0]:.0f} to {window[1]:.0f} ns")
        if abs(toggles.get("clk_bist", 0) - 2 * cycles) > 2:
            failures.append(f"clk_bist toggles {toggles.get('clk_bist')} times, {2 * cycles} expected")
        window_text = (f"from {window[0]:.0f} to {window[1]:.0f} ns of the bench's run +test=virus_workload "
                       f"(virus_from_ns to virus_to_ns), {duration_ps / 1000:.0f} ns, with clk_bist at "
                       f"{arguments.period_ns} ns ({toggles.get('clk_bist', 0) // 2} cycles) and clk_host at 4 ns "
                       f"({toggles.get('clk_host', 0) // 2} cycles)")

    slacks = {}
    for file in sorted((out / "logs").glob("*.slacks")):
        slacks[file.stem] = file.read_text().split()

    lines = ["Ringsted-MBIST hand-off views", "=============================", "",
             "Written by ``make handoff`` (flow/handoff.mk and flow/handoff_manifest.py). The tile (``mbist_tile``) "
             "is placed four times in the top (``mbist_top``). Times are in ps and loads in fF in the SDC and the "
             "tile's Liberty files, and the SDC of each mode is written out flat from the project's constraints "
             "with the clock tree built, so that it can be read without them.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - sha256", "     - Written by", "     - Read by"]
    for name, sha, step, check in rows:
        lines += [f"   * - ``{name}``", f"     - {sha}", f"     - {step}", f"     - {check}"]
    lines += ["", "Activity", "--------", "",
              f"``activity/virus_workload.saif`` holds the activity of every net of both netlists, tiles included, "
              f"under the scope ``mbist_tb/dut``, {window_text}. Sign-off takes its power over the same window.", "",
              "SDC read-back", "-------------", "",
              "Each written SDC was read again with its level's netlist and SPEF at the slow corner, and gave the "
              "worst setup and hold slack (ps) of the project's constraints:", ""]
    for key, values in slacks.items():
        lines.append(f"* ``{key}``: setup {values[0]}, hold {values[1]}")
    lines += ["", "IR maps and Liberty check", "-------------------------", "",
              "The IR maps are drawn from the whole sign-off runs of both levels, scaled to 1.25 times the virus "
              "power (``ir/ir_maps.log``). ``liberty_check.txt`` compares the tile's port slacks through its slow and "
              "fast Liberty views with the flat tile.", ""]
    if failures:
        lines += ["Failures", "--------", ""] + [f"* {failure}" for failure in failures] + [""]
    (out / "MANIFEST.rst").write_text("\n".join(lines))
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"wrote {out / 'MANIFEST.rst'}, {len(rows)} files, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
