import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
macro_lef_files = [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]
blocks = dict(item.split(":", 1) for item in globals().get("block_gds", "").split())

# TECHNOLOGY
# The platform's layer map and reader options are taken as they are. Its LEF
# paths count from the folder of the DEF, so they are replaced by absolute
# ones, without which the signal vias would be lost with a warning alone.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    macro_lef_files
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

# A hardened block comes in drawn from its abstract and takes its own routed
# layout instead. Its cells and vias are the same as the top's, so only the
# emptied block cell is filled from its file and every other cell of that
# file is skipped.
for name, path in blocks.items():
    block = layout.cell(name)
    if block is None:
        print(f"the DEF places no {name}")
        sys.exit(1)
    block.clear()
    block.ghost_cell = True
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(os.path.abspath(path), block_options)
    if block.is_empty():
        print(f"{path} gave {name} no shapes")
        sys.exit(1)

# The kit has no layout for the SRAMs, so every other macro stays an empty
# cell and is read as a black box.
black_boxes = set()
for path in macro_lef_files:
    with open(path) as lef:
        black_boxes.update(line.split()[1] for line in lef if line.startswith("MACRO "))
black_boxes -= set(blocks)
for name in black_boxes:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()

# A placed cell that no GDS file holds would be drawn from its LEF abstract.
drawn = black_boxes | set(blocks)
for path in cell_layouts:
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())
missing = sorted(layout.cell(index).name for index in top.each_child_cell()
                 if not layout.cell(index).name.startswith("VIA_") and layout.cell(index).name not in drawn)
if missing:
    print(f"cells without a layout: {' '.join(missing[:20])}")
    sys.exit(1)
orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
if orphans:
    print(f"cells outside the top cell: {' '.join(orphans[:20])}")
    sys.exit(1)

top.write(gds_file)
print(f"wrote {gds_file}: top cell {top.name}, {len(list(top.each_child_cell()))} cell kinds, "
      f"layouts from {len(cell_layouts)} files, blocks {' '.join(blocks) or 'none'}, "
      f"black boxes {' '.join(sorted(black_boxes)) or 'none'}")
