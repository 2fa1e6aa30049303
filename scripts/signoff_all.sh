#!/usr/bin/env bash
# Whole sign-off: both levels to GDS, the sign-off command on each level in turn, then the
# project's own checks on the final layouts; every step runs, and the summary counts them
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOG_DIR=build/signoff_all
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
        tail -15 "$log" | sed 's/^/    /'
    fi
}

LANE=build/rcmc_lane
TOP=build/rcmc
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
LANE_FINAL="XPROP_LANE_NETLIST=$LANE/final.v LANE_SCAN_NETLIST=$LANE/final.v LANE_DEF=$LANE/final.def"
TOP_FINAL="XPROP_TOP_NETLIST=$TOP/final.v TOP_SCAN_NETLIST=$TOP/final.v TOP_DEF=$TOP/final.def LANE_ABSTRACT=$LANE/views/rcmc_lane.lef"

# Both levels to GDS with their hand-off views
step handoff make THREADS="$THREADS" handoff

# The sign-off command, one whole run at a time
step signoff_lane make THREADS="$THREADS" signoff-lane
step signoff_top make THREADS="$THREADS" signoff-top

# Own checks on the final layouts
step audit make audit-all
step abstracts make check-abstracts
step floorplan_lane make check-floorplan-lane
step floorplan_top make check-floorplan-top
step hold_area make $LANE_FINAL $TOP_FINAL hold-area-lane hold-area-top
step scan_shift make $LANE_FINAL $TOP_FINAL scan-shift-lane scan-shift-top
step xprop_netlists make $LANE_FINAL $TOP_FINAL xprop-lane-netlist xprop-top-netlist
step layout_checks make THREADS="$THREADS" layout-checks
step scan_enable make THREADS="$THREADS" scan-enable-top
step drc_cut make THREADS="$THREADS" drc-cut-top
step current_density make -k current-density-lane current-density-top
step spare_maps make spare-maps
step fill_timing make THREADS="$THREADS" fill-timing-lane fill-timing-top
step timing_classes make THREADS="$THREADS" timing-classes

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
