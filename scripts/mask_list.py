import collections
import os
import re
import sys
import time

import pya


class Failure(Exception):
    pass


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise Failure(f"no -rd {name}= given")
    return value


# LAYER NAMES
def read_kit_map(path):
    names = collections.defaultdict(list)
    if not os.path.isfile(path):
        raise Failure(f"no layer map at {path}")
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise Failure(f"{path} line {number}: cannot parse '{text}'")
            name = f"{words[0]} {words[1]}"
            if name not in names[(int(words[2]), int(words[3]))]:
                names[(int(words[2]), int(words[3]))].append(name)
    return names


# The DEF reader of the flow's stream-out draws a few layers of its own
# (DIEAREA, V0.LABEL) that only the platform's technology file numbers.
def read_reader_map(path):
    if not os.path.isfile(path):
        raise Failure(f"no technology file at {path}")
    technology = pya.Technology()
    technology.load(path)
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"(\S+) : (\d+)/(\d+)", line.strip())
        if not match:
            raise Failure(f"{path}: cannot parse reader layer map entry '{line}'")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    annotation = {config.placement_blockage_layer, config.region_layer, config.cell_outline_layer}
    unnumbered = {name for name in annotation if name and name not in names.values()}
    return names, unnumbered


def read_metal_stack(path):
    if not os.path.isfile(path):
        raise Failure(f"no technology LEF at {path}")
    order = []
    layer = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r"^LAYER\s+(\S+)\s*$", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"^\s+TYPE\s+(\S+)\s*;", line)
            if match and layer:
                order.append((layer, match.group(1)))
                layer = None
    routing = [index for index, (_, kind) in enumerate(order) if kind == "ROUTING"]
    if not routing:
        raise Failure(f"{path} defines no routing layer")
    return [name for name, kind in order[routing[0]:] if kind in ("ROUTING", "CUT")]


# The stream-out gives the reader's placement blockage and region layers the
# first free numbers at read time, so the numbers depend on the DEF and are
# named here from the command line. Only a number that no map names and a
# name that the technology file leaves unnumbered are accepted.
def read_annotations(text, kit_names, reader_names, unnumbered):
    names = collections.defaultdict(list)
    for item in text.split():
        match = re.fullmatch(r"(\d+)/(\d+):(\S+)", item)
        if not match:
            raise Failure(f"cannot parse annotation layer '{item}', expected LAYER/DATATYPE:NAME")
        spec = (int(match.group(1)), int(match.group(2)))
        if spec in kit_names or spec in reader_names:
            raise Failure(f"annotation layer {item}: {spec[0]}/{spec[1]} is a named layer")
        if match.group(3) not in unnumbered:
            raise Failure(f"annotation layer {item}: {match.group(3)} is not one of "
                          f"{' '.join(sorted(unnumbered))}")
        names[spec].append(match.group(3))
    return names


# LAYOUTS
def read_layout(path):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells: {' '.join(cell.name for cell in tops[:10])}")
    return layout, tops[0]


