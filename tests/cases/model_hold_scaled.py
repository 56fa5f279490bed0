#!/usr/bin/env python3
"""Hold arc of one input scaled in a timing model."""
# deliberate test bug: the hold_rising tables of l2_fill_data[0] are made 20%
# larger, as a characterization fault of one arc would. The model is changed
# in place, in the copy that the fault is planted in.
import os
import re
import sys

PIN = "l2_fill_data[0]"
FACTOR = 1.2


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
    sys.exit(f"model_hold_scaled: unbalanced braces after offset {start}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: model_hold_scaled.py MODEL.lib")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"model_hold_scaled: {path} is absolute or reached through a link, not planting")

    # Find the pin's hold group
    text = open(path).read()
    pin = re.search(rf'pin\("{re.escape(PIN)}"\)\s*\{{', text)
    if not pin:
        sys.exit(f"model_hold_scaled: no pin {PIN} in {path}")
    pin_end = closing(text, pin.end() - 1)
    hold = None
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin.start():pin_end]):
        start = pin.start() + timing.end() - 1
        end = closing(text, start)
        if re.search(r"timing_type\s*:\s*hold_rising\s*;", text[start:end]):
            hold = (start, end)
            break
    if hold is None:
        sys.exit(f"model_hold_scaled: {PIN} has no hold_rising group in {path}")

    # Scale every value of its rise and fall tables
    group = text[hold[0]:hold[1]]
    scaled, count = re.subn(r"-?\d+(?:\.\d+)?(?=[,\"])",
                            lambda number: f"{float(number.group()) * FACTOR:.2f}",
                            group[group.index("rise_constraint"):])
    if count == 0:
        sys.exit(f"model_hold_scaled: no table values in the hold group of {PIN}")
    group = group[:group.index("rise_constraint")] + scaled
    open(path, "w").write(text[:hold[0]] + group + text[hold[1]:])
    print(f"model_hold_scaled: {count} hold values of {PIN} scaled by {FACTOR} in {path}", flush=True)


if __name__ == "__main__":
    main()
