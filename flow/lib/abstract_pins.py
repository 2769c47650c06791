#!/usr/bin/env python3
"""Join the abstract's obstructions that continue a pin on its own track to that pin,
and close the layer above a pin whose block via leads up from it.

The abstract keeps such a wire as an obstruction abutting the pin, which a
checker reads as an end-of-line violation against every wire that reaches
the pin. It also has no cut layers, so a via dropped into such a pin from
above can stand too close to the block's own via there.
"""
import argparse
import os
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
EPSILON = 1e-6
M4_SPACING = 0.024
# Over the M4 keep-out of 48 nm beyond a line end, and under the 124 nm that
# another net's wire needs between two ends at the 40 nm end-to-end spacing.
EDGE_CLEARANCE = 3 * M4_SPACING
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")


def read_via_layers(path):
    """The two metal layers of each via of the technology LEF."""
    vias = {}
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"] and words[1].startswith("M"):
            vias[name].append(words[1])
        elif name and words == ["END", name]:
            name = None
    return vias


def read_pin_vias(path, vias):
    """The vias of the nets that reach a pin of the block: {pin: [(layers, x, y)]}."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M).group(1)
    found = {}
    for statement in nets.split(";"):
        pins = [name.replace("\\", "") for name in re.findall(r"\(\s*PIN\s+(\S+)\s*\)", statement)]
        for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA\w+)", statement):
            if via in vias:
                for pin in pins:
                    found.setdefault(pin, []).append((vias[via], int(x) / units, int(y) / units))
    return found


def continues(pin, shape):
    """True if shape lies on the pin's track and abuts one of its ends."""
    px0, py0, px1, py1 = pin
    sx0, sy0, sx1, sy1 = shape
    same_rows = abs(sy0 - py0) < EPSILON and abs(sy1 - py1) < EPSILON
    same_columns = abs(sx0 - px0) < EPSILON and abs(sx1 - px1) < EPSILON
    if same_rows:
        return abs(sx1 - px0) < EPSILON or abs(sx0 - px1) < EPSILON
    if same_columns:
        return abs(sy1 - py0) < EPSILON or abs(sy0 - py1) < EPSILON
    return False


