#!/usr/bin/env python3
# Netlist copy with one scan chain input moved
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the scan inputs of the chain flops, spares aside
flops = []
for match in re.finditer(r"^ *sg13g2_sdfrbpq?_\d+ +(\S+) *\((.*?)\);", text, re.M | re.S):
    if "spare_" in match.group(1):
        continue
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(2))
    if pin:
        flops.append((match.group(1), match.start(2) + pin.start(1), match.start(2) + pin.end(1)))
if len(flops) < 2:
    sys.exit(f"moved_chain_input: found {len(flops)} chain flops in {source}")

# Feed the first flop from the last one's scan input
first, last = flops[0], flops[-1]
moved = text[last[1]:last[2]]
text = text[:first[1]] + moved + text[first[2]:]
open(target, "w").write(text)
print(f"moved_chain_input: {first[0]} now takes its scan input from {moved.strip()}, as {last[0]} does")
