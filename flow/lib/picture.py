import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lef_files = [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]
wire_layers = globals().get("wires", "").split()
marked = re.compile(globals().get("mark", "") or "$^")
window = [float(value) for value in globals().get("window", "").split()]

# READ
# Only the signal wires are read. The supply grid, pins and obstructions
# would cover the floorplan at this scale.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = cell_lefs + macro_lef_files
config.read_lef_with_def = False
for kind in ("special_routing", "via_geometry", "obstructions", "lef_pins", "pins", "blockages",
             "placement_blockages", "labels", "lef_labels", "regions"):
    setattr(config, f"produce_{kind}", False)
config.produce_cell_outlines = True
config.instance_property_name = 1
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
die = top.bbox_per_layer(outline).to_dtype(layout.dbu)
top.shapes(outline).clear()

# OVERLAY
# The reader gives cells no outline, so each standard cell gets a box of its
# LEF size. Fill, decap and tap cells get none, since they would cover every
# row of a routed layout.
sizes = {}
for path in config.lef_files[1:]:
    for name, width_um, height_um in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)",
                                                open(path).read(), re.M | re.S):
        sizes[name] = pya.DBox(0, 0, float(width_um), float(height_um))
macros = set()
for path in macro_lef_files:
    macros.update(re.findall(r"^MACRO\s+(\S+)", open(path).read(), re.M))

cell_layer = layout.layer(100, 0, "CELLS")
macro_layer = layout.layer(101, 0, "MACROS")
fence_layer = layout.layer(102, 0, "FENCES")
label_layer = layout.layer(103, 0, "LABELS")
die_layer = layout.layer(104, 0, "DIE")
mark_layer = layout.layer(105, 0, "MARKED")
top.shapes(die_layer).insert(die)

physical = re.compile(r"^(FILLER|DECAP|TAPCELL)")
for cell in layout.each_cell():
    if cell.name in sizes and cell.name not in macros and not physical.match(cell.name):
        cell.shapes(cell_layer).insert(sizes[cell.name])


def label(name, box):
    upright = box.height() > 2 * box.width()
    text = pya.DText(name, pya.DTrans(1 if upright else 0, False, box.center().x, box.center().y))
    text.size = min(die.width() / 40, 0.35 * min(box.width(), box.height()))
    text.halign = pya.HAlign.HAlignCenter
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)


# Instances whose names match the mark pattern, such as the cells of an
# ECO, are drawn in a colour of their own.
marked_count = 0
for inst in top.each_inst():
    if inst.cell.name in sizes and marked.search(str(inst.property(1))):
        top.shapes(mark_layer).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))
        marked_count += 1

for inst in top.each_inst():
    if inst.cell.name in macros:
        box = sizes[inst.cell.name].transformed(inst.dcplx_trans)
        top.shapes(macro_layer).insert(box)
        label(re.sub(r"^u_|\.u_mem$", "", str(inst.property(1))), box)

# Fences come from the DEF's REGIONS section, which keeps their names.
def_text = open(def_file).read()
dbu = 1.0 / float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", def_text, re.M | re.S)
for match in re.finditer(r"-\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         regions.group(1) if regions else ""):
    box = pya.DBox(*[int(value) * dbu for value in match.groups()[1:]])
    top.shapes(fence_layer).insert(box)
    if not macros:
        label(match.group(1), box)
layout.update()

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.clear_layers()


def show(name, color, hollow=False, width=1):
    infos = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if not infos:
        print(f"{def_file} has no layer {name}")
        sys.exit(1)
    info = infos[0]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


for index, name in enumerate(wire_layers):
    show(name, (0x9fb8d8, 0xb8d0a0)[index % 2])
show("CELLS", 0xb0b0b0)
show("FENCES", 0x1060e0, hollow=True, width=2)
show("MACROS", 0x202020, hollow=True, width=2)
show("DIE", 0x202020, hollow=True)
show("MARKED", 0xd02020)
show("LABELS", 0x202020)
view.max_hier_levels = 2

# A window (x0 y0 x1 y1, microns) shows part of the die.
region = pya.DBox(*window) if window else die
width = int(image_width)
height = int(round(width * region.height() / region.width()))
view.save_image_with_options(image_file, width, height, 0, 3, 0, region, False)
print(f"wrote {image_file}: {width} x {height} pixels, {len(macros)} macro kinds, {marked_count} marked cells, "
      f"wires on {' '.join(wire_layers) or 'no layer'}")
