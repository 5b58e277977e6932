#!/usr/bin/env python3
"""Summarize the flat timing sessions."""

import argparse
import csv
import json
import sys
from pathlib import Path

SESSION_KEYS = [
    "mode", "corner", "top_netlist", "top_spef", "bank_netlist", "bank_spef", "cells",
    "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing",
    "unannotated", "dangling", "tied", "seconds",
]
NUMBERS = {"setup_wns", "setup_tns", "hold_wns", "hold_tns", "seconds"}
COUNTS = {"cells", "setup_failing", "hold_failing", "unannotated", "dangling", "tied"}
PATH_FIELDS = ["kind", "scope", "rank", "slack", "startpoint", "endpoint", "clock"]
CLOCK_FIELDS = ["clock", "scope", "registers", "earliest", "mean", "latest", "spread"]
BANKS = [f"u_bank_{index}" for index in range(8)]


class Unreadable(Exception):
    pass


# Read a TSV table
def read_table(path, fields):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != fields:
        raise Unreadable(f"{path}: header is not {' '.join(fields)}")
    table = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(fields):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, not {len(fields)}")
        table.append(dict(zip(fields, row)))
    return table


# Read one session
def read_session(folder):
    path = folder / "session.tsv"
    if not path.is_file():
        raise Unreadable(f"{path} is missing, so the session did not finish (see {folder / 'log'})")
    session = {"unannotated_drivers": []}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if fields[0] == "unannotated_driver" and len(fields) == 3:
            session["unannotated_drivers"].append(fields[2])
        elif len(fields) == 2 and fields[0] in SESSION_KEYS:
            session[fields[0]] = fields[1]
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
    for key in SESSION_KEYS:
        if key not in session:
            raise Unreadable(f"{path}: no {key}")
    try:
        for key in NUMBERS:
            session[key] = float(session[key])
        for key in COUNTS:
            session[key] = int(session[key])
    except ValueError as error:
        raise Unreadable(f"{path}: {error}") from error

    paths = read_table(folder / "paths.tsv", PATH_FIELDS)
    for row in paths:
        row["rank"] = int(row["rank"])
        row["slack"] = float(row["slack"])
    session["paths"] = paths

    clocks = read_table(folder / "clocks.tsv", CLOCK_FIELDS)
    for row in clocks:
        row["registers"] = int(row["registers"])
        for key in ("earliest", "mean", "latest", "spread"):
            row[key] = float(row[key])
    session["clocks"] = clocks
    return session


# Judge one session
def check_session(name, session, limit, judge_setup):
    problems = []
    failures = []
    kinds = {"setup", "hold"}
    for kind in kinds:
        if not any(row["kind"] == kind and row["scope"] == "all" for row in session["paths"]):
            problems.append(f"{name}: no {kind} path found")
        for bank in BANKS:
            for side in ("in", "out"):
                if not any(row["kind"] == kind and row["scope"] == f"{bank} {side}" for row in session["paths"]):
                    problems.append(f"{name}: no {kind} path {'into' if side == 'in' else 'out of'} {bank}")
    for clock in ("core_clk", "ring_clk"):
        for scope in ["top"] + BANKS:
            if not any(row["clock"] == clock and row["scope"] == scope for row in session["clocks"]):
                problems.append(f"{name}: no {clock} arrival at the registers of {scope}")
    if judge_setup and session["setup_wns"] < 0:
        failures.append(f"{name}: setup WNS {session['setup_wns']:.1f} ps at {session['setup_failing']} endpoints")
    if session["hold_wns"] < 0:
        failures.append(f"{name}: hold WNS {session['hold_wns']:.1f} ps at {session['hold_failing']} endpoints")
    if session["unannotated"] > limit:
        failures.append(f"{name}: {session['unannotated']} unannotated nets with loads, more than {limit}")
    return problems, failures


