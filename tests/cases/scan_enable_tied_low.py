#!/usr/bin/env python3
"""Scan enable of one flop tied low."""
# deliberate test bug: the first scan flop of a stitched netlist loses its
# scan enable, so its chain still traces but shifts functional data. The
# netlist is changed in place, in the copy that the fault is planted in.
import os
import re
import sys


def say(text):
    print(f"scan_enable_tied_low: {text}", flush=True)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_enable_tied_low.py NETLIST.v")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"scan_enable_tied_low: {path} is absolute or reached through a link, not planting")

    # Tie SE of the first scan flop to 0
    text = open(path).read()
    flop = re.search(r"^\s*SDFH\w+\s+(\S+)\s*\((?:[^;]*?)\.SE\((\S+?)\)", text, re.M | re.S)
    if not flop:
        sys.exit(f"scan_enable_tied_low: no scan flop with an SE pin in {path}")
    start, end = flop.span(2)
    text = text[:start] + "1'b0" + text[end:]
    open(path, "w").write(text)
    say(f"{flop.group(1)}: SE tied to 1'b0 (was {flop.group(2)}) in {path}")


if __name__ == "__main__":
    main()
