#!/usr/bin/env bash
# Hold the skew within clk to its limit
report=$1
limit=${2:-0.6}

# Read the skew of clk at both corners
echo "skew: reading $report"
fail=0
for corner in slow fast; do
    skew=$(sed -n "s/^clock: clk $corner skew \([0-9.]*\) ns.*/\1/p" "$report" 2>/dev/null | head -1)
    if [ -z "$skew" ]; then
        echo "FAIL skew: no skew of clk at the $corner corner in $report"
        fail=1
    elif awk -v skew="$skew" -v limit="$limit" 'BEGIN { exit !(skew > limit) }'; then
        echo "FAIL skew: clk $corner skew $skew ns above $limit ns"
        fail=1
    else
        echo "PASS skew: clk $corner skew $skew ns within $limit ns"
    fi
done
exit $fail
