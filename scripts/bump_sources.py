#!/usr/bin/env python3
"""Writes the top's supply feed points for sign-off from the bump lattice.

Bumps sit on a 50 um lattice, as many whole 16 um pads as fit inside the
die, centred. The bump in column i and row j is VDD when i + j is even and
VSS otherwise. With a DEF of the top, each bump feeds its net at every M9
strap of that net under the pad; without one, at the pad's centre.
"""

import argparse
import re
import sys
from pathlib import Path

PITCH = 50.0
PAD = 16.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def lattice(extent):
    count = int((extent - PAD) // PITCH) + 1
    first = (extent - (count - 1) * PITCH) / 2.0
    return [first + PITCH * index for index in range(count)]


def die_from_def(text):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (float(value) / units for value in corners.groups())
    return units, x1 - x0, y1 - y0


def m9_straps(text, units):
    """Vertical M9 straps of each supply net as (x, low y, high y) in um."""
    straps = {net: [] for net in NETS}
    section = re.search(r"SPECIALNETS.*?END SPECIALNETS", text, re.S)
    if not section:
        return straps
    for block in section.group(0).split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name or name.group(1) not in straps:
            continue
        for wire in re.finditer(rf"{LAYER}\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", block):
            x_start, y_start, x_end, y_end = wire.groups()
            x_end = x_start if x_end == "*" else x_end
            y_end = y_start if y_end == "*" else y_end
            if x_start == x_end:
                low, high = sorted((float(y_start), float(y_end)))
                straps[name.group(1)].append((float(x_start) / units, low / units, high / units))
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=float, help="die width in um")
    parser.add_argument("--height", type=float, help="die height in um")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, for the die and the M9 straps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    straps = None
    if args.def_file:
        text = Path(args.def_file).read_text()
        units, width, height = die_from_def(text)
        straps = m9_straps(text, units)
        if not any(straps.values()):
            sys.exit(f"{args.def_file}: no {LAYER} straps on {' or '.join(NETS)}")
    elif args.width and args.height:
        width, height = args.width, args.height
    else:
        sys.exit("give the die as --width and --height, or a DEF")

    points = {net: [] for net in NETS}
    for row, y in enumerate(lattice(height)):
        for column, x in enumerate(lattice(width)):
            net = NETS[(row + column) % 2]
            if straps is None:
                points[net].append((x, y))
                continue
            under = [strap_x for strap_x, low, high in straps[net]
                     if abs(strap_x - x) <= PAD / 2 and low <= y <= high]
            if not under:
                sys.exit(f"no {net} strap on {LAYER} under the bump at ({x:.2f}, {y:.2f})")
            points[net].extend((strap_x, y) for strap_x in under)

    lines = [
        "# Supply feed points of the bumps, written by scripts/bump_sources.py",
        f"# for a die of {width:.3f} x {height:.3f} um"
        + (f" from {args.def_file}" if args.def_file else ", one point at each pad centre"),
        "",
        "[power]",
    ]
    for net in NETS:
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[net])
        lines.append(f"sources.{net} = [{entries}]")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points")


if __name__ == "__main__":
    main()
