#!/usr/bin/env python3
"""Copy a routed netlist onto the cell models of one threshold voltage."""

import argparse
import re
import sys

from netlist import read_directions

CELL = re.compile(r"^(\s*)([A-Za-z]\w*?)_ASAP7_75t_(L|SL|R)(\s)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True, help="cell model files")
    parser.add_argument("--vt", default="R", help="threshold voltage suffix of the models")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    known = read_directions(args.models)
    with open(args.netlist) as handle:
        text = handle.read()

    # Map cells to the modelled Vt
    counts = {}
    missing = set()

    def rename(match):
        cell = f"{match.group(2)}_ASAP7_75t_{args.vt}"
        if cell not in known:
            missing.add(cell)
        if match.group(3) != args.vt:
            counts[match.group(3)] = counts.get(match.group(3), 0) + 1
        return f"{match.group(1)}{cell}{match.group(4)}"

    text = CELL.sub(rename, text)
    if missing:
        print(f"sim_netlist: FAIL, no model of {' '.join(sorted(missing))}")
        return 1

    with open(args.output, "w") as handle:
        handle.write(text)
    mapped = ", ".join(f"{count} {vt}" for vt, count in sorted(counts.items()))
    print(f"sim_netlist: wrote {args.output}, cells mapped to {args.vt}: {mapped or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
