"""Supply drop maps"""

import csv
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


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def write_png(path, rgb):
    """Write an 8-bit RGB image"""
    height, width, _ = rgb.shape
    rows = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6))
                     + chunk(b"IEND", b""))


def colour(share):
    """Blue through green to red for 0 to 1"""
    stops = np.array([[0, 0, 160], [0, 160, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = np.clip(share, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def draw(path, x, y, drop, taps, spread):
    """Heat map of the worst drop in each square, with empty squares grey, taps white and a scale at the right"""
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

    low, high = drop.min(), drop.max()
    image = np.where((grid < 0)[..., None], np.uint8(60), colour((grid - low) / max(high - low, 1e-9)))
    pixel = MICRONS_PER_BIN / PIXELS_PER_BIN
    for tap_x, tap_y in taps:
        tap_column = int(tap_x / pixel)
        tap_line = int((height - tap_y) / pixel)
        image[max(0, tap_line - 5):tap_line + 6, max(0, tap_column - 5):tap_column + 6] = 255
    scale = np.repeat(colour(np.linspace(1, 0, grid.shape[0]))[:, None, :], 24, axis=1)
    image = np.concatenate([image, np.full((grid.shape[0], 8, 3), 255, np.uint8), scale], axis=1)
    write_png(path, image)
    return low, high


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


out = pathlib.Path(sys.argv[1])
config = tomllib.loads(pathlib.Path(sys.argv[2]).read_text())
log_path = out / "power_ir.log"
if not log_path.exists():
    fail(f"{log_path} is missing")
log = log_path.read_text()

# Take the die from the layout
with open(sys.argv[3], errors="replace") as file:
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", file.read(100000), re.M)
if not die:
    fail(f"no DIEAREA in {sys.argv[3]}")
width = float(die.group(1)) / 1000
height = float(die.group(2)) / 1000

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

    # Map the voltage of every cell supply pin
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
    low, high = draw(out / f"{net}_pins.png", x, y, drop, taps, 1)
    print(f"power: {net} worst drop {1e3 * worst:.2f} mV ({percent:.2f} % of {SUPPLY} V), "
          f"worst cell pin {1e3 * drop[pin]:.2f} mV at {rows[pin]['Instance']} ({x[pin]:.1f}, {y[pin]:.1f}), "
          f"mean {1e3 * drop.mean():.2f} mV over {len(drop)} pins")
    print(f"power: {net} map of cell pins {net}_pins.png, {1e3 * low:.2f} to {1e3 * high:.2f} mV")

    # Map the top layers from the network solved again outside the analysis
    path = out / f"{net}_grid.raw"
    try:
        layers = read_raw(path)
    except (OSError, ValueError, AttributeError, IndexError) as error:
        fail(f"{path} unreadable ({type(error).__name__}: {error})")
    solved = max(float((SUPPLY - points[:, 2] if net == "VDD" else points[:, 2]).max()) for points in layers.values())
    if abs(solved - worst) > SOLVER_TOLERANCE * worst:
        fail(f"{net} network solved to {1e3 * solved:.2f} mV, the analysis reports {1e3 * worst:.2f} mV")
    for layer in LAYERS:
        points = layers.get(layer.lower())
        if points is None:
            fail(f"no {layer} nodes in {path}")
        layer_drop = SUPPLY - points[:, 2] if net == "VDD" else points[:, 2]
        low, high = draw(out / f"{net}_{layer}.png", points[:, 0] / 1000, points[:, 1] / 1000, layer_drop, taps, 2)
        print(f"power: {net} map of {layer} {net}_{layer}.png, {len(points)} nodes, {1e3 * low:.2f} to {1e3 * high:.2f} mV")
    print(f"power: {net} network solved again to {1e3 * solved:.2f} mV")

print(f"PASS power: both rails within {LIMIT_PERCENT} %")
