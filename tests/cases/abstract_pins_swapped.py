#!/usr/bin/env python3
"""Two core pins swapped in the abstract."""
# deliberate test bug: core_req0_valid and core_req1_valid exchange their
# shapes, so each lies on the west edge but in the other port's request
# band. The LEF is changed in place, in the copy that the fault is planted in.
import os
import re
import sys

PINS = ("core_req0_valid", "core_req1_valid")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: abstract_pins_swapped.py ABSTRACT.lef")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"abstract_pins_swapped: {path} is absolute or reached through a link, not planting")

    # Find the port geometry of both pins
    text = open(path).read()
    ports = []
    for name in PINS:
        pin = re.search(rf"^\s*PIN {re.escape(name)}\n.*?^(\s*PORT\n.*?^\s*END\n)", text, re.M | re.S)
        if not pin:
            sys.exit(f"abstract_pins_swapped: no pin {name} with a port in {path}")
        ports.append((pin.start(1), pin.end(1), pin.group(1)))

    # Exchange them, the later span first
    (first_start, first_end, first), (second_start, second_end, second) = sorted(ports)
    text = text[:second_start] + first + text[second_end:]
    text = text[:first_start] + second + text[first_end:]
    open(path, "w").write(text)
    print(f"abstract_pins_swapped: shapes of {PINS[0]} and {PINS[1]} exchanged in {path}", flush=True)


if __name__ == "__main__":
    main()
