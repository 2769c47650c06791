#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
POLYGON = re.compile(r"^\s*POLYGON\s+(.*?)\s*;")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
SUPPLY = {"POWER", "GROUND"}


def routing_layers(path):
    """Direction and pitch in database units of each routing layer, bottom first."""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", open(path).read(), re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+(\S+)", body, re.M)
        if kind and kind.group(1) == "ROUTING" and direction and pitch:
            layers[name] = (direction.group(1), units(pitch.group(1)))
    return layers


def units(text):
    return int(Decimal(text) * 1000)


def microns(value):
    return str((Decimal(value) / 1000).normalize() + 0)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(box, other):
    return other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]


def bloat(box, margin, outline):
    return (max(box[0] - margin, 0), max(box[1] - margin, 0),
            min(box[2] + margin, outline[2]), min(box[3] + margin, outline[3]))


def slabs(boxes, outline):
    """The union of the boxes and its complement in the outline, each as
    disjoint rectangles, from horizontal slabs that are merged upward where
    their intervals agree."""
    edges = sorted({outline[1], outline[3]} | {y for box in boxes for y in (box[1], box[3])})
    union, rest = [], []
    open_union, open_rest = {}, {}
    for low, high in zip(edges, edges[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and box[3] >= high)
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        gaps, left = [], outline[0]
        for x0, x1 in merged:
            if x0 > left:
                gaps.append((left, x0))
            left = max(left, x1)
        if left < outline[2]:
            gaps.append((left, outline[2]))
        for intervals, opened, done in (([tuple(item) for item in merged], open_union, union), (gaps, open_rest, rest)):
            current = {}
            for interval in intervals:
                current[interval] = opened.pop(interval, low)
            done.extend((x0, start, x1, low) for (x0, x1), start in opened.items())
            opened.clear()
            opened.update(current)
    for opened, done in ((open_union, union), (open_rest, rest)):
        done.extend((x0, start, x1, outline[3]) for (x0, x1), start in opened.items())
    return union, rest


def decompose(boxes, outline):
    """The slabs of whichever direction gives fewer rectangles."""
    flip = lambda box: (box[1], box[0], box[3], box[2])
    across = slabs(boxes, outline)
    union, rest = slabs([flip(box) for box in boxes], flip(outline))
    along = ([flip(box) for box in union], [flip(box) for box in rest])
    return min(across, along, key=lambda result: len(result[0]) + len(result[1]))


def cover(lef, out, tracks=2):
    """Writes the covered abstract and returns the lines of its report."""
    report = []
    layers = routing_layers(TECH_LEF)
    order = sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0)
    lines = open(lef).read().split("\n")

    # OUTLINE
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", "\n".join(lines), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", "\n".join(lines), re.M)
    if not size:
        raise SystemExit(f"abstract_cover: no SIZE in {lef}")
    if origin and (Decimal(origin.group(1)) != 0 or Decimal(origin.group(2)) != 0):
        raise SystemExit(f"abstract_cover: ORIGIN other than 0 0 in {lef}")
    outline = (0, 0, units(size.group(1)), units(size.group(2)))

    # PINS
    pins = []
    pin = use = layer = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif pin and words[:1] == ["USE"]:
            use = words[1]
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin and RECT.match(line):
            pins.append((pin, use, layer, tuple(units(value) for value in RECT.match(line).groups())))
        elif pin and words[:1] == ["POLYGON"]:
            raise SystemExit(f"abstract_cover: POLYGON in pin {pin}, which the windows do not handle")
        elif pin and words == ["END", pin]:
            pin = None
    if not pins:
        raise SystemExit(f"abstract_cover: no pin shapes in {lef}")

    # OBSTRUCTIONS
    # A polygon is taken as its bounding box, which covers it.
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise SystemExit(f"abstract_cover: no OBS section in {lef}")
    end = next(index for index in range(start + 1, len(lines)) if lines[index].split() == ["END"])
    shapes = {}
    before = Counter()
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            continue
        before[layer] += 1
        match = RECT.match(line)
        polygon = POLYGON.match(line)
        if match:
            box = tuple(units(value) for value in match.groups())
        elif polygon:
            values = [units(value) for value in polygon.group(1).split()]
            box = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        else:
            raise SystemExit(f"abstract_cover: unparsed obstruction line '{line.strip()}'")
        shapes.setdefault(layer, []).append((min(box[0], box[2]), min(box[1], box[3]),
                                             max(box[0], box[2]), max(box[1], box[3])))
    used = [name for name in order if name in shapes or any(pin[2] == name for pin in pins)]

    # WINDOWS
    # Each pin keeps its own shape and its track to the outline free on its
    # layer. A signal pin also keeps room around it there and on the layers
    # below and above for a via. A supply pin keeps room on the layer above
    # alone, where the parent's grid lands on it.
    windows = {name: [] for name in used}
    for name, use, layer, box in pins:
        if layer not in layers:
            raise SystemExit(f"abstract_cover: pin {name} on {layer}, which is no routing layer")
        direction, pitch = layers[layer]
        track = list(box)
        if direction == "VERTICAL" and box[1] > outline[1] and box[3] < outline[3]:
            if box[1] - outline[1] <= outline[3] - box[3]:
                track[1] = outline[1]
            else:
                track[3] = outline[3]
        elif direction == "HORIZONTAL" and box[0] > outline[0] and box[2] < outline[2]:
            if box[0] - outline[0] <= outline[2] - box[2]:
                track[0] = outline[0]
            else:
                track[2] = outline[2]
        room = 0 if use in SUPPLY else tracks * pitch
        windows.setdefault(layer, []).append(bloat(tuple(track), room, outline))
        level = order.index(layer)
        neighbours = [order[level + 1]] if level + 1 < len(order) else []
        if use not in SUPPLY and level > 0:
            neighbours.append(order[level - 1])
        for other in neighbours:
            if other in windows:
                windows[other].append(bloat(box, tracks * layers[other][1], outline))

    # COVER
    # Outside the windows one cover for each layer. Inside them the block's
    # own shapes are kept, cut to the window, but for those that lie within a
    # pin shape, which are the pin's own metal.
    written, counts = {}, {}
    for layer in used:
        _, cover = decompose(windows[layer], outline)
        kept = set()
        for window in set(windows[layer]):
            for shape in shapes.get(layer, []):
                if overlap(window, shape):
                    kept.add((max(window[0], shape[0]), max(window[1], shape[1]),
                              min(window[2], shape[2]), min(window[3], shape[3])))
        own = [pin[3] for pin in pins if pin[2] == layer]
        kept = [box for box in kept if not any(other != box and inside(box, other) for other in kept)
                and not any(inside(box, shape) for shape in own)]
        written[layer] = cover + sorted(kept)
        counts[layer] = (len(cover), len(kept))

    # REWRITE
    rewritten = lines[:start + 1]
    for layer in used:
        rewritten.append(f"    LAYER {layer} ;")
        rewritten.extend(f"      RECT  {' '.join(microns(value) for value in box)} ;" for box in written[layer])
    rewritten.extend(lines[end:])
    open(out, "w").write("\n".join(rewritten))

    after = {layer: len(boxes) for layer, boxes in written.items()}
    for layer in sorted(set(before) | set(after), key=lambda name: (name not in layers, name)):
        cover, kept = counts.get(layer, (0, 0))
        report.append(f"abstract_cover: {layer:6s} {before.get(layer, 0):8d} obstructions before, {after.get(layer, 0):6d} after "
              f"({cover} of cover, {kept} of the block's own in the windows)")
    report.append(f"abstract_cover: {sum(before.values())} obstructions before, {sum(after.values())} after, "
          f"{len(pins)} pin shapes kept open with {tracks} tracks of room")

    return report


