"""Write a design file for the bench of a copy of the change's sources, with only some of its runs

python3 bench_design.py DESIGN SRC COPY OUT [-DNAME ...] RUN...
The paths of DESIGN under SRC point under COPY instead, -DNAME adds a define, and the bench keeps only the runs
RUN (each the plusargs of one run, such as +test=score_min_register). tools/run_bench.py takes OUT through
DESIGN_FILE.
"""

import json
import sys

design_file, source, copy, out = sys.argv[1:5]
defines = [word[2:] for word in sys.argv[5:] if word.startswith("-D")]
runs = [word for word in sys.argv[5:] if not word.startswith("-D")]
source = source.rstrip("/") + "/"
copy = copy.rstrip("/") + "/"
design = json.load(open(design_file))


def moved(path):
    return copy + path[len(source):] if path.startswith(source) else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
design["defines"] = design.get("defines", []) + defines
design["bench"]["plusargs"] = runs
left = [path for path in design["files"] + design["bench"]["files"] if path.startswith(source) and source != copy]
if left:
    sys.exit(f"bench_design: {len(left)} paths still under {source}")
json.dump(design, open(out, "w"), indent=2)
