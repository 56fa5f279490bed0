#!/usr/bin/env python3
"""Scan chain cut at one flop."""
# deliberate test bug: the SI pin of the first scan flop in the DEF is taken
# off its net, so its chain ends there and the rest of the chain is on no
# chain. The DEF is changed in place, in the copy that the fault is planted in.
import os
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: chain_cut.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"chain_cut: {path} is absolute or reached through a link, not planting")

    # Take the first scan flop of COMPONENTS
    text = open(path).read()
    flop = re.search(r"^\s*-\s+(\S+)\s+SDFH\w+\s", text, re.M)
    if not flop:
        sys.exit(f"chain_cut: no scan flop in {path}")
    name = flop.group(1)

    # Remove its SI from the net that drives it
    nets = text.index("\nNETS ")
    terminal = re.compile(rf"\(\s*{re.escape(name)}\s+SI\s*\)\s*")
    found = terminal.search(text, nets)
    if not found:
        sys.exit(f"chain_cut: SI of {name} is on no net in {path}")
    text = text[:found.start()] + text[found.end():]
    open(path, "w").write(text)
    print(f"chain_cut: SI of {name} taken off its net in {path}", flush=True)


if __name__ == "__main__":
    main()
