#!/usr/bin/env bash
# dmu continuous integration steps
set -uo pipefail

build=${BUILD:-build}
logs=$build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Share the threads
# The functional checks and the layout steps of both grades run side by side. Each testbench build spends most of
# its time compiling one large function on one core, so the three builds get few threads and the mutant runs the rest.
threads=${CI_THREADS:-15}
layout_threads=4
bench_threads=2
coverage_threads=2
change_threads=2
mutants_threads=$((threads - 2 * layout_threads - bench_threads - coverage_threads - change_threads))
if [ "$mutants_threads" -lt 2 ]; then
    mutants_threads=2
fi
echo "ci: $threads threads: layout $layout_threads for each grade, bench $bench_threads, coverage $coverage_threads, release 1.2 $change_threads, mutants $mutants_threads"

# Run one step with a time limit and record its verdict
# Steps run in parallel groups, so each writes its summary line to a file of its own.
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
        echo "ci: $name timed out after $minutes minutes" >> "$log"
    elif [ "$status" -ne 0 ]; then
        verdict=FAIL
    elif [ "${signoff_step:-0}" -eq 1 ] && ! tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'; then
        verdict=FAIL
        echo "ci: $name ended without a verdict of PARTIAL or better" >> "$log"
    fi
    local elapsed=$((SECONDS - start))
    printf '%-22s %s %4d s\n' "$name" "$verdict" "$elapsed" > "$logs/$name.result"
    if [ "$verdict" = PASS ]; then
        echo "PASS $name ($elapsed s, exit $status, log $log)"
    else
        printf 'FAIL %s (%d s, exit %d, log %s)\n%s\n' "$name" "$elapsed" "$status" "$log" \
            "$(tail -n 15 "$log" | sed 's/^/    /')"
    fi
}

# Judge a sign-off run by its exit code and its last line
run_signoff() {
    signoff_step=1 run_step "$@"
}

# Functional checks
# Each sign-off run builds its own testbench, so the three runs compile at the same time.
function_checks() {
    run_signoff bench 45 signoff run signoff/dmu.toml --only lock,design,bench \
        -j "$bench_threads" --out "$build/signoff/ci_bench" &
    run_signoff coverage 45 signoff run signoff/dmu.toml --only coverage \
        -j "$coverage_threads" --out "$build/signoff/ci_coverage" &
    run_signoff mutants 45 signoff run signoff/dmu.toml --only mutants \
        -j "$mutants_threads" --out "$build/signoff/ci_mutants" &
    wait
}

# Release 1.4's lock, design file and testbench on the 16-lane patched copy, which holds release 1.2's patch too,
# release 1.2's mutants, and the register port test on release 1.4's port and failing on the frozen one
change_checks() {
    local make_args=(--no-print-directory LANES=16 CHANGE=score_min)
    run_step change-src 5 "${MAKE:-make}" --no-print-directory LANES=16 CHANGE=regfix change-src
    run_signoff bench-1.4 45 signoff run signoff/dmu16_regfix.toml --only lock,design,bench \
        -j "$change_threads" --out "$build/dmu16_regfix/signoff/ci_bench"
    run_step mutants-1.2 15 "${MAKE:-make}" "${make_args[@]}" -j "$change_threads" SIM_JOBS=1 check-change-mutants
    run_step reg-reset 5 "${MAKE:-make}" --no-print-directory CHANGE=regfix check-reg-reset
}

# Layout through placement and its checks, for one grade
# Each stage is built once. The steps after it are told not to remake its result (make -o), so a failed stage
# fails the steps that need it instead of running again in each of them. The 12-lane grade also shows its checks
# failing on bad inputs.
layout_checks() {
    local lanes=$1 suffix=$2 grade_build=$3 config=$4
    local make_args=(--no-print-directory LANES="$lanes" BUILD="$grade_build" SYNTH_THREADS="$layout_threads"
        LAYOUT_THREADS="$layout_threads" EQUIV_THREADS="$layout_threads")
    local synth_netlist=$grade_build/synth/dmu.v
    local floorplan_db=$grade_build/flow/results/ihp-sg13g2/dmu/base/2_floorplan.odb
    local placed_def=$grade_build/layout/placed.def

    run_step "synthesis$suffix" 10 "${MAKE:-make}" "${make_args[@]}" synth
    run_step "floorplan$suffix" 15 "${MAKE:-make}" "${make_args[@]}" -o "$synth_netlist" floorplan
    rm -f "$placed_def"
    run_step "placement$suffix" 20 "${MAKE:-make}" "${make_args[@]}" -o "$synth_netlist" -o "$floorplan_db" place

    local done_files=(-o "$synth_netlist" -o "$floorplan_db" -o "$placed_def")
    run_step "equivalence$suffix" 35 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" equiv-place
    run_signoff "early$suffix" 15 signoff run "$config" --early "$placed_def" -j "$layout_threads" \
        --out "$grade_build/signoff/ci_early"
    run_step "check-floorplan$suffix" 5 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-floorplan
    if [ -z "$suffix" ]; then
        run_step check-floorplan-fault 10 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-floorplan-fault
        run_step check-flow-faults 10 "${MAKE:-make}" "${make_args[@]}" "${done_files[@]}" check-flow-faults
    fi
}

