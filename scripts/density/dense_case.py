#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

# A 1,000 um square block whose Metal1 is at 30% everywhere and whose Metal3
# covers 90% of the lower-left 800 um window, over the kit's maximum of 75%.
parser = argparse.ArgumentParser(description="Writes the bad input of the density check.")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("dense_case")
boundary = layout.layer(189, 0)
metal1 = layout.layer(8, 0)
metal3 = layout.layer(30, 0)


def um(value):
    return int(round(value / layout.dbu))


top.shapes(boundary).insert(db.Box(0, 0, um(1000), um(1000)))
for step in range(100):
    x = um(10 * step)
    top.shapes(metal1).insert(db.Box(x, 0, x + um(3), um(1000)))
for step in range(80):
    y = um(10 * step)
    top.shapes(metal3).insert(db.Box(0, y, um(800), y + um(9)))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
layout.write(args.out)
print(f"dense_case: wrote {args.out}")
