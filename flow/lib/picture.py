import glob
import hashlib
import math
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
cell_lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
    sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
macro_lef_files = [os.path.abspath(path) for path in globals().get("macro_lefs", "").split()]
wire_layers = globals().get("wires", "").split()
window = [float(value) for value in globals().get("window", "").split()]


def fail(message):
    print(f"picture: {message}")
    sys.exit(1)


# OPTIONS
# The groups option holds entries LABEL=COLOUR=PATTERN separated by ";". The
# pattern is a regular expression on instance names, and an empty colour
# takes the next one of the palette. A later group is drawn over an earlier
# one, and the mark option is a red group of its own after them.
palette = [0x3a78d8, 0x20a040, 0xf0a040, 0x8040c0, 0x00a0a0]
cell_groups = []
for entry in globals().get("groups", "").split(";"):
    if not entry.strip():
        continue
    fields = entry.split("=", 2)
    if len(fields) != 3 or not fields[0].strip() or not fields[2].strip():
        fail(f"group '{entry}' is not LABEL=COLOUR=PATTERN")
    colour = fields[1].strip().lstrip("#")
    cell_groups.append({"label": fields[0].strip(),
                        "colour": int(colour, 16) if colour else palette[len(cell_groups) % len(palette)],
                        "pattern": re.compile(fields[2].strip())})
if globals().get("mark"):
    cell_groups.append({"label": globals().get("mark_label", "marked cells"), "colour": 0xd01010,
                        "pattern": re.compile(globals()["mark"])})

# An empty nets option fails rather than draw a picture without the nets,
# since it is usually a list that its rule could not read.
highlight_nets = None
if "nets" in globals():
    highlight_nets = globals()["nets"].split()
    if not highlight_nets:
        fail("the nets option is empty")
nets_label = globals().get("nets_label", "highlighted nets")
net_colour = int(globals().get("net_colour", "c000ff").lstrip("#"), 16)
net_pixels = int(globals().get("net_pixels", 2))

# The frames option holds entries LABEL=X0 Y0 X1 Y1 (microns) separated by ";".
frame_boxes = []
for entry in globals().get("frames", "").split(";"):
    if not entry.strip():
        continue
    frame_label, _, corners = entry.rpartition("=")
    values = corners.split()
    if len(values) != 4:
        fail(f"frame '{entry}' is not LABEL=X0 Y0 X1 Y1")
    frame_boxes.append((frame_label.strip(), pya.DBox(*[float(value) for value in values])))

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
config.net_property_name = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
die = top.bbox_per_layer(outline).to_dtype(layout.dbu)
top.shapes(outline).clear()

def_text = open(def_file).read()
design = re.search(r"^DESIGN\s+(\S+)\s*;", def_text, re.M).group(1)
digest = hashlib.sha256(def_text.encode()).hexdigest()[:12]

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
net_layer = layout.layer(106, 0, "NETS")
frame_layer = layout.layer(107, 0, "FRAMES")
mask_layer = layout.layer(108, 0, "MASK")
note_layer = layout.layer(109, 0, "NOTES")
for index, group in enumerate(cell_groups):
    group["name"] = f"GROUP{index}"
    group["layer"] = layout.layer(110 + index, 0, group["name"])
    group["count"] = 0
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


# A group that matches no cell fails, as a pattern or a list gone stale would.
for inst in top.each_inst():
    if inst.cell.name not in sizes or inst.cell.name in macros:
        continue
    name = str(inst.property(1))
    for group in cell_groups:
        if group["pattern"].search(name):
            top.shapes(group["layer"]).insert(sizes[inst.cell.name].transformed(inst.dcplx_trans))
            group["count"] += 1
for group in cell_groups:
    if group["count"] == 0:
        fail(f"no cell of {def_file} matches the group '{group['label']}' ({group['pattern'].pattern})")

for inst in top.each_inst():
    if inst.cell.name in macros:
        box = sizes[inst.cell.name].transformed(inst.dcplx_trans)
        top.shapes(macro_layer).insert(box)
        label(re.sub(r"^u_|\.u_mem$", "", str(inst.property(1))), box)

