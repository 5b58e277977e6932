#!/usr/bin/env python3
"""Port slack of the strip's views against flat timing."""

import argparse
import csv
import sys
from pathlib import Path

VIEW_CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
INPUTS = {"north_in", "south_in", "ring_in", "core_scan_in", "ring_scan_in", "async_in"}
RING = {"ring_in", "ring_out", "ring_scan_in", "ring_scan_out"}
# These ports carry a maximum delay that ignores clock latency, so no latency moves their slack.
UNCLOCKED = {"async_in", "bist_out"}


class Unreadable(Exception):
    pass


def read_rows(path, key):
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    rows = {}
    with path.open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if None in row.values() or row.get(key) is None:
                raise Unreadable(f"{path}: unreadable row {row}")
            rows[row[key]] = row
    if not rows:
        raise Unreadable(f"{path} has no rows")
    return rows


def slack(row, column, path):
    value = row[column]
    if value == "-":
        return None
    try:
        return float(value)
    except ValueError:
        raise Unreadable(f"{path}: {row['group']} {column} is '{value}'") from None


def moved(group, check, value, latency):
    """The model's slack with the outside registers clocked at the strip's mean latency"""
    if value is None or group in UNCLOCKED:
        return value
    early_side = (group in INPUTS) == (check == "hold")
    return value + latency if early_side else value - latency


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--latency", type=Path, required=True)
    parser.add_argument("--corners", default="SS FF")
    args = parser.parse_args()

    try:
        latency_rows = {}
        with args.latency.open() as file:
            for row in csv.DictReader(file, delimiter="\t"):
                latency_rows[(row["clock"], row["corner"])] = float(row["mean_arrival_ps"])
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL {args.latency}: cannot read the latency table ({error!r})")
        return 1

    faults = []
    table = []
    references = []
    for corner in args.corners.split():
        view_corner = VIEW_CORNERS.get(corner)
        try:
            model_path = args.dir / f"model_{corner}.tsv"
            flat_path = args.dir / f"flat_{corner}.tsv"
            model = read_rows(model_path, "group")
            flat = read_rows(flat_path, "group")
            flat_clocks = read_rows(args.dir / f"flat_clock_{corner}.tsv", "clock")
        except Unreadable as error:
            faults.append(str(error))
            continue
        for clock in ("core_clk", "ring_clk"):
            if (clock, view_corner) not in latency_rows:
                faults.append(f"{args.latency} has no {clock} latency at {view_corner}")
                continue
            row = flat_clocks[clock]
            references.append((corner, clock, latency_rows[(clock, view_corner)], float(row["mean_arrival_ps"]),
                               float(row["early_ps"]), float(row["late_ps"])))
        for group in sorted(set(model) | set(flat), key=lambda name: list(flat).index(name) if name in flat else 99):
            if group not in model:
                faults.append(f"{group} at {corner} is missing from model_{corner}.tsv")
                continue
            if group not in flat:
                faults.append(f"{group} at {corner} is missing from flat_{corner}.tsv")
                continue
            clock = "ring_clk" if group in RING else "core_clk"
            latency = latency_rows.get((clock, view_corner), 0.0)
            for check, column in (("setup", "setup_ps"), ("hold", "hold_ps")):
                try:
                    flat_slack = slack(flat[group], column, flat_path)
                    model_slack = slack(model[group], column, model_path)
                except Unreadable as error:
                    faults.append(str(error))
                    continue
                if (flat_slack is None) != (model_slack is None):
                    side = "model" if model_slack is None else "flat run"
                    faults.append(f"{group} {check} at {corner} is unconstrained in the {side} only")
                model_moved = moved(group, check, model_slack, latency)
                table.append((group, corner, check, flat_slack, model_slack, model_moved))

    def cell(value):
        return "-" if value is None else f"{value:.1f}"

    print("Port slack of hkc_top, func mode, in ps: flat timing of both levels against the strip's views")
    print()
    print("The model's slack is given at its pins (budgets from the clock edge at the strip's clock pin) and")
    print("moved by the strip's mean register latency (budgets from the port registers' mean clock arrival).")
    print()
    print(f"{'group':14}  {'corner':6}  {'check':5}  {'flat':>8}  {'model':>8}  {'at mean':>8}  {'difference':>10}")
    print(f"{'-' * 14}  {'-' * 6}  {'-' * 5}  {'-' * 8}  {'-' * 8}  {'-' * 8}  {'-' * 10}")
    for group, corner, check, flat_slack, model_slack, model_moved in table:
        difference = None if flat_slack is None or model_moved is None else model_moved - flat_slack
        print(f"{group:14}  {corner:6}  {check:5}  {cell(flat_slack):>8}  {cell(model_slack):>8}  "
              f"{cell(model_moved):>8}  {cell(difference):>10}")
    print()
    print("Clock latency in ps: the strip's mean (views) and the flat run's mean and reference register")
    print(f"{'corner':6}  {'clock':8}  {'views':>7}  {'flat':>7}  {'early':>7}  {'late':>7}")
    for corner, clock, views, mean, early, late in references:
        print(f"{corner:6}  {clock:8}  {views:7.1f}  {mean:7.1f}  {early:7.1f}  {late:7.1f}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"compare_views: {len(faults)} faults")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
