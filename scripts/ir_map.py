#!/usr/bin/env python3
"""Picture and table of a static drop map from sign-off's node voltages."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_nodes(path, supply, ground, blocks):
    xs, ys, drops, marks, volts, names = [], [], [], [], [], []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            volt = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volt if ground else supply - volt)
            marks.append(any(row["Instance"].startswith(b) for b in blocks))
            volts.append(volt)
            names.append((row["Instance"], row["Layer"]))
    if not drops:
        raise ValueError(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(drops), np.array(marks), np.array(volts), names


def write_table(path, rails, supply, count):
    # Each hardened block's node first, then the worst other nodes
    with open(path, "w", newline="") as stream:
        table = csv.writer(stream)
        table.writerow(["rail", "rank", "instance", "layer", "x_um", "y_um", "voltage_v", "drop_mv", "drop_pct"])
        for name, xs, ys, drops, marks, volts, names in rails:
            order = np.argsort(-drops, kind="stable")
            chosen = [index for index in order if marks[index]]
            chosen += [index for index in order if not marks[index]][:count]
            for rank, index in enumerate(chosen, 1):
                instance, layer = names[index]
                table.writerow([name, rank, instance, layer, f"{xs[index]:.3f}", f"{ys[index]:.3f}",
                                f"{volts[index]:.6f}", f"{drops[index] * 1000:.3f}",
                                f"{drops[index] / supply * 100:.4f}"])


def colour(fraction):
    # Blue through green and yellow to red
    stops = np.array([[0, 0, 160], [0, 170, 220], [40, 200, 60], [250, 220, 0], [220, 0, 0]], float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--csv", action="append", required=True, help="NET.voltage.csv, one per rail")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--bin", type=float, default=2.0, help="square in um that a pixel covers")
    parser.add_argument("--scale-mv", type=float, help="drop that takes the top colour (default: the worst)")
    parser.add_argument("--block", action="append", default=[],
                        help="instance prefix of a hardened block, whose supply node is drawn large")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="CSV of the worst nodes of each rail")
    parser.add_argument("--rows", type=int, default=25, help="nodes a rail in the table, besides the blocks'")
    args = parser.parse_args()

    rails = []
    for path in args.csv:
        ground = Path(path).name.upper().startswith(("VSS", "GND"))
        rails.append((Path(path).name.split(".")[0], *read_nodes(path, args.supply, ground, args.block)))

    # One panel a rail, stacked, each pixel the worst node in its square
    width = int(max(r[1].max() for r in rails) / args.bin) + 1
    height = int(max(r[2].max() for r in rails) / args.bin) + 1
    worst = max(r[3].max() for r in rails)
    scale = (args.scale_mv / 1000.0) if args.scale_mv else worst
    panels = []
    for name, xs, ys, drops, marks, _, _ in rails:
        grid = np.full((height, width), np.nan)
        columns = (xs / args.bin).astype(int)
        rows = height - 1 - (ys / args.bin).astype(int)
        order = np.argsort(drops)
        grid[rows[order], columns[order]] = drops[order]

        # A hardened block draws its current at one node: show it as a square
        for index in np.flatnonzero(marks):
            top, left = max(rows[index] - 3, 0), max(columns[index] - 3, 0)
            grid[top:rows[index] + 4, left:columns[index] + 4] = drops[index]
        pixels = colour(np.nan_to_num(grid, nan=0.0) / scale)
        pixels[np.isnan(grid)] = (255, 255, 255)
        panels.append(pixels)
        at = np.argmax(drops)
        print(f"{name}: worst {drops[at] * 1000:.2f} mV ({drops[at] / args.supply * 100:.3f}%) "
              f"at ({xs[at]:.1f}, {ys[at]:.1f}), mean {drops.mean() * 1000:.2f} mV, {len(drops)} nodes")
    gap = np.full((4, width, 3), 255, np.uint8)
    image = np.concatenate([p for panel in panels for p in (panel, gap)][:-1])
    write_png(args.out, image)
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]}, top colour at {scale * 1000:.2f} mV")
    if args.table:
        write_table(args.table, rails, args.supply, args.rows)
        print(f"{args.table}: worst nodes of {len(rails)} rails")
    return 0


if __name__ == "__main__":
    sys.exit(main())
