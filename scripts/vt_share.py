#!/usr/bin/env python3
"""SLVT share of the standard cells, per level and for the whole design."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Standard cells by threshold flavour, fill, taps and decaps left out."""
    text = Path(path).read_text()
    flavours = Counter()
    for cell, flavour in CELL.findall(text):
        if not PHYSICAL.match(cell):
            flavours[flavour] += 1
    if not flavours:
        raise ValueError(f"{path}: no standard cell found")
    return flavours, text


def level(text):
    name, _, path = text.partition("=")
    if not name or not path:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=NETLIST")
    return name, path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=level, required=True, help="NAME=NETLIST of the top")
    parser.add_argument("--block", type=level, action="append", default=[],
                        help="NAME=NETLIST of a hardened block that the top instantiates")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    rows = []
    total = Counter()
    failed = False
    top_name, top_path = args.top
    top_cells, top_text = count_cells(top_path)
    rows.append((top_name, 1, top_cells))
    total.update(top_cells)
    for name, path in args.block:
        cells, _ = count_cells(path)
        copies = len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", top_text, re.M))
        if copies == 0:
            print(f"FAIL {top_path} has no instance of {name}")
            failed = True
        rows.append((name, copies, cells))
        for _ in range(copies):
            total.update(cells)
    rows.append(("design", 1, total))

    print(f"{'level':<14} {'copies':>6} {'cells':>8} {'LVT':>8} {'SLVT':>8} {'RVT':>6} {'SLVT %':>7}")
    for name, copies, cells in rows:
        count = sum(cells.values())
        share = 100.0 * cells["SL"] / count
        print(f"{name:<14} {copies:>6} {count:>8} {cells['L']:>8} {cells['SL']:>8} {cells['R']:>6} "
              f"{share:>7.1f}")
        if share > args.limit:
            print(f"FAIL {name}: SLVT is {share:.1f}% of cells, above {args.limit:g}%")
            failed = True
    print(f"VT SHARE {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("VT SHARE FAIL")
        sys.exit(1)
