#!/usr/bin/env python3
"""Check the SLVT share of a layout's cells."""

import argparse
import sys

from defread import Layout

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    print(f"check_vt: reading {args.def_file}")
    counts = {"L": 0, "R": 0, "SL": 0}
    for master, _ in Layout(args.def_file).components.values():
        if master.startswith(PHYSICAL) or "_ASAP7_75t_" not in master:
            continue
        counts[master.rsplit("_", 1)[1]] += 1
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    print(f"check_vt: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > LIMIT_PCT:
        print(f"check_vt: FAIL, SLVT share over {LIMIT_PCT:.0f}%")
        return 1
    print("check_vt: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
