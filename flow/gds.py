"""Stream the routed DEF to GDS with the kit's cell layouts."""

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file, gds_file = sys.argv[1], sys.argv[2]
design = "nador_l1d"
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64"]

# The RAMs have no layout in the kit and stay empty, as black boxes.
empty_allowed = re.compile(r"^(fakeram|fakeregfile)")

# Read the DEF with the kit's layer map
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")
] + [os.path.join(lef_dir, f"{macro}.lef") for macro in macros]
layout = db.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} has no cell {design}")

# Empty the cells that the LEF abstracts filled
# The kit's GDS then supplies their layouts. Vias stay as the DEF made them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# Merge the standard cell layouts
for vt in ("L", "SL", "R"):
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds")
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# Stop on a used cell without layout
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(sorted(missing)[:5])}")

# Write the design's own tree alone
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

# Leave the time stamps out, so that a rebuild gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(gds_file, save_options)
print(f"gds: wrote {gds_file} with {len(list(result.each_cell()))} cells", flush=True)
