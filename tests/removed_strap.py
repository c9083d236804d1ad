#!/usr/bin/env python3
# DEF with one VDD strap removed
import sys

source, target = sys.argv[1:3]
LAYERS = ("TopMetal1", "Metal5")

print(f"removed_strap: copying {source} into {target} without one VDD strap", flush=True)
section = net = None
removed = None
with open(source) as original, open(target, "w") as copy:
    for number, line in enumerate(original, 1):
        words = line.split()
        if words[:1] == ["SPECIALNETS"]:
            section = "SPECIALNETS"
        elif words[:2] == ["END", "SPECIALNETS"]:
            section = None
        elif section and words[:1] == ["-"]:
            net = words[1]

        # Drop the first stripe segment of VDD on a high layer, written as its own NEW line
        if (removed is None and section and net == "VDD" and len(words) == 14 and words[0] == "NEW"
                and words[1] in LAYERS and words[3:6] == ["+", "SHAPE", "STRIPE"] and words[10] == "("):
            removed = f"line {number}: {' '.join(words[1:])}"
            continue
        copy.write(line)

if removed is None:
    print(f"removed_strap: no VDD stripe segment on {' or '.join(LAYERS)} in {source}")
    sys.exit(1)
print(f"removed_strap: removed {removed}")
