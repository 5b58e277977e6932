#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
results=$out/results.tsv
: > "$results"
start_all=$SECONDS

# Two lanes run side by side, so each takes half of the threads.
threads=${THREADS:-8}
lane_threads=$(( threads > 1 ? threads / 2 : 1 ))

# Tell whether a check has failed or was not run
failed_check() {
  awk -F '\t' -v name="$1" '$1 == name && $3 == "FAIL" { found = 1 } END { exit !found }' "$results"
}

# Wait until the layout lane has recorded a check, or has stopped
wait_for() {
  until awk -F '\t' -v name="$1" '$1 == name { found = 1 } END { exit !found }' "$results"; do
    kill -0 "$layout_pid" 2>/dev/null || return 0
    sleep 10
  done
}

# Run one check in a lane, keep its log and record its result
# The checks named in $needs must have passed, or this one is failed unrun.
check() {
  local lane=$1 name=$2
  shift 2
  local start=$SECONDS
  local missing=""
  for need in ${needs:-}; do
    if failed_check "$need"; then
      missing="$missing $need"
    fi
  done
  if [ -n "$missing" ]; then
    printf '%s\t%s\tFAIL\t0\tnot run, needs%s\n' "$name" "$lane" "$missing" >> "$results"
    echo "FAIL $name (not run, needs$missing)"
    return
  fi

  echo "== $lane: $name"
  local status=PASS
  THREADS=$lane_threads "$@" > "$out/$name.log" 2>&1 || status=FAIL
  local seconds=$((SECONDS - start))
  printf '%s\t%s\t%s\t%s\t\n' "$name" "$lane" "$status" "$seconds" >> "$results"

  # Print the outcome in one piece, since the other lane prints too
  # A failed check shows its failing lines, or the end of its log if it has none.
  local text lines
  lines=$(grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^ +(fail|error) ' "$out/$name.log")
  if [ "$status" = FAIL ]; then
    lines=$(printf '%s\n' "$lines" | grep -v '^PASS ')
    [ -n "$lines" ] || lines=$(tail -15 "$out/$name.log")
  fi
  text="$status $name ($seconds s)"
  if [ -n "$lines" ]; then
    text+=$'\n'$(printf '%s\n' "$lines" | head -20)
  fi
  printf '%s\n' "$text"
}

# Function and early checks
# The early checks read only the placed DEFs, which the layout lane leaves alone once written.
function_lane() {
  check function units tests/units/run.sh
  check function powerup make powerup POWERUP_OPTIONS="-j $lane_threads"
  check function bank-function signoff run signoff/hkc_bank.toml --only lock,design,bench,coverage,mutants \
    -j "$lane_threads" --out "$out/signoff/bank_function"
  wait_for bank-final
  needs=bank-final check function bank-early signoff run signoff/hkc_bank.toml \
    --early build/hkc_bank/place/hkc_bank.def --out "$out/signoff/bank_early"
  check function top-function signoff run signoff/hkc_top.toml --only lock,design,bench,coverage,mutants \
    -j "$lane_threads" --out "$out/signoff/top_function"
  wait_for top-place
  needs=top-place check function top-early signoff run signoff/hkc_top.toml \
    --early build/hkc_top/place/hkc_top.def --out "$out/signoff/top_early"
}

# Both levels to their final layout, with their own checks and equivalence
layout_lane() {
  check layout bank-final make bank-final
  needs=bank-final check layout bank-views make bank-views
  needs=bank-final check layout bank-checks make bank-checks
  needs=bank-final check layout bank-routed-check make bank-routed-check
  needs=bank-final check layout bank-vt make bank-vt
  needs=bank-final check layout bank-equiv make bank-equiv

  needs=bank-views check layout top-place make top-place
  needs=top-place check layout top-checks make top-checks
  needs=top-place check layout top-final make top-final
  needs=top-final check layout top-routed-check make top-routed-check
  needs=top-final check layout top-vt make top-vt
  needs=top-final check layout top-equiv make top-equiv

  # Run the fail cases on the layouts built above, and never build them again here
  check layout check-fails make -k check-fails -o build/hkc_bank/final/hkc_bank.odb -o build/hkc_top/final/hkc_top.odb
}

# Run both lanes side by side
echo "CI: two lanes of $lane_threads threads each"
layout_lane &
layout_pid=$!
function_lane &
function_pid=$!
wait $layout_pid $function_pid

# Print the summary table
echo
printf '%-18s %-9s %-6s %8s  %s\n' check lane result seconds note
passed=0
failed=0
failures=()
while IFS=$'\t' read -r name lane status seconds note; do
  printf '%-18s %-9s %-6s %8s  %s\n' "$name" "$lane" "$status" "$seconds" "$note"
  if [ "$status" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done < "$results"
echo "total $((SECONDS - start_all)) s"
echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
