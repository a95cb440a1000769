#!/usr/bin/env python3
"""List each hold delay cell of a build's final DEF with the stage that inserted it."""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["cts", "route", "eco", "eco_fix", "final"]
HOLD_MASTER = re.compile(r"HB[1-4]xp67_ASAP7_75t_(L|SL)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def hold_cells(path):
    """Instance name to master for every hold delay cell of a DEF."""
    if not path.is_file():
        sys.exit(f"hold census: {path} is missing")
    cells = {}
    declared = None
    inside = False
    with path.open() as stream:
        for line in stream:
            if not inside:
                found = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                    inside = True
                    seen = 0
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                break
            found = COMPONENT.match(line)
            if found:
                seen += 1
                if HOLD_MASTER.fullmatch(found.group(2)):
                    cells[found.group(1)] = found.group(2)
    if declared is None:
        sys.exit(f"hold census: {path} has no COMPONENTS section")
    if seen != declared:
        sys.exit(f"hold census: {path} declares {declared} components, {seen} read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder with the stage DEFs")
    parser.add_argument("output", type=Path, help="list file: name, master, stage")
    arguments = parser.parse_args()

    by_stage = {}
    for stage in STAGES:
        by_stage[stage] = hold_cells(arguments.build / f"{stage}.def")
        print(f"{stage}: {len(by_stage[stage])} hold delay cells")

    # A cell's stage opens its last unbroken run of stages as a delay cell, so
    # a name that a later stage gave again, or a cell resized into a delay
    # cell, counts from the stage that made it one.
    rows = []
    for name, master in sorted(by_stage["final"].items()):
        first = "final"
        for stage in reversed(STAGES):
            if name not in by_stage[stage]:
                break
            first = stage
        rows.append((name, master, first))

    with arguments.output.open("w") as stream:
        for row in rows:
            stream.write("\t".join(row) + "\n")
    for stage in STAGES:
        count = sum(1 for row in rows if row[2] == stage)
        print(f"inserted at {stage}: {count}")


if __name__ == "__main__":
    main()
