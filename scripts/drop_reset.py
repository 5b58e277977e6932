#!/usr/bin/env python3
"""Copy the RTL with the reset taken off one register."""

import argparse
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="source file that holds the register")
    parser.add_argument("--register", required=True, help="register whose reset branch is removed")
    parser.add_argument("--out", required=True, help="folder of the copy, with the sources at their own paths")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    if args.file not in args.sources:
        print(f"drop_reset: FAIL, {args.file} is not among the sources")
        return 1

    # Copy the sources
    for source in args.sources:
        with open(source) as handle:
            text = handle.read()
        if source == args.file:
            # Remove the register's reset branch
            branch = re.compile(r"if\s*\(\s*!\s*\w+\s*\)\s*begin\s*" + re.escape(args.register)
                                + r"\s*<=\s*[^;]+;\s*end\s+else\s+")
            text, count = branch.subn("", text)
            if count != 1:
                print(f"drop_reset: FAIL, {count} reset branches of {args.register} alone in {args.file}")
                return 1
            print(f"drop_reset: {args.register} in {args.file} has lost its reset")
        target = os.path.join(args.out, source)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(text)

    print(f"drop_reset: copied {len(args.sources)} sources to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
