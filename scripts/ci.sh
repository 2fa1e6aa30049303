#!/usr/bin/env bash
# Landing checks; each step runs even if an earlier one failed, and the summary line counts them
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$LOG_DIR/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/    /'
    fi
}

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL pass
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "$LOG_DIR/$name" -j "$THREADS"
}

# Reference model and unit tests
step model python3 model/test_model.py
step unit make unit

# Approved library, which sign-off's corners read
step library make lib

# Function at both levels of the 125 MHz grade, and the errors run against the reserved-bit check's faults
signoff_step signoff_top signoff/rcmc_125.toml --only lock,design,bench,mutants,coverage
step bench_faults make THREADS="$THREADS" bench-faults
signoff_step signoff_lane signoff/rcmc_lane_125.toml --only lock,design,bench

# Own checks on bad inputs, and the reset check on the lane's RTL
step audit_selftest make audit-selftest
step floorplan_selftest make check-floorplan-selftest
step floorplan_top_selftest make check-floorplan-top-selftest
step checks_selftest make checks-selftest
step scan_enable_selftest make THREADS="$THREADS" scan-enable-selftest
step current_density_selftest make current-density-selftest
step spare_map_selftest make spare-map-selftest
step base_layer_xor_selftest make THREADS="$THREADS" base-layer-xor-selftest
step drc_cut_selftest make THREADS="$THREADS" drc-cut-selftest
step fill_timing_selftest make fill-timing-selftest
step timing_classes_selftest make timing-classes-selftest
step xprop_lane make xprop-lane

# Library, synthesis, audit
step synth_lane make THREADS="$THREADS" synth-lane audit-lane
step synth_top make THREADS="$THREADS" synth-top audit-top

# Lane layout through global placement, its checks and equivalence
step place_lane make THREADS="$THREADS" ci-place-lane
step floorplan_lane make check-floorplan-lane
step equivalence_lane make THREADS="$THREADS" equivalence-lane
step scan_shift_lane make scan-shift-lane

# Constraints at both levels
signoff_step early_lane signoff/rcmc_lane_125.toml --early build/rcmc_lane/ci_placed.def
signoff_step early_top signoff/rcmc_125.toml --early build/rcmc/synth.v

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
