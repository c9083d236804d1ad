"""Bench design file for a copy of the sources

Usage: bench_design.py DESIGN SRC COPY OUT [-DNAME ...] RUN...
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
