#!/usr/bin/env bash
# Views with a broken abstract
views=$1
out=$2
fault=$3
cell=$4
other=$5
set -e

# Link the good views, all but the abstract
echo "views_fault $fault: linking $views into $out"
rm -rf "$out" && mkdir -p "$out"
for item in "$views"/*; do
    case $(basename "$item") in
        "$cell.lef"|faults) ;;
        *) ln -s "$(realpath "$item")" "$out/" ;;
    esac
done

# Break the abstract
case $fault in
    moved_pin)
        # Move stk_valid 5 um east, off the west edge
        awk '/^  PIN stk_valid$/ {pin = 1}
             pin && $1 == "RECT" {$2 += 5; $4 += 5; $0 = "        " $0; pin = 0}
             {print}' "$views/$cell.lef" > "$out/$cell.lef"
        ;;
    blocked_keepout)
        # Put a Metal3 obstruction in the middle of the keep-out
        awk '{print}
             /^    LAYER Metal3 ;$/ && obs {print "      RECT 100.000 100.000 200.000 200.000 ;"}
             /^  OBS$/ {obs = 1}' "$views/$cell.lef" > "$out/$cell.lef"
        ;;
    other_cell)
        # Give the macro the other grade's name
        if [ -z "$other" ] || [ "$other" = "$cell" ]; then
            echo "FAIL views_fault $fault: no other cell name than $cell given"
            exit 1
        fi
        sed -e "s/^MACRO $cell\$/MACRO $other/" -e "s/^  FOREIGN $cell /  FOREIGN $other /" -e "s/^END $cell\$/END $other/" \
            "$views/$cell.lef" > "$out/$cell.lef"
        ;;
    *)
        echo "views_fault: unknown fault $fault"
        exit 1
        ;;
esac
if cmp -s "$views/$cell.lef" "$out/$cell.lef"; then
    echo "FAIL views_fault $fault: the abstract did not change"
    exit 1
fi
echo "views_fault $fault: $(diff "$views/$cell.lef" "$out/$cell.lef" | grep -c '^>') lines changed in $out/$cell.lef"
