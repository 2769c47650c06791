#!/usr/bin/env python3
"""Hold a placed design to its floorplan and scan targets.

Reads the placed DEF, the settings that the flow wrote beside it and the
locked limits, and fails on any target that is missed.
"""
import argparse
import fnmatch
import glob
import os
import re
import sys
import tomllib

# Placed utilization may lie this many points from the target, since the
# placement sits below it by the growth that the tree and repair will take.
UTILIZATION_TOLERANCE = 5.0
# Chain-out to chain-in pin height tolerance (um)
HEIGHT_TOLERANCE = 0.1

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def kit_lefs():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    return [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    found = {}
    for match in re.finditer(r"^(\w+) (\d+) ;\n(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(3)
    return found


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y))
    parts = sections(text)
    design = {"units": units, "die": die, "rows": rows, "components": [], "pins": {}, "regions": {},
              "net_layers": set(), "special_layers": set()}
    for statement in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"].append({"name": unescape(name), "master": master,
                                         "x": int(x) / units, "y": int(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", statement):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", statement).groups()
            design["components"].append({"name": unescape(name), "master": master, "x": None, "y": None, "orient": None})
    for statement in parts.get("PINS", "").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not match:
            continue
        name = unescape(match.group(1))
        layers = re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        design["pins"][name] = {
            "layers": {layer[0] for layer in layers},
            "location": (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            "special": "+ SPECIAL" in statement,
        }
    for match in re.finditer(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*\S+\s+\S+\s*\))+)", parts.get("REGIONS", "")):
        boxes = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        design["regions"][match.group(1)] = [[int(v) / units for v in box] for box in boxes]
    for section, key in (("NETS", "net_layers"), ("SPECIALNETS", "special_layers")):
        for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)", parts.get(section, "")):
            design[key].add(match.group(1))
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        words = line.split()
        if words:
            settings[words[0]] = words[1:]
    return settings


def layer_index(name):
    return LAYER_ORDER.index(name) if name in LAYER_ORDER else -1


def box_area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


