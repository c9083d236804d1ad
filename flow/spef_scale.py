#!/usr/bin/env python3
# Scale SPEF capacitances

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
in_caps = False
nets = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("*D_NET"):
            fields = line.split()
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*"):
            in_caps = False
        elif in_caps and line.strip():
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        writer.write(line)
if nets == 0:
    sys.exit(f"spef_scale: no nets in {source}")
print(f"spef_scale: {nets} nets of {source} scaled by {factor} into {target}")
