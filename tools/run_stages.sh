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
# One stage
# ===========================================================================
# Each stage runs in a subshell of its own, whose result file holds the
# verdict, the wall time, the start after the suite's start and the
# processor time. The processor time is the user and system time of the
# subshell's finished children, read from the times builtin through a file,
# because a command substitution would run it in yet another subshell.

suite_start=$(date +%s)

run_stage() {
    ( start=$(date +%s)
      if sh -c "$2" > "$log_dir/$1.log" 2>&1; then result=pass; else result=fail; fi
      times > "$log_dir/$1.times"
      cpu=$(awk 'NR == 2 { split($1, user, /[ms]/); split($2, kernel, /[ms]/)
                           printf "%d", user[1] * 60 + user[2] + kernel[1] * 60 + kernel[2] + 0.5 }' "$log_dir/$1.times")
      printf '%s\n%s\n%s\n%s\n' $result $(( $(date +%s) - start )) $(( start - suite_start )) "$cpu" \
          > "$log_dir/$1.result" )
}

# ===========================================================================
# Background stages
# ===========================================================================
# A stage whose note is "background" starts at once and is judged after the
# other stages, so long synthesis runs overlap the simulations.

background=""
while IFS='|' read -r name command note; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$note" = "background" ] || continue
    run_stage "$name" "$command" &
    background="$background $name"
done < "$list"

# A stage line gives the wall time, the start after the suite's start and
# the processor time. A stage that left no result file has failed.
report() {
    name=$1; note=$2
    result=fail; seconds=0; start=0; cpu=0
    if [ -s "$log_dir/$name.result" ]; then
        { read -r result; read -r seconds; read -r start; read -r cpu; } < "$log_dir/$name.result"
    fi
    cpu_total=$((cpu_total + cpu))
    times=$(printf '%4ds  at %4ds  cpu %5ds' "$seconds" "$start" "$cpu")
    case "$note" in
        "known miss:"*)
            if [ "$result" = fail ]; then
                printf '%-28s KNOWN MISS  %s  %s\n' "$name" "$times" "${note#known miss: }"
                missed=$((missed + 1))
            else
                printf '%-28s UNEXPECTED PASS  %s  listed as a known miss\n' "$name" "$times"
                failed=$((failed + 1))
                failures="$failures $name"
            fi ;;
        *)
            if [ "$result" = pass ]; then
                printf '%-28s PASS  %s\n' "$name" "$times"
                passed=$((passed + 1))
            else
                printf '%-28s FAIL  %s  (log %s)\n' "$name" "$times" "$log_dir/$name.log"
                tail -n 20 "$log_dir/$name.log" | sed 's/^/    /'
                failed=$((failed + 1))
                failures="$failures $name"
            fi ;;
    esac
}

# ===========================================================================
# Foreground stages
# ===========================================================================

cpu_total=0
while IFS='|' read -r name command note; do
    case "$name" in ''|'#'*) continue ;; esac
    [ "$note" = "background" ] && continue
    run_stage "$name" "$command"
    report "$name" "$note"
done < "$list"
foreground_end=$(( $(date +%s) - suite_start ))

wait
last_name=""
last_end=0
for name in $background; do
    report "$name" ""
    if [ $((start + seconds)) -gt $last_end ]; then
        last_end=$((start + seconds)); last_name=$name
    fi
done

# ===========================================================================
# Summary
# ===========================================================================
# The suite ends with the later of the foreground chain and the last
# background stage, which is the end of the critical path.

echo "foreground stages end at $foreground_end s, background stages at $last_end s${last_name:+ ($last_name)}"
echo "wall time $(( $(date +%s) - suite_start )) s, processor time $cpu_total s"
[ -n "$failures" ] && echo "failed stages:$failures"
[ $missed -gt 0 ] && echo "known misses: $missed"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
