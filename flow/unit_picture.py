"""Picture of the units, RAMs and pin groups."""

import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

def_file, png_file = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_files = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
lef_files += [os.path.join(lef_dir, f"{ram}.lef") for ram in ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]

# Units, in legend order
units = [
    ("u_port", "request ports", "#1f77b4"),
    ("u_issue", "issue", "#ff7f0e"),
    ("u_tag_lookup", "tag lookup", "#2ca02c"),
    ("u_tag_writer", "tag writer", "#d62728"),
    ("u_row_", "bank rows", "#9467bd"),
    ("u_miss_table", "miss table", "#8c564b"),
    ("u_fill", "fill", "#e377c2"),
    ("u_evict", "evict", "#bcbd22"),
    ("u_response", "response", "#17becf"),
    ("u_config", "config", "#393b79"),
    ("u_plru", "PLRU", "#f2c300"),
    ("eco1_", "ECO 1 bus gates", "#7fff00"),
]
support_label, support_colour = "clock, hold and repair cells", "#b4b4b4"
support_names = re.compile(r"^(clkbuf_|clockgate|hold|rebuffer|net\d|input\d|port_buffer|output\d|load_slew|ram_clock_buffer_|split|wire\d|max_length|reset_unit|rst_q|link_up)")
physical_names = re.compile(r"^(FILLER|PHY_|TAP_)")
unnamed = re.compile(r"^_\d+_$")

# Pin groups, in legend order
pin_groups = [
    ("core_req0_", "port 0 request", "#000080", "req 0"),
    ("core_rsp0_", "port 0 response", "#009090", "rsp 0"),
    ("core_rsp1_", "port 1 response", "#a00000", "rsp 1"),
    ("core_req1_", "port 1 request", "#d000d0", "req 1"),
    ("l2_", "L2 channels", "#004d00", "L2"),
    ("", "clock, reset, scan", "#000000", ""),
]

# Short RAM names
def ram_label(name):
    bank = re.match(r"u_row_(even|odd)\.u_bank_w(\d)\.", name)
    if bank:
        return f"bank {bank.group(1)[0]}{bank.group(2)}"
    tag = re.match(r"u_tag_lookup(\d)\.", name)
    if tag:
        return f"tags {tag.group(1)}"
    if name.startswith("u_evict."):
        return "evict"
    return name

# Read cell sizes and pin directions
sizes = {}
outputs = defaultdict(set)
clocked = set()
for path in lef_files:
    print(f"unit_picture: reading {path}", flush=True)
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro:
            pin = words[1]
            if pin in ("CLK", "clk"):
                clocked.add(macro)
        elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
            outputs[macro].add(pin)
        elif words[0] == "END" and len(words) > 1 and words[1] == macro:
            macro = pin = None

# Read the DEF
print(f"unit_picture: reading {def_file}", flush=True)
components = {}
pins = {}
nets = []
section = None
pin_name = None
net = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "DIEAREA":
        die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
    elif words[0] == "UNITS":
        dbu = int(words[3])
    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        section = words[0]
    elif words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
    elif section == "COMPONENTS" and words[0] == "-":
        placed = line.split("+ PLACED") if "+ PLACED" in line else line.split("+ FIXED")
        if len(placed) < 2:
            sys.exit(f"unit_picture: unplaced component {words[1]}")
        position = placed[1].split()
        components[words[1]] = (words[2], int(position[1]), int(position[2]), position[4])
    elif section == "PINS":
        if words[0] == "-":
            pin_name = words[1]
            pins[pin_name] = {}
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            pins[pin_name]["at"] = (int(words[at + 2]), int(words[at + 3]))
    elif section == "NETS":
        if words[0] == "-":
            net = []
            nets.append(net)
        if net is not None:
            text = line.split("+", 1)
            net += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text[0])
            if len(text) > 1 or ";" in line:
                net = None
print(f"unit_picture: {len(components)} components, {len(pins)} pins, {len(nets)} nets", flush=True)

