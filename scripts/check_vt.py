#!/usr/bin/env python3
"""Check the SLVT share of a layout's cells."""

import argparse
import re
import sys

from defread import Layout

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_pending(path):
    """Keys of the pending list, one a row."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def count_cells(path):
    """Design name, standard cells by flavour, masters of unknown flavour, and the other masters."""
    layout = Layout(path)
    with open(path) as handle:
        design = re.search(r"^DESIGN (\S+) ;", handle.read(), re.M)
    counts = {flavour: 0 for flavour in FLAVOURS}
    unknown = {}
    others = {}
    for master, _ in layout.components.values():
        if master.startswith(PHYSICAL):
            continue
        if "_ASAP7_75t_" not in master:
            others[master] = others.get(master, 0) + 1
            continue
        flavour = master.rsplit("_ASAP7_75t_", 1)[1]
        if flavour in counts:
            counts[flavour] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    return (design.group(1) if design else path), counts, unknown, others


def describe(counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    flavours = ", ".join(f"{FLAVOURS[flavour]} {counts[flavour]}" for flavour in FLAVOURS)
    return share, f"{total} cells, {flavours} ({share:.1f}%)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--add", action="append", default=[], metavar="DEF:COUNT",
                        help="a block placed COUNT times in the layout, counted into a figure of the whole")
    parser.add_argument("--key", help="key of the pending row that may list a share over the limit")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the layout, the added blocks and the pending list
    layouts = []
    for item in [f"{args.def_file}:1"] + args.add:
        path, _, count = item.rpartition(":")
        if not path or not count.isdigit() or int(count) < 1:
            print(f"FAIL input: '{item}' is not DEF:COUNT")
            return 1
        print(f"check_vt: reading {path}")
        try:
            layouts.append((path, int(count)) + count_cells(path))
        except OSError as error:
            print(f"FAIL input: {error}")
            return 1
        except (AttributeError, ValueError, IndexError):
            print(f"FAIL input: {path} is not a DEF that can be read (its units, die area or components)")
            return 1
    keys = []
    if args.key:
        try:
            keys = read_pending(args.pending)
        except OSError as error:
            print(f"FAIL input: {error}")
            return 1

    failed = False
    for path, _, design, counts, unknown, _ in layouts:
        for master, number in sorted(unknown.items()):
            print(f"FAIL {design}: {master} ({number} cells) has no known threshold flavour (LVT, RVT or SLVT)")
            failed = True
        if not sum(counts.values()):
            print(f"FAIL {design}: no standard cells in {path}")
            failed = True
    if failed:
        return 1

    # The layout's own cells, then the whole with each added block counted as placed
    path, _, design, counts, _, others = layouts[0]
    name = f"{design} own standard cells"
    if others:
        macros = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
        name += f" (macros not counted: {macros})"
    figures = [(name, *describe(counts))]
    if len(layouts) > 1:
        whole = dict(counts)
        parts = [design]
        for _, count, block, block_counts, _, _ in layouts[1:]:
            if others.get(block, 0) != count:
                print(f"FAIL {design}: holds {others.get(block, 0)} instances of {block}, not {count}")
                return 1
            for flavour in whole:
                whole[flavour] += count * block_counts[flavour]
            parts.append(f"{count} x {block}")
        figures.append((f"whole of {' + '.join(parts)}", *describe(whole)))

    # Judge every figure against the limit and the pending row
    over = [figure for figure in figures if figure[1] > LIMIT_PCT]
    listed = args.key in keys
    for name, share, text in figures:
        if share <= LIMIT_PCT:
            print(f"PASS {name}: {text}, limit {LIMIT_PCT:.0f}%")
        elif listed:
            print(f"OPEN {name}: {text}, over {LIMIT_PCT:.0f}%, pending as {args.key}")
        else:
            unlisted = f", not in {args.pending}" if args.key else ""
            print(f"FAIL {name}: {text}, over {LIMIT_PCT:.0f}%{unlisted}")
    if listed and not over:
        print(f"FAIL pending row {args.key} stands over a pass: remove it from {args.pending}")
        return 1
    return 1 if over and not listed else 0


if __name__ == "__main__":
    sys.exit(main())
