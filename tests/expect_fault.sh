#!/usr/bin/env bash
# Run a check that must fail with a given message
log=$1
pattern=$2
shift 2
name=$(basename "$log" .log)

# Run the check and keep its log
echo "fault $name: running"
if "$@" > "$log" 2>&1; then
    echo "FAIL $name: the check passed ($log)"
    exit 1
fi

# Require the expected message
if ! grep -q -- "$pattern" "$log"; then
    echo "FAIL $name: the check failed without '$pattern' ($log)"
    tail -5 "$log"
    exit 1
fi
echo "PASS $name: $(grep -m1 -- "$pattern" "$log")"
