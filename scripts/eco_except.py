#!/usr/bin/env python3
"""Write the [frozen] except list of an ECO's sign-off configuration.

The ECO stage reports the release 1.0 cells that it removed and the new
flops that it hung on release 1.0 clock leaves. This prints them as the
except list of the configuration's [frozen] table, grouped, with the group's
reason as a comment, for pasting between the configuration's markers.

    python3 scripts/eco_except.py build/eco1/reports
"""

import csv
import re
import sys
from pathlib import Path


def read_column(path, column):
    with open(path, newline="") as report:
        rows = list(csv.reader(report, delimiter="\t"))
    if not rows or column not in rows[0]:
        sys.exit(f"eco_except: {path} has no column {column}")
    index = rows[0].index(column)
    names = []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(rows[0]):
            sys.exit(f"eco_except: {path}:{line}: {len(row)} fields")
        names.append(row[index].replace("\\", ""))
    return names


def sink_pattern(name):
    """The register's name without its bit index and cell suffix, as a pattern."""
    match = re.match(r"^(.*?)\[\d+\]\$_[A-Z0-9_]+_$", name)
    if not match:
        sys.exit(f"eco_except: new flop {name} has no bit index")
    stem = re.sub(r"\[\d+\]", "*", match.group(1))
    return stem + "*"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    reports = Path(sys.argv[1])
    removed = sorted(read_column(reports / "eco_removed.tsv", "instance"))
    sinks = read_column(reports / "eco_clock_sinks.tsv", "instance")
    patterns = sorted({sink_pattern(name) for name in sinks})
    if not removed or not sinks:
        sys.exit("eco_except: no removed cells or no new clock sinks in the reports")

    print("except = [")
    print(f"  # {len(sinks)} new flops, clock sinks added on release 1.0 leaf nets")
    for pattern in patterns:
        print(f'  "{pattern}",')
    print(f"  # {len(removed)} release 1.0 cells removed: gates the patched netlist replaces,")
    print("  # and delay cells and buffers left driving nothing by it")
    for name in removed:
        print(f'  "{name}",')
    print("]")


if __name__ == "__main__":
    main()