# Format a text table
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if isinstance(cell, (int, float)) or cell[:1] in "-0123456789"
                               else str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def main():
    parser = argparse.ArgumentParser(description="Collect the flat timing sessions into one report.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the sessions, such as build/flat")
    parser.add_argument("--modes", required=True, help="modes, such as 'func mbist shift'")
    parser.add_argument("--corners", required=True, help="corners, such as 'ss ff'")
    parser.add_argument("--unannotated-limit", type=int, default=0)
    parser.add_argument("--paths", type=int, default=3, help="worst paths shown per session and side")
    args = parser.parse_args()

    names = [f"{mode}_{corner}" for mode in args.modes.split() for corner in args.corners.split()]
    sessions = {}
    problems = []
    failures = []
    for name in names:
        print(f"flat_summary: reading {name}")
        try:
            session = read_session(args.dir / name)
        except Unreadable as error:
            problems.append(f"{name}: {error}")
            continue
        sessions[name] = session
        found, failed = check_session(name, session, args.unannotated_limit, session["corner"] == "SS")
        problems += found
        failures += failed

    lines = ["Flat timing of hkc_top over the banks' own netlists", ""]
    if sessions:
        first = next(iter(sessions.values()))
        for key, label in (("top_netlist", "Top netlist"), ("top_spef", "Top parasitics"),
                           ("bank_netlist", "Bank netlist"), ("bank_spef", "Bank parasitics")):
            lines.append(f"{label}: {first[key]}")
        lines.append("")

    # Tabulate the slack
    rows = []
    for name, session in sessions.items():
        setup = session["corner"] == "SS"
        rows.append([session["mode"], session["corner"],
                     f"{session['setup_wns']:.1f}" if setup else "-",
                     f"{session['setup_tns']:.1f}" if setup else "-",
                     session["setup_failing"] if setup else "-",
                     f"{session['hold_wns']:.1f}", f"{session['hold_tns']:.1f}", session["hold_failing"],
                     session["unannotated"], f"{session['seconds']:.0f}"])
    lines.append("Slack in ps, setup judged at SS and hold at SS and FF")
    lines += table(["mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing",
                    "unannotated", "run (s)"], rows)
    lines.append("")

    # Tabulate the worst paths
    rows = []
    for name, session in sessions.items():
        for kind in ("setup", "hold") if session["corner"] == "SS" else ("hold",):
            for row in session["paths"]:
                if row["kind"] == kind and row["scope"] == "all" and row["rank"] <= args.paths:
                    rows.append([session["mode"], session["corner"], kind, f"{row['slack']:.1f}",
                                 row["startpoint"], row["endpoint"]])
    lines.append("Worst paths")
    lines += table(["mode", "corner", "check", "slack", "startpoint", "endpoint"], rows)
    lines.append("")

    # Tabulate the boundary paths
    columns = [(name, kind) for name, session in sessions.items()
               for kind in (("setup", "hold") if session["corner"] == "SS" else ("hold",))]
    rows = []
    for bank in BANKS:
        for side in ("in", "out"):
            row = [bank, side]
            for name, kind in columns:
                found = [path["slack"] for path in sessions[name]["paths"]
                         if path["kind"] == kind and path["scope"] == f"{bank} {side}"]
                row.append(f"{found[0]:.1f}" if found else "none")
            rows.append(row)
    lines.append("Worst slack in ps of the paths into and out of each bank copy")
    lines += table(["bank", "path"] + [f"{name} {kind}" for name, kind in columns], rows)
    lines.append("")

    # Tabulate the clock arrivals
    rows = []
    for name, session in sessions.items():
        if not name.startswith(args.modes.split()[0] + "_"):
            continue
        for row in session["clocks"]:
            rows.append([session["corner"], row["clock"], row["scope"], row["registers"], f"{row['earliest']:.1f}",
                         f"{row['mean']:.1f}", f"{row['latest']:.1f}", f"{row['spread']:.1f}"])
    lines.append(f"Clock arrival in ps at the registers, midway between early and late, mode {args.modes.split()[0]}")
    lines += table(["corner", "clock", "scope", "registers", "earliest", "mean", "latest", "spread"], rows)
    lines.append("")

    if problems:
        lines.append("Could not run:")
        lines += [f"  {problem}" for problem in problems]
    if failures:
        lines.append("Failed:")
        lines += [f"  {failure}" for failure in failures]
    result = "could not run" if problems else "failed" if failures else "passed"
    lines.append(f"flat timing {result}")

    report = "\n".join(lines) + "\n"
    (args.dir / "report.txt").write_text(report)
    summary = {"sessions": sessions, "problems": problems, "failures": failures, "result": result}
    (args.dir / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")
    print(f"flat_summary: wrote {args.dir / 'report.txt'} and {args.dir / 'summary.json'}")
    return 2 if problems else 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
