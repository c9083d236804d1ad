#!/usr/bin/env bash
# dmu continuous integration steps
set -uo pipefail

build=${BUILD:-build}
threads=${CI_THREADS:-4}
logs=$build/ci
mkdir -p "$logs"
rm -f "$logs/summary.txt"
make_args=(--no-print-directory BUILD="$build" SYNTH_THREADS="$threads" LAYOUT_THREADS="$threads" EQUIV_THREADS="$threads")
synth_netlist=$build/synth/dmu.v
floorplan_db=$build/flow/results/ihp-sg13g2/dmu/base/2_floorplan.odb
placed_def=$build/layout/placed.def
passed=0
failed=0
summary=()

# Run one step with a time limit and count its verdict
run_step() {
    local name=$1 minutes=$2
    shift 2
    local log=$logs/$name.log start=$SECONDS status verdict
    echo "ci: $name started ($(date -u +%H:%M:%S))"
    timeout --kill-after=30 "${minutes}m" "$@" > "$log" 2>&1
    status=$?
    verdict=PASS
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        verdict=FAIL
        echo "ci: $name timed out after $minutes minutes" | tee -a "$log"
    elif [ "$status" -ne 0 ]; then
        verdict=FAIL
    elif [ "${signoff_step:-0}" -eq 1 ] && ! tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
        verdict=FAIL
        echo "ci: $name ended without a verdict of PARTIAL or better" | tee -a "$log"
    fi
    local elapsed=$((SECONDS - start))
    if [ "$verdict" = PASS ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        tail -n 15 "$log" | sed 's/^/    /'
    fi
    summary+=("$(printf '%-22s %s %4d s' "$name" "$verdict" "$elapsed")")
    echo "$verdict $name ($elapsed s, exit $status, log $log)"
}

# Judge a sign-off run by its exit code and its last line
run_signoff() {
    signoff_step=1 run_step "$@"
}

# Run the functional checks
run_signoff function 45 signoff run signoff/dmu.toml --only lock,design,bench,coverage,mutants \
    -j "$threads" --out "$build/signoff/ci"

# Build the layout through placement
# Each stage is built once. The steps after it are told not to remake its result (make -o), so a failed stage
# fails the steps that need it instead of running again in each of them.
run_step synthesis 10 "${MAKE:-make}" "${make_args[@]}" synth
run_step floorplan 15 "${MAKE:-make}" "${make_args[@]}" -o "$synth_netlist" floorplan
rm -f "$placed_def"
run_step placement 20 "${MAKE:-make}" "${make_args[@]}" -o "$synth_netlist" -o "$floorplan_db" place

# Check the placed design
done_files=(-o "$synth_netlist" -o "$floorplan_db" -o "$placed_def")
run_step equivalence 35 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" equiv-place
run_signoff early 15 signoff run signoff/dmu.toml --early "$placed_def" -j "$threads" --out "$build/signoff/ci_early"
run_step check-floorplan 5 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-floorplan
run_step check-floorplan-fault 10 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-floorplan-fault
run_step check-flow-faults 10 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-flow-faults

# Print the summary
echo
printf '%s\n' "${summary[@]}" | tee "$logs/summary.txt"
echo "$passed passed, $failed failed" | tee -a "$logs/summary.txt"
[ "$failed" -eq 0 ]
