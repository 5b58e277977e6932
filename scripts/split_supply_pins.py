#!/usr/bin/env python3
# Split a partition's supply pins at its own straps
"""Rewrite each supply pin rectangle of a LEF abstract as abutting pieces, one
centred on each strap of the same net that crosses it in the partition's DEF.

Static drop analysis at the top attaches a partition's current at the centre
of each of its supply pin shapes. A strap pin that spans the whole partition
then takes all of its current at one point in the middle, where the partition
really draws it through its own vias at every crossing strap. The pieces keep
the pin's outline exactly.

usage: split_supply_pins.py LEF DEF [--layer M6] [--strap-layer M5] [--nets VDD VSS]
The LEF is rewritten in place.
"""

import argparse
import re
import sys


def strap_centres(def_text, net, layer):
    """Return the sorted x (um) of the net's upright straps on layer."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("END SPECIALNETS")]
    entry = re.search(r"\n    - %s .*?;\n" % re.escape(net), section, re.S)
    if entry is None:
        sys.exit(f"split_supply_pins: net {net} not in the DEF's special nets")
    centres = set()
    pattern = r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer
    for x0, y0, x1, y1 in re.findall(pattern, entry.group(0)):
        if x0 == x1 and y0 != y1:
            centres.add(int(x0) / units)
    return sorted(centres)


def split_rect(left, right, centres):
    """Return the piece bounds of [left, right], cut midway between centres."""
    inside = [c for c in centres if left < c < right]
    cuts = [(a + b) / 2 for a, b in zip(inside, inside[1:])]
    edges = [left] + cuts + [right]
    return list(zip(edges, edges[1:]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--strap-layer", default="M5")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    def_text = open(args.def_file).read()
    centres = {net: strap_centres(def_text, net, args.strap_layer) for net in args.nets}
    for net in args.nets:
        if len(centres[net]) < 2:
            sys.exit(f"split_supply_pins: {net} has {len(centres[net])} {args.strap_layer} straps in the DEF")

    lines = open(args.lef).read().split("\n")
    out = []
    net = None
    layer = None
    pieces = {name: 0 for name in args.nets}
    rects = {name: 0 for name in args.nets}
    for line in lines:
        pin = re.match(r"\s*PIN (\S+)\s*$", line)
        if pin:
            net = pin.group(1) if pin.group(1) in args.nets else None
        elif net and re.match(r"\s*END %s\s*$" % re.escape(net), line):
            net = None
        if net:
            layer_match = re.match(r"\s*LAYER (\S+) ;", line)
            if layer_match:
                layer = layer_match.group(1)
            rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
            if rect and layer == args.layer:
                indent = rect.group(1)
                left, bottom, right, top = (float(v) for v in rect.group(2, 3, 4, 5))
                if right - left <= top - bottom:
                    sys.exit(f"split_supply_pins: {net} has an upright {args.layer} pin at x = {left}")
                rects[net] += 1
                for start, end in split_rect(left, right, centres[net]):
                    out.append(f"{indent}RECT  {start:.4f} {bottom:.4f} {end:.4f} {top:.4f} ;")
                    pieces[net] += 1
                continue
        out.append(line)

    for name in args.nets:
        if not rects[name]:
            sys.exit(f"split_supply_pins: no {args.layer} pin of {name} in {args.lef}")
        print(f"split_supply_pins: {name}: {rects[name]} {args.layer} pins in {pieces[name]} pieces "
              f"on {len(centres[name])} {args.strap_layer} straps")
    open(args.lef, "w").write("\n".join(out))


if __name__ == "__main__":
    main()
