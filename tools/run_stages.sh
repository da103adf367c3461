#!/bin/sh
# ---------------------------------------------------------------------------
# run_stages.sh   run the test stages and count the results
# ---------------------------------------------------------------------------
# Each line of the stage list is "name|command" or "name|command|known miss:
# reason". A known miss is a listed failing test: it is run and reported,
# does not fail the suite, and is reported loudly if it starts to pass.

list=$1
[ -f "$list" ] || { echo "run_stages: no stage list '$list'"; exit 2; }

log_dir=build/stages
mkdir -p "$log_dir"
rm -f "$log_dir"/*.result

passed=0
failed=0
missed=0
failures=""

# ===========================================================================
# Background stages
# ===========================================================================
# A stage whose note is "background" starts at once and is judged after the
# other stages, so long synthesis runs overlap the simulations.

background=""
while IFS='|' read -r name command note; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$note" = "background" ] || continue
    ( start=$(date +%s)
      if sh -c "$command" > "$log_dir/$name.log" 2>&1; then echo pass; else echo fail; fi > "$log_dir/$name.result"
      echo $(( $(date +%s) - start )) >> "$log_dir/$name.result" ) &
    background="$background $name"
done < "$list"

report() {
    name=$1; result=$2; seconds=$3; note=$4
    case "$note" in
        "known miss:"*)
            if [ "$result" = fail ]; then
                printf '%-28s KNOWN MISS  %4ds  %s\n' "$name" "$seconds" "${note#known miss: }"
                missed=$((missed + 1))
            else
                printf '%-28s UNEXPECTED PASS  %4ds  listed as a known miss\n' "$name" "$seconds"
                failed=$((failed + 1))
                failures="$failures $name"
            fi ;;
        *)
            if [ "$result" = pass ]; then
                printf '%-28s PASS  %4ds\n' "$name" "$seconds"
                passed=$((passed + 1))
            else
                printf '%-28s FAIL  %4ds  (log %s)\n' "$name" "$seconds" "$log_dir/$name.log"
                tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
                failed=$((failed + 1))
                failures="$failures $name"
            fi ;;
    esac
}

# ===========================================================================
# Foreground stages
# ===========================================================================

while IFS='|' read -r name command note; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$note" = "background" ] && continue
    start=$(date +%s)
    if sh -c "$command" > "$log_dir/$name.log" 2>&1; then
        result=pass
    else
        result=fail
    fi
    report "$name" $result $(( $(date +%s) - start )) "$note"
done < "$list"

wait
for name in $background; do
    if [ -f "$log_dir/$name.result" ]; then
        report "$name" "$(sed -n 1p "$log_dir/$name.result")" "$(sed -n 2p "$log_dir/$name.result")" ""
    else
        report "$name" fail 0 ""
    fi
done

[ -n "$failures" ] && echo "failed stages:$failures"
[ $missed -gt 0 ] && echo "known misses: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