# Fences come from the DEF's REGIONS section, which keeps their names.
dbu = 1.0 / float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", def_text, re.M | re.S)
for match in re.finditer(r"-\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         regions.group(1) if regions else ""):
    box = pya.DBox(*[int(value) * dbu for value in match.groups()[1:]])
    top.shapes(fence_layer).insert(box)
    if not macros:
        label(match.group(1), box)

# HIGHLIGHTED NETS
# The wires of the named nets are copied from every metal layer. A name that
# the DEF lacks fails. A net can be in the DEF without wires (a driver that
# an ECO left without loads), so those are counted apart.
wired_nets = set()
if highlight_nets is not None:
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.M | re.S)
    def_nets = {name.replace("\\", "") for name in
                re.findall(r"^\s*-\s+(\S+)", nets_section.group(1) if nets_section else "", re.M)}
    wanted = {name.replace("\\", "") for name in highlight_nets}
    missing = sorted(wanted - def_nets)
    if missing:
        fail(f"{def_file} has no net {' '.join(missing)}")
    for index in layout.layer_indexes():
        if not re.fullmatch(r"M\d", layout.get_info(index).name):
            continue
        for shape in top.shapes(index).each():
            name = str(shape.property(2)).replace("\\", "")
            if name in wanted:
                top.shapes(net_layer).insert(shape.dpolygon)
                wired_nets.add(name)
    unwired = sorted(wanted - wired_nets)
    print(f"picture: {len(wanted)} nets highlighted, {len(wired_nets)} with wires"
          + (f", none on {' '.join(unwired)}" if unwired else ""))

# ANNOTATION
# Text, bars and bands are sized in pixels of the image. The title band lies
# above the drawn region, and the legend, scale bar and note below it.
region = pya.DBox(*window) if window else die
width = int(image_width)
micron = region.width() / width
padding = 8 * micron
title_pixels = 22
legend_pixels = 14
note_pixels = 12


# The view's font advances about 0.85 of the text height a character.
def text_width(string, pixels):
    return len(string) * 0.85 * pixels * micron


def place_text(string, x, y, pixels, backed=False):
    text = pya.DText(string, pya.DTrans(x, y))
    text.size = pixels * micron
    text.halign = pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignBottom
    top.shapes(note_layer).insert(text)
    if backed:
        box = pya.DBox(x, y, x + text_width(string, pixels), y + pixels * micron)
        top.shapes(mask_layer).insert(box.enlarged(3 * micron, 3 * micron))


for frame_label, box in frame_boxes:
    corners = [box.p1, pya.DPoint(box.left, box.top), box.p2, pya.DPoint(box.right, box.bottom), box.p1]
    top.shapes(frame_layer).insert(pya.DPath(corners, 3 * micron))
    place_text(frame_label, box.right + 6 * micron, box.top - legend_pixels * micron, legend_pixels, backed=True)

# Scale bar of 1, 2 or 5 times a power of ten, at most a sixth of the width
scale_length = float(globals().get("scale", 0) or 0)
if scale_length <= 0:
    target = region.width() / 6
    power = 10.0 ** math.floor(math.log10(target))
    scale_length = max(step * power for step in (1, 2, 5) if step * power <= target)
scale_text = f"{scale_length:g} um"


def draw_scale(x, y):
    top.shapes(note_layer).insert(pya.DBox(x, y, x + scale_length, y + 5 * micron))
    for end in (x, x + scale_length - 2 * micron):
        top.shapes(note_layer).insert(pya.DBox(end, y, end + 2 * micron, y + legend_pixels * micron))
    place_text(scale_text, x + scale_length + 8 * micron, y, legend_pixels)


# Each legend swatch sits on a key layer of the entry's colour, drawn above
# the mask of the bands.
keys = [(group["colour"], 0, f"{group['label']} ({group['count']})") for group in cell_groups]
if highlight_nets is not None:
    keys.append((net_colour, 1, f"{nets_label} ({len(highlight_nets)}, {len(wired_nets)} with wires)"))
legend = [(scale_length + text_width(scale_text, legend_pixels) + 48 * micron, draw_scale)]
for index, (colour, thin, key_text) in enumerate(keys):
    key_layer = layout.layer(130 + index, 0, f"KEY{index}")

    def draw_key(x, y, key_layer=key_layer, thin=thin, key_text=key_text):
        bar = (5, 9) if thin else (0, legend_pixels)
        top.shapes(key_layer).insert(pya.DBox(x, y + bar[0] * micron, x + 24 * micron, y + bar[1] * micron))
        place_text(key_text, x + 32 * micron, y, legend_pixels)
    legend.append((32 * micron + text_width(key_text, legend_pixels) + 24 * micron, draw_key))