# Sort the components
# Only registers, RAMs and tie cells keep their unit's name in the flat
# netlist, so the rest of the logic is given a unit further down.
unit_of = {}
support = set()
rams = []
logic = []
for name, (master, x, y, orient) in components.items():
    if master not in sizes:
        sys.exit(f"unit_picture: no LEF size for {master} of {name}")
    if physical_names.match(name) or re.match(r"^(FILLER|DECAP|TAPCELL)", master):
        continue
    if master.startswith(("fakeram", "fakeregfile")):
        rams.append(name)
        continue
    if master.startswith("ICG") or support_names.match(name):
        support.add(name)
    elif not unnamed.match(name):
        for index, (prefix, _, _) in enumerate(units):
            if name.startswith(prefix):
                unit_of[name] = index
                break
        else:
            sys.exit(f"unit_picture: no group for component {name} ({master})")
    logic.append(name)
for name in rams:
    for index, (prefix, _, _) in enumerate(units):
        if name.startswith(prefix):
            unit_of[name] = index
print(f"unit_picture: {len(rams)} RAMs, {len(unit_of) - len(rams)} named unit cells, "
      f"{len(support)} clock, reset and repair cells, {sum(1 for n in logic if unnamed.match(n))} unnamed cells", flush=True)
if len(rams) != 19:
    sys.exit(f"unit_picture: expected 19 RAMs, found {len(rams)}")

# Connect drivers and loads
# Clock, scan-enable and scan-in pins are left out, so that the clock tree and
# the scan chains join no units.
skipped_pins = {"CLK", "clk", "SE", "SI"}
drivers_of = defaultdict(set)
loads_of = defaultdict(set)
for connections in nets:
    driver = [inst for inst, pin in connections if inst != "PIN" and inst in components and pin in outputs[components[inst][0]]]
    loads = [inst for inst, pin in connections
             if inst != "PIN" and inst in components and pin not in outputs[components[inst][0]] and pin not in skipped_pins]
    for source in driver:
        for load in loads:
            drivers_of[load].add(source)
            loads_of[source].add(load)

# Give each unnamed cell a unit
# A cell takes the unit of the nearest registers and RAMs that it feeds, by
# majority, and failing that the unit of the nearest ones that feed it.
def sequential(name):
    return components[name][0] in clocked

def spread(neighbours):
    inferred = dict(unit_of)
    frontier = list(inferred)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in inferred and not sequential(other):
                    votes[other][inferred[name]] += 1
        frontier = []
        for other, count in votes.items():
            inferred[other] = count.most_common(1)[0][0]
            frontier.append(other)
    return inferred

backward = spread(drivers_of)
forward = spread(loads_of)
inferred = dict(forward)
inferred.update(backward)
missing = [name for name in logic if name not in inferred and name not in support]
plain = [name for name in logic if unnamed.match(name)]
print(f"unit_picture: of the unnamed cells, {sum(1 for n in plain if n in backward)} placed by their loads, "
      f"{sum(1 for n in plain if n in forward and n not in backward)} by their drivers, {len(missing)} left grey", flush=True)
members = Counter(inferred[name] for name in logic if name in inferred and name not in support)
for index, (_, label, _) in enumerate(units):
    print(f"unit_picture:   {label:<14} {members[index]:6d} cells", flush=True)
present = [unit for index, unit in enumerate(units) if members[index]]

# Scale the die to the picture
# The west margin holds the core port labels and the south margin the clock
# and scan labels.
pixels_per_um = 3.55
west_margin, east_margin, north_margin, south_margin = 56, 34, 12, 34
die_width = (die[2] - die[0]) / dbu
die_height = (die[3] - die[1]) / dbu
die_left, die_top = west_margin, north_margin
die_right = die_left + round(die_width * pixels_per_um)
die_bottom = die_top + round(die_height * pixels_per_um)
width = die_right + east_margin
raster_height = die_bottom + south_margin

def to_pixel(x, y):
    return (west_margin + (x - die[0]) / dbu * pixels_per_um, die_bottom - (y - die[1]) / dbu * pixels_per_um)

def box_of(name):
    master, x, y, orient = components[name]
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + round(w * dbu), y + round(h * dbu)

