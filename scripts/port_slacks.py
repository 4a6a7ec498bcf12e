#!/usr/bin/env python3
"""Worst setup and hold slack of each port group, from a sign-off run.

Reads the timing tables that sign-off's slack check writes for each mode
and corner (timing/MODE/CORNER/sta.tsv) and takes, for each group of
ports, the worst slack over the paths that start or end at one of its
ports: setup at the slow corner and hold at the fast one. Slacks are
printed in ps. A group with no path in a table prints "none"; a missing
table, an unreadable slack row or a group that matches no path at all
in any table is an error.
"""
import argparse
import pathlib
import re
import sys

# Port groups of the top, as the integration notes list them
GROUPS = [
    ("ddcN_data, ddcN_valid", r"ddc\d_(data|valid)"),
    ("pilotN_slope, pilotN_valid", r"pilot\d_(slope|valid)"),
    ("fft_data, fft_valid", r"fft_(data|valid)"),
    ("mbist_done, mbist_fail", r"mbist_(done|fail)"),
    ("APB inputs", r"apb_(paddr|pwdata|pwrite|psel|penable)"),
    ("APB outputs", r"apb_(prdata|pready|pslverr)"),
    ("rst_n", r"rst_n"),
    ("mbist_start", r"mbist_start"),
    ("apb_rst_n", r"apb_rst_n"),
    ("scan_in", r"scan_in"),
    ("scan_out", r"scan_out"),
]

parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a sign-off run that held the slack check")
parser.add_argument("--mode", action="append", required=True, help="mode, repeatable")
parser.add_argument("--slow", default="SS")
parser.add_argument("--fast", default="FF")
args = parser.parse_args()

patterns = [(name, re.compile(rf"^{pattern}(\[\d+\])?$")) for name, pattern in GROUPS]


def group_of(point):
    """The group of a path's start or end point, if it is a port."""
    if "/" in point:
        return None
    for name, pattern in patterns:
        if pattern.match(point):
            return name
    return None


def worst(table, kind):
    """Worst slack (ps) by group over the table's slack rows of one kind."""
    if not table.is_file():
        sys.exit(f"FAIL {table}: no timing table")
    result = {}
    rows = 0
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != kind:
            continue
        if len(fields) < 7:
            sys.exit(f"FAIL {table}: slack row not understood: {line}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            sys.exit(f"FAIL {table}: slack row not understood: {line}")
        rows += 1
        for point in (fields[5], fields[6]):
            group = group_of(point)
            if group is not None and (group not in result or slack < result[group]):
                result[group] = slack
    if rows == 0:
        sys.exit(f"FAIL {table}: no {kind} slack rows")
    return result


run = pathlib.Path(args.run)
seen = set()
print("mode\tgroup\tsetup_ps\thold_ps")
for mode in args.mode:
    setup = worst(run / "timing" / mode / args.slow / "sta.tsv", "max")
    hold = worst(run / "timing" / mode / args.fast / "sta.tsv", "min")
    seen |= set(setup) | set(hold)
    for name, _ in GROUPS:
        cells = [f"{table[name]:.1f}" if name in table else "none" for table in (setup, hold)]
        print(f"{mode}\t{name}\t{cells[0]}\t{cells[1]}")
missing = [name for name, _ in GROUPS if name not in seen]
if missing:
    sys.exit(f"FAIL no path found for: {', '.join(missing)}")
