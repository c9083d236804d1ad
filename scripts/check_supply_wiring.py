#!/usr/bin/env python3
# Supply wiring against the release
import sys
import time
from collections import Counter

SUPPLIES = ("VDD", "VSS")
WIRINGS = ("COVER", "FIXED", "ROUTED", "SHIELD")
NET_ATTRIBUTES = ("SOURCE", "FIXEDBUMP", "ORIGINAL", "USE", "PATTERN", "ESTCAP", "WEIGHT", "VOLTAGE", "PROPERTY")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SHOWN = 5


class DefError(Exception):
    pass


class Tokens:
    def __init__(self, statement):
        self.items = statement
        self.index = 0

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.items[index][1] if index < len(self.items) else None

    def take(self):
        if self.index >= len(self.items):
            raise DefError(f"statement from line {self.items[0][0]} ends early")
        self.index += 1
        return self.items[self.index - 1][1]

    def number(self):
        word = self.take()
        try:
            return int(word)
        except ValueError:
            raise DefError(f"line {self.line()}: '{word}' is not a number") from None

    def line(self):
        return self.items[min(self.index, len(self.items)) - 1][0]

    def point(self, previous):
        # Take ( x y [ext] ), where * repeats the coordinate of the previous point
        if self.take() != "(":
            raise DefError(f"line {self.line()}: point expected")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*" and len(values) < 2:
                if previous is None:
                    raise DefError(f"line {self.line()}: '*' with no previous point")
                values.append(previous[len(values)])
            else:
                self.index -= 1
                values.append(self.number())
        self.take()
        if len(values) not in (2, 3):
            raise DefError(f"line {self.line()}: point with {len(values)} values")
        return tuple(values)


def statements(lines, section):
    # Split a section into statements ending in ';', each a list of (line, token)
    statement = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if statement:
                raise DefError(f"line {number}: END {section} inside a statement")
            return
        for word in words:
            if word.startswith("#"):
                break
            if word == ";":
                if not statement:
                    raise DefError(f"line {number}: empty statement")
                yield statement
                statement = []
            else:
                statement.append((number, word))
    raise DefError(f"no END {section}")


def via_definition(statement):
    # Sort the + groups so that their order in the file does not count
    groups = " ".join(word for _, word in statement[2:]).split("+")
    return tuple(sorted(group.split() for group in groups if group.strip()))


def read_wire(tokens, net, layer):
    width = tokens.number()
    options = {"SHAPE": "", "STYLE": "", "MASK": ""}
    while tokens.peek() == "+" and tokens.peek(1) in options:
        tokens.take()
        option = tokens.take()
        options[option] = tokens.take()
    shape, style, mask = options.values()

    # Walk the points, a via sitting on the point before it
    previous = None
    point_mask = ""
    while tokens.peek() not in (None, "+", "NEW"):
        word = tokens.peek()
        if word == "MASK":
            tokens.take()
            point_mask = tokens.take()
        elif word == "(":
            point = tokens.point(previous)
            if previous is not None:
                ends = tuple(sorted((previous, point)))
                net["shapes"][(layer, width, shape, style, point_mask or mask) + ends] += 1
            previous = point
            point_mask = ""
        else:
            if previous is None:
                raise DefError(f"line {tokens.line()}: via {word} with no point")
            name = tokens.take()
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            columns, rows, step_x, step_y = 1, 1, 0, 0
            if tokens.peek() == "DO":
                tokens.take()
                columns = tokens.number()
                if tokens.take() != "BY":
                    raise DefError(f"line {tokens.line()}: DO without BY")
                rows = tokens.number()
                if tokens.take() != "STEP":
                    raise DefError(f"line {tokens.line()}: DO without STEP")
                step_x, step_y = tokens.number(), tokens.number()
            for column in range(columns):
                for row in range(rows):
                    location = (previous[0] + column * step_x, previous[1] + row * step_y)
                    net["vias"][(name, orient, point_mask) + location] += 1
            point_mask = ""

            # The layer after a via is known only from its definition, which is not read here
            if tokens.peek() in ("(", "MASK"):
                raise DefError(f"line {tokens.line()}: wire continues past via {name} (write each segment with NEW)")
    if previous is None:
        raise DefError(f"line {tokens.line()}: {layer} wire with no points")


def read_mask(tokens):
    """Take an optional '+ MASK n' after a shape or via"""
    if tokens.peek() != "+":
        return ""
    tokens.take()
    if tokens.take() != "MASK":
        raise DefError(f"line {tokens.line()}: MASK expected")
    return tokens.take()


def read_net(statement):
    tokens = Tokens(statement)
    if tokens.take() != "-":
        raise DefError(f"line {statement[0][0]}: net statement does not start with '-'")
    name = tokens.take()
    net = {"name": name, "line": statement[0][0], "shapes": Counter(), "vias": Counter()}

    # Skip the connections
    while tokens.peek() not in (None, "+"):
        tokens.take()

    while tokens.peek() is not None:
        if tokens.take() != "+":
            raise DefError(f"line {tokens.line()}: '+' expected in {name}")
        keyword = tokens.take()
        if keyword in WIRINGS:
            if keyword == "SHIELD":
                tokens.take()
            read_wire(tokens, net, tokens.take())
            while tokens.peek() == "NEW":
                tokens.take()
                read_wire(tokens, net, tokens.take())
        elif keyword in ("RECT", "POLYGON"):
            layer = tokens.take()
            mask = read_mask(tokens)
            points = [tokens.point(None)]
            while tokens.peek() == "(":
                points.append(tokens.point(points[-1]))
            net["shapes"][(layer, 0, keyword, "", mask) + tuple(points)] += 1
        elif keyword == "VIA":
            via = tokens.take()
            mask = read_mask(tokens)
            orient = tokens.take() if tokens.peek() in ORIENTS else "N"
            while tokens.peek() == "(":
                location = tokens.point(None)
                net["vias"][(via, orient, mask) + location[:2]] += 1
        elif keyword in NET_ATTRIBUTES:
            while tokens.peek() not in (None, "+"):
                tokens.take()
        else:
            raise DefError(f"line {tokens.line()}: unknown net keyword '{keyword}' in {name}")
    if not net["shapes"] and not net["vias"]:
        raise DefError(f"line {net['line']}: special net {name} has no wiring")
    return net


