# Abstract against the floorplan

import argparse
import os
import re
import sys

# Core groups from north to south on the west edge (floorplan, Pins)
CORE_GROUPS = (
    ("port 0 request", r"core_req0_"),
    ("port 0 response", r"core_rsp0_"),
    ("port 1 response", r"core_rsp1_"),
    ("port 1 request", r"core_req1_"),
)
CORE_MARGIN = 2.0
L2_PINS = r"l2_"
SOUTH_PINS = r"clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]"

# South pins by pair channel of the odd bank row (floorplan, Pins)
CHANNELS = {
    0: [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)],
    1: ["clk", "rst_n", "scan_en"],
    2: [f"scan_in[{bit}]" for bit in range(8, 16)],
    3: [f"scan_out[{bit}]" for bit in range(8, 16)],
}
BANK = "fakeram_256x64"

SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYER = "M9"
EPSILON = 0.0005

faults = []


def say(text):
    print(f"check_abstract: {text}", flush=True)


def fault(text):
    faults.append(text)
    say(f"fault: {text}")


def stop(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read_lef(path):
    """Read the macro's size and pins; any statement not known here fails."""
    macro = {"pins": {}}
    pin = name = layer = None
    section = "top"
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        where = f"{path}:{number}"
        if section == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or words[:2] == ["DATABASE", "MICRONS"]:
                continue
            if words[0] == "UNITS" or words[:2] == ["END", "UNITS"]:
                continue
            if words[:2] == ["END", "LIBRARY"]:
                section = "end"
            elif words[0] == "MACRO":
                if "name" in macro:
                    stop(f"second macro at {where}")
                macro["name"] = words[1]
                section = "macro"
            else:
                stop(f"unparsed line {where}: {line.strip()}")
        elif section == "macro":
            if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                macro[words[0]] = words[1:-1]
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                name = words[1]
                pin = {"shapes": []}
                macro["pins"][name] = pin
                section = "pin"
            elif words == ["OBS"]:
                section = "obs"
            elif words == ["END", macro["name"]]:
                section = "top"
            else:
                stop(f"unparsed line {where}: {line.strip()}")
        elif section == "pin":
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif words == ["PORT"]:
                layer = None
                section = "port"
            elif words == ["END", name]:
                section = "macro"
            else:
                stop(f"unparsed line {where}: {line.strip()}")
        elif section == "port":
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer and len(words) == 6:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif words == ["END"]:
                section = "pin"
            else:
                stop(f"unparsed line {where}: {line.strip()}")
        elif section == "obs":
            if words[0] in ("LAYER", "RECT"):
                continue
            if words == ["END"]:
                section = "macro"
            else:
                stop(f"unparsed line {where}: {line.strip()}")
        else:
            stop(f"unparsed line {where} after END LIBRARY: {line.strip()}")
    if section != "end":
        stop(f"{path} ends inside a section")
    for key in ("name", "size"):
        if key not in macro:
            stop(f"{path} has no macro {key}")
    return macro


def read_def(path):
    """Read the die, the pins and the bank RAMs of the routed DEF."""
    design = {"pins": {}, "banks": []}
    scale = None
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(corners) != 4 or scale is None:
                    stop(f"unparsed die area in {path}: {line.strip()}")
                design["die"] = tuple(value / scale for value in corners)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("PINS"):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "components" and BANK in line:
                placed = re.match(r"\s*-\s+(\S+)\s+" + BANK + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", line)
                if not placed:
                    stop(f"unparsed bank placement in {path}: {line.strip()}")
                design["banks"].append((placed.group(1), int(placed.group(2)) / scale, int(placed.group(3)) / scale))
            elif section == "pins" and re.match(r"\s*-\s", line):
                named = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*?\+\s+DIRECTION\s+(\w+)", line)
                if not named:
                    stop(f"unparsed pin in {path}: {line.strip()}")
                design["pins"][named.group(1)] = named.group(2)
    if "die" not in design or not design["pins"]:
        stop(f"{path} has no die area or no PINS section")
    return design


def compare_reference(macro, reference, path):
    """Hold the abstract to the reference's size and pins, shape for shape."""
    width, height = macro["size"]
    reference_width, reference_height = reference["size"]
    if abs(width - reference_width) > EPSILON or abs(height - reference_height) > EPSILON:
        fault(f"SIZE {width:g} BY {height:g} differs from the reference's {reference_width:g} BY {reference_height:g}")
    for name in sorted(set(reference["pins"]) - set(macro["pins"])):
        fault(f"pin {name} of the reference is missing from the abstract")
    for name in sorted(set(macro["pins"]) - set(reference["pins"])):
        fault(f"pin {name} of the abstract is not in the reference")
    shapes = 0
    for name in sorted(set(macro["pins"]) & set(reference["pins"])):
        pin = macro["pins"][name]
        expected = reference["pins"][name]
        if pin.get("direction") != expected.get("direction"):
            fault(f"pin {name} is {pin.get('direction')} in the abstract and {expected.get('direction')} in the reference")
        ours = sorted(pin["shapes"])
        theirs = sorted(expected["shapes"])
        same = len(ours) == len(theirs) and all(
            layer == other_layer and all(abs(a - b) <= EPSILON for a, b in zip(box, other_box))
            for (layer, box), (other_layer, other_box) in zip(ours, theirs))
        if not same:
            fault(f"pin {name} has shapes {describe(ours)} in the abstract and {describe(theirs)} in the reference")
        shapes += len(theirs)
    say(f"reference {path}: SIZE, {len(reference['pins'])} pin names and directions, {shapes} pin shapes compared")


def describe(shapes):
    return "; ".join(f"{layer} ({x0:g} {y0:g}) ({x1:g} {y1:g})" for layer, (x0, y0, x1, y1) in shapes) or "none"


def bank_size(flow_home):
    path = os.path.join(flow_home, "platforms", "asap7", "lef", f"{BANK}.lef")
    if not os.path.isfile(path):
        stop(f"no bank LEF {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(path).read(), re.M)
    if not size:
        stop(f"no SIZE in {path}")
    return float(size.group(1)), float(size.group(2))


def edge_of(shapes, die):
    """Name the die edge that every shape of a pin touches."""
    west, south, east, north = die
    edges = set()
    for _, (x0, y0, x1, y1) in shapes:
        touched = [name for name, hit in (("west", abs(x0 - west) < EPSILON), ("east", abs(x1 - east) < EPSILON),
                                          ("south", abs(y0 - south) < EPSILON), ("north", abs(y1 - north) < EPSILON))
                   if hit]
        edges.add(touched[0] if len(touched) == 1 else "none")
    return edges.pop() if len(edges) == 1 else "none"


def centre(shapes):
    x0 = min(box[0] for _, box in shapes)
    y0 = min(box[1] for _, box in shapes)
    x1 = max(box[2] for _, box in shapes)
    y1 = max(box[3] for _, box in shapes)
    return (x0 + x1) / 2, (y0 + y1) / 2


def main():
    parser = argparse.ArgumentParser(description="Check the abstract against the floorplan.")
    parser.add_argument("--lef", default="build/final/nador_l1d.lef")
    parser.add_argument("--def", dest="def_path", default="build/final/nador_l1d.def")
    parser.add_argument("--reference", help="abstract whose size, pins and pin shapes must be matched exactly")
    options = parser.parse_args()
    for path in (options.lef, options.def_path) + ((options.reference,) if options.reference else ()):
        if not os.path.isfile(path):
            stop(f"no {path}")
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set, so the bank RAMs' size is unknown")

    say(f"reading {options.lef}")
    macro = read_lef(options.lef)
    say(f"macro {macro['name']}, SIZE {macro['size'][0]:g} BY {macro['size'][1]:g}, {len(macro['pins'])} pins")

    # Compare with the reference abstract
    if options.reference:
        say(f"reading the reference {options.reference}")
        compare_reference(macro, read_lef(options.reference), options.reference)

    say(f"reading {options.def_path}")
    design = read_def(options.def_path)
    die = design["die"]
    west, south, east, north = die
    say(f"die ({west:g}, {south:g}) to ({east:g}, {north:g}), {len(design['pins'])} pins, "
        f"{len(design['banks'])} bank RAMs")

    # Compare the size with the die
    width, height = macro["size"]
    if abs(width - (east - west)) > EPSILON or abs(height - (north - south)) > EPSILON:
        fault(f"SIZE {width:g} BY {height:g} differs from the die's {east - west:g} by {north - south:g}")
    else:
        say("SIZE matches the die")

    # Compare the pins with the DEF
    if macro["name"] != "nador_l1d":
        fault(f"the macro is {macro['name']}, not nador_l1d")
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        fault(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        fault(f"pin {name} of the abstract is not in the DEF")
    for name, pin in sorted(macro["pins"].items()):
        if name in design["pins"] and pin.get("direction") != design["pins"][name]:
            fault(f"pin {name} is {pin.get('direction')} in the abstract and {design['pins'][name]} in the DEF")
        if not pin["shapes"]:
            fault(f"pin {name} has no shape")
        for layer, (x0, y0, x1, y1) in pin["shapes"]:
            if x0 < -EPSILON or y0 < -EPSILON or x1 > width + EPSILON or y1 > height + EPSILON:
                fault(f"pin {name} has a shape outside the SIZE box")
                break
    say("pin names and directions compared with the DEF")

    # Check the layers
    supplies = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    if {pin.get("use") for pin in supplies.values()} != {"POWER", "GROUND"}:
        fault("the abstract lacks a power or a ground pin")
    for name, pin in sorted(macro["pins"].items()):
        layers = {layer for layer, _ in pin["shapes"]}
        if name in supplies and layers != {SUPPLY_LAYER}:
            fault(f"supply pin {name} is on {', '.join(sorted(layers))}, not only {SUPPLY_LAYER}")
        if name not in supplies and not layers <= SIGNAL_LAYERS:
            fault(f"signal pin {name} is on {', '.join(sorted(layers - SIGNAL_LAYERS))}, above M7")
    say(f"layers checked: {len(supplies)} supply pins, {len(macro['pins']) - len(supplies)} signal pins")

    # Check the edges
    signals = {name: pin for name, pin in macro["pins"].items() if name not in supplies and pin["shapes"]}
    expected = {}
    for name in signals:
        if any(re.match(pattern, name) for _, pattern in CORE_GROUPS):
            expected[name] = "west"
        elif re.match(L2_PINS, name):
            expected[name] = "east"
        elif re.fullmatch(SOUTH_PINS, name):
            expected[name] = "south"
        else:
            fault(f"pin {name} belongs to no group of the floorplan")
    counts = {}
    for name, side in sorted(expected.items()):
        edge = edge_of(signals[name]["shapes"], die)
        counts[side] = counts.get(side, 0) + (edge == side)
        if edge != side:
            fault(f"pin {name} is on the {edge} edge, not {side}")
    say("edges checked: " + ", ".join(f"{count} pins on the {side} edge" for side, count in sorted(counts.items())))

    # Check the core bands from north to south
    # The bands are counted in the abstract's own frame, from its SIZE box,
    # because that box is what the level above places.
    members = [[name for name in signals if re.match(pattern, name)] for _, pattern in CORE_GROUPS]
    pitch = (height - 2 * CORE_MARGIN) / sum(len(names) for names in members)
    top = height - CORE_MARGIN
    for (label, _), names in zip(CORE_GROUPS, members):
        bottom = top - pitch * len(names)
        heights = [centre(signals[name]["shapes"])[1] for name in names]
        if not names:
            fault(f"the {label} group has no pins")
            continue
        for name, y in zip(names, heights):
            if not bottom - EPSILON <= y <= top + EPSILON:
                fault(f"{name} at y {y:.3f} is outside the {label} band {bottom:.3f} to {top:.3f}")
        say(f"{label}: {len(names)} pins at y {min(heights):.3f} to {max(heights):.3f}, band {bottom:.3f} to {top:.3f}")
        top = bottom

    # Check the L2 pins between the bank rows
    bank_width, bank_height = bank_size(os.environ["FLOW_HOME"])
    middle = (south + north) / 2
    south_row = [bank for bank in design["banks"] if bank[2] < middle]
    north_row = [bank for bank in design["banks"] if bank[2] >= middle]
    if len(south_row) != 8 or len(north_row) != 8:
        stop(f"expected eight banks in each row, found {len(south_row)} south and {len(north_row)} north")
    low = max(y for _, _, y in south_row) + bank_height
    high = min(y for _, _, y in north_row)
    l2_heights = [centre(signals[name]["shapes"])[1] for name in signals if re.match(L2_PINS, name)]
    for name in signals:
        if re.match(L2_PINS, name) and not low <= centre(signals[name]["shapes"])[1] <= high:
            fault(f"{name} lies beside a bank row, outside y {low:.3f} to {high:.3f}")
    say(f"L2: {len(l2_heights)} pins at y {min(l2_heights):.3f} to {max(l2_heights):.3f}, "
        f"between the bank rows at {low:.3f} and {high:.3f}")

    # Check the south pins in the odd row's pair channels
    banks = sorted(south_row, key=lambda bank: bank[1])
    for channel, names in CHANNELS.items():
        left = banks[2 * channel][1] + bank_width
        right = banks[2 * channel + 1][1]
        for name in names:
            if name not in signals:
                fault(f"channel {channel} pin {name} is missing")
            elif not left <= centre(signals[name]["shapes"])[0] <= right:
                fault(f"{name} at x {centre(signals[name]['shapes'])[0]:.3f} is outside channel {channel}, "
                      f"{left:.3f} to {right:.3f}")
        say(f"channel {channel}: {len(names)} pins checked in x {left:.3f} to {right:.3f}")

    if faults:
        stop(f"{len(faults)} faults in {options.lef}")
    matched = f", {options.def_path} and {options.reference}" if options.reference else f" and {options.def_path}"
    say(f"PASS: {options.lef} matches the floorplan{matched}")


if __name__ == "__main__":
    main()
