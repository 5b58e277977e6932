#!/usr/bin/env bash
# Power-up test over random start states
set -u

cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 [-b BANKS,...] [-c CASE,...] [-n BANKS:CASE=COUNT,...] [-j JOBS] [-o OUT_DIR]" >&2
  exit 2
}

# Run start-state seeds 1 to COUNT of each bank count and case. The counts take in the states that start an
# MBIST run or arm an injection through a ring-to-core crossing that ignores the source's reset (8 banks: A 839
# and 1127, B 35, 177 and 386, C 839 and 1597), and the list runs in about 5 minutes on 8 cores.
declare -A counts=([8:A]=1200 [8:B]=400 [8:C]=1600 [4:A]=900 [4:B]=400 [4:C]=900)
bank_counts=(8 4)
cases=(A B C)
jobs=8
out=build/powerup
while [ $# -gt 0 ]; do
  case "$1" in
    -b) IFS=, read -r -a bank_counts <<< "$2"; shift 2 ;;
    -c) IFS=, read -r -a cases <<< "$2"; shift 2 ;;
    -n) IFS=, read -r -a entries <<< "$2"
        for entry in "${entries[@]}"; do counts[${entry%%=*}]=${entry#*=}; done
        shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    -o) out=$2; shift 2 ;;
    *) usage ;;
  esac
done

# the simulator's command comes from the tools' make include, with {seed} where the start state's seed goes
: "${POWERUP_SIM:?set by make powerup, the simulator command with a random start state}"
case "$POWERUP_SIM" in
  *"{seed}"*) ;;
  *) echo "powerup: POWERUP_SIM has no {seed}" >&2; exit 2 ;;
esac
export POWERUP_SIM out

top=hkc_top_tb
run_limit=${POWERUP_RUN_LIMIT:-300}
export top run_limit

# Give each bank count its own copy of the bench that sizes the block by BANKS. The bench itself leaves the
# block's parameters alone, as the sign-off bench must.
bench_copy() {
  local banks=$1 dir=$out/banks_$1
  sed 's/^  hkc_top dut (/  hkc_top #(.NUM_BANKS(BANKS)) dut (/' tb/hkc_top_tb.sv > "$dir/hkc_top_tb.sv"
  if ! grep -q 'hkc_top #(.NUM_BANKS(BANKS)) dut' "$dir/hkc_top_tb.sv"; then
    echo "powerup: no block instance to size in tb/hkc_top_tb.sv"
    return 1
  fi
  sed "s|^tb/hkc_top_tb.sv$|$dir/hkc_top_tb.sv|" tb/hkc_top.f > "$dir/hkc_top.f"
}

