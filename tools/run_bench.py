"""Testbench runs"""

import json
import os
import pathlib
import subprocess
import sys

build = pathlib.Path(sys.argv[1])
design = json.load(open(os.environ.get("DESIGN_FILE", "design.json")))
bench = design["bench"]
models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
period = design["clocks"][0]["period_ns"]

# Build once
# SIM_JOBS sets the build threads, and the design file's defines (the lane count of dmu16) reach the simulator.
command = [os.environ.get("SIM_EXE", "poppy"), "verilate", "--binary", "--timing", "-Wno-fatal",
           "-j", os.environ.get("SIM_JOBS", "8"),
           "--top-module", bench["top"], "-Mdir", str(build / "obj"),
           "--timescale", bench.get("timescale", "1ns/1ps")]
command += [f"-D{define}" for define in design.get("defines", [])]
command += models + design["files"] + bench["files"]
print("bench: building", bench["top"], flush=True)
built = subprocess.run(command, capture_output=True, text=True)
(build / "build.log").write_text(built.stdout + built.stderr)
if built.returncode != 0:
    print(built.stderr[-3000:])
    sys.exit(1)

# Run each test and judge its last line
passed = failed = 0
for plusargs in bench["plusargs"]:
    words = plusargs.split() + [f"+period_ns={period}"]
    name = plusargs.replace("+", "").replace(" ", ",")
    run = subprocess.run([str(build / "obj" / f"V{bench['top']}")] + words,
                         capture_output=True, text=True, timeout=120)
    # Drop the simulator's own closing report
    lines = [line for line in (run.stdout + run.stderr).strip().splitlines() if not line.startswith("- ")]
    (build / f"{name}.log").write_text("\n".join(lines) + "\n")
    ok = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)
    passed += ok
    failed += not ok
    print(f"bench: {name}: {'pass' if ok else 'FAIL'} ({lines[-1].strip() if lines else 'no output'})", flush=True)
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
