#!/usr/bin/env python3
import argparse
import re
import sys

from layout_db import InputError, box_area, kit_lefs, read_def, read_masters

# TARGETS
SLVT_MAX_PCT = 25.0
UTILIZATION_PCT = {"dwc_tile": 54.0, "varna_dwc": 52.0}
# The outline is derived from measured areas for the target, and the tree,
# repair and hold buffers still move it, so the routed level may lie this
# many points from it.
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX_UM = 10.0
TILE_NAME = re.compile(r"^u_tile(\d+)$")


def main():
    parser = argparse.ArgumentParser(description="SLVT share, utilization and tile channels of a routed level")
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_PCT))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    args = parser.parse_args()

    results = []
    try:
        masters = read_masters(kit_lefs() + args.lef)
        design = read_def(args.def_file, masters)
    except InputError as error:
        print(f"FAIL {args.level}: {error}")
        return 1

    # CELL CLASSES
    # Fill, decap and tap cells are left out of the SLVT share. Taps stay in
    # the cell area, as in the flow's own utilization.
    cells = []
    blocks = []
    for component in design["components"]:
        kind = masters[component[1]]["class"]
        if kind.startswith("BLOCK"):
            blocks.append(component)
        elif kind.startswith("CORE") and kind != "CORE SPACER":
            cells.append(component)
        elif kind != "CORE SPACER":
            print(f"FAIL {args.level}: {component[0]} has master class '{kind}', which no rule here covers")
            return 1
    if not cells:
        print(f"FAIL {args.level}: no standard cells in {args.def_file}")
        return 1

    # SLVT SHARE
    counted = [cell for cell in cells if masters[cell[1]]["class"] != "CORE WELLTAP"]
    slvt = sum(1 for cell in counted if cell[1].endswith("_SL"))
    slvt_pct = 100.0 * slvt / len(counted)
    results.append(("slvt_share", slvt_pct <= SLVT_MAX_PCT,
                    f"{slvt_pct:.1f}% ({slvt} of {len(counted)} cells), at most {SLVT_MAX_PCT:.0f}%"))

    # UTILIZATION
    # The tile counts its standard cells over its core, and the top adds the
    # footprints of its SRAMs and tiles.
    core_area = box_area(design["core"])
    cell_area = sum(box_area(cell[2:]) for cell in cells)
    block_area = sum(box_area(block[2:]) for block in blocks)
    if args.level == "dwc_tile" and blocks:
        print(f"FAIL {args.level}: the tile holds blocks, such as {blocks[0][0]}")
        return 1
    utilization = 100.0 * (cell_area + block_area) / core_area
    target = UTILIZATION_PCT[args.level]
    results.append(("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                    f"{utilization:.2f}% (cells {cell_area:.0f} um2, blocks {block_area:.0f} um2, "
                    f"core {core_area:.0f} um2), target {target:.0f} +/- {UTILIZATION_TOLERANCE:.0f}%"))

    # TILE CHANNELS
    # Neighbours in the chain stand side by side in one row, so the channel
    # is the gap between the east edge of one and the west edge of the next.
    if args.level == "varna_dwc":
        tiles = {}
        for block in blocks:
            match = TILE_NAME.match(block[0])
            if match:
                tiles[int(match.group(1))] = block
        if sorted(tiles) != list(range(8)):
            print(f"FAIL {args.level}: expected u_tile0 to u_tile7, found {sorted(tiles)}")
            return 1
        for index in range(7):
            east, west = tiles[index], tiles[index + 1]
            gap = east[2] - west[4]
            aligned = abs(east[3] - west[3]) < 0.001 and abs(east[5] - west[5]) < 0.001
            results.append((f"channel u_tile{index + 1}-u_tile{index}", aligned and 0.0 <= gap <= CHANNEL_MAX_UM,
                            f"{gap:.2f} um{'' if aligned else ', not in one row'}, at most {CHANNEL_MAX_UM:.0f} um"))

    failed = 0
    for name, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {args.level} {name}: {text}")
        failed += not passed
    print(f"check_targets {args.level}: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
