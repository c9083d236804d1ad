#!/usr/bin/env bash
# Constraint fault: an input without its delay
set -euo pipefail
out=$1
mkdir -p "$out"

# Copy the functional constraints and point them at the copy of the common file
sed "s#source constraints/dmu_common.sdc#source $out/dmu_common.sdc#" constraints/dmu_func.sdc > "$out/dmu_func.sdc"

# Drop both input delays of dep_ready
grep -v 'set_input_delay.*get_ports dep_ready\]' constraints/dmu_common.sdc > "$out/dmu_common.sdc"
removed=$(( $(wc -l < constraints/dmu_common.sdc) - $(wc -l < "$out/dmu_common.sdc") ))
if [ "$removed" -ne 2 ]; then
    echo "no_input_delay: expected to remove 2 lines for dep_ready, removed $removed"
    exit 1
fi
echo "no_input_delay: dep_ready has no input delay in $out/dmu_common.sdc"