def read_def(path):
    print(f"supply wiring: reading {path}", flush=True)
    start = time.time()
    layout = {"UNITS": None, "DIEAREA": None, "vias": {}, "nets": None}
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("UNITS", "DIEAREA"):
                while words[-1] != ";":
                    words += next(lines, (0, ";"))[1].split()
                layout[words[0]] = " ".join(words[1:-1])
            elif words[0] == "VIAS":
                for statement in statements(lines, "VIAS"):
                    layout["vias"][statement[1][1]] = via_definition(statement)
            elif words[0] == "SPECIALNETS":
                declared = int(words[1])
                layout["nets"] = {}
                for statement in statements(lines, "SPECIALNETS"):
                    net = read_net(statement)
                    if net["name"] in layout["nets"]:
                        raise DefError(f"line {net['line']}: special net {net['name']} given twice")
                    layout["nets"][net["name"]] = net
                if len(layout["nets"]) != declared:
                    raise DefError(f"SPECIALNETS {declared} declared, {len(layout['nets'])} read")
                break

    # Require the header and both supplies
    for key in ("UNITS", "DIEAREA"):
        if layout[key] is None:
            raise DefError(f"no {key}")
    if layout["nets"] is None:
        raise DefError("no SPECIALNETS section")
    missing = [name for name in SUPPLIES if name not in layout["nets"]]
    if missing:
        raise DefError(f"no special net {' '.join(missing)}")
    print(f"supply wiring: {path}: {layout['UNITS']}, special nets {' '.join(layout['nets'])}, "
          f"read in {time.time() - start:.1f} s", flush=True)
    return layout


def total(counter):
    return sum(counter.values())


def describe(item, kind, scale):
    digits = len(str(scale)) - 1

    def microns(value):
        return f"{value / scale:.{digits}f}"

    if kind == "via":
        name, orient, mask, x, y = item
        return f"via {name} {orient}{' mask ' + mask if mask else ''} at ({microns(x)}, {microns(y)})"
    layer, width, shape, style, mask, *points = item
    where = " ".join("(" + ", ".join(microns(value) for value in point) + ")" for point in points)
    extra = "".join(f" {label} {value}" for label, value in (("style", style), ("mask", mask)) if value)
    return f"{layer} width {microns(width)} {shape or 'no shape'}{extra} {where}"


def main():
    if len(sys.argv) != 3:
        print("FAIL supply wiring: usage: check_supply_wiring.py RELEASED.def CHANGED.def")
        return 1
    released_path, changed_path = sys.argv[1:3]
    layouts = []
    for path in (released_path, changed_path):
        try:
            layouts.append(read_def(path))
        except (OSError, ValueError, IndexError, DefError) as error:
            print(f"FAIL supply wiring: cannot read the special nets of {path}: {error}")
            return 1
    released, changed = layouts

    # Compare the header
    failures = []
    for key in ("UNITS", "DIEAREA"):
        if released[key] != changed[key]:
            failures.append(f"{key} {changed[key]} against {released[key]} released")
    scale = int(released["UNITS"].split()[-1])
    names = sorted(set(released["nets"]) | set(changed["nets"]))
    for name in names:
        if name not in changed["nets"]:
            failures.append(f"special net {name} missing")
        elif name not in released["nets"]:
            failures.append(f"special net {name} added")

    # Compare each net's wiring and the definitions of its vias
    for name in names:
        if name not in released["nets"] or name not in changed["nets"]:
            continue
        before, after = released["nets"][name], changed["nets"][name]
        counts = {}
        for kind, key in (("shape", "shapes"), ("via", "vias")):
            missing = before[key] - after[key]
            added = after[key] - before[key]
            counts[key] = (total(missing), total(added))
            for label, items in (("missing", missing), ("added", added)):
                for item in sorted(items)[:SHOWN]:
                    print(f"  {name} {label}: {describe(item, kind, scale)}")
        redefined = sorted(via for via in {item[0] for item in before["vias"]}
                           if released["vias"].get(via) != changed["vias"].get(via))
        for via in redefined[:SHOWN]:
            print(f"  {name} via {via} defined differently")

        size = f"{total(after['shapes'])} shapes, {total(after['vias'])} vias"
        if any(counts["shapes"] + counts["vias"]) or redefined:
            message = (f"{name}: {counts['shapes'][0]} shapes missing, {counts['shapes'][1]} added, "
                       f"{counts['vias'][0]} vias missing, {counts['vias'][1]} added")
            if redefined:
                message += f", {len(redefined)} via definitions changed"
            print(f"supply wiring: {name} {size}, differs", flush=True)
            failures.append(message)
        else:
            print(f"supply wiring: {name} {size}, same", flush=True)

    if failures:
        print(f"FAIL supply wiring: {'; '.join(failures)}")
        return 1
    print(f"PASS supply wiring: {', '.join(names)} in {changed_path} as in {released_path} "
          f"(UNITS {released['UNITS']}, DIEAREA {released['DIEAREA']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
