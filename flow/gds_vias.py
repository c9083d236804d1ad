# dmu GDS via count

import sys

import klayout.db as db

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
vias = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}

# Count via shapes drawn by the routing, outside the cells and macros
library_cells = set()
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        library_cells.add(cell.cell_index())
        for child in cell.called_cells():
            library_cells.add(child)

missing = []
for name, number in vias.items():
    layer = layout.find_layer(number, 0)
    count = 0
    if layer is not None:
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            path = shapes.path()
            if not any(element.inst().cell_index in library_cells for element in path):
                count += 1
            shapes.next()
    print(f"gds: {name} {count} routing via shapes")
    if count == 0 and name != "TopVia1":
        missing.append(name)

if missing:
    print(f"gds: no routing vias on {', '.join(missing)}")
    sys.exit(1)
print("gds: signal vias present")
