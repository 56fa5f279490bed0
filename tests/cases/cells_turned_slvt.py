#!/usr/bin/env python3
"""Every LVT logic cell turned SLVT."""
# deliberate test bug: the LVT logic cells of a DEF are renamed to their SLVT
# twins, far past the specification's SLVT share. Taps and fill keep their
# threshold. The DEF is changed in place, in the copy that the fault is
# planted in.
import os
import re
import sys

LVT_CELL = re.compile(r"^(\s*-\s+\S+\s+)(?!TAPCELL|FILLER|DECAP)(\w+)_ASAP7_75t_L(\s)", re.M)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cells_turned_slvt.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"cells_turned_slvt: {path} is absolute or reached through a link, not planting")

    # Rename the masters inside COMPONENTS
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cells_turned_slvt: no COMPONENTS section in {path}")
    components, count = LVT_CELL.subn(r"\1\2_ASAP7_75t_SL\3", text[start:end])
    if count == 0:
        sys.exit(f"cells_turned_slvt: no LVT logic cell in {path}")
    open(path, "w").write(text[:start] + components + text[end:])
    print(f"cells_turned_slvt: {count} LVT cells turned SLVT in {path}", flush=True)


if __name__ == "__main__":
    main()
