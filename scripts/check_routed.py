#!/usr/bin/env python3
"""Routed layout check against the pending list."""

import argparse
import fnmatch
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LEVEL_CHECKS = ["placement", "macro", "supply_pin", "supply_wire", "unrouted"]
MODE_CHECKS = ["sdc_error", "unmatched", "unconstrained"]
SHOWN_FAULTS = 10


def read_pending(path):
    """Keys of the pending list, one a row."""
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def pending_key(item, keys):
    """The pending key that lists an item of this check, or None."""
    check, level, name = item.split(":", 2)
    for key in keys:
        parts = key.split(":", 2)
        if len(parts) != 3 or parts[0] != check:
            continue
        if fnmatch.fnmatchcase(level, parts[1]) and fnmatch.fnmatchcase(name, parts[2]):
            return key
    return None


def read_report(path):
    """Checks, faults, notes, slack lines and parse problems of a report."""
    report = {"modes": [], "checks": {}, "faults": {}, "notes": [], "slack": [], "problems": [], "end": False}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if report["end"]:
            report["problems"].append(f"line {number} follows the end: {line}")
        elif kind == "layout" and len(words) == 2:
            report["layout"] = words[1]
        elif kind == "mode" and len(words) == 3:
            report["modes"].append(words[1])
        elif kind == "check" and len(words) == 5 and words[3].isdigit() and words[4].isdigit():
            report["checks"][(words[1], words[2])] = (int(words[3]), int(words[4]))
        elif kind == "fault" and len(words) >= 4:
            report["faults"].setdefault((words[1], words[2]), []).append(line.split(None, 3)[3])
        elif kind == "note" and len(words) >= 4:
            report["notes"].append(line.split(None, 1)[1])
        elif kind == "slack":
            found = re.fullmatch(r"slack (\w+) setup (-?[\d.]+) hold (-?[\d.]+)", line)
            if not found:
                report["problems"].append(f"line {number} is not a slack line: {line}")
                continue
            report["slack"].append((found.group(1), float(found.group(2)), float(found.group(3))))
        elif kind == "end" and len(words) == 1:
            report["end"] = True
        else:
            report["problems"].append(f"line {number} is not understood: {line}")
    return report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, help="name of the level in pending keys, e.g. hkc_bank")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--mode", default="func", help="mode of the final stage report")
    parser.add_argument("report")
    args = parser.parse_args()

    print(f"check_routed: reading {args.report}")
    try:
        report = read_report(args.report)
        keys = read_pending(args.pending)
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1

    passed = 0
    failed = 0

    def result(ok, text, faults=(), count=0):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        for fault in faults[:SHOWN_FAULTS]:
            print(f"    {fault}")
        if count > min(len(faults), SHOWN_FAULTS):
            print(f"    and {count - min(len(faults), SHOWN_FAULTS)} more")
        if ok:
            passed += 1
        else:
            failed += 1

    for problem in report["problems"]:
        result(False, f"report: {problem}")
    if not report["end"]:
        result(False, "report: no end line, so the check stopped early")
    if not report["modes"]:
        result(False, "report: no mode was read")

    # Each check of each mode and of the whole level
    expected = [(check, mode) for mode in report["modes"] for check in MODE_CHECKS]
    expected += [(check, "all") for check in LEVEL_CHECKS]
    drc_scopes = [scope for check, scope in report["checks"] if check == "drc"]
    expected += [("drc", scope) for scope in drc_scopes]
    if "fresh" not in drc_scopes:
        result(False, "drc fresh: missing from the report")
    if not [scope for scope in drc_scopes if scope != "fresh"]:
        result(False, "drc of the router: missing from the report")
    for check, scope in expected:
        name = check if scope == "all" else f"{check} {scope}"
        if (check, scope) not in report["checks"]:
            result(False, f"{name}: missing from the report")
            continue
        count, checked = report["checks"][(check, scope)]
        faults = report["faults"].get((check, scope), [])
        # Router violations may stand as an open item of the pending list.
        if check == "drc" and count:
            key = pending_key(f"routed:{args.level}:drc", keys)
            if key:
                print(f"OPEN {name}: {count} found, {checked} checked, pending as {key}")
                passed += 1
                continue
        result(count == 0, f"{name}: {count} found, {checked} checked", faults, count)
    for check, scope in report["checks"]:
        if (check, scope) not in expected:
            result(False, f"{check} {scope}: not a known check")
    for note in report["notes"]:
        print(f"note {note}")

    # Negative slack of the final stage, unless the pending list has it
    # Keys start with 'routed', the project's own, because the flow's timer and
    # the sign-off command's can differ by a few ps.
    if not report["slack"]:
        result(False, "slack: no corner in the final stage report")
    for corner, setup, hold in report["slack"]:
        if corner not in CORNERS:
            result(False, f"slack: unknown corner {corner}")
            continue
        for kind, value in (("setup", setup), ("hold", hold)):
            item = f"routed:{args.level}:{kind}/{args.mode}/{CORNERS[corner]}"
            if value >= 0:
                result(True, f"{item}: {value:.1f} ps")
                continue
            key = pending_key(item, keys)
            if key:
                print(f"OPEN {item}: {value:.1f} ps, pending as {key}")
                passed += 1
            else:
                result(False, f"{item}: {value:.1f} ps, not in {args.pending}")

    print(f"check_routed: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
