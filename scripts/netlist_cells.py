#!/usr/bin/env python3
# Cell counts of two synthesized netlists

import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def count(path):
    text = Path(path).read_text()
    cells = Counter(match.group(1) for match in INSTANCE.finditer(text))
    if not cells:
        sys.exit(f"netlist_cells: no cell found in {path}")
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_cells.py BEFORE.v AFTER.v")
    before = count(sys.argv[1])
    after = count(sys.argv[2])

    # List the masters whose counts differ, then the totals
    for master in sorted(set(before) | set(after)):
        if before[master] != after[master]:
            print(f"netlist_cells: {master} {before[master]} -> {after[master]} ({after[master] - before[master]:+d})")
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"netlist_cells: {total_before} cells before, {total_after} after, {total_after - total_before:+d}")


if __name__ == "__main__":
    main()
