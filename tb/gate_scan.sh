#!/usr/bin/env bash
# Scan shift simulation of a routed netlist
set -u

cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 top|bank OUT_DIR NETLIST... (the first netlist holds the top module)" >&2
  exit 2
fi
level=$1
out=$2
shift 2
case "$level" in
  top) module=hkc_top; defines=(+define+SCAN_TOP) ;;
  bank) module=hkc_bank; defines=() ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

# Take tools and models from make
: "${GATE_SIM:?set by make, the simulator command for netlists}"
: "${CELL_MODELS:?set by make, the kit cell model files}"
python=${PYTHON_EXE:-python3}
models=(tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_R.sv)
read -r -a cells <<< "$CELL_MODELS"
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/sim.log" "$out/usage.txt" "$out/report.txt"
for file in "$@" "${cells[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "gate_scan: FAIL, $file is missing"
    exit 1
  fi
done

# Map the netlists
netlists=()
for netlist in "$@"; do
  copy="$out/$(basename "$netlist")"
  echo "gate_scan: mapping $netlist"
  "$python" scripts/sim_netlist.py --models "${cells[@]}" -- "$netlist" "$copy" || exit 1
  netlists+=("$copy")
done

# Derive the expected chains, with the top's own chains at the top level
count() {
  sed -n "s/.* $1 = \([0-9]*\);.*/\1/p" rtl/hkc_pkg.sv
}
core=$(count SCAN_CORE_CHAINS)
ring=$(count SCAN_RING_CHAINS)
top_chains=0
if [ "$level" = top ]; then
  top_core=$(count SCAN_TOP_CORE_CHAINS)
  top_ring=$(count SCAN_TOP_RING_CHAINS)
  top_chains=$((${top_core:-0} + ${top_ring:-0}))
fi
if [ -z "$core" ] || [ -z "$ring" ] || { [ "$level" = top ] && [ "$top_chains" -eq 0 ]; }; then
  echo "gate_scan: FAIL, no chain counts in rtl/hkc_pkg.sv"
  exit 1
fi
chains=$((core + ring + top_chains))
echo "gate_scan: tracing the $chains chains of $module ($top_chains of the top's own flops)"
"$python" scripts/scan_chains.py --top "$module" --chains $((core + ring)) --top-chains "$top_chains" \
  --table "$out/chains.txt" --models "${cells[@]}" "${models[@]}" -- "${netlists[@]}"
traced=$?
if [ ! -s "$out/chains.txt" ]; then
  echo "gate_scan: FAIL, no chain table"
  exit 1
fi

# Give the kit's models as a library, so that the project's clock gate model takes precedence.
library=()
for file in "${cells[@]}"; do
  library+=(-v "$file")
done
echo "gate_scan: simulating, log in $out/sim.log"
timeout 1800 /usr/bin/time -f "%e %M" -o "$out/usage.txt" $GATE_SIM --top scan_shift_tb "${defines[@]}" rtl/hkc_pkg.sv \
  "${library[@]}" "${models[@]}" "${netlists[@]}" tb/scan_shift_tb.sv +chains="$out/chains.txt" > "$out/sim.log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "gate_scan: FAIL, the simulator timed out after 1800 s"
  exit 1
fi
read -r seconds memory < <(tail -n 1 "$out/usage.txt")
echo "gate_scan: simulator exit $status after ${seconds:-?} s, peak memory $(( ${memory:-0} / 1024 )) MB"
row='^scan: +[0-9]+ +(-|[0-9]+) +[0-9]+ +(-|[0-9]) +[0-9] +(PASS|FAIL)'
grep -E '^scan: ' "$out/sim.log" | grep -Ev "$row" | sed 's/^/  /'

# Write the chain report
{
  echo "chain  measured  expected  inversion  expected  result"
  grep -E "$row" "$out/sim.log" | sed 's/^scan: //'
} > "$out/report.txt"
grep FAIL "$out/report.txt" | head -20 | sed 's/^/  /'
rows=$(grep -cE ' (PASS|FAIL)' "$out/report.txt")
passes=$(grep -c 'PASS$' "$out/report.txt")

# Judge the run
last=$(grep -v '^ *$' "$out/sim.log" | tail -n 1)
if [ $status -eq 0 ] && [ $traced -eq 0 ] && [ "$last" = "SCAN PASS" ] && [ "$rows" -eq "$chains" ] \
   && [ "$passes" -eq "$chains" ] && ! grep -q 'ERROR\|Error' "$out/sim.log"; then
  echo "gate_scan: PASS, $module, $passes of $chains chains, report in $out/report.txt"
  exit 0
fi
echo "gate_scan: FAIL, $module, $passes of $rows chains pass (trace exit $traced, simulator exit $status)"
exit 1
