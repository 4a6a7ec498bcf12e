#!/usr/bin/env python3
"""Power of each SRAM instance in sign-off's virus run, with the configured adders."""

import argparse
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def macro_adders(config):
    """[power] macro_mw of a sign-off configuration and every file it includes."""
    data = tomllib.loads(Path(config).read_text())
    adders = dict(data.get("power", {}).get("macro_mw", {}))
    included = data.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        adders.update(macro_adders(path))
    return adders


def pairs(texts, kind):
    found = {}
    for text in texts:
        name, _, value = text.partition("=")
        if not name or not value:
            raise ValueError(f"'{text}' is not CELL=VALUE")
        found[name] = kind(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--target", action="append", default=[], help="CELL=MW at full access")
    parser.add_argument("--count", action="append", default=[], help="CELL=INSTANCES in the level")
    parser.add_argument("--tolerance", type=float, default=5.0, help="percent")
    args = parser.parse_args()

    targets = pairs(args.target, float)
    counts = pairs(args.count, int)
    adders = macro_adders(args.config)

    # Instance table
    lines = Path(args.table).read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise ValueError(f"{args.table}: the header is not {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ValueError(f"{args.table} line {number} has {len(fields)} fields: {line[:80]}")
        try:
            rows.append((fields[0], fields[1], float(fields[5])))
        except ValueError:
            raise ValueError(f"{args.table} line {number}: no number in total_w: {line[:80]}")

    failed = False
    print(f"{'instance':<48} {'cell':<16} {'table mW':>9} {'added':>6} {'total':>7} {'target':>7}")
    for cell, count in counts.items():
        if cell not in targets:
            raise ValueError(f"no target for {cell}")
        found = [(name, watts) for name, master, watts in rows if master == cell]
        if len(found) != count:
            print(f"FAIL {cell}: {len(found)} instances in the table, the level has {count}")
            failed = True
        added = adders.get(cell, 0.0)
        target = targets[cell]
        for name, watts in sorted(found):
            total = watts * 1e3 + added
            print(f"{name:<48} {cell:<16} {watts * 1e3:>9.3f} {added:>6.2f} {total:>7.3f} {target:>7.2f}")
            if abs(total - target) > target * args.tolerance / 100:
                print(f"FAIL {name}: {total:.3f} mW, outside {target:g} mW +-{args.tolerance:g}%")
                failed = True
    print(f"SRAM POWER {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        print("SRAM POWER FAIL")
        sys.exit(1)
