#!/usr/bin/env bash
# Builds the scheduler unit testbench in Verilator and runs each of its tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/scheduler_rtl/unit}
tests=${*:-basic slot_needed sweep_marks flush_after_burst limit_record flush_in_drain stale_lookup drain_after_window bank_spacing generation throughput receding random}

mkdir -p "$build"
verilator --binary --timing --assert -j 4 --unroll-count 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_scheduler -Mdir "$build/obj" \
  "$root/rtl/common/rcmc_pkg.sv" \
  "$root/rtl/top/rcmc_scheduler.sv" \
  "$root/tests/unit/scheduler/tb_scheduler.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$build/$test.log"
  timeout 10 "$build/obj/Vtb_scheduler" +test="$test" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test $(grep -h -E 'cycles_per_beam|grants,' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $test (exit $status)"
    grep -m 10 -E "FAIL|Error|Assertion" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
