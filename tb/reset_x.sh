#!/usr/bin/env bash
# Four-state reset check of the control outputs
set -u

cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 top|bank OUT_DIR SOURCE... (sources in compile order)" >&2
  exit 2
fi
level=$1
out=$2
shift 2
case "$level" in
  top) defines=(+define+RESET_X_TOP) ;;
  bank) defines=() ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

# Take tools and models from make
: "${RESET_SIM:?set by make, the four-state simulator command}"
read -r -a cells <<< "${CELL_MODELS:-}"
mkdir -p "$out"
rm -f "$out"/ready_*.log "$out"/usage_*.txt
for file in "$@" "${cells[@]}"; do
  if [ ! -f "$file" ]; then
    echo "reset_x: FAIL, $file is missing"
    exit 1
  fi
done
library=()
for file in "${cells[@]}"; do
  library+=(-v "$file")
done

failed=0
for ready in 0 1; do
  log="$out/ready_$ready.log"
  echo "reset_x: $level with the readies at $ready, log in $log"
  timeout 600 /usr/bin/time -f "%e %M" -o "$out/usage_$ready.txt" $RESET_SIM --top reset_x_tb "${defines[@]}" "$@" \
    "${library[@]}" tb/reset_x_tb.sv +ready=$ready > "$log" 2>&1
  status=$?
  read -r seconds memory < <(tail -n 1 "$out/usage_$ready.txt")
  grep -E '^reset_x: ' "$log" | sed 's/^/  /'

  # Fail on a unique or priority violation after the release, since it means unknown control state.
  late=$(sed -n '/^reset_x: resets released/,$p' "$log" | grep -c 'violation')
  last=$(grep -v '^ *$' "$log" | tail -n 1)
  outputs=$(grep -cE '^reset_x: +[a-z0-9_]+ +(core|ring)_clk ' "$log")
  listed=$(sed -n 's/^reset_x: [0-9]* of \([0-9]*\) outputs.*/\1/p' "$log")
  if [ $status -eq 0 ] && [ "$last" = "RESET X PASS" ] && [ "$late" -eq 0 ] && [ "$outputs" = "$listed" ] \
     && ! grep -q 'ERROR\|Error' "$log"; then
    echo "reset_x: PASS, $level, readies at $ready, $outputs outputs, ${seconds:-?} s, $(( ${memory:-0} / 1024 )) MB"
  else
    echo "reset_x: FAIL, $level, readies at $ready (simulator exit $status, $late violations after the release)"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ]
