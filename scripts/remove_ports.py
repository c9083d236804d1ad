"""Remove output ports from a flat netlist"""

import re
import sys

source, target, *names = sys.argv[1:]
with open(source) as netlist:
    text = netlist.read()

for name in names:
    # Take the port out of the module header
    header_end = text.index(");")
    header, rest = text[:header_end], text[header_end:]
    header, count = re.subn(rf"\n\s*{re.escape(name)},?(?=\n|\))", "", header, count=1)
    if count != 1:
        sys.exit(f"remove_ports: {name} is not in the port list")
    header = re.sub(r",(\s*)$", r"\1", header)

    # Keep its net as an internal wire
    rest, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?{re.escape(name)};)", r"\1wire\2", rest,
                          count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: {name} is not declared as an output")
    text = header + rest
    print(f"remove_ports: {name} removed")

with open(target, "w") as netlist:
    netlist.write(text)
