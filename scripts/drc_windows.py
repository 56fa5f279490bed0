"""DRC window coverage

Lists the 10 um windows that each sign-off DRC draw checked, from the window
layouts that the draw leaves in its drc folder, and their union over the die.
Run with the Python that has the klayout module:

    $PYTHON_EXE scripts/drc_windows.py build/final/nador_l1d.def DRC_FOLDER...

With --cells PREFIX first, it also lists the windows that hold cells whose
names begin with PREFIX, such as an ECO's new cells, and which of them the
draws checked.

With --prior FILE first, the draws listed in an earlier output of this
script on the same layout count as well, for draws whose folders are gone;
their lines are copied into the new list under their own names.
"""
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0


def die_size(def_path):
    with open(def_path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"drc_windows: no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return (x0, y0, x1, y1), scale


def grid(die):
    """Columns and rows of windows of about 10 um over the die."""
    x0, y0, x1, y1 = die
    return math.ceil((x1 - x0) / WINDOW_UM), math.ceil((y1 - y0) / WINDOW_UM)


def window_of(x, y, die):
    """The window under a point, cutting the die into equal windows."""
    x0, y0, x1, y1 = die
    columns, rows = grid(die)
    return int((x - x0) // ((x1 - x0) / columns)), int((y - y0) // ((y1 - y0) / rows))


def routing_layers():
    """GDS layer numbers of V1 to V8 and M2 to M9, from the platform's layer list."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    with open(path) as handle:
        names = re.findall(r"<name>\s*(\d+)\s*/\s*0\s+(\w+) drawing</name>", handle.read())
    layers = {int(number) for number, name in names if re.fullmatch(r"M[2-9]|V[1-8]", name)}
    if len(layers) != 16:
        sys.exit(f"drc_windows: found {len(layers)} of the 16 routing layers in {path}")
    return layers


def cells_by_window(def_path, die, scale, keep=None):
    """Count the cells whose origin lies in each window: the logic cells, fill
    and taps left out, or those whose name and master keep accepts."""
    if keep is None:
        keep = lambda name, master: not re.match(r"(FILLER|DECAP|TAPCELL)", master)
    counts = {}
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match or not keep(match.group(1), match.group(2)):
                continue
            window = window_of(int(match.group(3)) / scale, int(match.group(4)) / scale, die)
            counts[window] = counts.get(window, 0) + 1
    return counts


def draw_windows(folder, die):
    columns, rows = grid(die)
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_windows: no window layouts in {folder}")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            sys.exit(f"drc_windows: {path} has no top cell")

        # Take the clip from the routing layers
        # The device layers keep whole cells and M1 keeps whole rails. A
        # routing layer that spans more than a window and its margins was
        # not clipped (straps), and the median keeps out a layer with only a
        # few shapes inside the clip, as over a RAM.
        boxes = [top.dbbox_per_layer(index) for index in layout.layer_indexes()
                 if layout.get_info(index).layer in ROUTING_LAYERS and layout.get_info(index).datatype == 0]
        boxes = [box for box in boxes if not box.empty() and box.width() <= 1.15 * WINDOW_UM and box.height() <= 1.15 * WINDOW_UM]
        if not boxes:
            sys.exit(f"drc_windows: {path} has no clipped layer")
        left = statistics.median(box.left for box in boxes)
        right = statistics.median(box.right for box in boxes)
        bottom = statistics.median(box.bottom for box in boxes)
        top_edge = statistics.median(box.top for box in boxes)
        if right - left > 1.15 * WINDOW_UM or top_edge - bottom > 1.15 * WINDOW_UM:
            sys.exit(f"drc_windows: {path} spans {right - left:.1f} x {top_edge - bottom:.1f} um")

        # Take the window under the clip's centre
        centre = ((left + right) / 2, (bottom + top_edge) / 2)
        column, row = window_of(*centre, die)
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"drc_windows: {path} lies off the die, centred at {centre[0]:.2f}, {centre[1]:.2f}")
        found.add((column, row))
    if len(found) != len(files):
        sys.exit(f"drc_windows: {folder} has {len(files)} layouts for {len(found)} windows")
    return found


ROUTING_LAYERS = set()


def prior_draws(path, die):
    """The draws of an earlier output of this script, by their names."""
    columns, rows = grid(die)
    draws = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            draw = re.fullmatch(r"drc_windows: (.+): (\d+) windows: ([\d, ]+)", line)
            summary = re.fullmatch(r"drc_windows: \d+ of (\d+) windows checked in \d+ draws, \d+ unchecked", line)
            if draw:
                found = set()
                for pair in draw.group(3).split():
                    column, row = (int(value) for value in pair.split(","))
                    if not (0 <= column < columns and 0 <= row < rows):
                        sys.exit(f"drc_windows: {path}:{number}: window {pair} lies off the die")
                    found.add((column, row))
                if len(found) != int(draw.group(2)):
                    sys.exit(f"drc_windows: {path}:{number}: {draw.group(2)} windows stated, {len(found)} listed")
                draws.append((draw.group(1), found))
            elif summary:
                if int(summary.group(1)) != columns * rows:
                    sys.exit(f"drc_windows: {path}:{number}: a die of {summary.group(1)} windows, not {columns * rows}")
            elif not re.match(r"drc_windows: (unchecked |\d+ of the unchecked|checked windows hold)", line):
                sys.exit(f"drc_windows: {path}:{number}: line not understood")
    if not draws:
        sys.exit(f"drc_windows: no draws in {path}")
    return draws


def main():
    ROUTING_LAYERS.update(routing_layers())
    prefix = None
    prior = None
    while sys.argv[1:2] in (["--cells"], ["--prior"]) and len(sys.argv) > 2:
        if sys.argv[1] == "--cells":
            prefix = sys.argv[2]
        else:
            prior = sys.argv[2]
        del sys.argv[1:3]
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die, scale = die_size(sys.argv[1])
    columns, rows = grid(die)
    draws = prior_draws(prior, die) if prior else []
    draws += [(folder, draw_windows(folder, die)) for folder in sys.argv[2:]]
    union = set()
    for name, found in draws:
        union |= found
        names = " ".join(f"{column},{row}" for column, row in sorted(found))
        print(f"drc_windows: {name}: {len(found)} windows: {names}")
    total = columns * rows
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in union]
    print(f"drc_windows: {len(union)} of {total} windows checked in {len(draws)} draws, {len(missing)} unchecked")
    if missing:
        counts = cells_by_window(sys.argv[1], die, scale)
        unchecked = [counts.get(window, 0) for window in missing]
        checked = [counts.get(window, 0) for window in union]
        print("drc_windows: unchecked " + " ".join(f"{column},{row}" for column, row in missing))
        print(f"drc_windows: {unchecked.count(0)} of the unchecked windows hold no logic cell, "
              f"the others {sum(unchecked)} cells in all")
        print(f"drc_windows: checked windows hold {min(checked)} to {max(checked)} logic cells, "
              f"unchecked ones {min(unchecked)} to {max(unchecked)}")
    if prefix is not None:
        named = cells_by_window(sys.argv[1], die, scale, lambda name, master: name.startswith(prefix))
        if not named:
            sys.exit(f"drc_windows: no cell of {sys.argv[1]} begins with {prefix}")
        checked = sorted(window for window in named if window in union)
        unchecked = sorted(window for window in named if window not in union)
        print(f"drc_windows: {sum(named.values())} {prefix}* cells lie in {len(named)} windows, "
              f"{len(checked)} of them checked, holding {sum(named[window] for window in checked)} of those cells")
        print("drc_windows: unchecked " + prefix + "* windows: "
              + (" ".join(f"{column},{row}" for column, row in unchecked) or "none"))


if __name__ == "__main__":
    main()
