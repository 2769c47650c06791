"""Full-die spacing of the routing layers, flat across the hierarchy.

Usage: drc_spacing.py GDS REPORT

Every shape of a layer in every cell, the placed blocks' inner wires and
vias included, is merged into one region, and each gap that is narrower
than the kit's rule is a marker. The tip-to-tip rules (M4.S.2 to M7.S.2)
are measured at every edge across the routing direction, however short.
"""

import sys

import klayout.db as pya

# RULES
# (rule, GDS layer, limit in nm, edges that face the gap: "vertical" edges
# bound a horizontal gap, "horizontal" edges a vertical one, "any" both)
RULES = [
    ("M2.S.1", 20, 18, "any"),
    ("M3.S.1", 30, 18, "any"),
    ("M4.S.1", 40, 24, "horizontal"),
    ("M4.S.2", 40, 40, "vertical"),
    ("M5.S.1", 50, 24, "vertical"),
    ("M5.S.2", 50, 40, "horizontal"),
    ("M6.S.1", 60, 32, "horizontal"),
    ("M6.S.2", 60, 40, "vertical"),
    ("M7.S.1", 70, 32, "vertical"),
    ("M7.S.2", 70, 40, "horizontal"),
]

# Every routed level has wires on these, so an empty one means a wrong file.
REQUIRED = (20, 30, 40)


def facing(pair, edges):
    if edges == "any":
        return True
    vertical = pair.first.dx() == 0 and pair.second.dx() == 0
    horizontal = pair.first.dy() == 0 and pair.second.dy() == 0
    return vertical if edges == "vertical" else horizontal


def main():
    gds_path, report_path = sys.argv[1:3]
    layout = pya.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    nm = 0.001 / layout.dbu

    lines = []
    total = 0
    regions = {}
    for rule, gds_layer, limit, edges in RULES:
        if gds_layer not in regions:
            index = layout.find_layer(gds_layer, 0)
            region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
            region.merge()
            regions[gds_layer] = region
            if region.is_empty() and gds_layer in REQUIRED:
                print(f"drc-spacing: {gds_path} has no shapes on layer {gds_layer}/0")
                return 1
        region = regions[gds_layer]
        pairs = region.space_check(int(round(limit * nm)), False, pya.Metrics.Projection)
        found = [pair for pair in pairs.each() if facing(pair, edges)]
        total += len(found)
        lines.append(f"{rule} {limit} nm: {len(found)} markers in {region.count()} polygons")
        for pair in found:
            box = pair.bbox().to_dtype(layout.dbu)
            gap = pair.distance() / nm
            lines.append(f"  {rule} gap {gap:.1f} nm at ({box.left:.3f}, {box.bottom:.3f}) "
                         f"to ({box.right:.3f}, {box.top:.3f}) um")

    verdict = "PASS" if total == 0 else "FAIL"
    lines.append(f"drc-spacing {verdict}: {total} markers, {len(RULES)} rules, {gds_path}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  "))
          if total == 0 else "\n".join(lines[:60]))
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
