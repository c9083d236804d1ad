#!/usr/bin/env bash
# Views without one drop map
views=$1
out=$2
map=$3
set -e

# Refuse a map that is missing already
if [ ! -f "$views/ir/$map" ]; then
    echo "FAIL maps_fault: $views/ir/$map is missing in the good views"
    exit 1
fi

# Link the good views, all but the maps
echo "maps_fault: linking $views into $out without ir/$map"
rm -rf "$out" && mkdir -p "$out/ir"
for item in "$views"/*; do
    case $(basename "$item") in
        ir|faults) ;;
        *) ln -s "$(realpath "$item")" "$out/" ;;
    esac
done

# Link every map and table but one
for item in "$views"/ir/*; do
    if [ "$(basename "$item")" != "$map" ]; then
        ln -s "$(realpath "$item")" "$out/ir/"
    fi
done
echo "maps_fault: $(ls "$out/ir" | wc -l) files left in $out/ir"
