#!/usr/bin/env python3
"""Cell count, Vt mix and slack of one synthesis run, from its reports."""

import re
import sys
from pathlib import Path

synth_dir = Path(sys.argv[1])
cells = {}
for line in (synth_dir / "cells.txt").read_text().splitlines():
    match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
    if match and match.group(3) != "cells":
        cells[match.group(3)] = int(match.group(1))

macros = {name: count for name, count in cells.items() if not name.endswith(("_L", "_SL", "_R"))}
standard = sum(count for name, count in cells.items() if name not in macros)
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
flops = sum(count for name, count in cells.items() if name.startswith(("DFF", "SDF")))

log = (synth_dir / "synth.log").read_text()
estimate = re.search(r"\[FLOW-04[012]\] (.*)", log)
results = (synth_dir / "results.txt").read_text()
slack = re.search(r"worst slack (\S+)", results)
area = re.search(r"area (\S+)", results)

print(f"standard cells {standard}")
print(f"flops {flops}")
print(f"macros {sum(macros.values())} ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})")
print(f"SLVT cells {slvt} ({100.0 * slvt / max(standard, 1):.1f}%)")
print(f"area {area.group(1) if area else 'unknown'} um2")
print(f"worst slack, ideal clocks {slack.group(1) if slack else 'none'} ps")
print(f"estimate {estimate.group(1) if estimate else 'missing'}")
