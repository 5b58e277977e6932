#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# run one check, keep its log and count it
check() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -15 "$out/$name.log"
  fi
  grep -E '^(PASS|FAIL|ERROR|OPEN) |^SIGNOFF|^ +(fail|error) ' "$out/$name.log" | head -20
}

# locked limits
check lock signoff lock

# unit tests of the shared modules
check units tests/units/run.sh

# function at both levels: sources, benches, mutants
check bank-function signoff run signoff/hkc_bank.toml --only lock,design,bench,mutants -j 8 --out "$out/signoff/bank_function"
check top-function signoff run signoff/hkc_top.toml --only lock,design,bench,mutants -j 8 --out "$out/signoff/top_function"

# bank flow through placement, own checks, constraints and taps
check bank-place make bank-checks
check check-fails make check-fails
check bank-early signoff run signoff/hkc_bank.toml --early build/hkc_bank/place/hkc_bank.def --out "$out/signoff/bank_early"

# top flow through placement and its own checks
check top-place make top-place
check top-checks make top-checks

echo "failed: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
