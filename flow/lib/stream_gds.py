import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# TECHNOLOGY
# The platform's layer map and reader options are taken as they are. Its LEF
# paths count from the folder of the DEF, so they are replaced by absolute
# ones, without which the signal vias would be lost with a warning alone.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
config.read_lef_with_def = False

# Every LEF macro names its cell as FOREIGN, so each placed cell takes its
# layout from the kit's GDS files.
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A placed cell that no GDS file holds would be drawn from its LEF abstract.
drawn = set()
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in drawn)
if missing:
    print(f"cells without a layout: {' '.join(missing[:20])}")
    sys.exit(1)

top.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.each_child_cell()))} cell kinds, "
      f"layouts from {len(cell_layouts)} files")
