#!/usr/bin/env python3
"""Copy a flat netlist without some of its output ports."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True, help="output port to take off, once a port")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]

    for port in args.port:
        name = re.escape(port)

        # Take the port off the module's list
        header, count = re.subn(rf"\s*\b{name}\b,|,\s*\b{name}\b(?=\s*$)", "", header)
        if count != 1:
            print(f"remove_port: FAIL, {port} is not in the port list")
            return 1

        # Drop its declaration and assignments, and leave its other pins on a loose wire
        body, declared = re.subn(rf"\n(\s*)output\s+(\[\d+:\d+\]\s*)?{name}\s*;",
                                 lambda found: f"\n{found.group(1)}wire {found.group(2) or ''}{port}_removed;", body)
        body, assigned = re.subn(rf"\n\s*assign\s+{name}\b[^;]*;", "", body)
        if declared != 1:
            print(f"remove_port: FAIL, {port} has no output declaration")
            return 1
        body, pins = re.subn(rf"(?<![\w\\$]){name}\b(?!_removed)", f"{port}_removed", body)
        print(f"remove_port: {port} taken off with {assigned} assignments, {pins} pins left on {port}_removed")

    with open(args.output, "w") as handle:
        handle.write(header + body)
    print(f"remove_port: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
