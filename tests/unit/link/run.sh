#!/usr/bin/env bash
# Builds the link unit testbench in Verilator and runs each of its tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/link_rtl/unit}
tests=${*:-events errors flow throughput config_reset}

mkdir -p "$build"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module tb_link -Mdir "$build/obj" \
  "$root/rtl/common/rcmc_pkg.sv" \
  "$root/rtl/top/rcmc_link_rx.sv" \
  "$root/rtl/top/rcmc_mapper.sv" \
  "$root/rtl/top/rcmc_dispatch.sv" \
  "$root/tests/unit/link/tb_link.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for test in $tests; do
  log="$build/$test.log"
  timeout 10 "$build/obj/Vtb_link" +test="$test" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $test" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test"
  else
    failed=$((failed + 1))
    echo "FAIL $test (exit $status)"
    grep -m 10 -E "FAIL|Error|Assertion" "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