def layer_specs(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flat_texts(layout, top, index):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def empty_cell_placements(layout, top):
    empty = [cell.cell_index() for cell in layout.each_cell() if cell.is_empty()]
    placements = collections.Counter()
    if not empty:
        return placements
    instances = top.begin_instances_rec()
    instances.targets = empty
    while not instances.at_end():
        name = instances.inst_cell().name
        placements[(name, str(instances.trans() * instances.inst_trans()))] += 1
        instances.next()
    return placements


def main():
    started = time.time()
    lines = []

    # SETTINGS
    old_path = setting("old")
    new_path = setting("new")
    threads = int(setting("threads", "4"))
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    pdk_root = os.environ.get("PDK_ROOT", "")
    kit_map_path = setting("layer_map", os.path.join(pdk_root, "asap7", "cdslib", "asap7_TechLib_10",
                                                     "asap7_TechLib.layermap"))
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    lef_path = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")

    kit_names = read_kit_map(kit_map_path)
    reader_names, unnumbered = read_reader_map(technology_path)
    stack = read_metal_stack(lef_path)
    annotations = read_annotations(setting("annotations", ""), kit_names, reader_names, unnumbered)
    lines += [f"old: {old_path}", f"new: {new_path}",
              f"layer names: {kit_map_path}, the DEF reader map of {technology_path}"
              + (f", annotation layers {setting('annotations', '')}" if annotations else ""),
              f"routing layers ({lef_path}): {' '.join(stack)}", ""]

    # TOP CELLS
    old_layout, old_top = read_layout(old_path)
    new_layout, new_top = read_layout(new_path)
    if old_top.name != new_top.name:
        raise Failure(f"top cells differ: {old_top.name} in {old_path}, {new_top.name} in {new_path}")
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise Failure(f"database units differ: {old_layout.dbu} and {new_layout.dbu} um")
    design = old_top.name
    dbu = old_layout.dbu

    # NAMES AND CLASSES
    old_specs = layer_specs(old_layout)
    new_specs = layer_specs(new_layout)
    rows = {}
    unknown = []
    for spec in sorted(set(old_specs) | set(new_specs)):
        if spec in kit_names:
            names = kit_names[spec]
        elif spec in reader_names:
            names = [reader_names[spec]]
        elif spec in annotations:
            names = annotations[spec]
        else:
            unknown.append(f"{spec[0]}/{spec[1]}")
            continue
        routing = all(name.split()[0].split(".")[0] in stack for name in names)
        rows[spec] = {"name": ", ".join(names), "class": "routing" if routing else "base"}
    if unknown:
        raise Failure(f"layers that no map names: {' '.join(unknown)}")

    # XOR
    # Each changed region is flattened and merged before it is measured, so
    # that its area and polygon count do not depend on where the hierarchy
    # put the pieces.
    store = pya.DeepShapeStore()
    store.threads = threads
    for spec, row in rows.items():
        layer_started = time.time()
        old_index = old_specs[spec] if spec in old_specs else old_layout.layer(*spec)
        new_index = new_specs[spec] if spec in new_specs else new_layout.layer(*spec)
        old_region = pya.Region(old_top.begin_shapes_rec(old_index), store)
        new_region = pya.Region(new_top.begin_shapes_rec(new_index), store)
        changed = old_region ^ new_region
        if changed.is_empty():
            row["area"], row["polygons"] = 0.0, 0
        else:
            changed.flatten()
            changed.merge()
            row["area"], row["polygons"] = changed.area() * dbu * dbu, changed.count()
        old_texts = flat_texts(old_layout, old_top, old_index)
        new_texts = flat_texts(new_layout, new_top, new_index)
        row["texts"] = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
        row["changed"] = row["polygons"] > 0 or row["texts"] > 0
        print(f"{row['name']:24} {spec[0]}/{spec[1]:<4} {row['area']:12.4f} um2 {row['polygons']:8d} polygons "
              f"{row['texts']:6d} texts  {time.time() - layer_started:5.1f} s", flush=True)

    # EMPTY CELLS
    # Macros without a layout are empty cells, which no XOR sees, so their
    # placements are compared instead.
    old_placements = empty_cell_placements(old_layout, old_top)
    new_placements = empty_cell_placements(new_layout, new_top)
    moved = sorted(((old_placements - new_placements) + (new_placements - old_placements)).elements())

    # REPORT
    lines.insert(0, f"Mask list of {design}")
    lines.append(f"{'layer':28} {'gds':8} {'class':8} {'changed um2':>14} {'polygons':>9} {'texts':>7}")
    for spec, row in rows.items():
        lines.append(f"{row['name']:28} {f'{spec[0]}/{spec[1]}':8} {row['class']:8} {row['area']:14.4f} "
                     f"{row['polygons']:9d} {row['texts']:7d}")
    lines.append("")
    lines.append(f"empty cells: {sum(old_placements.values())} placements in the old top, "
                 f"{sum(new_placements.values())} in the new, {len(moved)} differ"
                 + (f" ({' '.join(sorted({name for name, _ in moved})[:10])})" if moved else ""))
    changed = [(spec, row) for spec, row in rows.items() if row["changed"]]
    base = [f"{row['name']} {spec[0]}/{spec[1]}" for spec, row in changed if row["class"] == "base"]
    if moved:
        base.append("empty-cell placements")
    masks = [f"{row['name']} {spec[0]}/{spec[1]}" for spec, row in changed]
    lines.append(f"changed layers: {', '.join(masks) if masks else 'none'}")
    lines.append(f"compared {len(rows)} layers with {threads} threads in {time.time() - started:.0f} s")
    if base:
        verdict = f"mask_list {design}: FAIL, base layers changed: {', '.join(base)}"
    elif masks:
        verdict = f"mask_list {design}: PASS, {len(masks)} layer{'s' if len(masks) > 1 else ''} changed: {', '.join(masks)}"
    else:
        verdict = f"mask_list {design}: PASS, no layer changed"
    return lines, verdict, 1 if base else 0


report_path = globals().get("report")
try:
    report_lines, verdict_line, status = main()
except Failure as error:
    report_lines, verdict_line, status = [], f"mask_list: FAIL, {error}", 1
except Exception as error:
    report_lines, verdict_line, status = [], f"mask_list: FAIL, {type(error).__name__}: {error}", 1
print(verdict_line)
if report_path:
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as output:
        output.write("\n".join(report_lines + [verdict_line]) + "\n")
else:
    print("mask_list: FAIL, no -rd report= given")
    status = 1
sys.exit(status)