def edge_metal(gds, width, height, keep, strips, pins):
    """The block's M4 in the edge strips outside the strips' obstructions and
    the pins, as boxes in microns: ([(pin, box)], [box])."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds)
    micron = 1.0 / layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * micron), round(y0 * micron), round(x1 * micron), round(y1 * micron))

    layer = layout.find_layer(40, 0)
    if layer is None:
        sys.exit(f"abstract_pins: {gds} has no M4")
    metal = db.Region(layout.top_cell().begin_shapes_rec(layer))
    area = db.Region([box(0, 0, keep, height), box(width - keep, 0, width, height)])
    covered = db.Region([box(*strip) for strip in strips] + [box(*p["box"]) for p in pins])
    rest = ((metal & area) - covered).merged()
    # A pin's wire that runs on into the block's obstruction joins the pin
    # only up to EDGE_CLEARANCE short of it: a pin end abutting an obstruction
    # reads as an end-of-line keep-out fault, and no other wire fits the gap.
    joined, kept = [], []
    for polygon in rest.each():
        for piece in polygon.decompose_trapezoids():
            bounds = piece.bbox()
            x0, y0, x1, y1 = (bounds.left / micron, bounds.bottom / micron, bounds.right / micron, bounds.top / micron)
            owners = [p for p in pins if box(*p["box"]).touches(bounds)]
            if len(owners) == 1:
                if x1 > width / 2:
                    x0 = max(x0, width - keep + EDGE_CLEARANCE)
                else:
                    x1 = min(x1, keep - EDGE_CLEARANCE)
                joined.append((owners[0], (round(x0, 4), y0, round(x1, 4), y1)))
            else:
                kept.append((x0, y0, x1, y1))
    return joined, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--edge-keepout", type=float, default=0.0,
                        help="microns of the east and west edges that the block kept from its M4 "
                             "but for each pin's own track")
    parser.add_argument("--edge-metal", metavar="GDS",
                        help="with --edge-keepout, the block's own M4 inside the pins' bands of the strips, "
                             "read from its GDS: a shape that touches a pin joins it, any other is an obstruction")
    parser.add_argument("--cover", action="store_true",
                        help="then cover each routing layer of the block but for windows at the pins, "
                             "and drop the other layers")
    parser.add_argument("--routing-only", action="store_true",
                        help="then drop the obstructions on every layer that is not a routing layer")
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")

    # PINS
    pins = []
    pin = None
    layer = None
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and RECT.match(line):
            pins.append({"name": pin, "layer": layer, "line": index,
                         "box": tuple(float(value) for value in RECT.match(line).groups()[1:])})
        elif pin and words == ["END", pin]:
            pin = None
    if not pins:
        sys.exit(f"abstract_pins: no pin shapes in {args.lef}")

    # OBSTRUCTIONS
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract_pins: no OBS section in {args.lef}")
    moved = {}
    layer = None
    for index in range(start + 1, len(lines)):
        words = lines[index].split()
        if words == ["END"]:
            break
        if words[:1] == ["LAYER"]:
            layer = words[1]
            continue
        match = RECT.match(lines[index])
        if not match:
            continue
        shape = tuple(float(value) for value in match.groups()[1:])
        owners = [p for p in pins if p["layer"] == layer and continues(p["box"], shape)]
        if len(owners) == 1:
            moved[index] = owners[0]

    # LAYER ABOVE THE PINS WITH A VIA UP
    pin_vias = read_pin_vias(args.def_file, read_via_layers(TECH_LEF))
    covers = {}
    for pin in pins:
        level = re.fullmatch(r"M(\d+)", pin["layer"] or "")
        if not level:
            continue
        above = f"M{int(level.group(1)) + 1}"
        x0, y0, x1, y1 = pin["box"]
        if any(layers == [pin["layer"], above] and x0 <= x <= x1 and y0 <= y <= y1
               for layers, x, y in pin_vias.get(pin["name"], [])):
            covers.setdefault(above, []).append(pin)
    end = next(index for index in range(start + 1, len(lines)) if lines[index].split() == ["END"])

    moved_extra = {}

    # EDGE STRIPS
    # The block kept its M4 that far from the east and west edges but for a
    # band around each pin's track, which the abstract's merged obstruction
    # covers too. Within the strips the obstruction is cut back to what the
    # block kept, so that a wire of the level above can land on a pin.
    if args.edge_keepout > 0:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
        if not size:
            sys.exit(f"abstract_pins: no SIZE in {args.lef}")
        width, height = float(size.group(1)), float(size.group(2))
        keep = args.edge_keepout
        margin = 3 * M4_SPACING
        layer = None
        for index in range(start + 1, end):
            words = lines[index].split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
                continue
            match = RECT.match(lines[index])
            if layer != "M4" or not match or index in moved:
                continue
            x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
            x0, x1 = max(x0, keep), min(x1, width - keep)
            indent = match.group(1)
            lines[index] = f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" if x1 > x0 + EPSILON else ""
        strips = []
        for low, high in ((0.0, keep), (width - keep, width)):
            cuts = sorted((p["box"][1] - margin, p["box"][3] + margin) for p in pins
                          if p["layer"] == "M4" and p["box"][2] > low - EPSILON and p["box"][0] < high + EPSILON)
            bottom = 0.0
            for cut_low, cut_high in cuts:
                if cut_low > bottom + EPSILON:
                    strips.append((low, bottom, high, cut_low))
                bottom = max(bottom, cut_high)
            if bottom < height - EPSILON:
                strips.append((low, bottom, high, height))
        obstruction = next(index for index in range(start + 1, end) if lines[index].split() == ["LAYER", "M4", ";"])
        lines[obstruction] += "".join(f"\n     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in strips)
        print(f"abstract_pins: M4 cut back to {len(strips)} obstructions within {keep:g} um of the east and west edges")

        # PIN BANDS
        # The cut also takes off the block's own metal beside a pin, such as
        # the rest of the pin's wire and the M4 pad of its via, which the top
        # must keep its spacing from.
        if args.edge_metal:
            joined, kept = edge_metal(args.edge_metal, width, height, keep, strips,
                                      [p for p in pins if p["layer"] == "M4"])
            for pin, box in joined:
                moved_extra.setdefault(pin["line"], []).append(box)
            lines[obstruction] += "".join(f"\n     RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;" for x0, y0, x1, y1 in kept)
            print(f"abstract_pins: {len(joined)} M4 shapes in the pins' bands join their pins, "
                  f"{len(kept)} stay obstructions")

    # REWRITE
    after = {}
    for index, owner in moved.items():
        after.setdefault(owner["line"], []).append(lines[index].strip())
    out = []
    for index, line in enumerate(lines):
        if index in moved or (start < index < end and line == ""):
            continue
        if index == end:
            for metal in sorted(covers):
                out.append(f"    LAYER {metal} ;")
                out.extend(f"     RECT  {p['box'][0]:g} {p['box'][1]:g} {p['box'][2]:g} {p['box'][3]:g} ;"
                           for p in covers[metal])
        out.append(line)
        indent = RECT.match(line).group(1) if index in after or index in moved_extra else ""
        for shape in after.get(index, []):
            out.append(indent + shape)
        for x0, y0, x1, y1 in moved_extra.get(index, []):
            out.append(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
    open(args.out, "w").write("\n".join(out))
    for index, owner in sorted(moved.items()):
        print(f"abstract_pins: {owner['name']} takes {lines[index].strip()}")
    print(f"abstract_pins: {len(moved)} obstructions joined to their pins")
    for metal in sorted(covers):
        print(f"abstract_pins: {metal} closed over {len(covers[metal])} pins with a block via up: "
              + " ".join(p["name"] for p in covers[metal]))

    # COVER
    if args.cover:
        from abstract_cover import cover
        print("\n".join(cover(args.out, args.out)))
    elif args.routing_only:
        from abstract_cover import routing_only
        print("\n".join(routing_only(args.out, args.out)))


if __name__ == "__main__":
    main()
