#!/usr/bin/env bash
# Equivalence of a routed netlist with its RTL
# usage: tools/equiv.sh TOP JOB NETLIST OUT_DIR RTL_FILES...
set -euo pipefail

top=$1
job=$2
netlist=$3
out=$4
shift 4
lib_dir=$PLATFORM_DIR/lib/NLDM

# eqcheck refuses a path through a symbolic link and inputs in its own folder,
# so it runs in the real folder with its inputs one folder below.
mkdir -p "$out/in"
out=$(realpath "$out")
rm -f "$out/report.json" "$out/eqcheck.log"

# Write the reference from the RTL, without the scan outputs that the layout drives
echo "equiv: writing the reference"
gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" --lib "$lib_dir/fakeram_256x128.lib" \
  --blackbox fakeram_256x128 --remove-port scan_out --findings "$out/in/findings.txt" \
  -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 5; }

# Take the scan outputs off a copy of the netlist
python3 scripts/remove_port.py --port scan_out "$netlist" "$out/in/net.v"
sed "s|@LIB_DIR@|$lib_dir|g" "$job" > "$out/job.yaml"

echo "equiv: checking $netlist"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "equiv: eqcheck exit $status (0 is a pass)"
exit $status
