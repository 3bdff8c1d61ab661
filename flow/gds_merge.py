# GDS of a routed level
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
empty_allowed = re.compile(r"fakeram.*")

# layout of the DEF with the platform's layer map
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
layout = pya.Layout()
print(f"gds: reading {def_file}", flush=True)
layout.read(def_file, options)
top = layout.cell(design)

# empty every cell but the top and the vias, so that the drawn layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

# drawn layouts of the cells and blocks
for path in gds.split():
    print(f"gds: merging {path}", flush=True)
    layout.read(path)

# every cell that the top uses needs a layout, the SRAM models aside
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA") and not empty_allowed.fullmatch(cell.name):
        missing.append(cell.name)
if missing:
    print(f"gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# write the top and what it uses, without a date, so that the same layout gives the same file
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
result.write(out_file, save_options)
print(f"gds: wrote {out_file}")
