#!/usr/bin/env python3
import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
layout_dir = os.environ.get("MEQ_LAYOUT_DIR", "build/layout")
top_name = "meq"
black_boxes = re.compile(r"^fakeram")

# LEF AND DEF
# The platform's technology file gives the layer map. Its LEF path counts from
# the DEF's folder, so the LEF files are named here in full, or the vias of
# the DEF would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_dir = os.path.join(platform, "lef")
config.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram7_256x32.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
]

# CELL LAYOUTS
# Each standard cell takes its drawn layout from the kit. The SRAM macros have
# none and stay as empty cells.
cell_layouts = []
for vt in ("L", "SL"):
    library = db.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))
    cell_layouts.append(library)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.join(layout_dir, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in the DEF")

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and black_boxes.match(cell.name):
        cell.clear()

# CHECKS
errors = 0
used = set(top.called_cells())
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() and not black_boxes.match(cell.name):
        print(f"empty cell {cell.name}")
        errors += 1
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())
if len(layout.top_cells()) != 1:
    print("more than one top cell")
    errors += 1

layout.write(os.path.join(layout_dir, "final.gds"))
print(f"final.gds: {len(used)} cells under {top_name}, {errors} errors")
sys.exit(1 if errors else 0)