# run one seed and append its verdict to the results
run_one() {
  local banks=$1 which=$2 seed=$3
  local log=$out/banks_$banks/$which/seed_$seed.log
  local command start status seconds last verdict first
  command=${POWERUP_SIM//"{seed}"/$seed}
  read -r -a sim <<< "$command"
  start=$(date +%s.%N)
  timeout -k 10 "$run_limit" "${sim[@]}" -f "$out/banks_$banks/hkc_top.f" --top "$top" "-GBANKS=$banks" +test=powerup "+powerup_case=$which" \
    +period_ns=0.833 > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^ *$' | tail -n 1)
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict=TIMEOUT
    first="no result after $run_limit s"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^ERROR' "$log"; then
    verdict=PASS
    first=""
  elif grep -q '^BENCH \(PASS\|FAIL\)' "$log"; then
    verdict=FAIL
    first=$(grep -m 1 '^ERROR' "$log")
    [ -n "$first" ] || first="exit $status, last line: $last"
  else
    verdict=NORESULT
    first="exit $status, no BENCH PASS or FAIL: $(grep -v '^ *$' "$log" | tail -n 1)"
  fi
  printf '%s %s %s %s %.2f %s\n' "$banks" "$which" "$seed" "$verdict" "$seconds" "$first" >> "$out/results.txt"
}
export -f run_one

# check that the bench builds at each bank count, then list the runs
mkdir -p "$out"
rm -rf "$out"/banks_* "$out/results.txt" "$out/jobs.txt"
touch "$out/results.txt" "$out/jobs.txt"
total=0
for banks in "${bank_counts[@]}"; do
  log=$out/banks_$banks/build.log
  mkdir -p "$out/banks_$banks"
  bench_copy "$banks" || { echo "POWERUP FAIL bench copy"; exit 1; }
  echo "powerup: building the bench with $banks banks"
  read -r -a sim <<< "${POWERUP_SIM//"{seed}"/1}"
  timeout -k 10 "$run_limit" "${sim[@]}" -f "$out/banks_$banks/hkc_top.f" --top "$top" "-GBANKS=$banks" +test=powerup \
    "+powerup_case=${cases[0]}" +period_ns=0.833 > "$log" 2>&1
  if ! grep -q '^BENCH \(PASS\|FAIL\)' "$log"; then
    grep -m 10 -i 'error' "$log"
    echo "powerup: the bench did not build or run with $banks banks, see $log"
    echo "POWERUP FAIL build with $banks banks"
    exit 1
  fi
  for which in "${cases[@]}"; do
    count=${counts[$banks:$which]:-0}
    mkdir -p "$out/banks_$banks/$which"
    seq 1 "$count" | sed "s/^/$banks $which /" >> "$out/jobs.txt"
    total=$((total + count))
    echo "powerup: $banks banks, case $which: seeds 1 to $count"
  done
done

# run the seeds in parallel and report progress
start=$(date +%s)
xargs -P "$jobs" -L 1 bash -c 'run_one "$0" "$1" "$2"' < "$out/jobs.txt" &
runner=$!
reported=$start
while kill -0 "$runner" 2> /dev/null; do
  sleep 1
  if [ $(( $(date +%s) - reported )) -ge 20 ]; then
    reported=$(date +%s)
    echo "powerup: $(wc -l < "$out/results.txt") of $total runs, $(awk '$4 != "PASS"' "$out/results.txt" | wc -l)" \
      "failed, $((reported - start)) s"
  fi
done
wait "$runner"

# report failures by bank count and case, with the first failure line of each seed
failures=0
summary=""
for banks in "${bank_counts[@]}"; do
  for which in "${cases[@]}"; do
    expected=${counts[$banks:$which]:-0}
    ran=$(awk -v b="$banks" -v c="$which" '$1 == b && $2 == c' "$out/results.txt" | wc -l)
    bad=$(awk -v b="$banks" -v c="$which" '$1 == b && $2 == c && $4 != "PASS"' "$out/results.txt" | wc -l)
    if [ "$ran" -ne "$expected" ]; then
      echo "powerup: $banks banks, case $which: only $ran of $expected runs reported"
      bad=$((bad + expected - ran))
    fi
    echo "powerup: $banks banks, case $which: $bad of $expected seeds failed"
    awk -v b="$banks" -v c="$which" '$1 == b && $2 == c && $4 != "PASS"' "$out/results.txt" | sort -k3,3n |
      awk '{ line = "  seed " $3 " " $4 ":"; for (i = 6; i <= NF; i++) line = line " " $i; print line }'
    failures=$((failures + bad))
    [ "$bad" -eq 0 ] || summary="$summary $banks:$which=$bad"
  done
done

seconds=$(( $(date +%s) - start ))
slowest=$(sort -k5,5n "$out/results.txt" | tail -n 1 | awk '{ print $5 }')
echo "powerup: $total runs on $jobs processes in $seconds s, slowest run ${slowest:-0} s"
if [ $failures -eq 0 ]; then
  echo "POWERUP PASS $total runs"
else
  echo "POWERUP FAIL $failures of $total runs (${summary# })"
  exit 1
fi