source = f"{def_file} (sha256 {digest})"
if window:
    source += f", window {' '.join(f'{value:g}' for value in window)} um"
note = f"{globals()['note']}, {source}" if globals().get("note") else source
title = globals().get("title") or design


# A word longer than the line shrinks its text to fit.
def fitted(text, pixels):
    longest = max(len(word) for word in text.split()) + 1
    return min(pixels, int((region.width() - 2 * padding) / (0.85 * longest * micron)))


note_pixels = fitted(note, note_pixels)
title_pixels = fitted(title, title_pixels)


# Legend entries flow left to right and wrap at the width, and so do the
# words of the note.
def flow(items):
    lines = [[]]
    used = 0.0
    for item_width, item in items:
        if lines[-1] and used + item_width > region.width() - 2 * padding:
            lines.append([])
            used = 0.0
        lines[-1].append((used, item))
        used += item_width
    return [line for line in lines if line]


y = region.bottom - padding
for line in flow(legend):
    y -= 1.6 * legend_pixels * micron
    for offset, draw in line:
        draw(region.left + padding + offset, y)
for line in flow([(text_width(word + " ", note_pixels), word) for word in note.split()]):
    y -= 1.6 * note_pixels * micron
    place_text(" ".join(word for _, word in line), region.left + padding, y, note_pixels)
bottom = y - padding
y = region.top + padding
for line in reversed(flow([(text_width(word + " ", title_pixels), word) for word in title.split()])):
    place_text(" ".join(word for _, word in line), region.left + padding, y, title_pixels)
    y += 1.4 * title_pixels * micron
title_top = y + 0.2 * title_pixels * micron

# The bands are masked, since the layout goes on beyond a window.
top.shapes(mask_layer).insert(pya.DBox(region.left, bottom, region.right, region.bottom))
top.shapes(mask_layer).insert(pya.DBox(region.left, region.top, region.right, title_top))
layout.update()

# VIEW
# Layers drawn later lie on top.
view = pya.LayoutView()
view.show_layout(layout, False)
view.active_cellview().cell = top
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
# Cells without shapes, such as fill and taps, would otherwise be drawn as
# boxes with their names once the view is close enough.
view.set_config("ghost-cells-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#202020")
view.clear_layers()


def show(name, color, hollow=False, width=1, frame_color=None):
    infos = [layout.get_info(index) for index in layout.layer_indexes() if layout.get_info(index).name == name]
    if not infos:
        fail(f"{def_file} has no layer {name}")
    info = infos[0]
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = color if frame_color is None else frame_color
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Highlighted nets dim every other wire and cell.
dimmed = highlight_nets is not None
for index, name in enumerate(wire_layers):
    show(name, ((0xd4dfec, 0xdbe6d0) if dimmed else (0x9fb8d8, 0xb8d0a0))[index % 2])
show("CELLS", 0xe0e0e0 if dimmed else 0xb8b8b8, frame_color=0xc8c8c8 if dimmed else 0x9c9c9c)
show("FENCES", 0x1060e0, hollow=True, width=2)
show("MACROS", 0x202020, hollow=True, width=2)
show("DIE", 0x202020, hollow=True, width=2)

# Cells get a darker edge only where a row is tall enough to show it.
outlined = micron < 0.05
for group in cell_groups:
    darker = sum(int(((group["colour"] >> shift) & 0xff) * 0.6) << shift for shift in (16, 8, 0))
    show(group["name"], group["colour"], frame_color=darker if outlined else None)
if highlight_nets is not None:
    show("NETS", net_colour, width=net_pixels)
show("FRAMES", 0x202020)
show("LABELS", 0x202020)
show("MASK", 0xffffff)
for index, (colour, _, _) in enumerate(keys):
    show(f"KEY{index}", colour)
show("NOTES", 0x202020)
view.max_hier_levels = 2

# The image holds the region, a window (x0 y0 x1 y1, microns) or the whole
# die, with the title band above it and the legend band below.
picture = pya.DBox(region.left, bottom, region.right, title_top)
height = int(round(width * picture.height() / picture.width()))
view.save_image_with_options(image_file, width, height, 0, 3, 0, picture, False)
print(f"wrote {image_file}: {width} x {height} pixels, {len(macros)} macro kinds, "
      f"{sum(group['count'] for group in cell_groups)} cells in {len(cell_groups)} groups, "
      f"wires on {' '.join(wire_layers) or 'no layer'}")
