#!/usr/bin/env python3
# A change's design description against its grade's
# The change builds from a patched copy of the RTL and testbench, so its description must be the grade's with
# every source under the copy's folder and the change's own tests run after some of the grade's (+then=), since the
# bench may have twelve runs at most.
# Usage: design_change.py DESIGN_GRADE DESIGN_CHANGE COPY_FOLDER RUN_PREFIX
import json
import sys

from design_grades import differences, load


def main():
    if len(sys.argv) != 5:
        print("FAIL design change: usage: design_change.py DESIGN_GRADE DESIGN_CHANGE COPY_FOLDER RUN_PREFIX")
        return 1
    grade = load(sys.argv[1])
    change = load(sys.argv[2])
    folder = sys.argv[3].rstrip("/") + "/"
    prefix = sys.argv[4]
    if not isinstance(grade, dict) or not isinstance(change, dict):
        print("FAIL design change: a description is not a JSON object")
        return 1

    # Move the grade's sources into the copy and add the change's runs
    expected = json.loads(json.dumps(grade))
    expected["files"] = [folder + name for name in grade["files"]]
    expected["bench"]["files"] = [folder + name for name in grade["bench"]["files"]]
    expected["model"] = folder + grade["model"]
    runs = change.get("bench", {}).get("plusargs", [])
    grade_runs = grade["bench"]["plusargs"]
    added = []
    if len(runs) == len(grade_runs):
        for index, (run, grade_run) in enumerate(zip(runs, grade_runs)):
            if run != grade_run and run.startswith(grade_run + " +then="):
                added.append(run[len(grade_run) + len(" +then="):])
                runs[index] = grade_run
    expected["bench"]["plusargs"] = grade_runs
    failures = differences(expected, {**change, "bench": {**change.get("bench", {}), "plusargs": runs}})
    if not added:
        failures.append("/bench/plusargs adds no run of the change")
    failures += [f"/bench/plusargs runs {run} after a run of the grade, which is not a run of the change ({prefix}...)"
                 for run in added if not run.startswith(prefix)]
    if failures:
        for line in failures:
            print(f"  {line}")
        print(f"FAIL design change: {sys.argv[2]} differs from {sys.argv[1]} in {len(failures)} places")
        return 1
    print(f"PASS design change: {sys.argv[2]} is {sys.argv[1]} on the copy in {folder} with {len(added)} runs added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
