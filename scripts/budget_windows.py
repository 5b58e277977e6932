#!/usr/bin/env python3
"""Windows for the bank port budgets, from the bank's own slack and the flat timing."""

import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_budgets import Budgets, Unreadable, read_use  # noqa: E402

CORNERS = {"ss": "SS", "ff": "FF"}
SIGNOFF_MODE = {"func": "func", "mbist": "func", "shift": "shift"}


# Return a port's bus, with scan chains split into core and ring chains
def port_bus(port, core_chains):
    bus = re.sub(r"\[\d+\]$", "", port)
    match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if match:
        bus += "_core" if int(match.group(2)) < core_chains else "_ring"
    return bus


# Read a bank session's slack at each port
def read_slack(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["port", "direction", "setup_ps", "hold_ps"]:
        raise Unreadable(f"{path}: unexpected header")
    slack = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != 4 or row[1] not in ("input", "output"):
            raise Unreadable(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
        values = []
        for text in row[2:]:
            try:
                values.append(float(text))
            except ValueError:
                values.append(None)
        slack[row[0]] = (row[1], values[0], values[1])
    return slack


def main():
    parser = argparse.ArgumentParser(description="Print the window that each bus leaves for its budgets.")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions")
    parser.add_argument("--bank", type=Path, required=True, help="folder of the bank's port slack files")
    parser.add_argument("--budgets", type=Path, required=True, help="the bank's sign-off file")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--core-chains", type=int, default=126)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        budgets = Budgets(args.budgets)
        lines = []
        empty = 0
        for mode in args.modes.split():
            print(f"budget_windows: reading {mode}")
            windows = {}
            for corner, name in CORNERS.items():
                slack = read_slack(args.bank / f"{SIGNOFF_MODE[mode]}_{name}.tsv")
                for port, (direction, setup, hold) in slack.items():
                    low, high = budgets.get(mode, port, direction)
                    window = windows.setdefault((port_bus(port, args.core_chains), direction[:3]), {})
                    if setup is not None and corner == "ss":
                        window["offer_late"] = min(window.get("offer_late", 1e9), high + setup)
                    if hold is not None:
                        key = f"offer_early_{corner}"
                        window[key] = max(window.get(key, -1e9), low - hold)
                for entry in read_use(args.flat / f"{mode}_{corner}" / "budgets.tsv"):
                    if entry["used"] is None:
                        continue
                    window = windows.setdefault((port_bus(entry["port"], args.core_chains), entry["direction"][:3]), {})
                    if entry["side"] == "max" and corner == "ss":
                        window["use_late"] = max(window.get("use_late", -1e9), entry["used"])
                    if entry["side"] == "min":
                        key = f"use_early_{corner}"
                        window[key] = min(window.get(key, 1e9), entry["used"])

            lines.append(f"Mode {mode}")
            lines.append(f"{'bus':<16} {'dir':<3} {'late: used':>10} {'offered':>8}  "
                         f"{'early SS: offered':>17} {'used':>7}  {'early FF: offered':>17} {'used':>7}  one number")
            for (bus, direction), window in sorted(windows.items()):
                def value(key):
                    return window.get(key)

                def text(number):
                    return f"{number:.1f}" if number is not None and abs(number) < 1e8 else "-"
                notes = []
                if None not in (value("use_late"), value("offer_late")) and value("use_late") > value("offer_late"):
                    notes.append("late")
                offers = [window[key] for key in ("offer_early_ss", "offer_early_ff") if key in window]
                uses = [window[key] for key in ("use_early_ss", "use_early_ff") if key in window]
                if offers and uses and max(offers) > min(uses):
                    notes.append("early")
                if notes:
                    empty += 1
                lines.append(f"{bus:<16} {direction:<3} {text(value('use_late')):>10} {text(value('offer_late')):>8}  "
                             f"{text(value('offer_early_ss')):>17} {text(value('use_early_ss')):>7}  "
                             f"{text(value('offer_early_ff')):>17} {text(value('use_early_ff')):>7}  "
                             f"{'no window: ' + ' and '.join(notes) if notes else 'fits'}")
            lines.append("")
    except Unreadable as error:
        print(f"budget_windows: {error}")
        return 2

    lines.append(f"{empty} bus and mode pairs leave no window for one set of budgets")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"budget_windows: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
