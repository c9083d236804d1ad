#!/usr/bin/env bash
# Constraint fault: a misspelt port
set -euo pipefail
out=$1
mkdir -p "$out"

# Copy the functional constraints and point them at the copy of the common file
sed "s#source constraints/dmu_common.sdc#source $out/dmu_common.sdc#" constraints/dmu_func.sdc > "$out/dmu_func.sdc"

# Misspell stk_ready in its output delays
sed 's/get_ports stk_ready/get_ports stk_redy/' constraints/dmu_common.sdc > "$out/dmu_common.sdc"
count=$(grep -c 'get_ports stk_redy' "$out/dmu_common.sdc" || true)
if [ "$count" -eq 0 ]; then
    echo "misspelt_port: stk_ready is no longer named in constraints/dmu_common.sdc"
    exit 1
fi
echo "misspelt_port: stk_ready misspelt in $count lines of $out/dmu_common.sdc"
