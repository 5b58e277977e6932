#!/usr/bin/env python3
"""Cells of a final netlist by purpose"""

import argparse
import collections
import re
import sys

# Instance name prefixes of the cells that the flow adds, by purpose
PURPOSES = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|gate_skew|trim_clock)")),
    ("spine repeaters", re.compile(r"^spine_rep")),
    ("port hold pads", re.compile(r"^port_hold_pad")),
    ("hold buffers", re.compile(r"^(hold|hold_pad)\d")),
    ("trim hold pads", re.compile(r"^trim_(hold|scan)_pad")),
    ("slew, load and length", re.compile(r"^(load_slew|max_length|max_cap|wire)\d")),
    ("setup repair", re.compile(r"^(rebuffer|remap|split|clone|gate_clone)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
    ("scan stitch", re.compile(r"^scan_")),
]

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--blocks", default="hkc_bank,fakeram_256x128",
                        help="masters that are blocks, counted apart")
    args = parser.parse_args()
    blocks = set(args.blocks.split(","))

    counts = collections.Counter()
    total = 0
    module_seen = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if line.startswith("module "):
                if module_seen:
                    print("count_cells: FAIL, more than one module in the netlist")
                    return 1
                module_seen = True
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master, name = match.group(1), match.group(2).lstrip("\\")
            if SKIPPED.match(master):
                continue
            if master in blocks:
                counts["blocks"] += 1
                continue
            total += 1
            for purpose, pattern in PURPOSES:
                if pattern.match(name):
                    counts[purpose] += 1
                    break
            else:
                counts["synthesized logic and registers"] += 1

    if not module_seen or total == 0:
        print("count_cells: FAIL, no cells read")
        return 1
    print(f"{'purpose':34} {'cells':>8} {'share':>7}")
    for purpose, _ in PURPOSES + [("synthesized logic and registers", None)]:
        print(f"{purpose:34} {counts[purpose]:8d} {100.0 * counts[purpose] / total:6.1f}%")
    print(f"{'total':34} {total:8d}")
    print(f"{'blocks':34} {counts['blocks']:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
