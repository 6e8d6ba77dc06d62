#!/usr/bin/env python3
"""Duties of the power virus: tiles seldom held, links busy, capture banks written, banks issuing."""

import argparse
import json
import sys
from pathlib import Path

# Each duty must be close to 1 over the virus window. One cycle of pipeline
# fill in a window of about 750 cycles costs 0.0013, so 0.99 leaves room for
# a few such cycles and nothing more.
MIN_DUTY = 0.99
DUTIES = (
    [(f"bench_held_fraction_tile{index}", f"tile {index} not held", True) for index in range(4)]
    + [(f"bench_busy_fraction_link{index}", f"link {index} busy", False) for index in range(4)]
    + [(f"bench_write_fraction_capture{index}", f"capture bank {index} written", False) for index in range(4)]
    + [("bench_issue_fraction_lowest", "lowest bank issuing", False)]
)


def judge(report):
    figures = json.loads(report.read_text()).get("figures")
    if not isinstance(figures, dict):
        raise ValueError(f"{report} has no figures")
    window = [figures.get(f"bench_virus_{edge}_ns") for edge in ("from", "to")]
    if None in window:
        raise ValueError(f"{report} has no virus window")
    print(f"virus window {window[0]:.0f} to {window[1]:.0f} ns, from {report}")

    failures = 0
    for name, text, inverted in DUTIES:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise ValueError(f"{report} has no figure {name}")
        duty = 1.0 - value if inverted else value
        ok = duty >= MIN_DUTY
        failures += not ok
        print(f"{'ok' if ok else 'FAIL':4} {text:<24} {duty:.4f} ({name} {value:.4f}), at least {MIN_DUTY}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", type=Path, nargs="+", help="sign-off report.json files with the virus run's figures")
    arguments = parser.parse_args()
    return sum(judge(report) for report in arguments.reports)


if __name__ == "__main__":
    try:
        failures = main()
    except (OSError, ValueError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
    print(f"{failures} of the virus duties missed")
    sys.exit(1 if failures else 0)
