#!/usr/bin/env python3
"""Clock skew of the top: centre registers against the banks' internal registers."""

import argparse
import re
import statistics
import sys

PENDING_KEY = "top-clock-skew"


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


def read_pending(path):
    """Keys of the pending list, one a row."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def read_sinks(path):
    """Rows of clock, pin, kind, x, y, arrival and slew, with the numbers as floats."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["clock", "pin", "kind", "x", "y", "arrival", "slew"]:
        raise ValueError(f"{path} has no header of clock, pin, kind, x, y, arrival and slew")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            rows.append(fields[:3] + [float(value) for value in fields[3:]])
        except ValueError:
            raise ValueError(f"{path}: line {number} is not understood: {line}") from None
        if len(fields) != 7 or fields[2] not in ("register", "bank"):
            raise ValueError(f"{path}: line {number} is not understood: {line}")
    if not rows:
        raise ValueError(f"{path} lists no clock sinks")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sinks", help="sinks.tsv of the clock stage")
    parser.add_argument("liberty", help="slow Liberty view of the bank")
    parser.add_argument("--centre", type=float, default=200.0,
                        help="half width of the centre, in um, around the strip's middle")
    parser.add_argument("--limit", type=float, default=120.0, help="skew limit in ps")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        paths = clock_tree_paths(args.liberty)
        rows = read_sinks(args.sinks)
        keys = read_pending(args.pending)
    except (OSError, ValueError) as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    middle = (min(r[3] for r in rows) + max(r[3] for r in rows)) / 2

    # Skew of each clock between the centre registers and the banks' registers
    skews = {}
    for clock in sorted({r[0] for r in rows}):
        registers = [r for r in rows if r[0] == clock and r[2] == "register"]
        centre = [r[5] for r in registers if abs(r[3] - middle) <= args.centre]
        banks = []
        for r in rows:
            if r[0] != clock or r[2] != "bank":
                continue
            pin = r[1].split("/")[-1]
            if pin not in paths:
                print(f"FAIL input: {args.liberty} has no max_clock_tree_path for pin {pin} of {r[1]}")
                sys.exit(1)
            slews, values = paths[pin]
            insertion = interpolate(slews, values, r[6])
            banks.append((r[1], r[5], insertion, r[5] + insertion))
        every = [r[5] for r in registers]
        print(f"{clock}: {len(registers)} registers, {len(centre)} in the centre, {len(banks)} bank pins")
        if not every:
            continue
        print(f"  registers: insertion {min(every):.1f} to {max(every):.1f} ps, mean {statistics.mean(every):.1f}")
        if centre:
            print(f"  centre registers: {min(centre):.1f} to {max(centre):.1f} ps, mean {statistics.mean(centre):.1f}")
        for name, pin_arrival, insertion, inside in banks:
            print(f"  {name}: pin {pin_arrival:.1f} ps + bank tree {insertion:.1f} = {inside:.1f} ps")
        reference = centre or every
        if banks:
            inside = [b[3] for b in banks]
            skews[clock] = max(max(inside), max(reference)) - min(min(inside), min(reference))
            print(f"  skew between the centre registers and the banks' registers: {skews[clock]:.1f} ps"
                  f" (limit {args.limit:.0f})")

    # Judge each skew, with a miss carried only by its pending row
    if not skews:
        print("FAIL skew: no clock reaches both the top's registers and a bank")
        sys.exit(1)
    listed = PENDING_KEY in keys
    over = [clock for clock in skews if skews[clock] > args.limit]
    for clock, skew in skews.items():
        text = f"skew {clock}: {skew:.1f} ps, limit {args.limit:.0f}"
        if clock not in over:
            print(f"PASS {text}")
        elif listed:
            print(f"OPEN {text}, pending as {PENDING_KEY}")
        else:
            print(f"FAIL {text}, not in {args.pending}")
    if listed and not over:
        print(f"FAIL pending row {PENDING_KEY} stands over a pass: remove it from {args.pending}")
        sys.exit(1)
    sys.exit(1 if over and not listed else 0)


if __name__ == "__main__":
    main()
