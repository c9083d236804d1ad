#!/usr/bin/env bash
# Views with a spare list short of one spare
views=$1
out=$2
list=$3
spare=$4
set -e

# Refuse a spare that the good list does not hold
if ! grep -q "^$spare," "$views/$list"; then
    echo "FAIL spares_fault: $views/$list has no row for $spare"
    exit 1
fi

# Link the good views, all but the spare list
echo "spares_fault: linking $views into $out without the row of $spare"
rm -rf "$out" && mkdir -p "$out"
for item in "$views"/*; do
    case $(basename "$item") in
        "$list"|faults) ;;
        *) ln -s "$(realpath "$item")" "$out/" ;;
    esac
done

# Drop the spare's row
grep -v "^$spare," "$views/$list" > "$out/$list"
echo "spares_fault: $(($(wc -l < "$views/$list") - $(wc -l < "$out/$list"))) row removed, $(($(wc -l < "$out/$list") - 2)) spares left in $out/$list"
