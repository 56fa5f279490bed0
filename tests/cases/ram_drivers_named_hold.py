#!/usr/bin/env python3
"""RAM input drivers named as hold buffers."""
# deliberate test bug: the drivers of 60 RAM input nets are renamed
# hold_ram_input_<N>, as if repair had padded 60 RAM inputs for hold after a
# RAM clock lost its lead. The DEF is changed in place, in the copy that the
# fault is planted in.
import os
import re
import sys

COUNT = 60
RAM_MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
NET = re.compile(r"^\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", re.M)
INPUT_PIN = re.compile(r"^\w+_in(\[\d+\])?$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        sys.exit(f"ram_drivers_named_hold: no {name} section in {path}")
    return start, end


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: ram_drivers_named_hold.py DESIGN.def")
    path = sys.argv[1]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(path) or os.path.realpath(path) != os.path.abspath(path):
        sys.exit(f"ram_drivers_named_hold: {path} is absolute or reached through a link, not planting")

    # Find the RAMs
    text = open(path).read()
    start, end = section(text, "COMPONENTS", path)
    names = set()
    rams = set()
    for name, master in COMPONENT.findall(text, start, end):
        names.add(name)
        if master in RAM_MASTERS:
            rams.add(name)
    if not rams:
        sys.exit(f"ram_drivers_named_hold: no RAM in {path}")
    print(f"ram_drivers_named_hold: {len(rams)} RAMs in {path}", flush=True)

    # Pick the drivers of RAM input nets
    # RAM input pins end in _in before their bit index, the clocks excepted.
    start, end = section(text, "NETS", path)
    drivers = []
    for net in NET.finditer(text, start, end):
        connections = CONNECTION.findall(net.group(2))
        if not any(inst in rams and INPUT_PIN.match(pin) for inst, pin in connections):
            continue
        outputs = [inst for inst, pin in connections if inst not in rams and inst != "PIN" and pin in OUTPUT_PINS]
        if len(outputs) != 1 or outputs[0].startswith("hold") or outputs[0] in drivers:
            continue
        drivers.append(outputs[0])
        if len(drivers) == COUNT:
            break
    if len(drivers) < COUNT:
        sys.exit(f"ram_drivers_named_hold: only {len(drivers)} RAM input drivers found in {path}")

    # Rename them in components, nets and special nets
    renamed = {}
    for index, driver in enumerate(drivers):
        name = f"hold_ram_input_{index}"
        if name in names:
            sys.exit(f"ram_drivers_named_hold: {name} already stands in {path}")
        renamed[driver] = name
    start, end = section(text, "COMPONENTS", path)
    body = re.sub(r"^(\s*-\s+)(\S+)", lambda found: found.group(1) + renamed.get(found.group(2), found.group(2)),
                  text[start:end], flags=re.M)
    rest = re.sub(r"(\(\s*)(\S+)(?=\s)", lambda found: found.group(1) + renamed.get(found.group(2), found.group(2)),
                  text[end:])
    open(path, "w").write(text[:start] + body + rest)
    print(f"ram_drivers_named_hold: {len(renamed)} RAM input drivers renamed hold_ram_input_<N> in {path}, "
          f"{drivers[0]} first", flush=True)


if __name__ == "__main__":
    main()
