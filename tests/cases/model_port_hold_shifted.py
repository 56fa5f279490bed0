#!/usr/bin/env python3
"""Hold arc of one input shifted in a timing model."""
# deliberate test bug: every hold_rising value of l2_fill_data[77] is made
# 20 ps smaller, so the model promises that input 20 ps more hold slack than
# the block has. The bit is not the worst L2 input on any of the three
# layouts, so the group's worst slack does not move. The model is changed in
# place, in the copy that the fault is planted in.
import os
import re
import sys

PIN = "l2_fill_data[77]"
SHIFT_PS = -20.0


def closing(text, start):
    """Return the index just past the brace that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"model_port_hold_shifted: unbalanced braces after offset {start}")


def shifted(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: f"{float(number.group()) + SHIFT_PS:.2f}", match.group(2))
    return match.group(1) + numbers + match.group(3)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: model_port_hold_shifted.py MODEL.lib")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"model_port_hold_shifted: {path} is absolute or reached through a link, not planting")

    # Find the pin's hold groups
    text = open(path).read()
    pin = re.search(rf'pin\("{re.escape(PIN)}"\)\s*\{{', text)
    if not pin:
        sys.exit(f"model_port_hold_shifted: no pin {PIN} in {path}")
    pin_end = closing(text, pin.end() - 1)
    holds = []
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.end() - 1
        end = closing(text, start)
        if re.search(r"timing_type\s*:\s*hold_rising\s*;", text[start:end]):
            holds.append((start, end))
    if not holds:
        sys.exit(f"model_port_hold_shifted: {PIN} has no hold_rising group in {path}")

    # Shift every value of their rise and fall tables
    count = 0
    for start, end in reversed(holds):
        group, tables = re.subn(r'(values\s*\()([^)]*)(\))', shifted, text[start:end])
        if not re.search(r"(rise|fall)_constraint", group) or tables == 0:
            sys.exit(f"model_port_hold_shifted: a hold group of {PIN} has no constraint table in {path}")
        count += tables
        text = text[:start] + group + text[end:]
    open(path, "w").write(text)
    print(f"model_port_hold_shifted: {count} hold tables of {PIN} in {len(holds)} groups "
          f"shifted by {SHIFT_PS:+.0f} ps in {path}", flush=True)


if __name__ == "__main__":
    main()
