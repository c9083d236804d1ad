#!/usr/bin/env python3
# The 16-lane design description against the 12-lane one
# designs/dmu16.json must hold what design.json holds (files, clocks, resets, bench runs, flow, goal), with the
# one define DMU_LANES=16 added, so that both grades build and sign off from the same sources and bench.
# Usage: design_grades.py DESIGN_12 DESIGN_16
import json
import sys

LANES_16 = ["DMU_LANES=16"]


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL design grades: cannot read {path}: {error}")
        sys.exit(1)


def differences(base, grade, where=""):
    # List each key path at which the two descriptions differ
    if isinstance(base, dict) and isinstance(grade, dict):
        found = []
        for key in sorted(set(base) | set(grade)):
            if key not in grade:
                found.append(f"{where}/{key} missing from the 16-lane description")
            elif key not in base:
                found.append(f"{where}/{key} only in the 16-lane description")
            else:
                found += differences(base[key], grade[key], f"{where}/{key}")
        return found
    if base != grade:
        return [f"{where} is {json.dumps(grade)} against {json.dumps(base)}"]
    return []


def main():
    if len(sys.argv) != 3:
        print("FAIL design grades: usage: design_grades.py DESIGN_12 DESIGN_16")
        return 1
    base = load(sys.argv[1])
    grade = load(sys.argv[2])
    if not isinstance(base, dict) or not isinstance(grade, dict):
        print("FAIL design grades: a description is not a JSON object")
        return 1

    # The define sets the grade; the 12-lane description takes the RTL default
    failures = []
    if grade.get("defines") != LANES_16:
        failures.append(f"/defines is {json.dumps(grade.get('defines'))}, not {json.dumps(LANES_16)}")
    if "defines" in base:
        failures.append(f"/defines is {json.dumps(base['defines'])} in the 12-lane description, which takes the default")
    rest_base = {key: value for key, value in base.items() if key != "defines"}
    rest_grade = {key: value for key, value in grade.items() if key != "defines"}
    failures += differences(rest_base, rest_grade)

    if failures:
        for line in failures:
            print(f"  {line}")
        print(f"FAIL design grades: {sys.argv[2]} differs from {sys.argv[1]} in {len(failures)} places")
        return 1
    print(f"PASS design grades: {sys.argv[2]} is {sys.argv[1]} with {LANES_16[0]} ({len(rest_base)} keys compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
