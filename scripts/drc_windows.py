"""DRC window coverage

Lists the 10 um windows that each sign-off DRC draw checked, from the window
layouts that the draw leaves in its drc folder, and their union over the die.
Run with the Python that has the klayout module:

    $PYTHON_EXE scripts/drc_windows.py build/final/nador_l1d.def DRC_FOLDER...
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
    return x0, y0, x1, y1


def routing_layers():
    """GDS layer numbers of V1 to V8 and M2 to M9, from the platform's layer list."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyp")
    with open(path) as handle:
        names = re.findall(r"<name>\s*(\d+)\s*/\s*0\s+(\w+) drawing</name>", handle.read())
    layers = {int(number) for number, name in names if re.fullmatch(r"M[2-9]|V[1-8]", name)}
    if len(layers) != 16:
        sys.exit(f"drc_windows: found {len(layers)} of the 16 routing layers in {path}")
    return layers


def cells_by_window(def_path, die, columns, rows):
    """Count the logic cells whose origin lies in each window, fill and taps left out."""
    x0, y0, x1, y1 = die
    counts = {}
    scale = None
    with open(def_path) as handle:
        for line in handle:
            if scale is None:
                units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match or re.match(r"(FILLER|DECAP|TAPCELL)", match.group(2)):
                continue
            x = int(match.group(3)) / scale
            y = int(match.group(4)) / scale
            window = (int((x - x0) // ((x1 - x0) / columns)), int((y - y0) // ((y1 - y0) / rows)))
            counts[window] = counts.get(window, 0) + 1
    return counts


def draw_windows(folder, die):
    x0, y0, x1, y1 = die
    columns = math.ceil((x1 - x0) / WINDOW_UM)
    rows = math.ceil((y1 - y0) / WINDOW_UM)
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
        # The die is cut into equal windows of about 10 um.
        column = int(((left + right) / 2 - x0) // ((x1 - x0) / columns))
        row = int(((bottom + top_edge) / 2 - y0) // ((y1 - y0) / rows))
        if not (0 <= column < columns and 0 <= row < rows):
            sys.exit(f"drc_windows: {path} lies off the die at {box}")
        found.add((column, row))
    if len(found) != len(files):
        sys.exit(f"drc_windows: {folder} has {len(files)} layouts for {len(found)} windows")
    return found, columns, rows


ROUTING_LAYERS = set()


def main():
    ROUTING_LAYERS.update(routing_layers())
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    die = die_size(sys.argv[1])
    union = set()
    columns = rows = 0
    for folder in sys.argv[2:]:
        found, columns, rows = draw_windows(folder, die)
        union |= found
        names = " ".join(f"{column},{row}" for column, row in sorted(found))
        print(f"drc_windows: {folder}: {len(found)} windows: {names}")
    total = columns * rows
    missing = [(column, row) for column in range(columns) for row in range(rows) if (column, row) not in union]
    print(f"drc_windows: {len(union)} of {total} windows checked in {len(sys.argv) - 2} draws, {len(missing)} unchecked")
    if missing:
        counts = cells_by_window(sys.argv[1], die, columns, rows)
        empty = [window for window in missing if counts.get(window, 0) == 0]
        print("drc_windows: unchecked " + " ".join(f"{column},{row}" for column, row in missing))
        print(f"drc_windows: {len(empty)} of the unchecked windows hold no logic cell, "
              f"the others {sum(counts.get(window, 0) for window in missing)} cells in all")
        checked = [counts.get(window, 0) for window in union]
        print(f"drc_windows: checked windows hold {min(checked)} to {max(checked)} logic cells, "
              f"unchecked ones {min(counts.get(window, 0) for window in missing)} to "
              f"{max(counts.get(window, 0) for window in missing)}")


if __name__ == "__main__":
    main()
