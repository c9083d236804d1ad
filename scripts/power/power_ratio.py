"""Power virus ratio"""

import json
import pathlib
import sys

LIMIT = 1.1
CELL_GROUPS = ("Sequential", "Combinational", "Clock")
PARTS = ("internal", "switching", "leakage")


def fail(message):
    print(f"FAIL power: {message}")
    sys.exit(1)


def cell_power(path):
    """Standard-cell power in watts, by part, from a JSON power report"""
    try:
        report = json.loads(pathlib.Path(path).read_text())
        parts = {part: sum(float(report[group][part]) for group in CELL_GROUPS) for part in PARTS}
        total = float(report["Total"]["total"])
        macro = float(report["Macro"]["total"])
        pad = float(report["Pad"]["total"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} unreadable ({type(error).__name__}: {error})")
    cells = sum(parts.values())

    # Check that the groups add up to the total, so that no cell is left out of the sum
    if cells <= 0 or abs(cells + macro + pad - total) > 0.01 * total:
        fail(f"{path}: groups {cells + macro + pad:.6g} W do not add up to the total {total:.6g} W")
    return cells, parts, macro


if len(sys.argv) != 3:
    fail("usage: power_ratio.py WORKLOAD_JSON VIRUS_JSON")
runs = {}
for name, path in zip(("workload", "virus"), sys.argv[1:]):
    cells, parts, macro = cell_power(path)
    runs[name] = cells
    print(f"power: {name:8s} standard cells {1e3 * cells:8.3f} mW "
          f"(internal {1e3 * parts['internal']:.3f}, switching {1e3 * parts['switching']:.3f}, "
          f"leakage {1e3 * parts['leakage']:.4f}), memories {1e3 * macro:.3f} mW")

ratio = runs["virus"] / runs["workload"]
print(f"power: virus / workload = {ratio:.3f}, limit {LIMIT}")
if ratio < LIMIT:
    fail(f"ratio {ratio:.3f} below {LIMIT}")
print("PASS power: ratio")
