#!/usr/bin/env python3
"""Whole sign-off runs of each level, on the layouts being handed off."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# The bench may gain checks after a run without changing what the layout
# draws, so a changed bench is noted. The virus window of the hand-off's own
# run is then held to sign-off's in the manifest.
NOTED = ("tb/",)
NEEDED = ("power", "ir")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def local(path, build):
    """A path of the report, with the project's build folder as it is set now."""
    return Path(build) / path[len("build/"):] if path.startswith("build/") else Path(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()

    failures = 0
    for level in arguments.levels:
        path = Path(arguments.build) / "signoff" / level / "report.json"
        if not path.is_file():
            print(f"FAIL {level}: no sign-off run in {path.parent}; run make signoff first")
            failures += 1
            continue
        report = json.loads(path.read_text())
        problems = []
        if report.get("not_run"):
            problems.append(f"a part run, without {', '.join(report['not_run'][:4])}")
        if report.get("verdict") not in ("PASS", "OPEN"):
            problems.append(f"verdict {report.get('verdict')}")
        for check in NEEDED:
            status = report.get("checks", {}).get(check, {}).get("status")
            if status != "pass":
                problems.append(f"{check} {status}")
        changed, noted = [], []
        for name, recorded in report.get("inputs", {}).items():
            file = local(name, arguments.build)
            if not file.is_file() or digest(file) != recorded:
                (noted if name.startswith(NOTED) else changed).append(name)
        if changed:
            problems.append(f"changed since the run: {', '.join(changed)}")
        if problems:
            print(f"FAIL {level}: {path}: {'; '.join(problems)}")
            failures += 1
            continue
        print(f"ok   {level}: {report['verdict']} whole run, {len(report['inputs']) - len(noted)} of {len(report['inputs'])} inputs unchanged"
              + (f", changed since: {', '.join(noted)}" if noted else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL cannot run: {error}")
        sys.exit(1)
