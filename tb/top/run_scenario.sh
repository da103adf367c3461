#!/bin/sh
# ---------------------------------------------------------------------------
# run_scenario.sh   one top-level scenario with its log and result
# ---------------------------------------------------------------------------
# usage: run_scenario.sh BINARY SCENARIO LOG RESULT -- testbench arguments
# The result file holds one line; it says FAIL for a failure, a crash or a
# log without a closing line, and make then reads every result at the end.

binary=$1
scenario=$2
log=$3
result=$4
shift 5

start=$(date +%s)
"$binary" --scenario "$scenario" "$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))

closing=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
name=$(basename "$scenario" .scn)
if [ "$code" -eq 0 ] && [ -n "$closing" ]; then
    verdict=PASS
else
    verdict=FAIL
fi
grep -E '^FAIL' "$log" | head -20
[ -n "$closing" ] && echo "$closing"
line="$verdict $name: ${closing:-no closing line} (exit $code, $seconds s)"
echo "$line"
echo "$line" > "$result"
