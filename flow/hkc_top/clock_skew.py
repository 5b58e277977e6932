#!/usr/bin/env python3
"""Clock skew of the top: centre registers against the banks' internal registers."""

import argparse
import re
import statistics
import sys


def clock_tree_paths(liberty):
    """Return {clock pin: (slews, max insertion)} from a block's Liberty view."""
    text = open(liberty).read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        if index:
            templates[name] = [float(v) for v in index.group(1).split(",")]
    paths = {}
    for pin, body in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', text, re.S):
        match = re.search(r"max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]*)\"\)", body)
        if match:
            values = [float(v) for v in match.group(2).split(",")]
            slews = templates.get(match.group(1), [0.0] * len(values))
            paths[pin] = (slews, values)
    return paths


def interpolate(xs, ys, x):
    if len(xs) == 1 or x <= xs[0]:
        return ys[0]
    for k in range(1, len(xs)):
        if x <= xs[k]:
            share = (x - xs[k - 1]) / (xs[k] - xs[k - 1])
            return ys[k - 1] + share * (ys[k] - ys[k - 1])
    return ys[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sinks.tsv of the clock stage")
    parser.add_argument("liberty", help="slow Liberty view of the bank")
    parser.add_argument("--centre", type=float, default=200.0,
                        help="half width of the centre, in um, around the strip's middle")
    parser.add_argument("--limit", type=float, default=120.0, help="skew limit in ps")
    args = parser.parse_args()

    paths = clock_tree_paths(args.liberty)
    rows = [line.rstrip("\n").split("\t") for line in open(args.sinks)][1:]
    if not rows:
        sys.exit("no clock sinks listed")
    middle = (min(float(r[3]) for r in rows) + max(float(r[3]) for r in rows)) / 2

    failed = False
    for clock in sorted({r[0] for r in rows}):
        registers = [r for r in rows if r[0] == clock and r[2] == "register"]
        centre = [float(r[5]) for r in registers if abs(float(r[3]) - middle) <= args.centre]
        banks = []
        for r in rows:
            if r[0] != clock or r[2] != "bank":
                continue
            pin = r[1].split("/")[-1]
            slews, values = paths.get(pin, ([0.0], [0.0]))
            insertion = interpolate(slews, values, float(r[6]))
            banks.append((r[1], float(r[5]), insertion, float(r[5]) + insertion))
        every = [float(r[5]) for r in registers]
        print(f"{clock}: {len(registers)} registers, {len(centre)} in the centre, {len(banks)} bank pins")
        print(f"  registers: insertion {min(every):.1f} to {max(every):.1f} ps, mean {statistics.mean(every):.1f}")
        if centre:
            print(f"  centre registers: {min(centre):.1f} to {max(centre):.1f} ps, mean {statistics.mean(centre):.1f}")
        for name, pin_arrival, insertion, inside in banks:
            print(f"  {name}: pin {pin_arrival:.1f} ps + bank tree {insertion:.1f} = {inside:.1f} ps")
        reference = centre or every
        if banks:
            inside = [b[3] for b in banks]
            skew = max(max(inside), max(reference)) - min(min(inside), min(reference))
            print(f"  skew between the centre registers and the banks' registers: {skew:.1f} ps"
                  f" (limit {args.limit:.0f})")
            failed |= skew > args.limit
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
