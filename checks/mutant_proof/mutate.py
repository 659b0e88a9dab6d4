#!/usr/bin/env python3
"""Write a mutated copy of an RTL file under a new module name."""

import argparse
import re
import runpy
import sys


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"FAIL: {what} matches {count} times, expected exactly once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("edit", help="Python file defining MODULE, FIND and REPLACE")
    parser.add_argument("source", help="original RTL file")
    parser.add_argument("output", help="mutated copy")
    parser.add_argument("--module", required=True, help="module name of the copy")
    args = parser.parse_args()

    edit = runpy.run_path(args.edit)
    with open(args.source, encoding="utf-8") as handle:
        text = handle.read()

    text = replace_once(text, edit["FIND"], edit["REPLACE"], f"the edit in {args.edit}")

    # The copy is read beside the original, so it needs a name of its own.
    header = re.compile(rf"^module {re.escape(edit['MODULE'])}\b", re.MULTILINE)
    text, count = header.subn(f"module {args.module}", text)
    if count != 1:
        sys.exit(f"FAIL: module {edit['MODULE']} is declared {count} times, expected exactly once")

    with open(args.output, "w", encoding="utf-8") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
