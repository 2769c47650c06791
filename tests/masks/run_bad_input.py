#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_db import kit_lefs, read_masters  # noqa: E402

MASK_LIST = os.path.join(ROOT, "scripts", "mask_list.py")
SITE = "asap7sc7p5t"
SITES_MOVED = 3
M3 = (30, 0)
ACTIVE = (11, 0)
UNKNOWN = (250, 0)
SPEC = re.compile(r"(\d+)/(\d+)")


def run_mask_list(args, folder, name, old, new):
    report = os.path.join(folder, f"{name}.txt")
    command = ["klayout", "-zz", "-r", MASK_LIST, "-rd", f"old={old}", "-rd", f"new={new}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    if args.annotations:
        command += ["-rd", f"annotations={args.annotations}"]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    text = result.stdout + result.stderr
    verdict = next((line for line in text.splitlines() if line.startswith("mask_list")),
                   f"no verdict (exit {result.returncode})")
    listed = []
    if os.path.isfile(report):
        listed = [line for line in open(report) if line.startswith("changed layers: ")]
    changed = {tuple(map(int, match)) for match in SPEC.findall(listed[0])} if listed else None
    return result.returncode, verdict, changed, time.time() - started


def drawn_layers(layout, cell):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()}


def main():
    parser = argparse.ArgumentParser(description="The mask list on changed copies of a routed top GDS")
    parser.add_argument("gds")
    parser.add_argument("build", help="folder for the copies and reports")
    parser.add_argument("--annotations", default="", help="as the mask list's annotations setting")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    source = os.path.abspath(args.gds)
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    site_width = read_masters(kit_lefs())[SITE]["width"]
    standard_cells = {name for name, master in read_masters(kit_lefs()).items() if master["class"] == "CORE"}
    cases = []

    # IDENTICAL COPY
    identical = os.path.join(args.build, "identical.gds")
    shutil.copyfile(source, identical)
    cases.append(("identical", identical, 0, rf"^mask_list {top.name}: PASS, no layer changed$", set()))

    # MOVED CELL
    # The instance nearest the origin is moved east. Gates and fins lie on
    # the site grid, so only the layers that the cell itself draws can show.
    candidates = [instance for instance in top.each_inst() if instance.cell.name in standard_cells]
    moved = min(candidates, key=lambda instance: (instance.trans.disp.x, instance.trans.disp.y))
    moved_name = moved.cell.name
    moved_layers = drawn_layers(layout, moved.cell)
    offset = round(SITES_MOVED * site_width / layout.dbu)
    moved.transform(db.Trans(db.Vector(offset, 0)))
    moved_copy = os.path.join(args.build, "moved_cell.gds")
    layout.write(moved_copy)
    moved.transform(db.Trans(db.Vector(-offset, 0)))
    cases.append(("moved_cell", moved_copy, 1, rf"^mask_list {top.name}: FAIL, base layers changed: .*Active",
                  ("within", moved_layers)))

    # MOVED MACRO
    # An SRAM is an empty cell in the GDS, so only its placement can tell.
    macro = next(instance for instance in top.each_inst() if instance.cell.is_empty())
    macro_offset = round(1.0 / layout.dbu)
    macro.transform(db.Trans(db.Vector(macro_offset, 0)))
    macro_copy = os.path.join(args.build, "moved_macro.gds")
    layout.write(macro_copy)
    macro.transform(db.Trans(db.Vector(-macro_offset, 0)))
    cases.append(("moved_macro", macro_copy, 1,
                  rf"^mask_list {top.name}: FAIL, base layers changed: empty-cell placements$", set()))

    # ADDED M3 RECTANGLE
    # The rectangle is put where the top has no M3, so the whole of it must
    # come out as changed area.
    m3 = layout.find_layer(*M3)
    width, height = round(1.0 / layout.dbu), round(0.2 / layout.dbu)
    die = top.bbox()
    step = round(5.0 / layout.dbu)
    place = None
    for y in range(die.bottom + step, die.top - step, step):
        for x in range(die.left + step, die.right - step, step):
            box = db.Box(x, y, x + width, y + height)
            if db.Region(top.begin_shapes_rec_touching(m3, box)).is_empty():
                place = box
                break
        if place:
            break
    if place is None:
        print("FAIL mask list bad inputs: no free place for an M3 rectangle")
        return 1
    added = top.shapes(m3).insert(place)
    m3_copy = os.path.join(args.build, "added_m3.gds")
    layout.write(m3_copy)
    added.delete()
    area = width * height * layout.dbu * layout.dbu
    cases.append(("added_m3", m3_copy, 0,
                  rf"^mask_list {top.name}: PASS, 1 layer changed: M3 drawing 30/0$", {M3}))

    # UNKNOWN LAYER, OTHER TOP CELL, MISSING FILE
    unknown = top.shapes(layout.layer(*UNKNOWN)).insert(place)
    unknown_copy = os.path.join(args.build, "unknown_layer.gds")
    layout.write(unknown_copy)
    unknown.delete()
    cases.append(("unknown_layer", unknown_copy, 1, rf"^mask_list: FAIL, layers that no map names: .*\b250/0\b",
                  None))
    name = top.name
    top.name = name + "_other"
    renamed_copy = os.path.join(args.build, "other_top.gds")
    layout.write(renamed_copy)
    top.name = name
    cases.append(("other_top", renamed_copy, 1, r"^mask_list: FAIL, top cells differ", None))
    cases.append(("missing_file", os.path.join(args.build, "no_such.gds"), 1, r"^mask_list: FAIL, cannot read",
                  None))

    # RUNS
    # One at a time, since every run takes the whole thread budget.
    missed = 0
    for case, copy, status, pattern, expected in cases:
        returned, verdict, changed, seconds = run_mask_list(args, args.build, case, source, copy)
        problems = []
        if returned != status:
            problems.append(f"exit {returned}, expected {status}")
        if not re.search(pattern, verdict):
            problems.append(f"verdict does not match '{pattern}'")
        if isinstance(expected, set) and changed != expected:
            problems.append(f"changed layers {sorted(changed) if changed is not None else 'missing'}, "
                            f"expected {sorted(expected)}")
        if isinstance(expected, tuple):
            outside = sorted((changed or set()) - expected[1])
            if not changed or outside or ACTIVE not in changed:
                problems.append(f"changed layers {sorted(changed or [])} must include 11/0 and lie within "
                                f"the layers of {moved_name}, outside: {outside}")
        if case == "added_m3" and not problems:
            report = open(os.path.join(args.build, f"{case}.txt")).read()
            row = re.search(r"^M3 drawing\s+30/0\s+routing\s+(\S+)\s+1\s+0$", report, re.MULTILINE)
            if not row or abs(float(row.group(1)) - area) > 1e-3:
                problems.append(f"M3 row does not show one polygon of {area:.4f} um2")
        missed += bool(problems)
        print(f"{'MISS' if problems else 'PASS'} {case} ({seconds:.0f} s): {verdict}")
        for problem in problems:
            print(f"    {problem}")
    print(f"mask list bad inputs {top.name}: {len(cases) - missed} passed, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
