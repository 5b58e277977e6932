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

# Keep the SRAMs and any hardened blocks as boxes, with the blocks' Liberty views beside the inputs
boxes=(--blackbox fakeram_256x128)
for module in ${EQUIV_BOXES:-}; do
  boxes+=(--blackbox "$module")
done
views=()
for view in ${EQUIV_BOX_LIBS:-}; do
  cp "$view" "$out/in/"
  views+=(--lib "$view")
done

# Write the reference from the RTL, without the scan outputs that the layout drives
# EQUIV_SCAN_OUTPUTS names them, scan_out unless set.
scan_outputs=(${EQUIV_SCAN_OUTPUTS:-scan_out})
removed=()
kept=()
for port in "${scan_outputs[@]}"; do
  removed+=(--remove-port "$port")
  kept+=(--port "$port")
done
echo "equiv: writing the reference"
gatesyn ref --top "$top" --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib" --lib "$lib_dir/fakeram_256x128.lib" \
  "${views[@]}" "${boxes[@]}" "${removed[@]}" --findings "$out/in/findings.txt" \
  -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 5; }

# Take the scan outputs off a copy of the netlist
# The boxes' own scan_out pins are set aside first, because remove_port.py
# would rename them with the port.
sed 's/\.scan_out(/.box_scan_out(/g' "$netlist" > "$out/net_ports.v"
python3 scripts/remove_port.py "${kept[@]}" "$out/net_ports.v" "$out/in/net.v"
sed -i 's/\.box_scan_out(/.scan_out(/g' "$out/in/net.v"
rm "$out/net_ports.v"

# Pair the boxes by the layout's instance names and leave out the box pins that the layout wires anew
# EQUIV_BOX_NAMES holds REFERENCE=LAYOUT names, with N for the index, and
# EQUIV_BOX_PINS holds MODULE.PIN entries.
if [ -n "${EQUIV_BOX_NAMES:-}${EQUIV_BOX_PINS:-}" ]; then
  python3 - "$out/in/ref.v" "$out/in/net.v" <<'EOF' || exit 5
import os
import re
import sys

paths = sys.argv[1:]
texts = [open(path).read() for path in paths]

for entry in os.environ.get("EQUIV_BOX_NAMES", "").split():
    reference, layout = entry.split("=")
    pattern = r"\\" + re.escape(reference).replace("N", r"(\d+)") + " "
    texts[0], count = re.subn(pattern, lambda found: layout.replace("N", found.group(1)) + " ", texts[0])
    print(f"equiv: {count} boxes of {reference} take the layout's names {layout}")
    if count == 0:
        sys.exit(f"equiv: no instance of {reference} in the reference")

for entry in os.environ.get("EQUIV_BOX_PINS", "").split():
    module, pin = entry.split(".")
    for index, path in enumerate(paths):
        def drop(found):
            block = re.sub(rf"\.{pin}\((?:[^()]|\([^()]*\))*\)\s*,?\s*", "", found.group(0))
            return re.sub(r",\s*\)\s*;$", ");", block)
        texts[index], count = re.subn(rf"^\s*{module}\s[^;]*;", drop, texts[index], flags=re.M)
        print(f"equiv: {pin} left off {count} boxes of {module} in {path}")
        if count == 0:
            sys.exit(f"equiv: no box of {module} in {path}")

for path, text in zip(paths, texts):
    with open(path, "w") as handle:
        handle.write(text)
EOF
fi

# Give eqcheck the build's thread count unless the job names one
sed "s|@LIB_DIR@|$lib_dir|g" "$job" > "$out/job.yaml"
if [ -n "${THREADS:-}" ] && ! grep -q '^threads:' "$out/job.yaml"; then
  echo "threads: $THREADS" >> "$out/job.yaml"
fi

echo "equiv: checking $netlist"
cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equiv: equal" ;;
  1) echo "equiv: not equal" ;;
  *) echo "equiv: no answer (eqcheck exit $status)" ;;
esac
exit $status
