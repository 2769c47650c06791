import glob
import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
srams = ["fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128"]

# TECHNOLOGY
# As for the tile, with absolute LEF paths, to which the SRAMs' and the
# tile's abstracts are added so that the DEF's macros are known.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
    [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams] + \
    [os.path.abspath(os.path.join(tile_views, "dwc_tile.lef"))]
config.read_lef_with_def = False
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
config.macro_layout_files = cell_layouts
config.macro_resolution_mode = 0

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The tile and the SRAMs come in drawn from their abstracts. The tile takes
# its own routed layout instead. Its cells and vias are the same as the
# top's, so only the emptied tile cell is filled from its file and every
# other cell of that file is skipped.
tile = layout.cell("dwc_tile")
if tile is None:
    print("the DEF places no dwc_tile")
    sys.exit(1)
tile.clear()
tile.ghost_cell = True
tile_options = pya.LoadLayoutOptions()
tile_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(os.path.abspath(tile_gds), tile_options)
if tile.is_empty():
    print(f"{tile_gds} gave dwc_tile no shapes")
    sys.exit(1)

# The kit has no layout for the SRAMs, so their cells stay empty and are
# read as black boxes.
for sram in srams:
    cell = layout.cell(sram)
    if cell is not None:
        cell.clear()

# A placed cell that no GDS file holds would be drawn from its LEF abstract.
drawn = set(srams) | {"dwc_tile"}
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
      f"tile from {tile_gds}, SRAMs empty")
