#!/usr/bin/env python3
"""List the windows that a sign-off DRC run drew, from its window GDS files."""
import argparse
import pathlib
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a sign-off run that held drc")
args = parser.parse_args()

# V1 to V4 in the kit's GDS layer map
VIA_LAYERS = (21, 25, 35, 45)

folder = pathlib.Path(args.run) / "drc"
files = sorted(folder.glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.stem)[0]))
if not files:
    sys.exit(f"{folder}: no window GDS files")

for path in files:
    layout = db.Layout()
    layout.read(str(path))
    # The window is clipped on the via layers, while wires and the outline
    # reach past it.
    vias = db.Region()
    for layer in VIA_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is not None:
            vias += db.Region(layout.top_cell().begin_shapes_rec(index))
    if vias.is_empty():
        sys.exit(f"{path}: no via shapes to bound the window")
    box = vias.bbox().to_dtype(layout.dbu)
    print(f"{path.stem} {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