# Add up the cell area of each unit in every pixel
groups = len(units) + 1
area = [[0.0] * (width * raster_height) for _ in range(groups)]
for name in logic:
    group = len(units) if name in support or name not in inferred else inferred[name]
    x0, y0, x1, y1 = box_of(name)
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    for row in range(int(top), int(bottom) + 1):
        cover_y = min(bottom, row + 1) - max(top, row)
        if cover_y <= 0:
            continue
        for column in range(int(left), int(right) + 1):
            cover_x = min(right, column + 1) - max(left, column)
            if cover_x > 0:
                area[group][row * width + column] += cover_x * cover_y

# Sum each unit's area over 3 x 3 pixels
# Single cells are smaller than a pixel, so the sum turns the scatter into
# areas that still read at a reduced size.
def box_sum(values):
    across = [0.0] * len(values)
    for row in range(raster_height):
        base = row * width
        for column in range(width):
            across[base + column] = sum(values[base + max(0, column - 1):base + min(width, column + 2)])
    result = [0.0] * len(values)
    for index in range(len(values)):
        result[index] = across[index] + (across[index - width] if index >= width else 0.0) + \
            (across[index + width] if index + width < len(values) else 0.0)
    return result

area = [box_sum(values) for values in area]

# Paint each pixel in its leading unit
# Pixels where cells cover less than a quarter of the area stay white.
def rgb(colour):
    return bytes(int(colour[i:i + 2], 16) for i in (1, 3, 5))

colours = [rgb(colour) for _, _, colour in units] + [rgb(support_colour)]
white = rgb("#ffffff")
pixels = bytearray()
for index in range(width * raster_height):
    shares = [values[index] for values in area]
    best = max(range(groups), key=shares.__getitem__)
    pixels += colours[best] if sum(shares) > 0.25 * 9 else white
base_file = os.path.splitext(png_file)[0] + "_cells.ppm"
with open(base_file, "wb") as handle:
    handle.write(f"P6 {width} {raster_height} 255\n".encode() + pixels)

# Draw the RAMs with their names
draw = ["font 'DejaVu-Sans'", "stroke-antialias 0"]
for name in sorted(rams):
    x0, y0, x1, y1 = box_of(name)
    left, top = to_pixel(x0, y1)
    right, bottom = to_pixel(x1, y0)
    draw.append(f"stroke '#303030' stroke-width 1 fill '#e4e8ee' rectangle {left:.1f},{top:.1f} {right - 1:.1f},{bottom - 1:.1f}")
    label = ram_label(name)
    turn = 0 if right - left > 0.62 * 12 * len(label) + 4 else -90
    draw.append(f"push graphic-context translate {(left + right) / 2:.1f},{(top + bottom) / 2:.1f} rotate {turn} "
                f"stroke none fill '#202020' font-size 12 text-anchor middle text 0,4 '{label}' pop graphic-context")

# Draw the pins as marks outside the die
places = defaultdict(list)
for name, shape in pins.items():
    if name in ("VDD", "VSS"):
        continue
    if "at" not in shape:
        sys.exit(f"unit_picture: pin {name} is not placed")
    group = next(i for i, (prefix, _, _, _) in enumerate(pin_groups) if name.startswith(prefix))
    x, y = to_pixel(*shape["at"])
    if abs(x - die_left) < 3:
        box = (x - 12, y - 1, x - 2, y + 1)
    elif abs(x - die_right) < 3:
        box = (x + 2, y - 1, x + 12, y + 1)
    elif abs(y - die_bottom) < 3:
        box = (x - 1, y + 2, x + 1, y + 12)
    else:
        box = (x - 1, y - 12, x + 1, y - 2)
    places[group].append((x, y, name))
    draw.append(f"stroke none fill '{pin_groups[group][2]}' rectangle {box[0]:.1f},{box[1]:.1f} {box[2]:.1f},{box[3]:.1f}")
print("unit_picture: pins " + ", ".join(f"{pin_groups[g][1]} {len(places[g])}" for g in range(len(pin_groups))), flush=True)
if not all(places[group] for group in range(len(pin_groups))):
    sys.exit("unit_picture: a pin group has no pins")

