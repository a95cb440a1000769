#!/usr/bin/env python3
import argparse
import csv
import sys
from collections import defaultdict


def read_chains(path):
    chains = defaultdict(list)
    with open(path, newline="") as report:
        rows = csv.reader(report, delimiter="\t")
        if next(rows, None) != ["chain", "position", "instance", "cell", "domain"]:
            raise ValueError(f"{path}: unexpected header")
        for line, row in enumerate(rows, start=2):
            if len(row) != 5:
                raise ValueError(f"{path}:{line}: {len(row)} fields")
            chain, position, instance, cell, domain = row
            if int(position) != len(chains[int(chain)]):
                raise ValueError(f"{path}:{line}: position {position} out of order")
            chains[int(chain)].append((instance.replace("\\", ""), cell, domain))
    if not chains or sorted(chains) != list(range(len(chains))):
        raise ValueError(f"{path}: chains missing or not numbered from 0")
    return chains


def main():
    parser = argparse.ArgumentParser(description="reStructuredText table of the scan chains of a chain report")
    parser.add_argument("report", help="scan chain report (chain, position, instance, cell, domain)")
    args = parser.parse_args()
    try:
        chains = read_chains(args.report)
    except (OSError, ValueError) as error:
        sys.exit(f"chain_table: {error}")

    print(".. list-table::\n   :header-rows: 1\n")
    for heading in ("chain", "flops", "lockup latches", "scan_out", "domains in order", "first and last flop"):
        print(f"   * - {heading}" if heading == "chain" else f"     - {heading}")
    for chain, cells in sorted(chains.items()):
        flops = [cell for cell in cells if cell[2] != "lockup"]
        lockups = len(cells) - len(flops)
        domains = []
        for _, _, domain in flops:
            if not domains or domains[-1] != domain:
                domains.append(domain)
        polarity = "inverted" if len(flops) % 2 else "as shifted in"
        print(f"   * - {chain}")
        print(f"     - {len(flops)}")
        print(f"     - {lockups}")
        print(f"     - {polarity}")
        print(f"     - {', '.join(domains)}")
        print(f"     - ``{flops[0][0]}``, ``{flops[-1][0]}``")


if __name__ == "__main__":
    main()