def routing_only(lef, out):
    """Drops the obstructions on every layer that is not a routing layer, and
    keeps the rest shape for shape."""
    layers = routing_layers(TECH_LEF)
    lines = open(lef).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract_cover: no OBS section in {lef}")
    end = next((index for index in range(start + 1, len(lines)) if lines[index].split() == ["END"]), None)
    if end is None:
        sys.exit(f"abstract_cover: no END of the OBS section in {lef}")
    kept, dropped = [], Counter()
    layer = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif not words:
            continue
        elif not (RECT.match(line) or POLYGON.match(line)):
            sys.exit(f"abstract_cover: unread obstruction statement in {lef}: {line.strip()}")
        elif layer not in layers:
            dropped[layer] += 1
            continue
        kept.append(line)
    # A layer statement left without shapes is dropped too.
    body = [line for index, line in enumerate(kept)
            if not (line.split()[:1] == ["LAYER"] and (index + 1 == len(kept) or kept[index + 1].split()[:1] == ["LAYER"]))]
    open(out, "w").write("\n".join(lines[:start + 1] + body + lines[end:]))
    return [f"abstract_cover: {name} dropped, {count} obstructions" for name, count in sorted(dropped.items())] + \
        [f"abstract_cover: {sum(1 for line in body if line.split()[:1] != ['LAYER'])} obstructions kept on routing layers"]


def main():
    parser = argparse.ArgumentParser(
        description="Rewrites a block's abstract so that each routing layer that the block uses is one cover with "
                    "windows at the pins, and drops every other layer from its obstructions.")
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tracks", type=int, default=2,
                        help="tracks of free room around each pin on its layer and on the layers next to it")
    args = parser.parse_args()
    print("\n".join(cover(args.lef, args.out, args.tracks)))


if __name__ == "__main__":
    main()
