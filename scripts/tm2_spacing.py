import os
import sys

import klayout.db as db


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        print(f"FAIL setting {name} is not given")
        sys.exit(1)
    return value


layout_file = setting("LAYOUT")
space = float(setting("TM2_SPACE_UM"))
width = float(setting("TM2_WIDE_UM"))
run = float(setting("TM2_RUN_UM"))
if not os.path.isfile(layout_file):
    print(f"FAIL missing layout {layout_file}")
    sys.exit(1)

# a GDS by layer number, a DEF by the technology LEF's layer name
layout = db.Layout()
if layout_file.endswith(".def"):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [setting("TECH_LEF")]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout.read(layout_file, options)
    index = layout.find_layer("TopMetal2")
else:
    layer, datatype = (int(part) for part in setting("TM2_LAYER").split("/"))
    layout.read(layout_file)
    index = layout.find_layer(layer, datatype)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL {layout_file} has {len(tops)} top cells")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
if index is None:
    print(f"FAIL {layout_file} has no TopMetal2 shapes")
    sys.exit(1)

metal = db.Region(top.begin_shapes_rec(index))
metal.merge()

# parts wider than the limit survive an opening by half of it
half = int(round(width / 2 / dbu))
wide = metal.sized(-half).sized(half)

# close pairs over the run length, kept where one side belongs to a wide part
close = metal.space_check(int(round(space / dbu)), False, db.Metrics.Projection, None, int(round(run / dbu)))
pairs = [pair for pair in close.each() if not db.Edges([pair.first, pair.second]).interacting(wide).is_empty()]
print(f"tm2-spacing {top.name}: {metal.count()} TopMetal2 shapes, {wide.count()} wider than {width} um, {close.count()} close pairs")
if pairs:
    for number, pair in enumerate(pairs):
        if number == 20:
            print(f"FAIL {len(pairs) - 20} more")
            break
        box = pair.bbox()
        print(f"FAIL {pair.distance() * dbu:.2f} um between TopMetal2 lines at ({box.left * dbu:.1f}, {box.bottom * dbu:.1f}) to ({box.right * dbu:.1f}, {box.top * dbu:.1f}), limit {space} um")
    print(f"tm2-spacing {top.name}: FAIL")
    sys.exit(1)
print(f"tm2-spacing {top.name}: PASS")
