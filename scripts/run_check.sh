#!/usr/bin/env bash
# Runs one check into its log and prints its verdict: exit 0 on PASS, 1 on FAIL, 2 without a verdict
set -u

label=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
timeout "${CHECK_TIMEOUT:-900}" "$@" > "$log" 2>&1
status=$?

# A simulator prints a failing verdict behind its own error prefix
verdict=$(grep -m 1 -o -E "$label: (PASS|FAIL).*" "$log")

if [ -n "$verdict" ]; then
    grep -E "^${label%% *}[: ]" "$log" | grep -v -F "$verdict" | head -20
    echo "$verdict"
fi

if [ "$status" -eq 0 ] && [[ $verdict == "$label: PASS"* ]]; then
    exit 0
fi
if [[ $verdict == "$label: FAIL"* ]]; then
    exit 1
fi
if [ "$status" -eq 124 ]; then
    echo "$label: FAIL, no verdict within ${CHECK_TIMEOUT:-900} s (log $log)"
else
    tail -5 "$log"
    echo "$label: FAIL, exit $status without a passing verdict (log $log)"
fi
exit 2
