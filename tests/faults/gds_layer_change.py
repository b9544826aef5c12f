#!/usr/bin/env python3
# deliberate layout change: one shape added on LAYER (drawing), or with --move one of the
# top cell's own shapes there shifted by 5 nm, so scripts/layer_hashes.py must see it differ
# usage: tests/faults/gds_layer_change.py IN OUT LAYER [--move]
import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from layer_hashes import kit_layers  # noqa: E402

parser = argparse.ArgumentParser(prog="tests/faults/gds_layer_change.py")
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("layer")
parser.add_argument("--move", action="store_true")
arguments = parser.parse_args()

numbers = [key for key, name in kit_layers().items() if name == (arguments.layer, "drawing")]
if len(numbers) != 1:
    sys.exit(f"gds_layer_change: no drawing layer named {arguments.layer}")

layout = db.Layout()
layout.read(arguments.gds_in)
top = layout.top_cell()
shapes = top.shapes(layout.layer(*numbers[0]))

if arguments.move:
    if shapes.is_empty():
        sys.exit(f"gds_layer_change: the top cell has no {arguments.layer} shape of its own")
    shape = next(iter(shapes.each()))
    shape.transform(db.Trans(db.Vector(round(0.005 / layout.dbu), 0)))
else:
    center = top.bbox().center()
    side = round(1.0 / layout.dbu)
    shapes.insert(db.Box(center.x, center.y, center.x + side, center.y + side))

layout.write(arguments.gds_out)
print(f"gds_layer_change: {'moved' if arguments.move else 'added'} a {arguments.layer} shape in {arguments.gds_out}")
