#!/usr/bin/env bash
# Unit tests of every unit; each suite runs even if an earlier one failed
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

passed=0
failed=0

suite() {
    local name=$1
    shift
    if "$@" > "build/unit_$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name"
    else
        failed=$((failed + 1))
        echo "FAIL $name"
        tail -20 "build/unit_$name.log" | sed 's/^/    /'
    fi
}

mkdir -p build
suite lane_fft python3 tests/unit/lane_fft/run.py
suite lane make -C tests/unit/lane
suite link bash tests/unit/link/run.sh
suite stack make -C tests/unit/stack
suite scheduler bash tests/unit/scheduler/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
