#!/usr/bin/env python3
# A change's abstract against its release's
# Usage: same_lef.py RELEASE.lef CHANGE.lef
import sys


def lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle if not line.startswith("#")]
    except OSError as error:
        print(f"FAIL same abstract: cannot read {path}: {error}")
        sys.exit(1)


released, changed = sys.argv[1:3]
print(f"same abstract: comparing {changed} with {released}")
old = lines(released)
new = lines(changed)
if not old or not new:
    print(f"FAIL same abstract: an abstract is empty ({len(old)} and {len(new)} lines)")
    sys.exit(1)
for number, (before, after) in enumerate(zip(old, new), 1):
    if before != after:
        print(f"  line {number}: {before.strip()} | {after.strip()}")
        print(f"FAIL same abstract: {changed} differs from {released} from line {number}")
        sys.exit(1)
if len(old) != len(new):
    print(f"FAIL same abstract: {changed} has {len(new)} lines, {released} {len(old)}")
    sys.exit(1)
print(f"PASS same abstract: {changed} is {released} ({len(new)} lines)")
