#!/usr/bin/env python3
"""Core pin moved along the west edge."""
# deliberate test bug: the rectangle of core_req0_wdata[32] moves 0.288 um
# north. It stays on the west edge and inside the port 0 request band, so
# only a comparison with a reference abstract can see it. The LEF is changed
# in place, in the copy that the fault is planted in.
import os
import re
import sys

PIN = "core_req0_wdata[32]"
STEP = 0.288


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: abstract_pin_moved.py ABSTRACT.lef")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"abstract_pin_moved: {path} is absolute or reached through a link, not planting")

    # Find the pin's first rectangle
    text = open(path).read()
    rect = re.search(rf"^\s*PIN {re.escape(PIN)}\n.*?^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text, re.M | re.S)
    if not rect:
        sys.exit(f"abstract_pin_moved: no pin {PIN} with a rectangle in {path}")

    # Shift it north
    x0, y0, x1, y1 = (float(rect.group(index)) for index in range(1, 5))
    moved = f"{x0:g} {y0 + STEP:.3f} {x1:g} {y1 + STEP:.3f}"
    text = text[:rect.start(1)] + moved + text[rect.end(4):]
    open(path, "w").write(text)
    print(f"abstract_pin_moved: {PIN} moved from y {y0:g} to y {y0 + STEP:.3f} in {path}", flush=True)


if __name__ == "__main__":
    main()
