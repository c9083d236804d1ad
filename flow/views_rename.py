#!/usr/bin/env python3
# View cell renaming
import os
import re
import shutil
import sys

import klayout.db as db

source, target, layout_cell, cell = sys.argv[1:5]
kind = target.rsplit(".", 1)[-1]


def fail(message):
    print(f"FAIL views: {message}")
    sys.exit(1)


# Write through a partial file, so that a failed run leaves no view behind
part = f"{target}.part"

# Rename the GDS top cell
# The stream is written again by KLayout, so it is copied unchanged where the names agree.
if kind == "gds":
    layout = db.Layout()
    layout.read(source)
    tops = [top.name for top in layout.top_cells()]
    if tops != [layout_cell]:
        fail(f"{source} has the top cells {', '.join(tops)}, expected {layout_cell}")
    if cell == layout_cell:
        shutil.copyfile(source, part)
    else:
        if layout.has_cell(cell):
            fail(f"{source} already holds a cell {cell}")
        layout.top_cell().name = cell
        options = db.SaveLayoutOptions()
        options.gds2_libname = layout.meta_info_value("libname") or "LIB"
        layout.write(part, options)
    os.replace(part, target)
    print(f"views: {target} with top cell {cell}, {layout.cells()} cells")
    sys.exit(0)

# Rename the netlist's top module or the parasitics' design
patterns = {
    "v": (rb"^module " + re.escape(layout_cell.encode()) + rb"(?=[\s(])", b"module " + cell.encode()),
    "spef": (rb'^\*DESIGN "' + re.escape(layout_cell.encode()) + rb'"$', b'*DESIGN "' + cell.encode() + b'"'),
}
if kind not in patterns:
    fail(f"no renaming for .{kind} files")
pattern, replacement = patterns[kind]
with open(source, "rb") as file:
    text = file.read()
text, count = re.subn(pattern, replacement, text, flags=re.M)
if count != 1:
    fail(f"{source} names {layout_cell} {count} times where once is expected")
if cell == layout_cell:
    shutil.copyfile(source, part)
else:
    with open(part, "wb") as file:
        file.write(text)
os.replace(part, target)
print(f"views: {target} with {'module' if kind == 'v' else 'design'} {cell}")
