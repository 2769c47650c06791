#!/usr/bin/env python3
import os
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "drc_spacing.py")
DBU = 0.00025
M2, M3, M4, M5 = 20, 30, 40, 50


def um(value):
    return round(value / DBU)


def write(path, top_shapes, block_shapes=()):
    """Shapes as (layer, x0, y0, x1, y1) in um; block shapes go into a placed child cell."""
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("top")
    block = layout.create_cell("block")
    for cell, shapes in ((top, top_shapes), (block, block_shapes)):
        for layer, x0, y0, x1, y1 in shapes:
            cell.shapes(layout.layer(layer, 0)).insert(db.Box(um(x0), um(y0), um(x1), um(y1)))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(um(2.0), um(0.0))))
    layout.write(path)


# CASES
# The clean layout has wires on M2 to M5 at the kit's spacings, an M4 wire
# that ends 40 nm before a wire of the placed block on the same track, and
# an M5 wire that ends 40 nm below another.
CLEAN = [
    (M2, 0.0, 0.0, 1.0, 0.018), (M2, 0.0, 0.036, 1.0, 0.054),
    (M3, 0.0, 0.2, 0.024, 1.0), (M3, 0.042, 0.2, 0.066, 1.0),
    (M4, 0.0, 0.3, 1.96, 0.324), (M4, 0.0, 0.348, 1.0, 0.372),
    (M5, 1.0, 1.0, 1.024, 1.5), (M5, 1.0, 1.54, 1.024, 2.0),
]
BLOCK = [(M4, 0.0, 0.3, 0.5, 0.324)]

CASES = [
    # name, top shapes, block shapes, rule that must fail (None: must pass), markers
    ("clean", CLEAN, BLOCK, None, 0),
    ("m4_tip_to_block", [s for s in CLEAN if s[0] != M4] + [(M4, 0.0, 0.3, 1.968, 0.324)], BLOCK, "M4.S.2", 1),
    ("m4_short_pad", CLEAN + [(M4, 1.94, 0.3, 1.972, 0.324)], BLOCK, "M4.S.2", 1),
    ("m5_tip", [s for s in CLEAN if s != (M5, 1.0, 1.54, 1.024, 2.0)] + [(M5, 1.0, 1.532, 1.024, 2.0)],
     BLOCK, "M5.S.2", 1),
    ("m2_side", CLEAN + [(M2, 0.0, 0.07, 1.0, 0.088)], BLOCK, "M2.S.1", 1),
    ("no_m3", [s for s in CLEAN if s[0] != M3], BLOCK, "no shapes", 0),
]


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "drc_spacing_bad")
    os.makedirs(folder, exist_ok=True)
    failed = 0
    for name, shapes, block, rule, markers in CASES:
        gds = os.path.join(folder, f"{name}.gds")
        write(gds, shapes, block)
        result = subprocess.run([sys.executable, CHECK, gds, os.path.join(folder, f"{name}.txt")],
                                capture_output=True, text=True)
        text = result.stdout + result.stderr
        if rule is None:
            good = result.returncode == 0 and "drc-spacing PASS" in text
        elif rule == "no shapes":
            good = result.returncode != 0 and "has no shapes on layer 30/0" in text
        else:
            good = result.returncode != 0 and f"{rule} " in text and \
                any(line.startswith(f"{rule} ") and f": {markers} markers" in line for line in text.splitlines())
        print(f"drc-spacing bad input {name}: {'as expected' if good else 'NOT as expected'} (exit {result.returncode})")
        if not good:
            print(text[-2000:])
            failed += 1
    print(f"drc-spacing bad inputs: {len(CASES) - failed} of {len(CASES)} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
