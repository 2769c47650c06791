#!/usr/bin/env python3
"""Join the abstract's obstructions that continue a pin on its own track to that pin.

The abstract keeps such a wire as an obstruction abutting the pin, which a
checker reads as an end-of-line violation against every wire that reaches
the pin.
"""
import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
EPSILON = 1e-6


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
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

    # REWRITE
    after = {}
    for index, owner in moved.items():
        after.setdefault(owner["line"], []).append(lines[index].strip())
    out = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        out.append(line)
        indent = RECT.match(line).group(1) if index in after else ""
        for shape in after.get(index, []):
            out.append(indent + shape)
    open(args.out, "w").write("\n".join(out))
    for index, owner in sorted(moved.items()):
        print(f"abstract_pins: {owner['name']} takes {lines[index].strip()}")
    print(f"abstract_pins: {len(moved)} obstructions joined to their pins")


if __name__ == "__main__":
    main()
