import os
import sys

import klayout.db as db

level, build = sys.argv[1], sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

lefs = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
layouts = [f"{platform}/gds/sg13g2_stdcell.gds"]
srams = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
for name in srams:
    lefs.append(f"{platform}/lef/{name}.lef")
    layouts.append(f"{platform}/gds/{name}.gds")
if level == "maduraite_fe":
    # the reader takes relative names from the folder of the DEF
    slice_build = os.path.abspath(os.path.join(os.path.dirname(build), "fe_slice"))
    lefs.append(f"{slice_build}/fe_slice.lef")
    layouts.append(f"{slice_build}/fe_slice.gds")

# cells and macros come from their own layouts, the wiring from the DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = f"{platform}/sg13g2.map"
config.macro_resolution_mode = 2
config.macro_layout_files = layouts
config.read_lef_with_def = False

layout = db.Layout()
layout.read(f"{build}/final.def", options)

# one cell for each SRAM
# The slice's layout brings its own copy of each SRAM, which the reader keeps beside the kit's under a
# suffixed name (RM_..._bist$1). Sign-off knows the kit's macros by name and checks only their pins and
# the spacing to them, so a renamed copy is checked inside and shows the kit's own off-grid pins.
for name in srams:
    kit = layout.cell(name)
    if kit is None:
        continue
    copies = [cell for cell in layout.each_cell() if cell.name.startswith(f"{name}$")]
    for copy in copies:
        for parent_index in list(copy.each_parent_cell()):
            parent = layout.cell(parent_index)
            for inst in [inst for inst in parent.each_inst() if inst.cell_index == copy.cell_index()]:
                inst.cell_index = kit.cell_index()
        if copy.parent_cells() > 0:
            sys.exit(f"gds: {copy.name} is still placed")
        layout.prune_cell(copy.cell_index(), -1)

# no cell may stay an empty abstract
top = layout.top_cell()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit(f"gds: cells without layout: {', '.join(sorted(empty)[:10])}")

top.name = level
# without time stamps, so that the same layout gives the same bytes and a rebuild keeps the levels' links
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(f"{build}/{level}.gds", options)
print(f"gds: {build}/{level}.gds, top cell {top.name}")
