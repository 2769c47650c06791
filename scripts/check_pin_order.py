#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "doc", "pin_order.csv")

# Pin shape rotation (xx, xy, yx, yy) for each DEF orientation
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
    "FW": (0, -1, -1, 0),
}


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "pin" not in rows[0] or "position" not in rows[0]:
        raise SystemExit("%s: needs the columns position and pin" % path)
    rows.sort(key=lambda row: int(row["position"]))
    return [row["pin"].strip() for row in rows]


def read_def_pins(path):
    """Returns the die box and a dict of signal pin name to shape centre."""
    with open(path) as handle:
        text = handle.read()
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit("%s: no DIEAREA" % path)
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit("%s: no PINS section" % path)
    pins = {}
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        rect = re.search(r"\+\s*LAYER\s+\S+\s*(?:\+\s*MASK\s+\d+\s*)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not (name and rect and place) or re.search(r"\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        xx, xy, yx, yy = ORIENTATIONS[place.group(3)]
        x1, y1, x2, y2 = (int(value) for value in rect.groups())
        cx, cy = (x1 + x2) / 2.0, (y1 + y2) / 2.0
        px, py = int(place.group(1)), int(place.group(2))
        centre = (px + xx * cx + xy * cy, py + yx * cx + yy * cy)
        pins[name.group(1).replace("\\", "")] = centre
    return die, pins


def south_pins(die, pins):
    lx, ly, ux, uy = die
    south = []
    for name, (x, y) in pins.items():
        gaps = {"south": y - ly, "north": uy - y, "west": x - lx, "east": ux - x}
        if min(gaps, key=gaps.get) == "south":
            south.append((x, name))
    south.sort(key=lambda item: -item[0])
    return [name for _, name in south]


def main():
    parser = argparse.ArgumentParser(description="Compare the placed south-edge pins with the pin table, east end first.")
    parser.add_argument("def_file", help="placed or routed DEF of varna_dwc")
    parser.add_argument("--table", default=TABLE, help="pin table (default doc/pin_order.csv)")
    arguments = parser.parse_args()

    expected = read_table(arguments.table)
    die, pins = read_def_pins(arguments.def_file)
    placed = south_pins(die, pins)

    faults = []
    missing = [name for name in expected if name not in pins]
    if missing:
        faults.append("%d table pins are not in the DEF, first %s" % (len(missing), missing[0]))
    elsewhere = [name for name in expected if name in pins and name not in placed]
    if elsewhere:
        faults.append("%d table pins are not on the south edge, first %s" % (len(elsewhere), elsewhere[0]))
    extra = [name for name in placed if name not in expected]
    if extra:
        faults.append("%d south-edge pins are not in the table, first %s" % (len(extra), extra[0]))
    for position, (want, have) in enumerate(zip(expected, placed)):
        if want != have:
            faults.append("position %d from the east: table %s, placed %s" % (position, want, have))
            break
    if len(placed) != len(expected):
        faults.append("%d pins in the table, %d on the south edge" % (len(expected), len(placed)))

    for fault in faults:
        print("FAIL " + fault)
    if faults:
        return 1
    print("PASS %d south-edge pins in the order of %s" % (len(placed), os.path.relpath(arguments.table, os.getcwd())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
