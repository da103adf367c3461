#!/bin/sh
# ---------------------------------------------------------------------------
# run_tests.sh   run the unit-test programs and count cases
# ---------------------------------------------------------------------------

passed=0
failed=0
missed=0

# Known misses are listed failing cases, each with its reason. They are run
# and reported, do not count as failures, and count as one if they pass.
known=${KNOWN_MISSES:-tests/known_misses.txt}
[ -f "$known" ] || { echo "FAIL no known-miss list $known"; failed=1; known=/dev/null; }

if [ "$#" -eq 0 ]; then
    echo "FAIL no test programs given"
    failed=1
fi

for program in "$@"; do
    output=$("$program")
    code=$?

    # A program ends with "end N" or with its own "P passed, F failed" line,
    # which is checked here and not repeated, so only one summary is printed.
    printf '%s\n' "$output" | grep -v '^[0-9][0-9]* passed, [0-9][0-9]* failed$'

    ok=$(printf '%s\n' "$output" | grep -c '^ok ')
    bad=$(printf '%s\n' "$output" | grep -c '^FAIL ')
    passed=$((passed + ok))
    failed=$((failed + bad))

    for name in $(sed -n 's/^\([a-z_0-9]*\):.*/\1/p' "$known"); do
        if printf '%s\n' "$output" | grep -q "^FAIL $name\$"; then
            echo "known miss $name: $(sed -n "s/^$name: //p" "$known")"
            failed=$((failed - 1))
            missed=$((missed + 1))
        elif printf '%s\n' "$output" | grep -q "^ok $name\$"; then
            echo "FAIL $name passes but is listed as a known miss"
            failed=$((failed + 1))
        fi
    done

    cases=$(printf '%s\n' "$output" | sed -n 's/^end \([0-9][0-9]*\)$/\1/p')
    summary=$(printf '%s\n' "$output" | sed -n 's/^\([0-9][0-9]*\) passed, \([0-9][0-9]*\) failed$/\1 + \2/p' | tail -n 1)
    if [ -z "$cases" ] && [ -n "$summary" ]; then
        cases=$(($summary))
    fi

    # A crash, a missing end line or a non-zero exit without a failed case
    # counts as one more failure, so a broken program never passes.
    if [ -z "$cases" ] || [ "$cases" -ne $((ok + bad)) ]; then
        echo "FAIL $program ended without its end line (exit $code)"
        failed=$((failed + 1))
    elif [ "$code" -ne 0 ] && [ "$bad" -eq 0 ]; then
        echo "FAIL $program exit $code"
        failed=$((failed + 1))
    fi
done

[ "$missed" -gt 0 ] && echo "$missed known misses"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
