#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold voltage and hold SLVT to its share."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="percent of the standard cells")
    arguments = parser.parse_args()

    counts = Counter()
    with open(arguments.netlist, errors="replace") as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                counts[FLAVOURS[match.group(2)]] += 1
    total = sum(counts.values())
    if total == 0:
        raise SystemExit(f"vt_mix: no standard cell in {arguments.netlist}")

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5} {counts[flavour]:8} {100.0 * counts[flavour] / total:6.1f}%")
    print(f"total {total:8}")
    share = 100.0 * counts["SLVT"] / total
    if share > arguments.max_slvt:
        print(f"vt_mix: FAIL, SLVT is {share:.1f}% of the cells, over {arguments.max_slvt:g}%")
        return 1
    print(f"vt_mix: PASS, SLVT is {share:.1f}% of the cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
