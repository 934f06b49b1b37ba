# GDS of the final layout, with the platform's layer map
#   python3 flow/stream_gds.py FINAL.def FINAL.gds
import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given whole, since the technology file counts its own from
# the DEF's folder and the vias would be lost without a word.
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = [
    os.path.join(lef_dir, name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x64.lef",
        "fakeram7_256x32.lef",
    )
]

# Cells come in empty from the DEF and are filled from the library GDS.
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
design = layout.top_cell()
gds_dir = os.path.join(platform, "gds")
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(gds_dir, name))

# Library cells that the design doesn't use
for cell in layout.top_cells():
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# The SRAMs have no layout in the kit and stay black boxes. Any other empty
# cell is an error.
empty = set()
for index in design.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not re.match(r"fakeram", cell.name):
            empty.add(cell.name)
if empty:
    sys.exit(f"cells without layout: {sorted(empty)[:10]}")

# No time stamps, so the same layout streams to the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_file, save_options)
print(f"wrote {gds_file}: top cell {design.name}, {layout.cells()} cells")
