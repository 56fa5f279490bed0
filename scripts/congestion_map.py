"""Congestion map from global route guides."""

import os
import re
import subprocess
import sys

import numpy

guide_file, def_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
tech_lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
blocked_over_rams = {"M2", "M3", "M4"}
scale = 3


def say(text):
    print(f"congestion_map: {text}", flush=True)


# Read the track pitch of each layer
pitch = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if words[:1] == ["LAYER"]:
        layer = words[1]
    elif words[:1] == ["PITCH"] and layer in layers and layer not in pitch:
        pitch[layer] = float(words[1])
if set(pitch) != set(layers):
    sys.exit(f"congestion_map: no pitch for {sorted(set(layers) - set(pitch))} in {tech_lef}")

# Read the die and the RAMs from the DEF
text = open(def_file).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(v) for v in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()]
rams = []
for master, x, y, orient in re.findall(r"^\s*- \S+ (fake\w+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)", text, re.M):
    rams.append((master, int(x), int(y), orient))
sizes = {}
for master in {ram[0] for ram in rams}:
    lef = open(os.path.join(os.path.dirname(tech_lef), f"{master}.lef")).read()
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
    sizes[master] = (round(float(width) * units), round(float(height) * units))
say(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(rams)} RAMs")

# Sum the guides over the gcells
# A guide covers whole gcells on one layer, and each gcell it covers takes
# one track of that layer.
demand = None
cell = None
guides = 0
with open(guide_file) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 5 or words[4] not in layers:
            continue
        x1, y1, x2, y2 = (int(v) for v in words[:4])
        if cell is None:
            cell = min(x2 - x1, y2 - y1)
            columns = (die[2] + cell - 1) // cell
            rows = (die[3] + cell - 1) // cell
            demand = {name: numpy.zeros((rows, columns)) for name in layers}
            say(f"gcell {cell / units:.3f} um, {columns} x {rows} gcells")
        demand[words[4]][y1 // cell:(y2 + cell - 1) // cell, x1 // cell:(x2 + cell - 1) // cell] += 1
        guides += 1
if demand is None:
    sys.exit(f"congestion_map: no guides in {guide_file}")
say(f"{guides} guides read")

# Give each gcell its tracks
# The RAMs block M1 to M4; supply straps are not taken off.
tracks = {name: numpy.full((rows, columns), cell / units / pitch[name]) for name in layers}
for master, x, y, orient in rams:
    width, height = sizes[master]
    for name in blocked_over_rams:
        tracks[name][y // cell:(y + height) // cell, x // cell:(x + width) // cell] = 0
used = sum(demand.values())
available = sum(tracks.values())
share = numpy.divide(used, available, out=numpy.zeros_like(used), where=available > 0)
for name in layers:
    layer_share = numpy.divide(demand[name], tracks[name], out=numpy.zeros_like(used), where=tracks[name] > 0)
    say(f"{name}: {100 * demand[name].sum() / tracks[name].sum():5.1f}% of its tracks, "
        f"{100 * (layer_share > 1).mean():4.1f}% of gcells over them")
say(f"all layers: {100 * used.sum() / available.sum():.1f}%, {100 * (share > 0.8).mean():.1f}% of gcells above 80%, "
    f"{100 * (share > 1).mean():.1f}% above 100%")

# Colour the share, blue through green and yellow to red at 100%
stops = [(0.0, (20, 20, 90)), (0.3, (30, 140, 200)), (0.55, (40, 180, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
image = numpy.zeros((rows, columns, 3))
clipped = numpy.clip(share, 0, 1)
for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
    inside = (clipped >= low) & (clipped <= high)
    weight = (clipped[inside] - low) / (high - low)
    for channel in range(3):
        image[..., channel][inside] = low_colour[channel] + weight * (high_colour[channel] - low_colour[channel])

# Outline the RAMs in white
for master, x, y, orient in rams:
    width, height = sizes[master]
    left, right = x // cell, min((x + width) // cell, columns - 1)
    bottom, top = y // cell, min((y + height) // cell, rows - 1)
    image[bottom:top + 1, [left, right]] = 255
    image[[bottom, top], left:right + 1] = 255

# Write the picture, north up
pixels = numpy.repeat(numpy.repeat(image[::-1].astype(numpy.uint8), scale, axis=0), scale, axis=1)
ppm_file = os.path.splitext(png_file)[0] + ".ppm"
with open(ppm_file, "wb") as handle:
    handle.write(f"P6 {pixels.shape[1]} {pixels.shape[0]} 255\n".encode())
    handle.write(pixels.tobytes())
subprocess.run(["convert", ppm_file, png_file], check=True)
os.remove(ppm_file)
say(f"wrote {png_file}")
