#!/usr/bin/env python3
# Spare-field check on the routed layout
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict

import numpy as np

SMALL_MIX = (
    ("inv0", "sg13g2_inv_1"),
    ("inv1", "sg13g2_inv_2"),
    ("buf0", "sg13g2_buf_1"),
    ("nand0", "sg13g2_nand2_1"),
    ("nand1", "sg13g2_nand2_1"),
    ("nor0", "sg13g2_nor2_1"),
    ("nor1", "sg13g2_nor2_1"),
    ("aoi0", "sg13g2_a21oi_1"),
    ("aoi1", "sg13g2_a22oi_1"),
    ("oai0", "sg13g2_o21ai_1"),
    ("mux0", "sg13g2_mux2_1"),
    ("xor0", "sg13g2_xor2_1"),
    ("bigbuf0", "sg13g2_buf_4"),
    ("clkbuf0", "sg13g2_buf_2"),
    ("flop0", "sg13g2_sdfrbpq_1"),
    ("diode0", "sg13g2_antennanp"),
)
LARGE_ADDITIONS = (
    ("flop1", "sg13g2_sdfrbpq_1"),
    ("flop2", "sg13g2_sdfrbpq_1"),
    ("flop3", "sg13g2_sdfrbpq_1"),
    ("rstbuf0", "sg13g2_buf_2"),
    ("sebuf0", "sg13g2_buf_2"),
    ("aoi2", "sg13g2_a22oi_1"),
    ("oai1", "sg13g2_o21ai_1"),
    ("nand2", "sg13g2_nand2_1"),
    ("diode1", "sg13g2_antennanp"),
)
MIXES = {"small": dict(SMALL_MIX), "large": dict(SMALL_MIX + LARGE_ADDITIONS)}
TIE_MASTER = "sg13g2_tielo"
TIE_PIN = "L_LO"
TIE_FANOUT = 8
FLOP_KIND = "flop"
DIODE_KIND = "diode"
SUPPLY_NETS = {"POWER": "VDD", "GROUND": "VSS"}
PLACED = ("PLACED", "FIRM", "LOCKED")
CHANNEL_WIDTH = 150.0
SHOWN = 5

# Registers whose nearest cluster must be large: the register file, the register port, the depth output and the
# refinement's result stage (selection, offset, result word and pixels in flight)
CHANGE_UNITS = ("u_regs", "u_reg_port", "u_depth_out")
RESULT_STAGE = ("sel2_", "sel3_", "sel_ptr", "select_go", "g_pixel_entry", "pixel_done", "out_ptr", "fin_ptr")
REGISTER_MASTER = re.compile(r"^sg13g2_s?dfr")

SPARE_NAME = re.compile(r"^spare_(c\d{3})_([a-z]+)(\d+)$")
TIE_NET_NAME = re.compile(r"^spare_(c\d{3})_lo\d+$")
CLUSTER_LINE = re.compile(r"^(c\d{3}) (\S+) (-?[\d.]+) (-?[\d.]+) (small|large) (\d+) cells (\d+) inputs (\d+) ties, "
                          r"farthest [\d.]+ um from the point$")
HIER_DOT = re.compile(r"(?<!\\)\.")
INDEX = re.compile(r"\\?\[\d+\\?\]")


class CheckError(Exception):
    pass


