#!/usr/bin/env python3
# Picture of the spare field: die, macros, logic and spare cells from the routed DEF
# Runs in the Python that has the klayout module ($PYTHON_EXE), whose layout view draws the picture.
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Layers of the picture and their colours: die outline, macros, logic, spare and tie cells
LAYERS = (
    ("die", 1, 0x808080, 0x000000, 1),
    ("macros", 2, 0x4060c0, 0x203060, 0),
    ("logic", 3, 0xb0b0b0, 0xb0b0b0, 0),
    ("spares", 4, 0xe02020, 0xe02020, 0),
)
# Each spare cell is drawn this many um larger on every side, so that a cluster shows at the picture's scale.
SPARE_GROW_UM = 4.0


def fail(message):
    print(f"FAIL spares_image: {message}")
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail(f"no MACRO with a SIZE in {' '.join(lef_files)}")
    return sizes


def read_def(path):
    dbu = die = None
    components = []
    place = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS "):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS "):
                break
        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            found = place.search(statement)
            if found:
                components.append((words[1], words[2], int(found.group(1)), int(found.group(2)), found.group(3)))
            statement = ""
    if dbu is None or die is None or not components:
        fail(f"{path} gives no units, die area or placed components")
    return dbu, die, components


def main():
    parser = argparse.ArgumentParser(description="Draw the spare field of a routed DEF as a PNG")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes; repeat")
    parser.add_argument("--width", type=int, default=560, help="picture width in pixels")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    dbu, die, components = read_def(arguments.def_file)
    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("field")
    index = {name: layout.layer(number, 0) for name, number, *_ in LAYERS}
    top.shapes(index["die"]).insert(db.Box(*die))
    grow = int(SPARE_GROW_UM * dbu)
    counts = {"macros": 0, "logic": 0, "spares": 0}
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"{name}: master {master} has no size in the LEF files")
        width, height = (round(v * dbu) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if name.startswith("spare_"):
            kind, box = "spares", box.enlarged(grow, grow)
        elif master.startswith("RM_IHPSG13"):
            kind = "macros"
        elif master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        else:
            kind = "logic"
        top.shapes(index[kind]).insert(box)
        counts[kind] += 1
    if counts["spares"] == 0:
        fail(f"{arguments.def_file} holds no spare_* cells")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, number, frame, fill, outline_only in LAYERS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if outline_only else 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] / dbu, die[1] / dbu, die[2] / dbu, die[3] / dbu).enlarged(10, 10))
    height = round(arguments.width * (die[3] - die[1] + 20 * dbu) / (die[2] - die[0] + 20 * dbu))
    view.save_image(arguments.png, arguments.width, height)
    print(f"spares_image: {arguments.png} with {counts['spares']} spare cells, {counts['macros']} macros "
          f"and {counts['logic']} other cells, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
