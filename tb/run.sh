#!/usr/bin/env bash
# Build a testbench and run its tests
set -u

cd "$(dirname "$0")/.."

bench=${1:-}
shift || true
case "$bench" in
  top) tests=(workload mbist lease_races malformed ecc wrap resets "reset_random +seed=1" "reset_random +seed=2 +core_reset_cycles=8" sweep_revoke_race ring_stall
       "mbist_fault +fault_macro=g_bank[6].u_bank.u_slab_8 +fault_address=201 +fault_bit=77 +fault_value=1") ;;
  bank) tests=(workload mbist lease_races ecc "ecc_cell +fault_macro=u_slab_1 +fault_address=37 +fault_bit=64 +fault_bit2=98 +fault_value=0"
        wrap resets sweep_overlap revoke_inflight_reads
        "mbist_fault +fault_macro=u_tag_1 +fault_address=3 +fault_bit=0 +fault_value=0") ;;
  *) echo "usage: $0 top|bank [-s verilator|four-state] [-t TEST,...] [--seed N] [--no-build]" >&2; exit 2 ;;
esac

simulator=verilator
seed=1
build=1
while [ $# -gt 0 ]; do
  case "$1" in
    -s) simulator=$2; shift 2 ;;
    -t) IFS=, read -r -a tests <<< "$2"; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --no-build) build=0; shift ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

top=hkc_${bench}_tb
files=tb/hkc_${bench}.f
out=build/bench/$bench
period=0.833
mkdir -p "$out"

# build once for every test
if [ "$simulator" = verilator ] && [ $build = 1 ]; then
  echo "building $top"
  if ! verilator --binary --timing --timescale 1ns/1ps -j "$(nproc)" -Wno-fatal -Wno-lint -Wno-style \
       --top "$top" -f "$files" --Mdir "$out" -o "$top" > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -20
    echo "build failed, see $out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for entry in "${tests[@]}"; do
  read -r -a words <<< "$entry"
  test=${words[0]}
  extra=("${words[@]:1}")
  name=$(echo "$test ${extra[*]}" | tr -s ' +=' '_' | sed 's/_$//')
  log="$out/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = four-state ]; then
    # the four-state simulator's command comes from the tools' make include
    ${FOUR_STATE_SIM:?set by make bench-four-state} -f "$files" --top "$top" --seed "$seed" "+test=$test" "${extra[@]}" "+period_ns=$period" > "$log" 2>&1
  else
    "$out/$top" "+test=$test" "${extra[@]}" "+period_ns=$period" > "$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)

  # pass only on a clean exit whose last line is BENCH PASS
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  printf '%-4s %-28s %6.2f s  %s\n' "$verdict" "$test ${extra[*]}" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
  if [ $verdict = FAIL ]; then
    grep -m 5 'ERROR\|BENCH FAIL\|%Error' "$log" | sed 's/^/       /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