class Checks:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def judge(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "south": abs(y - die[1]), "east": abs(die[2] - x), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def tile_pin_edge(name):
    base = name.split("[")[0]
    if base in ("psum_in_data", "psum_in_tok", "wgt_in_data", "wgt_in_valid", "scan_in"):
        return "east"
    if base in ("psum_out_data", "psum_out_tok", "wgt_out_data", "wgt_out_valid", "scan_out"):
        return "west"
    return "south"


def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def check_tile_pins(checks, design, core):
    pins = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    unplaced = [name for name, pin in pins.items() if pin["location"] is None]
    checks.judge("pins placed", not unplaced, f"{len(pins) - len(unplaced)} of {len(pins)}"
                 + (f", unplaced: {' '.join(sorted(unplaced)[:8])}" if unplaced else ""))
    placed = {name: pin for name, pin in pins.items() if pin["location"] is not None}

    wrong = [f"{name} on {edge_of(pin['location'], design['die'])}, wants {tile_pin_edge(name)}"
             for name, pin in sorted(placed.items()) if edge_of(pin["location"], design["die"]) != tile_pin_edge(name)]
    checks.judge("pin edges", not wrong, f"{len(placed) - len(wrong)} of {len(placed)} on their edge"
                 + (f"; {'; '.join(wrong[:8])}" if wrong else ""))

    off = []
    for name, pin in placed.items():
        if tile_pin_edge(name) != "east":
            continue
        partner = re.sub(r"_in(_|\[|$)", r"_out\1", name)
        if partner not in placed:
            off.append(f"{partner} missing")
        elif abs(placed[partner]["location"][1] - pin["location"][1]) > HEIGHT_TOLERANCE:
            off.append(f"{partner} at y {placed[partner]['location'][1]:.3f}, {name} at {pin['location'][1]:.3f}")
    checks.judge("chain heights", not off, "every chain-out pin at the height of its chain-in pin"
                 if not off else "; ".join(off[:8]))

    lane_height = (core[3] - core[1]) / 4
    outside = []
    for name, pin in placed.items():
        base, bit = name.split("[")[0], bit_of(name)
        if base in ("psum_in_data", "psum_out_data"):
            lane = bit // 32
        elif base in ("wgt_in_data", "wgt_out_data"):
            lane = (bit % 32) // 8
        elif base in ("scan_in", "scan_out") or (base in ("psum_in_tok", "psum_out_tok") and bit < 4):
            lane = bit
        else:
            continue
        low = core[1] + lane * lane_height
        if not low - HEIGHT_TOLERANCE <= pin["location"][1] <= low + lane_height + HEIGHT_TOLERANCE:
            outside.append(f"{name} at y {pin['location'][1]:.2f} outside lane {lane}")
    checks.judge("lane bands", not outside, "every lane bit in its band" if not outside else "; ".join(outside[:8]))

    strip_width = (core[2] - core[0]) / 4
    outside = []
    for name, pin in placed.items():
        if name.split("[")[0] != "act_in_data":
            continue
        row = bit_of(name) // 8
        high = core[2] - row * strip_width
        if not high - strip_width <= pin["location"][0] <= high:
            outside.append(f"{name} at x {pin['location'][0]:.2f} outside row {row}")
    checks.judge("row strips", not outside, "every act_in_data byte under its row" if not outside else "; ".join(outside[:8]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and blocks beside the kit's cells")
    parser.add_argument("--design", default="dwc_tile", help="dwc_tile adds the tile's pin rules")
    parser.add_argument("--macro-orient", default="N", help="DEF orientations that macros may take")
    parser.add_argument("--off-chain", action="append", default=[], help="flops that stay plain, as patterns")
    args = parser.parse_args()

    design = read_def(args.def_file)
    settings = read_settings(args.settings)
    limits = tomllib.load(open(args.limits, "rb"))
    masters = read_lef_masters(kit_lefs() + args.lef)
    checks = Checks()

    row_height = masters["asap7sc7p5t"]["size"][1]
    core = [min(r[0] for r in design["rows"]) / design["units"], min(r[1] for r in design["rows"]) / design["units"],
            max(r[2] for r in design["rows"]) / design["units"],
            max(r[3] for r in design["rows"]) / design["units"] + row_height]
    core_area = box_area(core)

    # OUTLINE
    frozen = [float(value) for value in settings["die_um"]]
    die = [design["die"][2] - design["die"][0], design["die"][3] - design["die"][1]]
    checks.judge("outline", design["die"][:2] == [0.0, 0.0] and all(abs(a - b) < 0.5 / design["units"] for a, b in zip(die, frozen)),
                 f"die {die[0]:.3f} x {die[1]:.3f} um, frozen at {frozen[0]:.3f} x {frozen[1]:.3f} um")
    area_goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    checks.judge("die area", bool(area_goals) and die[0] * die[1] <= min(area_goals),
                 f"{die[0] * die[1]:.1f} um2, at most {min(area_goals)} um2" if area_goals else "no die_area_um2 goal in the limits")

    # UTILIZATION
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in masters})
    checks.judge("masters known", not unknown, "every master has a LEF size" if not unknown else " ".join(unknown[:8]))
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in design["components"] if c["master"] in masters and masters[c["master"]]["class"] != "BLOCK")
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                     for c in design["components"] if c["master"] in masters and masters[c["master"]]["class"] == "BLOCK")
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["utilization_pct"][0])
    checks.judge("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.1f}% of the core against {target:.0f}% (tolerance {UTILIZATION_TOLERANCE:.0f} points)")

    unplaced = [c["name"] for c in design["components"] if c["x"] is None]
    checks.judge("cells placed", not unplaced, f"{len(design['components']) - len(unplaced)} of {len(design['components'])}")

    # ROUTING LAYERS
    top = limits["routing"]["top_layer"]
    top_supply = limits["routing"].get("top_supply_layer", top)
    signal_top = settings["signal_layers"][0].split("-")[1]
    clock_top = settings["clock_layers"][0].split("-")[1]
    checks.judge("signal layers", layer_index(signal_top) <= layer_index(top) and layer_index(clock_top) <= layer_index(top),
                 f"signals up to {signal_top}, clocks up to {clock_top}, limit {top}")
    high_pins = [name for name, pin in design["pins"].items() if not pin["special"]
                 and any(layer_index(layer) > layer_index(top) for layer in pin["layers"])]
    checks.judge("pin layers", not high_pins, f"signal pins up to {top}" if not high_pins else " ".join(sorted(high_pins)[:8]))
    high_wires = sorted(layer for layer in design["net_layers"] if layer_index(layer) > layer_index(top))
    checks.judge("wire layers", not high_wires, f"no signal wire above {top}" if not high_wires else " ".join(high_wires))
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    high_supply = sorted(layer for layer in design["special_layers"] | supply_pins if layer_index(layer) > layer_index(top_supply))
    checks.judge("supply layers", not high_supply and top_supply in supply_pins,
                 f"supply pins on {' '.join(sorted(supply_pins)) or 'no layer'}, limit {top_supply}"
                 + (f"; above it: {' '.join(high_supply)}" if high_supply else ""))

    # REGISTER-FILE REGION
    if "rf_pattern" in settings:
        pattern = settings["rf_pattern"][0]
        share_max = float(settings["rf_share_max_pct"][0])
        members = [c for c in design["components"] if fnmatch.fnmatchcase(c["name"], pattern) and c["x"] is not None]
        region_name = pattern.split(".")[0]
        region = design["regions"].get(region_name)
        region_share = 100.0 * sum(box_area(box) for box in region) / core_area if region else 0.0
        checks.judge("rf region", region is not None and region_share <= share_max + 1e-6,
                     f"region {region_name} holds {region_share:.1f}% of the core, at most {share_max:.1f}%"
                     if region else f"no region {region_name}")
        if members:
            boxes = [(c["x"], c["y"], c["x"] + masters.get(c["master"], {"size": (0, 0)})["size"][0],
                      c["y"] + masters.get(c["master"], {"size": (0, 0)})["size"][1]) for c in members]
            bounds = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
            share = 100.0 * box_area(bounds) / core_area
            checks.judge("rf bounding box", share <= share_max + 1e-6,
                         f"{len(members)} cells of {pattern} in {share:.1f}% of the core, at most {share_max:.1f}%")
        else:
            checks.judge("rf bounding box", False, f"no placed cell matches {pattern}")

    # MACROS
    macros = [c for c in design["components"] if masters.get(c["master"], {}).get("class") == "BLOCK"]
    allowed = args.macro_orient.split(",")
    wrong = [f"{c['name']} {c['orient']}" for c in macros if c["orient"] not in allowed]
    checks.judge("macro orientation", not wrong, f"{len(macros)} macros, all {'/'.join(allowed)}"
                 if not wrong else "; ".join(wrong[:8]))

    # SCAN
    plain = [c["name"] for c in design["components"] if re.match(r"DFF", c["master"])
             and not any(fnmatch.fnmatchcase(c["name"], pattern) for pattern in args.off_chain)]
    scan = [c["name"] for c in design["components"] if re.match(r"SDF", c["master"])]
    checks.judge("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops off the list"
                 + (f": {' '.join(plain[:8])}" if plain else ""))

    if args.design == "dwc_tile":
        check_tile_pins(checks, design, core)

    print(f"{checks.passed} passed, {checks.failed} failed")
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
