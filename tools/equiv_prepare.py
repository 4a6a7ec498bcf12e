#!/usr/bin/env python3
"""Lays out an equivalence job for one level: inputs, reference and job file.

The synthesized netlist is proved against the reference that synthesis
wrote. A netlist of the layout has its scan chains stitched, so the scan
outputs are taken off a fresh reference and off a copy of the netlist,
and scan_en is held at 0.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path


def strip_output(text, port):
    """The netlist with an output port turned into a plain wire."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"the netlist has no port {port}")
    kept = ",\n    ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    return re.sub(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--synth-dir", required=True)
    parser.add_argument("--out-dir", required=True)
    parser.add_argument("--template", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--blackboxes", nargs="*", default=[])
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3000")
    args = parser.parse_args()

    synth_dir = Path(args.synth_dir)
    inputs = Path(args.out_dir) / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    shutil.copytree(synth_dir / "stages", inputs / "stages")

    netlist = Path(args.netlist)
    stitched = netlist.resolve() != (synth_dir / f"{args.level}.v").resolve()
    if stitched:
        command = ["gatesyn", "ref", "--top", args.level, "--remove-port", "scan_out",
                   "--findings", str(inputs / "reference.findings"), "-o", str(inputs / "reference.v")]
        for lib in args.libs:
            command += ["--lib", lib]
        for box in args.blackboxes:
            command += ["--blackbox", box]
        result = subprocess.run(command + args.rtl, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            sys.exit(f"the reference could not be written (exit {result.returncode})")
        (inputs / "netlist.v").write_text(strip_output(netlist.read_text(), "scan_out"))
    else:
        for name in ("reference.v", "reference.v.boxes", "reference.findings"):
            shutil.copy(synth_dir / name, inputs / name)
        shutil.copy(netlist, inputs / "netlist.v")

    # An x in the RTL (a read past an array's end, say) may take any value
    # in the netlist.
    findings = (inputs / "reference.findings").read_text().split("\n")
    loose = any(line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)

    quoted = lambda words: ", ".join(f"'{word}'" for word in words)
    job = Path(args.template).read_text()
    for key, value in {
        "@REFERENCE@": "in/reference.v",
        "@NETLIST@": "in/netlist.v",
        "@TOP@": args.level,
        "@LIBS@": quoted(args.libs),
        "@CLOCKS@": quoted(args.clocks),
        "@CONTROL_RULE@": "off" if len(args.clocks) > 1 else "on",
        "@GOLDEN_X@": "dont_care" if loose else "free",
        "@HINTS@": "'in/stages'",
        "@THREADS@": args.threads,
        "@WALL@": args.wall,
    }.items():
        job = job.replace(key, value)
    (Path(args.out_dir) / "job.yaml").write_text(job)
    print(f"{args.out_dir}/job.yaml: {netlist} against the RTL"
          + (", scan outputs taken off" if stitched else "")
          + (", x of the RTL as don't care" if loose else ""))


if __name__ == "__main__":
    main()
