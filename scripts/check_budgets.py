#!/usr/bin/env python3
"""Check the bank port budgets against flat timing."""

import argparse
import csv
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

FIELDS = ["bank", "port", "direction", "clock", "side", "used", "note"]
GROUPS = ["north", "south", "ring", "scan"]
BANKS = [f"u_bank_{index}" for index in range(8)]
# Judge setup at SS and hold at SS and FF
CHECKS = [("ss", "max"), ("ss", "min"), ("ff", "min")]


class Unreadable(Exception):
    pass


# Return a port's edge group
def port_group(port):
    if re.match(r"scan_(in|out)\[", port):
        return "scan"
    if re.match(r"ring_|bank_id\[", port):
        return "ring"
    if re.match(r"lop_|ack_|time_base\[", port):
        return "south"
    if re.match(r"req[01]_|rsp|mbist_|bank_ready$|bank_idle$|core_rst_n$", port):
        return "north"
    raise Unreadable(f"port {port} is in no group")


class Budgets:
    def __init__(self, path):
        try:
            with path.open("rb") as handle:
                entries = tomllib.load(handle).get("timing", {}).get("port", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise Unreadable(f"{path}: {error}") from error
        self.path = path
        self.entries = [entry for entry in entries if "input_ns" in entry or "output_ns" in entry]
        if not self.entries:
            raise Unreadable(f"{path}: no [[timing.port]] entry with delays")
        self.cache = {}

    # Return a port's budget in ps
    # Let a name given in full win over a pattern, because "bank_id*" also matches bank_idle.
    def get(self, mode, port, direction):
        key = (mode, port, direction)
        if key in self.cache:
            return self.cache[key]
        field = "input_ns" if direction == "input" else "output_ns"
        exact = []
        patterns = []
        for entry in self.entries:
            if field not in entry or ("modes" in entry and mode not in entry["modes"]):
                continue
            names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
            if port in names:
                exact.append(tuple(entry[field]))
            elif any(fnmatch.fnmatchcase(port, name) for name in names):
                patterns.append(tuple(entry[field]))
        found = set(exact) or set(patterns)
        if len(found) != 1:
            raise Unreadable(f"{self.path}: {len(found)} {field} budgets for {port} in mode {mode}")
        low, high = found.pop()
        self.cache[key] = (1000.0 * low, 1000.0 * high)
        return self.cache[key]


# Read a session's budget use
def read_use(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing, so the session did not finish")
    with path.open() as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != FIELDS:
        raise Unreadable(f"{path}: header is not {' '.join(FIELDS)}")
    use = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(FIELDS):
            raise Unreadable(f"{path}:{number}: {len(row)} fields, not {len(FIELDS)}")
        entry = dict(zip(FIELDS, row))
        if entry["side"] not in ("max", "min") or entry["direction"] not in ("input", "output"):
            raise Unreadable(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
        if entry["note"] not in ("", "unread", "constant", "untimed"):
            raise Unreadable(f"{path}:{number}: unknown note '{entry['note']}'")
        if (entry["used"] == "") != (entry["note"] != ""):
            raise Unreadable(f"{path}:{number}: a time and a note, or neither")
        entry["used"] = float(entry["used"]) if entry["used"] else None
        use.append(entry)
    return use


def main():
    parser = argparse.ArgumentParser(description="Check the bank's port budgets against the flat sessions.")
    parser.add_argument("--dir", type=Path, required=True, help="folder of the sessions, such as build/flat")
    parser.add_argument("--modes", required=True, help="modes, such as 'func mbist shift'")
    parser.add_argument("--corners", required=True, help="corners, at least 'ss ff'")
    parser.add_argument("--budgets", type=Path, required=True, help="the bank's sign-off file with [[timing.port]]")
    parser.add_argument("--out", type=Path, help="report path without suffix; DIR/budgets if not given")
    args = parser.parse_args()
    out = args.out or args.dir / "budgets"

    problems = []
    over = []
    rows = {}
    try:
        budgets = Budgets(args.budgets)
    except Unreadable as error:
        print(f"check_budgets: {error}")
        return 2
    corners = args.corners.split()
    for corner, _ in CHECKS:
        if corner not in corners:
            problems.append(f"no {corner} corner, which the budget checks need")

    for mode in args.modes.split():
        for corner in corners:
            checks = [side for check_corner, side in CHECKS if check_corner == corner]
            if not checks:
                continue
            name = f"{mode}_{corner}"
            print(f"check_budgets: reading {name}")
            try:
                use = read_use(args.dir / name / "budgets.tsv")
            except Unreadable as error:
                problems.append(f"{name}: {error}")
                continue
            seen = set()
            for entry in use:
                if entry["side"] not in checks:
                    continue
                try:
                    group = port_group(entry["port"])
                    low, high = budgets.get(mode, entry["port"], entry["direction"])
                except Unreadable as error:
                    problems.append(f"{name}: {error}")
                    continue
                key = (mode, corner, entry["side"], entry["bank"], group, entry["direction"])
                seen.add(key)
                row = rows.setdefault(key, {"timed": 0, "unread": 0, "constant": 0, "untimed": 0, "worst": None})
                if entry["note"]:
                    row[entry["note"]] += 1
                    if entry["note"] == "untimed":
                        problems.append(f"{name}: {entry['bank']}/{entry['port']} has no timed {entry['side']} path")
                    continue
                row["timed"] += 1
                budget = high if entry["side"] == "max" else low
                margin = budget - entry["used"] if entry["side"] == "max" else entry["used"] - budget
                if row["worst"] is None or margin < row["worst"]["margin"]:
                    row["worst"] = {"port": entry["port"], "used": entry["used"], "budget": budget, "margin": margin}
            for key, row in rows.items():
                if key[:2] == (mode, corner) and key in seen and not row["timed"]:
                    problems.append(f"{name}: no timed {key[2]} port in {key[3]} {key[4]} {key[5]}s")

    # Tabulate each mode
    headings = [f"{side} {corner.upper()}" for corner, side in CHECKS]
    lines = ["Bank port budgets against flat timing", "",
             "Used time in ps counts from the mean clock arrival at the bank copy's registers.",
             "Late (max) use must stay within the budget and early (min) use at or above it.", ""]
    for mode in args.modes.split():
        table = []
        for bank in BANKS:
            for group in GROUPS:
                for direction in ("input", "output"):
                    cells = [bank, group, "in" if direction == "input" else "out"]
                    for corner, side in CHECKS:
                        row = rows.get((mode, corner, side, bank, group, direction))
                        worst = row["worst"] if row else None
                        if worst:
                            cells += [f"{worst['used']:.1f}", f"{worst['budget']:.0f}", f"{worst['margin']:.1f}"]
                        else:
                            cells += ["-", "-", "-"]
                    table.append(cells)
        header = ["bank", "group", "dir"]
        for heading in headings:
            header += [f"{heading} used", "budget", "margin"]
        widths = [max(len(cell) for cell in column) for column in zip(header, *table)]
        lines.append(f"Mode {mode}")
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append("  ".join("-" * width for width in widths))
        for cells in table:
            lines.append("  ".join(cell.ljust(width) if index < 3 else cell.rjust(width)
                                   for index, (cell, width) in enumerate(zip(cells, widths))).rstrip())
        lines.append("")

    result = []
    for key, row in sorted(rows.items()):
        mode, corner, side, bank, group, direction = key
        record = {"mode": mode, "corner": corner.upper(), "side": side, "bank": bank, "group": group,
                  "direction": direction, "timed": row["timed"], "unread": row["unread"],
                  "constant": row["constant"], "untimed": row["untimed"]}
        if row["worst"]:
            record.update(row["worst"])
            if row["worst"]["margin"] < 0:
                over.append(f"{mode} {corner.upper()} {side}: {bank} {group} {direction}s over budget by "
                            f"{-row['worst']['margin']:.1f} ps at {row['worst']['port']} "
                            f"(used {row['worst']['used']:.1f} of {row['worst']['budget']:.0f})")
        result.append(record)

    if problems:
        lines.append("Could not run:")
        lines += [f"  {problem}" for problem in problems]
    if over:
        lines.append("Over budget:")
        lines += [f"  {line}" for line in over]
    verdict = "could not run" if problems else "failed" if over else "passed"
    lines.append(f"budget check {verdict}")

    report = "\n".join(lines) + "\n"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".txt").write_text(report)
    summary = {"budgets": str(args.budgets), "groups": result, "over": over, "problems": problems, "result": verdict}
    out.with_suffix(".json").write_text(json.dumps(summary, indent=1) + "\n")
    print(report, end="")
    print(f"check_budgets: wrote {out.with_suffix('.txt')} and {out.with_suffix('.json')}")
    return 2 if problems else 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
