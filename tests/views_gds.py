#!/usr/bin/env python3
# GDS view check
import os
import re
import sys

import klayout.db as db

gds_file, def_file, cell = sys.argv[1:4]
view = os.path.basename(gds_file)
failures = 0


def check(condition, message):
    global failures
    print(("PASS " if condition else "FAIL ") + message, flush=True)
    failures += 0 if condition else 1


# Read die, pins, blockages and cell counts from the DEF
dbu = 1000
die = None
pins = {}
keepout = None
masters = {}
section = None
pin = None
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            x0, y0, x1, y1 = map(int, re.findall(r"-?\d+", line)[:4])
            die = (x0, y0, x1, y1)
        elif re.match(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
            if line.startswith("END BLOCKAGES"):
                break
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                masters[match.group(2)] = masters.get(match.group(2), 0) + 1
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and pin not in ("VDD", "VSS"):
                pins[pin] = [match.group(1)] + [int(value) for value in match.groups()[1:]]
            match = re.search(r"(FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", line)
            if match and pin in pins and len(pins[pin]) == 5:
                layer, x0, y0, x1, y1 = pins[pin]
                x, y = int(match.group(2)), int(match.group(3))
                pins[pin] = (layer, x + x0, y + y0, x + x1, y + y1)
        elif section == "BLOCKAGES":
            match = re.match(r"\s*- LAYER \S+ RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and keepout is None:
                keepout = tuple(int(value) for value in match.groups())
print(f"views_gds: layout has {len(pins)} signal pins, {len(masters)} masters, keep-out {keepout}", flush=True)
if die is None or keepout is None or not pins:
    print("FAIL views_gds: the DEF lacks a die, a keep-out or pins")
    sys.exit(1)

# Read the GDS
layout = db.Layout()
layout.read(gds_file)
tops = layout.top_cells()
check(len(tops) == 1 and tops[0].name == cell, f"{view}: top cells {', '.join(top.name for top in tops)}, expected {cell}")
top = tops[0]
scale = round(layout.dbu * dbu, 6)
box = top.bbox()
check(scale == 1.0 and (box.left, box.bottom, box.right, box.top) == die,
      f"{view}: outline {box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um as in the DEF")

# Count the instances of every master
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
missing = sorted(name for name in masters if name not in placed)
empty = sorted(name for name in masters if name in placed and layout.cell(name).bbox().empty())
check(not missing and not empty,
      f"{view}: all {len(masters)} masters of the DEF have a layout"
      + (f" (missing {', '.join(missing[:5])})" if missing else "")
      + (f" (empty {', '.join(empty[:5])})" if empty else ""))
macros = {name: count for name, count in masters.items() if name.startswith("RM_IHPSG13")}
check(all(placed.get(name) == count for name, count in macros.items()),
      f"{view}: macros " + ", ".join(f"{name} x{placed.get(name, 0)}" for name, count in sorted(macros.items())))

# Find a label for every pin on its layer
text_layers = {"Metal2": (10, 25), "Metal3": (30, 25), "Metal4": (50, 25), "Metal5": (67, 25), "TopMetal1": (126, 25)}
labels = {}
for layer, (number, datatype) in text_layers.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.setdefault(shape.text.string, []).append((layer, shape.text.trans.disp.x, shape.text.trans.disp.y))
unlabelled = []
for name, (layer, x0, y0, x1, y1) in sorted(pins.items()):
    if not any(lay == layer and x0 <= x <= x1 and y0 <= y <= y1 for lay, x, y in labels.get(name, [])):
        unlabelled.append(name)
check(not unlabelled, f"{view}: {len(pins) - len(unlabelled)} of {len(pins)} signal pins labelled on their layer and shape"
      + (f" (not {', '.join(unlabelled[:5])})" if unlabelled else ""))
check("VDD" in labels and "VSS" in labels, f"{view}: supply labels VDD and VSS")

# Look for shapes in the keep-out and on TopMetal2
# The boundary layer covers the whole die, so it is left out.
square = db.Box(*keepout)
inside = []
top_metal2 = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == 189:
        continue
    region = db.Region(top.begin_shapes_rec_touching(index, square)) & db.Region(square)
    if not region.is_empty():
        inside.append(f"{info.layer}/{info.datatype}")
    if info.layer == 134:
        top_metal2 += db.Region(top.begin_shapes_rec(index)).count()
check(not inside, f"{view}: keep-out {square.width() / dbu:.3f} x {square.height() / dbu:.3f} um free of shapes"
      + (f" (found on {', '.join(inside)})" if inside else ""))
check(top_metal2 == 0, f"{view}: {top_metal2} shapes on TopMetal2")

print(f"views_gds: {failures} failed")
sys.exit(1 if failures else 0)
