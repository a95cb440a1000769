#!/usr/bin/env python3
import argparse
import csv
import math
import sys
from collections import defaultdict

# Times are counted in half periods of scan_clk. The clock starts low and
# rises at 1, 3, 5 and so on, and falls at 2, 4, 6. The testbench changes
# scan_in and strobes scan_out a fifth of a half period after each falling
# edge (and at 0.2 before the first edge). A flop or latch output settles a
# tenth of a half period after the edge that moved it.
STROBE = 0.2
SETTLE = 0.1


def next_edge(time, falling):
    """First edge of the given kind strictly after time."""
    edge = math.floor(time) + 1
    if (edge % 2 == 0) != falling:
        edge += 1
    return edge


def lockup_output(time):
    """A lockup latch is open while its clock is low, between an even and the next odd time."""
    if math.floor(time) % 2 == 0:
        return time + SETTLE
    return math.floor(time) + 1 + SETTLE


def chain_latency(cells):
    """Cycles from a bit at scan_in to its strobe at scan_out."""
    time = STROBE
    for cell in cells:
        if cell.startswith("DLL"):
            time = lockup_output(time)
        else:
            time = next_edge(time, falling=cell.startswith("SDFL")) + SETTLE
    return math.floor((time - STROBE) / 2) + 1


def read_chains(path):
    chains = defaultdict(list)
    with open(path, newline="") as report:
        rows = csv.reader(report, delimiter="\t")
        header = next(rows, None)
        if header != ["chain", "position", "instance", "cell", "domain"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line, row in enumerate(rows, start=2):
            if len(row) != 5:
                raise ValueError(f"{path}:{line}: {len(row)} fields")
            chain, position = int(row[0]), int(row[1])
            cell = row[3]
            if not (cell.startswith("SDFH") or cell.startswith("SDFL") or cell.startswith("DLL")):
                raise ValueError(f"{path}:{line}: cell {cell} is neither a scan flop nor a lockup latch")
            if position != len(chains[chain]):
                raise ValueError(f"{path}:{line}: position {position} out of order in chain {chain}")
            chains[chain].append(cell)
    if not chains:
        raise ValueError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    for chain, cells in chains.items():
        if cells[0].startswith("DLL") or cells[-1].startswith("DLL"):
            raise ValueError(f"{path}: chain {chain} begins or ends on a lockup latch")
    return [chains[chain] for chain in range(len(chains))]


def main():
    parser = argparse.ArgumentParser(description="Expected length, inversion and latency of each scan chain")
    parser.add_argument("report", help="scan_chains.tsv of the scan step")
    parser.add_argument("output", help="expectations, one line per chain")
    args = parser.parse_args()

    try:
        chains = read_chains(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"scan_expect: {error}")

    # Every scan flop drives the chain from QN, so each inverts the data.
    with open(args.output, "w") as output:
        output.write("# chain flops lockups inverting latency\n")
        for chain, cells in enumerate(chains):
            lockups = sum(cell.startswith("DLL") for cell in cells)
            flops = len(cells) - lockups
            output.write(f"{chain} {flops} {lockups} {flops % 2} {chain_latency(cells)}\n")
    print(f"scan_expect: {len(chains)} chains, {sum(len(cells) for cells in chains)} cells, in {args.output}")


if __name__ == "__main__":
    main()
