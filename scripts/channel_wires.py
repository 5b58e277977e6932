#!/usr/bin/env python3
"""Count the routed nets and wire in the channels between the banks of a top DEF."""

import argparse
import re
import sys

BANK_MASTER = "hkc_bank"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-size", default="177.552,199.8", help="bank width and height in um")
    parser.add_argument("def_file")
    args = parser.parse_args()
    width, height = (float(value) for value in args.bank_size.split(","))

    print(f"channel_wires: reading {args.def_file}")
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    banks = sorted((int(x), int(y)) for x, y in re.findall(
        rf"^\s*- \S+ {BANK_MASTER} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M))
    if len(banks) < 2:
        print("channel_wires: FAIL, fewer than two banks")
        return 1

    # channel boxes between neighbouring banks, over the bank row
    bottom, top = banks[0][1], banks[0][1] + height * dbu
    channels = [(west[0] + width * dbu, east[0]) for west, east in zip(banks, banks[1:])]

    # walk every routed segment of every signal net
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    counts = [set() for _ in channels]
    lengths = [0.0 for _ in channels]
    for statement in nets.split(";"):
        head = statement.strip().split()
        if len(head) < 2 or head[0] != "-":
            continue
        name = head[1]
        for path in re.findall(r"(?:ROUTED|NEW) M\d+ ((?:\( [-\d* ]+\) ?)+)", statement):
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = (x, y)
                points.append(last)
            for (x0, y0), (x1, y1) in zip(points, points[1:] or points):
                for index, (left, right) in enumerate(channels):
                    # clip the segment to the channel box
                    low_x, high_x = max(min(x0, x1), left), min(max(x0, x1), right)
                    low_y, high_y = max(min(y0, y1), bottom), min(max(y0, y1), top)
                    if low_x <= high_x and low_y <= high_y:
                        counts[index].add(name)
                        lengths[index] += ((high_x - low_x) + (high_y - low_y)) / dbu

    for index, (left, right) in enumerate(channels):
        print(f"channel_wires: channel {index} ({left / dbu:.3f} to {right / dbu:.3f} um): "
              f"{len(counts[index])} nets, {lengths[index]:.0f} um of wire")
    print(f"channel_wires: all channels: {sum(len(found) for found in counts)} nets, {sum(lengths):.0f} um of wire")
    return 0


if __name__ == "__main__":
    sys.exit(main())
