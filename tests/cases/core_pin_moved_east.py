#!/usr/bin/env python3
"""Core request pin moved to the east edge."""
# deliberate test bug: core_req0_valid is mirrored from the west edge to the
# east edge, among the L2 channels. The DEF is changed in place, in the copy
# that the fault is planted in.
import os
import re
import sys

PIN = "core_req0_valid"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: core_pin_moved_east.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"core_pin_moved_east: {path} is absolute or reached through a link, not planting")

    # Read the die and the pin's position
    text = open(path).read()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+-?\d+\s*\)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", text, re.M)
    pin = re.search(rf"^\s*-\s+{re.escape(PIN)}\s+\+\s+NET[^;]*?\+\s+PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M | re.S)
    if not die or not pin:
        sys.exit(f"core_pin_moved_east: no die area or no placed pin {PIN} in {path}")

    # Mirror its x position about the die's centre line
    west, east = int(die.group(1)), int(die.group(2))
    x = int(pin.group(1))
    moved = west + east - x
    text = text[:pin.start(1)] + str(moved) + text[pin.end(1):]
    open(path, "w").write(text)
    print(f"core_pin_moved_east: {PIN} moved from x {x} to x {moved} in {path}", flush=True)


if __name__ == "__main__":
    main()
