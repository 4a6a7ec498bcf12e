#!/usr/bin/env python3
"""Four-state reset simulation of a level's RTL: no output unknown after reset."""

import argparse
import json
import os
import shlex
import subprocess
import sys
from pathlib import Path

MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/INVx1_ASAP7_75t_L.sv",
          "tb/models/AO22x1_ASAP7_75t_L.sv", "tb/models/fakeram7_64x256.sv",
          "tb/models/fakeram_256x64.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the level's design JSON")
    parser.add_argument("--bench", required=True, help="the level's reset bench")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=OTHER runs OTHER in place of the RTL file FILE")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    files = list(design["files"])
    for entry in args.replace:
        original, _, other = entry.partition("=")
        if original not in files:
            raise ValueError(f"{original} is not among the RTL files of {args.design}")
        files[files.index(original)] = other
    files += MODELS + [args.bench]
    missing = [path for path in files if not Path(path).is_file()]
    if missing:
        raise ValueError(f"missing {', '.join(missing)}")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("".join(f"{Path(path).resolve()}\n" for path in files))
    top = Path(args.bench).stem
    simulator = shlex.split(os.environ.get("SIM", ""))
    if not simulator:
        raise ValueError("SIM names no simulator")
    command = [*simulator, *shlex.split(os.environ.get("SIM_OPTS", "")),
               *shlex.split(os.environ.get("SIM_XPROP_OPTS", "")),
               "-f", str(out / "files.f"), "--top", top]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    with open(out / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    lines = (out / "sim.log").read_text().splitlines()
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    errors = [line for line in lines if line.startswith("ERROR") or ": error" in line]
    if errors:
        print("\n".join(errors[:5]))
    if status != 0 or len(verdicts) != 1 or not verdicts[0].startswith("XPROP PASS"):
        print("\n".join(lines[-8:]))
        print(f"XPROP FAIL: {design['top']} (exit {status}), see {out / 'sim.log'}")
        return 1
    print(verdicts[0])
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("XPROP FAIL")
        sys.exit(1)