def listed(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


def counted(number, singular, plural=None):
    return f"{number} {singular if number == 1 else (plural or singular + 's')}"


def split_name(name):
    parts = HIER_DOT.split(name, 1)
    return parts if len(parts) == 2 else ["", name]


def unit_of(name):
    head, _ = split_name(name)
    return INDEX.sub("", head) if head else "top"


class Cell:
    __slots__ = ("name", "master", "type", "status", "dont_touch", "location", "box", "centre")

    def __init__(self, words, dbu):
        self.name, self.master, self.type, self.status = words[1:5]
        self.dont_touch = words[5] == "1"
        numbers = [int(word) / dbu for word in words[6:12]]
        self.location = tuple(numbers[0:2])
        self.box = tuple(numbers[2:6])
        self.centre = ((numbers[2] + numbers[4]) / 2, (numbers[3] + numbers[5]) / 2)


class Layout:
    def __init__(self, path):
        self.dbu = None
        self.core = None
        self.row = None
        self.blockages = []
        self.cells = {}
        self.pins = defaultdict(list)
        self.nets = {}
        self.fillers = None
        ended = False
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    ended = self.take(words)
                except (ValueError, IndexError, KeyError):
                    raise CheckError(f"{path} line {number}: can't read '{line.strip()}'") from None
        if not ended:
            raise CheckError(f"{path} ends early")
        for name, value in (("dbu", self.dbu), ("core", self.core), ("row", self.row), ("fillers", self.fillers)):
            if value is None:
                raise CheckError(f"{path} holds no {name} line")
        if not self.blockages:
            raise CheckError(f"{path} holds no hard blockage")

    def take(self, words):
        key = words[0]
        if key == "dbu":
            self.dbu = int(words[1])
        elif key == "core":
            self.core = self.box(words[1:5])
        elif key == "row":
            self.row = int(words[1]) / self.dbu
        elif key == "blockage":
            self.blockages.append(self.box(words[1:5]))
        elif key == "cell" and len(words) == 12:
            cell = Cell(words, self.dbu)
            self.cells[cell.name] = cell
        elif key == "pin" and len(words) == 6:
            self.pins[words[1]].append((words[2], words[3], words[4], None if words[5] == "-" else words[5]))
        elif key == "fillers":
            self.fillers = int(words[1])
        elif key == "net" and len(words) == 3:
            self.nets[words[1]] = []
        elif key == "netpin" and len(words) == 5:
            self.nets[words[1]].append((words[2], words[3], words[4]))
        elif key == "netport" and len(words) == 4:
            self.nets[words[1]].append((words[2], None, words[3]))
        elif key == "end":
            return True
        else:
            raise ValueError
        return False

    def box(self, words):
        return tuple(int(word) / self.dbu for word in words)


def dump_layout(odb, work):
    command = os.environ.get("LAYOUT_CMD")
    if not command:
        raise CheckError("LAYOUT_CMD names no layout command")
    if not os.path.isfile(odb):
        raise CheckError(f"{odb} not found")
    dump = os.path.join(work, "spares_dump.txt")
    log = os.path.join(work, "spares_dump.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_spares.tcl")
    environment = dict(os.environ, ODB_FILE=odb, DUMP_FILE=dump)
    with open(log, "w") as output:
        result = subprocess.run(shlex.split(command) + [script], env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(dump):
        with open(log) as output:
            tail = output.read().splitlines()[-10:]
        raise CheckError(f"the dump of {odb} failed (exit {result.returncode}): " + " | ".join(tail))
    return dump


def read_clusters(path):
    clusters = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = CLUSTER_LINE.match(line.strip())
            if not match:
                raise CheckError(f"{path} line {number}: can't read '{line.strip()}'")
            cluster, origin, x, y, size, cells, inputs, ties = match.groups()
            clusters[cluster] = {"origin": origin, "point": (float(x), float(y)), "size": size,
                                 "cells": int(cells), "ties": int(ties)}
    if not clusters:
        raise CheckError(f"{path} lists no cluster")
    return clusters


def read_cell_list(path):
    listed_cells = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 5:
                raise CheckError(f"{path} line {number}: can't read '{line.strip()}'")
            try:
                listed_cells[words[0]] = (words[1], float(words[2]), float(words[3]), words[4])
            except ValueError:
                raise CheckError(f"{path} line {number}: can't read '{line.strip()}'") from None
    return listed_cells


class Report:
    def __init__(self, path, source):
        self.file = open(path, "w") if path else None
        self.summary = []
        if self.file:
            self.file.write(f"# generated by scripts/check_spares.py from {source}; do not edit\n")

    def line(self, text=""):
        print(text, flush=True)
        if self.file:
            self.file.write(text + "\n")

    def judge(self, item, problems, text):
        if problems:
            self.summary.append((item, f"FAIL {item}: " + "; ".join(problems)))
        else:
            self.summary.append((item, f"PASS {item}: {text}"))

    def close(self):
        if self.file:
            self.file.close()


def check_counts(report, layout, spares, clusters, cell_list):
    problems = []

    # Sort the field by cluster, each name read as cluster, kind and number
    found = defaultdict(dict)
    odd_names = [name for name in spares if not SPARE_NAME.match(name)]
    if odd_names:
        problems.append(f"{counted(len(odd_names), 'cell')} named spare_ outside the naming: {listed(odd_names)}")
    for name, cell in spares.items():
        match = SPARE_NAME.match(name)
        if match:
            cluster, kind, number = match.groups()
            found[cluster][kind + number] = cell.master

    # Compare each cluster with its mix
    missing, extra, wrong, sizes, tie_masters, tie_counts = [], [], [], Counter(), [], []
    for cluster in sorted(set(found) | set(clusters)):
        if cluster not in clusters:
            problems.append(f"cluster {cluster} not in spares_clusters.txt")
            continue
        size = clusters[cluster]["size"]
        sizes[size] += 1
        mix = MIXES[size]
        cells = found.get(cluster, {})
        ties = {spare: master for spare, master in cells.items() if spare.startswith("tie")}
        missing += [f"spare_{cluster}_{spare}" for spare in mix if spare not in cells]
        extra += [f"spare_{cluster}_{spare}" for spare in cells if spare not in mix and spare not in ties]
        wrong += [f"spare_{cluster}_{spare} ({cells[spare]}, not {master})" for spare, master in mix.items()
                  if spare in cells and cells[spare] != master]
        tie_masters += [f"spare_{cluster}_{tie} ({master})" for tie, master in ties.items() if master != TIE_MASTER]
        if len(cells) != clusters[cluster]["cells"] or len(ties) != clusters[cluster]["ties"]:
            tie_counts.append(f"{cluster} ({len(cells)} cells and {len(ties)} ties, listed "
                              f"{clusters[cluster]['cells']} and {clusters[cluster]['ties']})")
    for label, names in (("missing", missing), ("extra", extra), ("of the wrong master", wrong),
                         ("ties not of the tie master", tie_masters)):
        if names:
            problems.append(f"{counted(len(names), 'spare')} {label}: {listed(names)}")
    if tie_counts:
        problems.append(f"{counted(len(tie_counts), 'cluster')} unlike spares_clusters.txt: {listed(tie_counts)}")
    report.line(f"spares: {len(spares)} spares and ties in {len(found)} clusters, "
                f"{sizes['small']} small and {sizes['large']} large in spares_clusters.txt")

    # Compare the cell list with the database
    unlisted = [name for name in spares if name not in cell_list]
    gone = [name for name in cell_list if name not in spares]
    moved = [name for name, (master, x, y, cluster) in cell_list.items() if name in spares and
             (spares[name].master != master or abs(spares[name].location[0] - x) > 0.001 or
              abs(spares[name].location[1] - y) > 0.001 or not name.startswith(f"spare_{cluster}_"))]
    for label, names in (("not in spares_cells.txt", unlisted), ("in spares_cells.txt but not in the database", gone),
                         ("listed with another master, place or cluster", moved)):
        if names:
            problems.append(f"{counted(len(names), 'spare')} {label}: {listed(names)}")

    # Find the large clusters again from the registers of the units most likely to change
    # Distances are taken from the register's centre. A large cluster that is nearest to none of them only costs
    # area, so it is noted and not failed.
    ids = sorted(clusters)
    points = np.array([clusters[cluster]["point"] for cluster in ids])
    nearest = Counter()
    for cell in layout.cells.values():
        if not REGISTER_MASTER.match(cell.master) or cell.name.startswith("spare_"):
            continue
        unit = unit_of(cell.name)
        if unit in CHANGE_UNITS or (unit == "u_refine" and split_name(cell.name)[1].startswith(RESULT_STAGE)):
            distance = np.abs(points - np.array(cell.centre)).sum(axis=1)
            nearest[ids[int(np.argmin(distance))]] += 1
    if not nearest:
        problems.append("no register of the units most likely to change found")
    large = {cluster for cluster in ids if clusters[cluster]["size"] == "large"}
    report.line(f"spares: {sum(nearest.values())} registers of {', '.join(CHANGE_UNITS)} and the refinement's result "
                f"stage, nearest to clusters {', '.join(sorted(nearest))}")
    if set(nearest) - large:
        problems.append(f"small clusters nearest to registers of the units most likely to change: {listed(set(nearest) - large)}")
    if large - set(nearest):
        report.line(f"spares: note: large clusters nearest to none of these registers: {', '.join(sorted(large - set(nearest)))}")

    # Print the totals
    totals = Counter()
    expected = Counter()
    order = []
    for cluster, cells in found.items():
        for spare, master in cells.items():
            kind = spare.rstrip("0123456789")
            totals[kind, master] += 1
            if (kind, master) not in order:
                order.append((kind, master))
    for cluster in clusters.values():
        for spare, master in MIXES[cluster["size"]].items():
            expected[spare.rstrip("0123456789"), master] += 1
    mix_order = [(spare.rstrip("0123456789"), master) for spare, master in SMALL_MIX + LARGE_ADDITIONS] + [("tie", TIE_MASTER)]
    rows = [row for row in dict.fromkeys(mix_order) if row in totals or row in expected]
    rows += [row for row in order if row not in rows]
    report.line()
    report.line(f"{'kind':8} {'master':18} {'count':>6} {'expected':>9}")
    for kind, master in rows:
        wanted = "-" if kind == "tie" else str(expected[kind, master])
        report.line(f"{kind:8} {master:18} {totals[kind, master]:6} {wanted:>9}")
    report.line(f"{'total':27} {sum(totals.values()):6}")
    report.line()

    report.judge("counts", problems, f"{len(spares)} spares and ties in {len(found)} clusters ({sizes['small']} small "
                 f"of {len(MIXES['small'])} spares, {sizes['large']} large of {len(MIXES['large'])}), every kind and master as expected, "
                 f"a large cluster nearest each of {sum(nearest.values())} registers of the units most likely to change")


def channel_bands(layout):
    # Free bands narrower than CHANNEL_WIDTH between two blockages, or a blockage and the core's edge
    # A band thinner than a row holds no cell, so the slivers between a halo and the core's edge are left out.
    x0, y0, x1, y1 = layout.core
    edges = [(x0, y0 - 1, x1, y0), (x0, y1, x1, y1 + 1), (x0 - 1, y0, x0, y1), (x1, y0, x1 + 1, y1)]
    boxes = [(box, False) for box in layout.blockages] + [(box, True) for box in edges]
    bands = []
    for a, a_edge in boxes:
        for b, b_edge in boxes:
            if a is b or (a_edge and b_edge):
                continue
            low = max(a[0], b[0], x0)
            high = min(a[2], b[2], x1)
            if high > low and layout.row <= b[1] - a[3] < CHANNEL_WIDTH:
                bands.append(("channel", (low, max(a[3], y0), high, min(b[1], y1))))
            low = max(a[1], b[1], y0)
            high = min(a[3], b[3], y1)
            if high > low and layout.row <= b[0] - a[2] < CHANNEL_WIDTH:
                bands.append(("corridor", (max(a[2], x0), low, min(b[0], x1), high)))
    return bands


def nearest_distance(points, targets):
    distances = np.empty(len(points))
    where = np.empty(len(points), dtype=int)
    for start in range(0, len(points), 2048):
        chunk = points[start:start + 2048]
        span = np.abs(chunk[:, None, 0] - targets[None, :, 0]) + np.abs(chunk[:, None, 1] - targets[None, :, 1])
        where[start:start + 2048] = span.argmin(axis=1)
        distances[start:start + 2048] = span[np.arange(len(chunk)), where[start:start + 2048]]
    return distances, where


def check_reach(report, layout, spares, gate_reach, flop_reach):
    problems = []

    # Split the spares into gates and flops
    gates, flops = [], []
    for name, cell in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(2) in ("tie", DIODE_KIND):
            continue
        (flops if match.group(2) == FLOP_KIND else gates).append(cell.centre)
    if not gates or not flops:
        raise CheckError(f"{len(gates)} spare gates and {len(flops)} spare flops, too few to measure reach")

    # Take every logic cell: no filler, tap, antenna diode, tie, spare or macro
    cells = [cell for cell in layout.cells.values() if cell.type == "CORE" and not cell.name.startswith("spare_")
             and not cell.master.startswith("sg13g2_tie")]
    if not cells:
        raise CheckError("no logic cell found")
    centres = np.array([cell.centre for cell in cells])
    start = time.time()
    to_gate, _ = nearest_distance(centres, np.array(gates))
    to_flop, _ = nearest_distance(centres, np.array(flops))
    report.line(f"spares: reach of {len(cells)} cells to {len(gates)} spare gates and {len(flops)} spare flops "
                f"in {time.time() - start:.1f} s")

    # Group by unit, with the channels and the depth output besides
    groups = defaultdict(list)
    for index, cell in enumerate(cells):
        groups[unit_of(cell.name)].append(index)
    bands = channel_bands(layout)
    for kind, (x0, y0, x1, y1) in bands:
        report.line(f"spares: {kind} {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {min(x1 - x0, y1 - y0):.1f} um wide")
    inside = np.zeros(len(cells), dtype=bool)
    for _, (x0, y0, x1, y1) in bands:
        inside |= (centres[:, 0] >= x0) & (centres[:, 0] <= x1) & (centres[:, 1] >= y0) & (centres[:, 1] <= y1)
    if not bands or not inside.any():
        raise CheckError("no macro channel or corridor found in the blockages")
    if "u_depth_out" not in groups:
        raise CheckError("no cell of the depth output (u_depth_out) found")
    order = sorted(groups, key=lambda unit: (unit != "top", unit))
    rows = [(unit, np.array(groups[unit])) for unit in order]
    rows += [("channels", np.flatnonzero(inside)), ("depth output", np.array(groups["u_depth_out"]))]

    # Print the reach of each group and judge its largest
    report.line()
    report.line(f"{'group':16} {'cells':>6} {'gate max':>9} {'gate p95':>9} {'flop max':>9} {'flop p95':>9}   "
                f"{'farthest from a gate':40} farthest from a flop")
    for group, members in rows:
        gate_far = members[np.argmax(to_gate[members])]
        flop_far = members[np.argmax(to_flop[members])]
        report.line(f"{group:16} {len(members):6} {to_gate[gate_far]:9.1f} {np.percentile(to_gate[members], 95):9.1f} "
                    f"{to_flop[flop_far]:9.1f} {np.percentile(to_flop[members], 95):9.1f}   "
                    f"{cells[gate_far].name:40} {cells[flop_far].name}")
        if to_gate[gate_far] > gate_reach:
            problems.append(f"{group} {to_gate[gate_far]:.1f} um from a spare gate ({cells[gate_far].name})")
        if to_flop[flop_far] > flop_reach:
            problems.append(f"{group} {to_flop[flop_far]:.1f} um from a spare flop ({cells[flop_far].name})")
    report.line("distances in um, Manhattan, centre to centre")
    report.line()

    gate_far = int(np.argmax(to_gate))
    flop_far = int(np.argmax(to_flop))
    if problems:
        problems.insert(0, f"limits {gate_reach:g} um to a gate and {flop_reach:g} um to a flop")
    report.judge("reach", problems, f"{len(cells)} cells in {len(rows)} groups, largest {to_gate[gate_far]:.1f} um to a spare "
                 f"gate ({cells[gate_far].name}, limit {gate_reach:g}) and {to_flop[flop_far]:.1f} um to a spare flop "
                 f"({cells[flop_far].name}, limit {flop_reach:g})")


def check_inputs(report, layout, spares):
    problems = []
    cluster_of = {name: SPARE_NAME.match(name).group(1) for name in spares if SPARE_NAME.match(name)}

    # Find the drivers and loads of each net of the field
    drivers, loads = {}, {}
    for net, pins in layout.nets.items():
        drivers[net] = [f"{inst}/{pin}" if pin else f"port {inst}" for inst, pin, direction in pins
                        if (pin and direction in ("OUTPUT", "INOUT")) or (not pin and direction in ("INPUT", "INOUT"))]
        loads[net] = [(inst, pin) for inst, pin, direction in pins if pin and direction == "INPUT"]

    # Follow each spare input to its tie
    open_inputs, untied, foreign, inputs, tied_nets = [], [], [], 0, set()
    for name in spares:
        kind = SPARE_NAME.match(name).group(2) if name in cluster_of else None
        if kind in ("tie", DIODE_KIND) or name not in cluster_of:
            continue
        for pin, signal, direction, net in layout.pins[name]:
            if signal in SUPPLY_NETS or direction != "INPUT":
                continue
            inputs += 1
            if net is None:
                open_inputs.append(f"{name}/{pin}")
                continue
            tied_nets.add(net)
            driver = drivers.get(net, [])
            tie = driver[0].split("/")[0] if len(driver) == 1 else None
            if tie is None or not driver[0].endswith("/" + TIE_PIN) or tie not in spares or \
                    spares[tie].master != TIE_MASTER or cluster_of.get(tie) != cluster_of[name]:
                untied.append(f"{name}/{pin} on {net} ({'driven by ' + ', '.join(driver) if driver else 'no driver'})")
    if open_inputs:
        problems.append(f"{counted(len(open_inputs), 'spare input')} on no tie net: {listed(open_inputs)}")
    if untied:
        problems.append(f"{counted(len(untied), 'spare input')} not on a net driven by one tie of its cluster alone: {listed(untied)}")

    # Check each tie's net, its name and its loads
    ties = [name for name in spares if name in cluster_of and SPARE_NAME.match(name).group(2) == "tie"]
    off, crowded, misnamed, idle = [], [], [], []
    for tie in ties:
        net = next((net for pin, _, _, net in layout.pins[tie] if pin == TIE_PIN), None)
        if net is None:
            off.append(tie)
            continue
        match = TIE_NET_NAME.match(net)
        if not match or match.group(1) != cluster_of[tie]:
            misnamed.append(f"{net} ({tie})")
        if len(loads.get(net, [])) > TIE_FANOUT:
            crowded.append(f"{net} ({len(loads[net])} loads)")
        if not loads.get(net):
            idle.append(net)
        foreign += [f"{inst}/{pin} on {net}" for inst, pin in loads.get(net, []) if cluster_of.get(inst) != cluster_of[tie]]
    if off:
        problems.append(f"{counted(len(off), 'tie')} with {TIE_PIN} on no net: {listed(off)}")
    if crowded:
        problems.append(f"{counted(len(crowded), 'tie net')} over {TIE_FANOUT} loads: {listed(crowded)}")
    if misnamed:
        problems.append(f"{counted(len(misnamed), 'tie net')} not named for the tie's cluster: {listed(misnamed)}")
    if foreign:
        problems.append(f"{counted(len(foreign), 'load')} from outside the tie's cluster: {listed(foreign)}")
    report.line(f"spares: {inputs} spare inputs on {len(tied_nets)} nets, {len(ties)} ties, "
                f"{counted(len(idle), 'tie net')} with no load")
    fanout = max((len(loads.get(net, [])) for net in tied_nets), default=0)
    report.judge("spare inputs", problems, f"{inputs} inputs on {len(tied_nets)} tie nets, each driven by one tie of its "
                 f"cluster alone, at most {fanout} loads (limit {TIE_FANOUT})")


def check_supplies(report, layout, spares):
    problems, joined, missing = [], 0, []
    for name in spares:
        kinds = set()
        for pin, signal, _, net in layout.pins[name]:
            if signal in SUPPLY_NETS:
                kinds.add(signal)
                if net == SUPPLY_NETS[signal]:
                    joined += 1
                else:
                    problems.append(f"{name}/{pin} on {net or 'no net'}")
        if kinds != set(SUPPLY_NETS):
            missing.append(name)
    if problems:
        problems = [f"{counted(len(problems), 'supply pin')} off VDD and VSS: {listed(problems)}"]
    if missing:
        problems.append(f"{counted(len(missing), 'cell')} without both supply pins: {listed(missing)}")
    report.judge("supplies", problems, f"{joined} supply pins of {len(spares)} spares and ties on VDD and VSS")


def check_outputs(report, layout, spares):
    joined, outputs = [], 0
    for name in spares:
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            continue
        for pin, signal, direction, net in layout.pins[name]:
            if signal in SUPPLY_NETS or (direction == "INPUT" and match.group(2) != DIODE_KIND):
                continue
            outputs += 1
            if net is not None:
                joined.append(f"{name}/{pin} on {net}")
    problems = [f"{counted(len(joined), 'spare output or diode pin')} on a net: {listed(joined)}"] if joined else []
    report.judge("outputs", problems, f"{outputs} spare outputs and diode pins on no net")


def check_placement(report, layout, spares):
    problems = []
    boxes = [("blockage", box) for box in layout.blockages]
    boxes += [(cell.name, cell.box) for cell in layout.cells.values() if cell.type == "BLOCK"]
    if len(boxes) == len(layout.blockages):
        raise CheckError("no macro found")
    statuses = Counter(cell.status for cell in spares.values())
    unplaced = [f"{name} ({cell.status})" for name, cell in spares.items() if cell.status not in PLACED]
    outside, overlaps = [], []
    x0, y0, x1, y1 = layout.core
    for name, cell in spares.items():
        a = cell.box
        if a[0] < x0 or a[1] < y0 or a[2] > x1 or a[3] > y1:
            outside.append(name)
        for label, b in boxes:
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                overlaps.append(f"{name} on {label} {b[0]:.2f} {b[1]:.2f} {b[2]:.2f} {b[3]:.2f}")
    for label, names in (("not placed", unplaced), ("outside the core", outside)):
        if names:
            problems.append(f"{counted(len(names), 'spare or tie', 'spares and ties')} {label}: {listed(names)}")
    if overlaps:
        problems.append(f"{counted(len(overlaps), 'overlap')} with a hard blockage or macro: {listed(overlaps)}")
    report.judge("placement", problems, f"{len(spares)} spares and ties {', '.join(f'{count} {status}' for status, count in statuses.items())}, "
                 f"in the core and clear of {len(layout.blockages)} hard blockages and {len(boxes) - len(layout.blockages)} macros")


def check_dont_touch(report, spares):
    loose = [name for name, cell in spares.items() if not cell.dont_touch]
    problems = [f"{counted(len(loose), 'spare or tie', 'spares and ties')} not dont_touch: {listed(loose)}"] if loose else []
    report.judge("dont_touch", problems, f"{len(spares) - len(loose)} of {len(spares)} spares and ties marked dont_touch")


def main():
    parser = argparse.ArgumentParser(description="Check the spare field of a routed database.")
    parser.add_argument("odb")
    parser.add_argument("clusters", help="spares_clusters.txt")
    parser.add_argument("cells", help="spares_cells.txt")
    parser.add_argument("--report", help="file to write the report to besides the output")
    parser.add_argument("--gate-reach", type=float, default=float(os.environ.get("GATE_REACH", 150)))
    parser.add_argument("--flop-reach", type=float, default=float(os.environ.get("FLOP_REACH", 300)))
    arguments = parser.parse_args()

    start = time.time()
    report = Report(arguments.report, arguments.odb)
    try:
        # Read the database and the field's own lists
        report.line(f"spares: reading {arguments.odb}")
        with tempfile.TemporaryDirectory(prefix="check_spares_") as work:
            layout = Layout(dump_layout(arguments.odb, work))
        spares = {name: cell for name, cell in layout.cells.items() if name.startswith("spare_")}
        if not spares:
            raise CheckError(f"no spare in {arguments.odb}")
        clusters = read_clusters(arguments.clusters)
        cell_list = read_cell_list(arguments.cells)
        report.line(f"spares: {len(layout.cells)} cells besides {layout.fillers} fillers, {len(layout.blockages)} hard "
                    f"blockages, {len(layout.nets)} nets of the field, read in {time.time() - start:.1f} s")

        # Check the field item by item
        check_counts(report, layout, spares, clusters, cell_list)
        check_reach(report, layout, spares, arguments.gate_reach, arguments.flop_reach)
        check_inputs(report, layout, spares)
        check_supplies(report, layout, spares)
        check_outputs(report, layout, spares)
        check_placement(report, layout, spares)
        check_dont_touch(report, spares)
    except (CheckError, OSError) as error:
        report.line(f"FAIL spares: can't check {arguments.odb}: {error}")
        report.close()
        return 1

    # Print the summary and the verdict
    for _, text in report.summary:
        report.line(text)
    failed = [item for item, text in report.summary if text.startswith("FAIL")]
    elapsed = time.time() - start
    if failed:
        report.line(f"FAIL spares: {len(failed)} of {len(report.summary)} checks failed ({', '.join(failed)}) in {elapsed:.0f} s")
    else:
        report.line(f"PASS spares: {len(report.summary)} checks passed on {arguments.odb} in {elapsed:.0f} s")
    report.close()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
