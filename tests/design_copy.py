#!/usr/bin/env python3
# A change's design description against that of the design it starts from
# A change without runs of its own builds from a patched copy of its start's sources, so its description must be the
# start's with every source moved into the copy's folder.
# Usage: design_copy.py DESIGN_START DESIGN_CHANGE START_FOLDER COPY_FOLDER (START_FOLDER . for the frozen sources)
import sys

from design_grades import differences, load


def main():
    if len(sys.argv) != 5:
        print("FAIL design copy: usage: design_copy.py DESIGN_START DESIGN_CHANGE START_FOLDER COPY_FOLDER")
        return 1
    start = load(sys.argv[1])
    change = load(sys.argv[2])
    start_folder = "" if sys.argv[3] == "." else sys.argv[3].rstrip("/") + "/"
    copy_folder = sys.argv[4].rstrip("/") + "/"
    if not isinstance(start, dict) or not isinstance(change, dict):
        print("FAIL design copy: a description is not a JSON object")
        return 1

    # Move the start's sources into the copy
    def moved(name):
        if not name.startswith(start_folder):
            return f"{name} (outside {start_folder})"
        return copy_folder + name[len(start_folder):]

    expected = {**start, "files": [moved(name) for name in start["files"]], "model": moved(start["model"]),
                "bench": {**start["bench"], "files": [moved(name) for name in start["bench"]["files"]]}}
    failures = differences(expected, change)
    if failures:
        for line in failures:
            print(f"  {line}")
        print(f"FAIL design copy: {sys.argv[2]} differs from {sys.argv[1]} in {len(failures)} places")
        return 1
    print(f"PASS design copy: {sys.argv[2]} is {sys.argv[1]} on the copy in {copy_folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
