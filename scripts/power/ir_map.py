"""Supply drop maps"""

import csv
import os
import pathlib
import re
import struct
import sys
import tomllib
import zlib

import numpy as np

SUPPLY = 1.2
LIMIT_PERCENT = 1.6
NETS = ("VDD", "VSS")
LAYERS = ("TopMetal1", "Metal5")
MICRONS_PER_BIN = 4.0
PIXELS_PER_BIN = 2
SOLVER_TOLERANCE = 0.02

# Canvas in pixels, text at twice the 5 x 9 font
TEXT_SCALE = 2
LINE = 11 * TEXT_SCALE
MARGIN = 16
LABEL_BAND = 26
SCALE_WIDTH = 20
BLACK = (0, 0, 0)
WHITE = (255, 255, 255)
EMPTY = 60

FONT = {
    " ": "00 00 00 00 00 00 00", "!": "04 04 04 04 04 00 04", "#": "0a 0a 1f 0a 1f 0a 0a",
    "%": "18 19 02 04 08 13 03", "'": "0c 04 08 00 00 00 00", "(": "02 04 08 08 08 04 02",
    ")": "08 04 02 02 02 04 08", "*": "00 04 15 0e 15 04 00", "+": "00 04 04 1f 04 04 00",
    ",": "00 00 00 00 00 0c 0c 04 08", "-": "00 00 00 1f 00 00 00", ".": "00 00 00 00 00 0c 0c",
    "/": "00 01 02 04 08 10 00", ":": "00 0c 0c 00 0c 0c 00", ";": "00 00 0c 0c 00 0c 0c 04 08",
    "<": "02 04 08 10 08 04 02", "=": "00 00 1f 00 1f 00 00", ">": "08 04 02 01 02 04 08",
    "?": "0e 11 01 02 04 00 04", "[": "0e 08 08 08 08 08 0e", "]": "0e 02 02 02 02 02 0e",
    "_": "00 00 00 00 00 00 1f",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 1f 11 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 11 0a 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 00 0f 11 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 11 11 1e 10 10", "q": "00 00 0f 11 11 11 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def write_png(path, rgb, title):
    """Write an 8-bit RGB image with its title in a text chunk"""
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    text = b"Title\x00" + title.encode("latin-1", errors="replace")
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
                     + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def colour(share):
    """Blue through green to red for 0 to 1"""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = np.clip(share, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def text_width(text):
    return 6 * TEXT_SCALE * len(text) - TEXT_SCALE


def put_text(image, text, left, top, ink=BLACK, background=None):
    """Write a line of text, clipped to the image, on an optional box"""
    left, top = int(left), int(top)
    if background is not None:
        fill(image, left - 3, top - 3, left + text_width(text) + 3, top + 9 * TEXT_SCALE + 3, background)
    for index, character in enumerate(text):
        rows = FONT.get(character, FONT["?"]).split()
        for row, bits in enumerate(rows):
            for column in range(5):
                if int(bits, 16) & (0x10 >> column):
                    x = left + (6 * index + column) * TEXT_SCALE
                    y = top + row * TEXT_SCALE
                    fill(image, x, y, x + TEXT_SCALE, y + TEXT_SCALE, ink)


def fill(image, x0, y0, x1, y1, ink):
    height, width, _ = image.shape
    x0, x1 = max(0, int(x0)), min(width, int(x1))
    y0, y1 = max(0, int(y0)), min(height, int(y1))
    if x0 < x1 and y0 < y1:
        image[y0:y1, x0:x1] = ink


def frame(image, x0, y0, x1, y1, ink):
    fill(image, x0, y0, x1, y0 + 1, ink)
    fill(image, x0, y1 - 1, x1, y1, ink)
    fill(image, x0, y0, x0 + 1, y1, ink)
    fill(image, x1 - 1, y0, x1, y1, ink)


def bin_drop(x, y, drop, high, spread):
    """Worst drop in each square of the die as colours, empty squares grey"""
    columns = int(np.ceil(width / MICRONS_PER_BIN))
    lines = int(np.ceil(height / MICRONS_PER_BIN))
    grid = np.full((lines, columns), -1.0)
    column = np.clip((x / MICRONS_PER_BIN).astype(int), 0, columns - 1)
    line = np.clip(((height - y) / MICRONS_PER_BIN).astype(int), 0, lines - 1)
    np.maximum.at(grid, (line, column), drop)

    # Widen each point by a few squares, so that rows and straps show as bands
    padded = np.pad(grid, spread, constant_values=-1.0)
    grid = np.max([padded[spread + dy:spread + dy + lines, spread + dx:spread + dx + columns]
                   for dy in range(-spread, spread + 1) for dx in range(-spread, spread + 1)], axis=0)
    grid = np.repeat(np.repeat(grid, PIXELS_PER_BIN, axis=0), PIXELS_PER_BIN, axis=1)
    return np.where((grid < 0)[..., None], np.uint8(EMPTY), colour(grid / high))


def draw(path, title, summary, x, y, drop, high, spread, taps):
    """Heat map with title, die and keep-out outlines, taps, the worst point and a scale in mV"""
    die_image = bin_drop(x, y, drop, high, spread)
    die_height, die_width, _ = die_image.shape
    pixel = MICRONS_PER_BIN / PIXELS_PER_BIN
    left = MARGIN
    top = MARGIN + 2 * LINE + LABEL_BAND
    scale_left = left + die_width + 3 * MARGIN
    canvas = np.full((top + die_height + LABEL_BAND + MARGIN, scale_left + SCALE_WIDTH + 8 + text_width("00.00") + MARGIN, 3),
                     255, np.uint8)
    canvas[top:top + die_height, left:left + die_width] = die_image

    def place(point_x, point_y):
        return left + point_x / pixel, top + (height - point_y) / pixel

    # Write the title and summary
    put_text(canvas, title, MARGIN, MARGIN)
    put_text(canvas, summary, MARGIN, MARGIN + LINE)

    # Outline the die and hatch the keep-out
    frame(canvas, left - 1, top - 1, left + die_width + 1, top + die_height + 1, BLACK)
    x0, y1 = place(keepout[0], keepout[1])
    x1, y0 = place(keepout[2], keepout[3])
    rows, columns = np.mgrid[int(y0):int(y1), int(x0):int(x1)]
    hatch = (rows + columns) % 10 == 0
    canvas[rows[hatch], columns[hatch]] = 170
    frame(canvas, x0, y0, x1, y1, WHITE)
    label = "keep-out"
    put_text(canvas, label, (x0 + x1 - text_width(label)) / 2, (y0 + y1) / 2 - 7, BLACK, WHITE)

    # Mark and label the tap points outside the die
    for tap_x, tap_y in taps:
        centre_x, centre_y = place(tap_x, tap_y)
        fill(canvas, centre_x - 6, centre_y - 6, centre_x + 7, centre_y + 7, BLACK)
        fill(canvas, centre_x - 4, centre_y - 4, centre_x + 5, centre_y + 5, WHITE)
        label = f"tap ({tap_x:.1f}, {tap_y:.1f})"
        label_x = min(max(centre_x - text_width(label) / 2, 2), canvas.shape[1] - text_width(label) - 2)
        label_y = top - LABEL_BAND + 6 if tap_y > height / 2 else top + die_height + 6
        put_text(canvas, label, label_x, label_y)

    # Ring and label the worst point
    worst = int(np.argmax(drop))
    centre_x, centre_y = place(x[worst], y[worst])
    for offset_y in range(-9, 10):
        for offset_x in range(-9, 10):
            distance = np.hypot(offset_x, offset_y)
            ink = WHITE if 4 <= distance < 6 else BLACK if 6 <= distance < 9 else None
            if ink:
                fill(canvas, centre_x + offset_x, centre_y + offset_y, centre_x + offset_x + 1, centre_y + offset_y + 1, ink)
    label = f"worst {1e3 * drop[worst]:.2f} mV at ({x[worst]:.1f}, {y[worst]:.1f})"
    label_x = centre_x + 14 if centre_x + 14 + text_width(label) < left + die_width else centre_x - 14 - text_width(label)
    label_y = min(max(centre_y - 7, top + 4), top + die_height - 22)
    put_text(canvas, label, label_x, label_y, BLACK, WHITE)

    # Draw the scale from no drop to the rail's worst
    bar = colour(np.linspace(1, 0, die_height))
    canvas[top:top + die_height, scale_left:scale_left + SCALE_WIDTH] = bar[:, None, :]
    frame(canvas, scale_left - 1, top - 1, scale_left + SCALE_WIDTH + 1, top + die_height + 1, BLACK)
    put_text(canvas, "mV", scale_left, top - LABEL_BAND + 6)
    for tick in np.linspace(0, 1, 6):
        tick_y = top + (1 - tick) * (die_height - 1)
        fill(canvas, scale_left + SCALE_WIDTH, tick_y, scale_left + SCALE_WIDTH + 5, tick_y + 1, BLACK)
        put_text(canvas, f"{1e3 * tick * high:.2f}", scale_left + SCALE_WIDTH + 8, min(max(tick_y - 7, top), top + die_height - 14))

    write_png(path, canvas, title)
    return drop[worst], x[worst], y[worst]


def read_raw(path):
    """Node voltages of an operating point in ngspice's binary raw file, by layer"""
    data = path.read_bytes()
    start = data.index(b"Binary:\n")
    header = data[:start].decode(errors="replace")
    count = int(re.search(r"No\. Variables:\s*(\d+)", header).group(1))
    names = [line.split()[1] for line in header.split("Variables:\n")[1].splitlines()[:count]]
    values = np.frombuffer(data, dtype="<f8", count=count, offset=start + len(b"Binary:\n"))
    nodes = {}
    for name, value in zip(names, values):
        match = re.fullmatch(r"v\(node_(\w+?)_(\d+)_(\d+)\)", name)
        if match:
            nodes.setdefault(match.group(1), []).append((int(match.group(2)), int(match.group(3)), value))
    return {layer: np.array(points) for layer, points in nodes.items()}


if len(sys.argv) != 5 or not sys.argv[4].strip():
    fail("usage: ir_map.py <folder> <sign-off file> <DEF> <commit>")
out = pathlib.Path(sys.argv[1])
config = tomllib.loads(pathlib.Path(sys.argv[2]).read_text())
# Title the maps with the view cell, which a change keeps from its release
cell = os.environ.get("MAP_CELL") or pathlib.Path(sys.argv[2]).stem
def_path = pathlib.Path(sys.argv[3])
run = f"{sys.argv[4].strip()} {def_path.name}"
log_path = out / "power_ir.log"
if not log_path.exists():
    fail(f"{log_path} is missing")
log = log_path.read_text()

# Take the die and the keep-out from the layout
try:
    with def_path.open(errors="replace") as file:
        layout = file.read()
except OSError as error:
    fail(f"{def_path} unreadable ({error})")
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", layout, re.M)
blockages = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", layout, re.M | re.S)
if not die or not blockages:
    fail(f"no DIEAREA or BLOCKAGES in {def_path}")
width = float(die.group(1)) / 1000
height = float(die.group(2)) / 1000
boxes = np.array(re.findall(r"- LAYER \S+ RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(0)), dtype=float) / 1000
if len(boxes) == 0:
    fail(f"no routing blockage for the keep-out in {def_path}")
keepout = (boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max())

# Take the virus power from the analysis
total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+([0-9.eE+-]+)", log, re.M)
if not total:
    fail(f"no total power in {log_path}")
power = 1e3 * float(total.group(1))
print(f"power: maps of run {run} at {power:.2f} mW, keep-out {keepout[2] - keepout[0]:.3f} x {keepout[3] - keepout[1]:.3f} um")

for net in NETS:
    taps = [(point[1], point[2]) for point in config["power"]["sources"][net]]

    # Read the analysis's own worst drop of the rail
    block = re.search(rf"Net\s+: {net}\n.*?Worstcase IR drop: ([0-9.eE+-]+) V", log, re.S)
    if not block:
        fail(f"no IR report of {net} in {log_path}")
    worst = float(block.group(1))
    percent = 100 * worst / SUPPLY
    if percent > LIMIT_PERCENT:
        fail(f"{net} drop above {LIMIT_PERCENT} %: {1e3 * worst:.2f} mV ({percent:.2f} %)")

    # Read the voltage of every cell supply pin
    path = out / f"{net}_voltage.csv"
    try:
        with path.open() as file:
            rows = list(csv.DictReader(file))
        x = np.array([float(row["X location"]) for row in rows])
        y = np.array([float(row["Y location"]) for row in rows])
        volts = np.array([float(row["Voltage"]) for row in rows])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{path} unreadable ({type(error).__name__}: {error})")
    if len(volts) == 0:
        fail(f"{path} holds no pins")
    drop = SUPPLY - volts if net == "VDD" else volts
    pin = int(np.argmax(drop))
    print(f"power: {net} worst drop {1e3 * worst:.2f} mV ({percent:.2f} % of {SUPPLY} V), "
          f"worst cell pin {1e3 * drop[pin]:.2f} mV at {rows[pin]['Instance']} ({x[pin]:.1f}, {y[pin]:.1f}), "
          f"mean {1e3 * drop.mean():.2f} mV over {len(drop)} pins")

    # Read the top layers from the network solved again outside the analysis
    path = out / f"{net}_grid.raw"
    try:
        layers = read_raw(path)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        fail(f"{path} unreadable ({type(error).__name__}: {error})")
    solved = max(float((SUPPLY - points[:, 2] if net == "VDD" else points[:, 2]).max()) for points in layers.values())
    if abs(solved - worst) > SOLVER_TOLERANCE * worst:
        fail(f"{net} network solved to {1e3 * solved:.2f} mV, the analysis reports {1e3 * worst:.2f} mV")
    maps = {"pins": ("Metal1 cell pins", x, y, drop, 1)}
    for layer in LAYERS:
        points = layers.get(layer.lower())
        if points is None:
            fail(f"no {layer} nodes in {path}")
        maps[layer] = (layer, points[:, 0] / 1000, points[:, 1] / 1000, SUPPLY - points[:, 2] if net == "VDD" else points[:, 2], 2)
    print(f"power: {net} network solved again to {1e3 * solved:.2f} mV")

    # Draw the three maps on one scale
    high = max(float(values[3].max()) for values in maps.values())
    for name, (layer, map_x, map_y, map_drop, spread) in maps.items():
        title = f"{cell} {net} drop on {layer} at {power:.2f} mW virus power, run {run}"
        kind = "cell pins" if name == "pins" else "nodes"
        summary = f"{len(map_drop)} {kind}, scale 0 to {1e3 * high:.2f} mV, limit {10 * LIMIT_PERCENT * SUPPLY:.1f} mV, coordinates in um"
        peak, peak_x, peak_y = draw(out / f"{net}_{name}.png", title, summary, map_x, map_y, map_drop, high, spread, taps)
        print(f"power: {net} map of {layer} {net}_{name}.png, {len(map_drop)} {kind}, "
              f"{1e3 * map_drop.min():.2f} to {1e3 * peak:.2f} mV, worst at ({peak_x:.1f}, {peak_y:.1f})")

    # Write the table behind the maps
    path = out / f"{net}_drop.csv"
    lines = [f"# {cell} {net} drop at {power:.2f} mW virus power, run {run}", "Kind,Layer,X (um),Y (um),Drop (mV),Instance"]
    lines += [f"pin,{row['Layer']},{pin_x:.3f},{pin_y:.3f},{1e3 * pin_drop:.3f},{row['Instance']}"
              for row, pin_x, pin_y, pin_drop in zip(rows, x, y, drop)]
    for layer in LAYERS:
        _, node_x, node_y, node_drop, _ = maps[layer]
        lines += [f"node,{layer},{node_x[index]:.3f},{node_y[index]:.3f},{1e3 * node_drop[index]:.3f},"
                  for index in np.lexsort((node_x, node_y))]
    path.write_text("\n".join(lines) + "\n")
    print(f"power: {net} table {path.name}, {len(lines) - 2} rows")

print(f"PASS power: both rails within {LIMIT_PERCENT} %")
