#!/usr/bin/env bash
# Timing classes of both levels, flat and filled: slow setup and fast hold in func and shift
set -euo pipefail

build=${BUILD:-build}
out=${CLASS_DIR:-$build/classes}
margin=${CLASS_MARGIN:-0.15}
jobs=${THREADS:-4}
lib_dir=${LIB_DIR:-$build/lib}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
lane=$build/rcmc_lane
top=$build/top
flat=$build/flat_timing
mkdir -p "$out"

# One line per run: name mode check; the libraries and parasitics follow from them
runs=()
for name in lane lane_filled top top_filled flat flat_filled; do
  for mode in func shift; do
    for check in setup hold; do
      runs+=("$name $mode $check")
    done
  done
done

run_one() {
  read -r name mode check <<< "$1"
  if [ "$check" = setup ]; then
    delay=max rc=max cells=slow_1p08V_125C macros=slow_1p08V_125C view=slow
  else
    delay=min rc=min cells=fast_1p32V_m40C macros=fast_1p32V_m55C view=fast
  fi
  libs="$lib_dir/sg13g2_stdcell_$cells.lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_$macros.lib"
  libs="$libs $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$macros.lib"
  lane_spef=
  case $name in
    lane) design=rcmc_lane netlists=$lane/final.v spef=$lane/final_$rc.spef ;;
    lane_filled) design=rcmc_lane netlists=$lane/final.v spef=$lane/filled.${mode}_$rc.spef ;;
    top) design=rcmc netlists=$build/rcmc/final.v spef=$top/final_$rc.spef libs="$libs $lane/views/rcmc_lane_$view.lib" ;;
    top_filled) design=rcmc netlists=$build/rcmc/final.v spef=$top/filled.${mode}_$rc.spef \
      libs="$libs $lane/views/rcmc_lane_$view.lib" ;;
    flat) design=rcmc netlists="$build/rcmc/final.v $lane/final.v" spef=$flat/top_$rc.spef lane_spef=$flat/lane_$rc.spef ;;
    flat_filled) design=rcmc netlists="$build/rcmc/final.v $lane/final.v" spef=$top/filled.${mode}_$rc.spef \
      lane_spef=$lane/filled.${mode}_$rc.spef ;;
  esac
  sdc=constraints/$design.sdc
  for file in $netlists $spef $lane_spef $libs $sdc; do
    [ -f "$file" ] || { echo "timing classes: $name $mode $check: no $file"; return 1; }
  done
  report=$out/$name.$mode.$check.rpt
  env TIMING_LIBERTY="$libs" TIMING_NETLISTS="$netlists" TIMING_TOP=$design TIMING_SPEF=$spef \
    ${lane_spef:+TIMING_LANE_SPEF=$lane_spef} TIMING_SDC=$sdc MODE=$mode TIMING_DELAY=$delay \
    TIMING_MARGIN=$margin TIMING_REPORT=$report \
    sta -no_splash -exit scripts/timing_classes.tcl > "$out/$name.$mode.$check.log" 2>&1 \
    || { echo "timing classes: $name $mode $check: the timer failed, $out/$name.$mode.$check.log"; return 1; }
  python3 scripts/timing_classes.py "$report" > "$out/$name.$mode.$check.txt"
}
export -f run_one
export out margin lib_dir sram lane top flat build

printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "{}"'

# Every run's table, and the worst slack of each
summary=$out/classes.txt
: > "$summary"
for entry in "${runs[@]}"; do
  read -r name mode check <<< "$entry"
  echo "== $name $mode $check" >> "$summary"
  cat "$out/$name.$mode.$check.txt" >> "$summary"
  echo >> "$summary"
done
grep -E '^(==|failing endpoints)' "$summary"
