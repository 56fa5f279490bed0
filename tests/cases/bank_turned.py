#!/usr/bin/env python3
"""Data bank turned upside down."""
# deliberate test bug: bank w3 of the even half is turned S (R180), which
# breaks its pair's mirror and the N/FN rule. The DEF is changed in place, in
# the copy that the fault is planted in.
import os
import re
import sys

BANK = "u_row_even.u_bank_w3.u_ram"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: bank_turned.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"bank_turned: {path} is absolute or reached through a link, not planting")

    # Turn the bank's component to S
    text = open(path).read()
    line = re.compile(rf"^(\s*-\s+{re.escape(BANK)}\s+\S+\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)", re.M)
    found = line.search(text)
    if not found:
        sys.exit(f"bank_turned: no placed component {BANK} in {path}")
    text = text[:found.start(2)] + "S" + text[found.end(2):]
    open(path, "w").write(text)
    print(f"bank_turned: {BANK} turned from {found.group(2)} to S in {path}", flush=True)


if __name__ == "__main__":
    main()
