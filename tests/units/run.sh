#!/bin/bash
# Build and run unit testbenches in Verilator. Usage: run.sh [name ...]
set -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
names=${*:-"secded cdc_reg ring_node bist bank_regs"}
failed=""

for name in $names; do
  echo "== unit $name: building"
  out="$root/build/units/$name"
  mkdir -p "$out"
  sources=$(sed "s|^|$root/|" "$root/tests/units/$name.f")
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert \
      --top-module "${name}_tb" -Mdir "$out/obj" -o "${name}_tb" \
      $sources > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "== unit $name: FAIL (build)"
    failed="$failed $name"
    continue
  fi
  echo "== unit $name: running"
  status=0
  (cd "$root" && "$out/obj/${name}_tb" 2>&1) | tee "$out/run.log" | grep --line-buffered -v '^- ' || status=$?
  if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$out/run.log" || grep -q "^FAIL" "$out/run.log"; then
    echo "== unit $name: FAIL"
    failed="$failed $name"
  else
    echo "== unit $name: PASS"
  fi
done

if [ -n "$failed" ]; then
  echo "UNITS FAIL:$failed"
  exit 1
fi
echo "UNITS PASS"
