#!/usr/bin/env python3
# 16-lane design description that has lost the testbench from its bench files
import json
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    design = json.load(handle)
design["bench"]["files"] = [name for name in design["bench"]["files"] if name != "tb/dmu_tb.sv"]
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
print(f"design_fault: wrote {target} without tb/dmu_tb.sv in its bench files")
