#!/usr/bin/env python3
"""Die grown past the compact outline."""
# deliberate test bug: the DEF's die area is widened by 10 um, which takes the
# compact die past 35,800 um2. The DEF is changed in place, in the copy that
# the fault is planted in.
import os
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: die_grown.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"die_grown: {path} is absolute or reached through a link, not planting")

    # Widen the die
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    area = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not area:
        sys.exit(f"die_grown: no units or die area in {path}")
    right = int(area.group(3)) + 10 * int(units.group(1))
    line = f"DIEAREA ( {area.group(1)} {area.group(2)} ) ( {right} {area.group(4)} ) ;"
    text = text[:area.start()] + line + text[area.end():]
    open(path, "w").write(text)
    print(f"die_grown: die widened to x = {right} in {path}", flush=True)


if __name__ == "__main__":
    main()
