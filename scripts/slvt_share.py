#!/usr/bin/env python3
"""SLVT share of the standard cells in a DEF."""
import re
import sys

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def say(text):
    print(f"slvt_share: {text}", flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: slvt_share.py DESIGN.def")
    path = sys.argv[1]
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    say(f"reading {path}")

    # Find the COMPONENTS section
    starts = [index for index, line in enumerate(lines) if re.match(r"COMPONENTS \d+ ;", line)]
    ends = [index for index, line in enumerate(lines) if line.strip() == "END COMPONENTS"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single COMPONENTS section")
    declared = int(lines[starts[0]].split()[1])

    # Join each component's lines and take its master
    entries = " ".join(lines[starts[0] + 1:ends[0]]).split(";")
    counts = {flavour: 0 for flavour in FLAVOURS}
    physical = 0
    macros = {}
    components = 0
    for entry in entries:
        if not entry.strip():
            continue
        found = re.fullmatch(r"\s*-\s+(\S+)\s+(\S+)(\s+\+.*)?\s*", entry)
        if not found:
            fail(f"cannot read the component {entry.strip()[:80]!r}")
        components += 1
        master = found.group(2)
        cell = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if not cell:
            macros[master] = macros.get(master, 0) + 1
        elif PHYSICAL.match(cell.group(1)):
            physical += 1
        else:
            counts[cell.group(2)] += 1
    if components != declared:
        fail(f"COMPONENTS declares {declared} components, {components} were read")

    # Share of the logic cells, taps and fillers left out
    cells = sum(counts.values())
    if cells == 0:
        fail("no standard cells found")
    say(f"{components} components: {cells} logic cells, {physical} tap and filler cells, "
        f"{sum(macros.values())} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items()))})")
    for flavour, name in FLAVOURS.items():
        say(f"  {name:<5} {counts[flavour]:7d}  {100.0 * counts[flavour] / cells:5.1f}%")
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    say(f"{verdict}: SLVT is {share:.1f}% of {cells} cells, limit {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