# Release 1.0 routed on, and release 1.4 applied to it with its frozen table and supply wiring checked
regfix_layout_12() {
    local make_args=(--no-print-directory SYNTH_THREADS="$layout_threads" LAYOUT_THREADS="$layout_threads")
    run_step route-12 25 "${MAKE:-make}" "${make_args[@]}" BUILD="$build" -o "$build/synth/dmu.v" \
        -o "$build/flow/results/ihp-sg13g2/dmu/base/2_floorplan.odb" -o "$build/layout/placed.def" eco
    run_step change-1.4-12 15 "${MAKE:-make}" "${make_args[@]}" CHANGE=regfix -o release-final change
    run_signoff frozen-1.4-12 15 signoff run signoff/dmu_regfix.toml --only frozen -j "$layout_threads" \
        --out "$build/dmu_regfix/signoff/ci_frozen"
    run_step supply-1.4-12 5 "${MAKE:-make}" --no-print-directory CHANGE=regfix -o release-final \
        -o "$build/dmu_regfix/layout/final.def" check-supply-wiring
}

# Release 1.1 routed on, and release 1.2 applied to it with its frozen table and supply wiring checked
# The change's frozen table names the cells of the committed run, so this also shows that the flow repeats it.
change_layout() {
    local release_build=$build/dmu16
    local make_args=(--no-print-directory LANES=16 SYNTH_THREADS="$layout_threads" LAYOUT_THREADS="$layout_threads")
    run_step route-16 25 "${MAKE:-make}" "${make_args[@]}" BUILD="$release_build" -o "$release_build/synth/dmu.v" \
        -o "$release_build/flow/results/ihp-sg13g2/dmu/base/2_floorplan.odb" -o "$release_build/layout/placed.def" final
    run_step change-1.2 15 "${MAKE:-make}" "${make_args[@]}" CHANGE=score_min -o release-final change
    run_signoff frozen-1.2 15 signoff run signoff/dmu16_score_min.toml --only frozen -j "$layout_threads" \
        --out "$build/dmu16_score_min/signoff/ci_frozen"
    run_step supply-1.2 5 "${MAKE:-make}" --no-print-directory LANES=16 CHANGE=score_min -o release-final \
        -o "$build/dmu16_score_min/layout/final.def" check-supply-wiring
    spares_layout
}

# Release 1.3's spare field added to release 1.2's routed database, with its frozen table and its own check
# The goals need figures of the whole run (throughput, die), so they are judged there and not here.
spares_layout() {
    local make_args=(--no-print-directory LANES=16 CHANGE=spares LAYOUT_THREADS="$layout_threads")
    run_step change-1.3 15 "${MAKE:-make}" "${make_args[@]}" -o release-final change
    run_signoff frozen-1.3 15 signoff run signoff/dmu16_spares.toml --only frozen -j "$layout_threads" \
        --out "$build/dmu16_spares/signoff/ci_frozen"
    run_step spares-1.3 10 "${MAKE:-make}" "${make_args[@]}" check-spares
    regfix_layout_16
}

# Release 1.4 applied to release 1.3's routed database, with its frozen table
regfix_layout_16() {
    local make_args=(--no-print-directory LANES=16 CHANGE=regfix LAYOUT_THREADS="$layout_threads")
    run_step change-1.4-16 15 "${MAKE:-make}" "${make_args[@]}" SYNTH_THREADS="$layout_threads" -o release-final change
    run_signoff frozen-1.4-16 15 signoff run signoff/dmu16_regfix.toml --only frozen -j "$layout_threads" \
        --out "$build/dmu16_regfix/signoff/ci_frozen"
}

# Check the two grades' design descriptions, which the functional and layout steps read
run_step check-designs 5 "${MAKE:-make}" --no-print-directory BUILD="$build" check-designs

# Run the three groups
function_checks &
change_checks &
{ layout_checks 12 "" "$build" signoff/dmu.toml; regfix_layout_12; } &
{ layout_checks 16 -16 "$build/dmu16" signoff/dmu16.toml; change_layout; } &
wait

# Print the summary
# A step that left no result never ran, and counts as failed.
passed=0
failed=0
summary=()
for name in check-designs bench coverage mutants synthesis floorplan placement equivalence early check-floorplan \
    check-floorplan-fault check-flow-faults synthesis-16 floorplan-16 placement-16 equivalence-16 early-16 \
    check-floorplan-16 change-src bench-1.4 mutants-1.2 reg-reset route-12 change-1.4-12 frozen-1.4-12 supply-1.4-12 \
    route-16 change-1.2 frozen-1.2 supply-1.2 change-1.3 frozen-1.3 spares-1.3 change-1.4-16 frozen-1.4-16; do
    if [ -f "$logs/$name.result" ]; then
        line=$(< "$logs/$name.result")
    else
        line=$(printf '%-22s FAIL (no result)' "$name")
    fi
    case $line in
        *" PASS "*) passed=$((passed + 1)) ;;
        *) failed=$((failed + 1)) ;;
    esac
    summary+=("$line")
done
echo
echo "ci: all steps took $SECONDS s"
printf '%s\n' "${summary[@]}" | tee "$logs/summary.txt"
echo "$passed passed, $failed failed" | tee -a "$logs/summary.txt"
[ "$failed" -eq 0 ]
