"""Equivalence job file"""

import os
import sys

findings_file, libraries = sys.argv[1], sys.argv[2:]
kinds = set()
with open(findings_file) as findings:
    for line in findings:
        if line.strip():
            kinds.add(line.split()[0])

print("input_paths:")
print("  - ['in/ref.v', 'in/ref.v.boxes']")
print("  - ['in/net.v', 'in/ref.v.boxes']")
print("verilog_design1_top: 'dmu'")
print("verilog_design2_top: 'dmu'")
print("liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]")
print("mode: replace")
# An x of the RTL may take any value only where the reference reports one.
print("golden_x: " + ("dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"))
print("coarse_cells: true")
print("clock: ['clk', 'cfg_clk']")
# Leave glitches and crossings to the sign-off crossing check, as the design has two clocks.
print("control_rule: off")
print("hints: ['in/stages']")
print("budget_wall_s: 1800")
print(f"threads: {os.environ.get('EQUIV_THREADS', '8')}")
# Hold the inputs that scan adds, such as scan_en
if os.environ.get("EQUIV_CONSTANTS"):
    print(f"constants: {{{os.environ['EQUIV_CONSTANTS']}}}")