# Name the pin groups beside their marks
# West and east labels stand at the middle pin of the group. South pins are
# named in each pair channel through which they enter.
for group, (_, _, colour, short) in enumerate(pin_groups):
    spots = sorted(places[group], key=lambda spot: (spot[1], spot[0]))
    middle = spots[len(spots) // 2]
    text = f"stroke none fill '{colour}' font-size 12"
    if abs(middle[0] - die_left) < 3:
        draw.append(f"{text} text-anchor end text {die_left - 15:.1f},{middle[1] + 4:.1f} '{short}'")
    elif abs(middle[0] - die_right) < 3:
        draw.append(f"{text} text-anchor start text {die_right + 15:.1f},{middle[1] + 4:.1f} '{short}'")
    else:
        spots = sorted(places[group])
        cluster = [spots[0]]
        for spot in spots[1:] + [None]:
            if spot and spot[0] - cluster[-1][0] < 20 * pixels_per_um:
                cluster.append(spot)
                continue
            names = " ".join(name for _, _, name in cluster)
            middle_x = (cluster[0][0] + cluster[-1][0]) / 2
            draw.append(f"{text} text-anchor middle text {middle_x:.1f},{die_bottom + 27:.1f} "
                        f"'{'clk, rst' if 'clk' in names.split() else 'scan'}'")
            cluster = [spot]

# Draw the die outline
draw.append(f"stroke '#000000' stroke-width 1 fill none rectangle {die_left},{die_top} {die_right},{die_bottom}")

# Draw the legend under the die
columns = 4
column_width = (width - 2 * 16) / columns
line_height = 19

def legend(title, items, y):
    draw.append(f"stroke none fill '#000000' font-size 13 text-anchor start text 16,{y + 13} '{title}'")
    y += line_height
    for index, (label, colour) in enumerate(items):
        x = 16 + (index % columns) * column_width
        row_y = y + (index // columns) * line_height
        draw.append(f"stroke none fill '{colour}' rectangle {x:.1f},{row_y + 2} {x + 14:.1f},{row_y + 14}")
        draw.append(f"stroke none fill '#000000' font-size 12 text-anchor start text {x + 20:.1f},{row_y + 13} '{label}'")
    return y + ((len(items) + columns - 1) // columns) * line_height + 6

y = legend("Standard cells", [(label, colour) for _, label, colour in present] + [(support_label, support_colour)], raster_height + 4)
y = legend("Pins", [(label, colour) for _, label, colour, _ in pin_groups], y)
height = y + 2

# Render on a fixed palette
# Quantizing to a free palette of 32 colours merged the darker pin colours
# with the text's edge shades, so the picture is mapped to its own colours.
palette = [colour for _, _, colour in units] + [support_colour] + [colour for _, _, colour, _ in pin_groups]
palette += ["#ffffff", "#000000", "#303030", "#707070", "#d0d0d0", "#e4e8ee"]
palette_file = os.path.splitext(png_file)[0] + "_palette.ppm"
with open(palette_file, "wb") as handle:
    handle.write(f"P6 {len(palette)} 1 255\n".encode() + b"".join(rgb(colour) for colour in palette))
overlay_file = os.path.splitext(png_file)[0] + "_overlay.mvg"
with open(overlay_file, "w") as handle:
    handle.write(f"viewbox 0 0 {width} {height}\n" + "\n".join(draw) + "\n")
print(f"unit_picture: writing {png_file}, {width} x {height} pixels", flush=True)
subprocess.run(["convert", "-limit", "thread", "2", base_file, "-background", "white", "-extent", f"{width}x{height}",
                "(", "-background", "none", f"MVG:{overlay_file}", ")", "-composite",
                "-dither", "None", "-remap", palette_file, "-strip", f"PNG8:{png_file}"], check=True)
os.remove(base_file)
os.remove(overlay_file)
os.remove(palette_file)
print(f"unit_picture: wrote {png_file}, {os.path.getsize(png_file)} bytes", flush=True)
