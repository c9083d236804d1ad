#!/usr/bin/env python3
# GDS with a shape in the keep-out
import sys

import klayout.db as db

source, target = sys.argv[1:3]

# Draw one 1 um square of Metal2 at (50, 50) um, inside the keep-out of either grade
print(f"keepout_shape: copying {source} into {target} with a Metal2 square at (50, 50) um", flush=True)
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal2 = layout.layer(10, 0)
corner = round(50 / layout.dbu)
side = round(1 / layout.dbu)
top.shapes(metal2).insert(db.Box(corner, corner, corner + side, corner + side))
layout.write(target)
