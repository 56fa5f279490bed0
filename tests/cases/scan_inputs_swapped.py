#!/usr/bin/env python3
"""Scan inputs of two flops swapped."""
# deliberate test bug: two neighbouring flops of a chain swap their SI nets,
# so the first feeds itself and drops off its chain. The netlist is changed
# in place, in the copy that the fault is planted in.
import os
import re
import sys

FLOP = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(QN|SI)\((\S+?)\)")


def say(text):
    print(f"scan_inputs_swapped: {text}", flush=True)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_inputs_swapped.py NETLIST.v")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"scan_inputs_swapped: {path} is absolute or reached through a link, not planting")

    # Find the QN and SI nets of every scan flop
    text = open(path).read()
    flops = []
    for flop in FLOP.finditer(text):
        pins = {}
        for pin in PIN.finditer(flop.group(2)):
            pins[pin.group(1)] = (pin.group(2), flop.start(2) + pin.start(2), flop.start(2) + pin.end(2))
        if "QN" in pins and "SI" in pins:
            flops.append((flop.group(1), pins))
    driver = {pins["QN"][0]: (name, pins) for name, pins in flops}

    # Take the first flop whose SI comes straight from another flop's QN
    for name, pins in flops:
        if pins["SI"][0] in driver:
            first_name, first_pins = driver[pins["SI"][0]]
            break
    else:
        sys.exit(f"scan_inputs_swapped: no two scan flops in a row in {path}")

    # Swap the two SI nets, the later span first
    edits = sorted([(first_pins["SI"], pins["SI"][0]), (pins["SI"], first_pins["SI"][0])],
                   key=lambda edit: edit[0][1], reverse=True)
    for (_, start, end), net in edits:
        text = text[:start] + net + text[end:]
    open(path, "w").write(text)
    say(f"SI of {first_name} and {name} swapped in {path}")


if __name__ == "__main__":
    main()
