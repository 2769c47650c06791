#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import numpy

from layout_db import InputError, kit_lefs, read_def, read_masters

PREFIX = "spare_"
SPARE_NAME = re.compile(r"^spare_(\d{2,})_(\w+)_(\d+)$")
SHORT_NAME = re.compile(r"_ASAP7_75t_[A-Z]+$")
CLOCK_PATH_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SUPPLY_USES = ("POWER", "GROUND")
TRACE_DEPTH = 64
SHOWN_PER_CHECK = 20
TAP_LINE = re.compile(r"^ECO: tap (\S+) = (\S+)$")
CHANGE_PREFIX = "eco3_"


def short_name(master):
    return SHORT_NAME.sub("", master)


def read_group(path):
    if not os.path.isfile(path):
        raise InputError(f"missing group file {path}")
    rows = list(csv.reader(open(path)))
    if not rows or rows[0] != ["master", "count", "inputs"]:
        raise InputError(f"{path}: header is not master,count,inputs")
    kinds = {}
    for row in rows[1:]:
        if not row:
            continue
        master, count, inputs = row
        if inputs not in ("low", "high", "tie"):
            raise InputError(f"{path}: unknown input rule '{inputs}' for {master}")
        kinds[short_name(master)] = {"master": master, "count": int(count), "inputs": inputs}
    return kinds


def tie_polarity(short):
    return "high" if short.startswith("TIEHI") else "low"


def read_units(path):
    """Unit and clock of each group from the stage's own list, for display only."""
    units = {}
    if path and os.path.isfile(path):
        for line in open(path).readlines()[1:]:
            words = line.split()
            if len(words) >= 3:
                units[words[0].rstrip("_")] = f"{words[1]} ({words[2]})"
    return units


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(text.rjust(width) if column else text.ljust(width)
                      for column, (text, width) in enumerate(zip(row, widths))).rstrip()
            for row in [header] + rows]


def read_change(path):
    if not os.path.isfile(path):
        raise InputError(f"missing change list {path}")
    rows = list(csv.reader(open(path)))
    if not rows or rows[0] != ["function", "master", "pins"]:
        raise InputError(f"{path}: header is not function,master,pins")
    change = {}
    for row in rows[1:]:
        if not row:
            continue
        if len(row) != 3:
            raise InputError(f"{path}: row {','.join(row)} has {len(row)} fields, expected 3")
        function, master, text = row
        if function in change:
            raise InputError(f"{path}: function {function} is listed twice")
        pins = {}
        for pair in text.split():
            pin, _, name = pair.partition("=")
            if not pin or not name or pin in pins:
                raise InputError(f"{path}: pin '{pair}' of {function} is no new PIN=NAME pair")
            pins[pin] = name
        if not pins:
            raise InputError(f"{path}: {function} connects no pin")
        change[function] = {"master": master, "pins": pins}
    if not change:
        raise InputError(f"{path}: no rows")
    return change


def read_used(path):
    if not os.path.isfile(path):
        raise InputError(f"missing list of used spares {path}")
    rows = list(csv.reader(open(path)))
    if not rows or rows[0] != ["function", "instance", "master", "distance_um"]:
        raise InputError(f"{path}: header is not function,instance,master,distance_um")
    used = []
    for row in rows[1:]:
        if not row:
            continue
        if len(row) != 4:
            raise InputError(f"{path}: row {','.join(row)} has {len(row)} fields, expected 4")
        try:
            distance = float(row[3])
        except ValueError:
            raise InputError(f"{path}: distance '{row[3]}' of {row[0]} is no number")
        used.append({"function": row[0], "instance": row[1], "master": row[2], "distance": distance})
    return used


def read_taps(path):
    """Net of each tap, from the ECO stage's log."""
    if not os.path.isfile(path):
        raise InputError(f"missing ECO log {path}")
    taps = {}
    for line in open(path):
        match = TAP_LINE.match(line.strip())
        if not match:
            continue
        name, net = match.group(1), match.group(2).replace("\\", "")
        if taps.get(name, net) != net:
            raise InputError(f"{path}: tap {name} is on both {taps[name]} and {net}")
        taps[name] = net
    if not taps:
        raise InputError(f"{path}: no 'ECO: tap NAME = NET' lines")
    return taps


def nearest_centre(points, centres):
    """Distance from each point to its nearest centre, and that centre's index."""
    nearest = numpy.full(len(points), numpy.inf)
    owner = numpy.zeros(len(points), dtype=int)
    chunk = 65536
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        if len(centres):
            distances = numpy.hypot(block[:, None, 0] - centres[None, :, 0], block[:, None, 1] - centres[None, :, 1])
            owner[start:start + chunk] = distances.argmin(axis=1)
            nearest[start:start + chunk] = distances.min(axis=1)
    return nearest, owner


def synthesized_cells(path):
    text = open(path).read()
    return len(re.findall(r"^\s*\w+_ASAP7_75t_\w+\s+\S+\s*\(", text, re.MULTILINE))


def main():
    parser = argparse.ArgumentParser(description="Spare groups of a routed level: content, ties, clocks and reach")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--clock", action="append", required=True, help="allowed clock port")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--group", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "..", "flow", "lib", "spares", "group.csv"))
    parser.add_argument("--units", help="spare_groups.txt of the stage")
    parser.add_argument("--synth", help="synthesized netlist, for the share floor")
    parser.add_argument("--share", type=float, help="share floor, percent of synthesized cells")
    parser.add_argument("--change", help="the change's list of spares (function,master,pins)")
    parser.add_argument("--used", help="spares_used.csv of the change's ECO stage")
    parser.add_argument("--taps", help="log of the change's ECO stage, for the taps' nets")
    parser.add_argument("--prefix", default=CHANGE_PREFIX, help="prefix of the change's own nets")
    parser.add_argument("--own-leaves", action="store_true",
                        help="a spare flop may be on a leaf without registers, as the tree builds where spares "
                             "are placed with the cells")
    parser.add_argument("--spread", type=float, help="um, farthest that a spare may lie from its group's centre")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    change_files = [args.change, args.used, args.taps]
    if any(change_files) and not all(change_files):
        parser.error("--change, --used and --taps go together")

    lines = []
    failures = defaultdict(list)

    def say(text=""):
        lines.append(text)

    def fail(check, text):
        failures[check].append(text)

    try:
        kinds = read_group(args.group)
        masters = read_masters(kit_lefs() + args.lef)
        design = read_def(args.def_file, masters, nets=True)
        if args.change:
            change = read_change(args.change)
            used_rows = read_used(args.used)
            taps = read_taps(args.taps)
    except InputError as error:
        return finish(args, [f"FAIL spare_report {args.level} input: {error}"], 1)

    components = {name: (master, x0, y0, x1, y1) for name, master, x0, y0, x1, y1 in design["components"]}
    nets = design["nets"]
    pin_net = {}
    for net, pins in nets.items():
        for component, pin in pins:
            if component != "PIN" and component not in components:
                fail("nets", f"net {net} names {component}, which is in no COMPONENTS statement")
            pin_net[(component, pin)] = net

    def pin_of(component, pin):
        master = components[component][0] if component in components else None
        return masters[master]["pins"].get(pin, {}) if master else {}

    # GROUP CONTENT
    groups = defaultdict(dict)
    spares = {}
    for name, (master, *_) in components.items():
        if not name.startswith(PREFIX):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            fail("groups", f"{name} ({master}) fits no spare name pattern")
            continue
        group, short, copy = f"spare_{match.group(1)}", match.group(2), int(match.group(3))
        if short not in kinds:
            fail("groups", f"{name} is of a kind ({short}) that the group file does not list")
            continue
        if master != kinds[short]["master"]:
            fail("groups", f"{name} is a {master}, expected {kinds[short]['master']}")
        if copy >= kinds[short]["count"]:
            fail("groups", f"{group} has an extra {short} ({name}), expected {kinds[short]['count']}")
        groups[group][name] = short
        spares[name] = (group, short)
    if not groups:
        fail("groups", f"no spare groups in {args.def_file}")
    for group in sorted(groups):
        for short, kind in kinds.items():
            present = [name for name, found in groups[group].items() if found == short]
            if len(present) < kind["count"]:
                fail("groups", f"{group} is short of {short}: {len(present)} of {kind['count']}")

    # SPARES IN USE
    # With a change, a spare is in use when an input other than its clock has
    # left its group's tie nets or its output drives a load. Spares in use
    # are held to the change's list and skip the tie and output checks below.
    def tie_nets(group):
        return (f"{group}_tie_low", f"{group}_tie_high")

    def loads(name, pin, net):
        return [f"{component}/{other}" for component, other in nets[net] if (component, other) != (name, pin)]

    def use_of(name):
        group = spares[name][0]
        found = []
        for pin, info in masters[components[name][0]]["pins"].items():
            if info["use"] in SUPPLY_USES or info["use"] == "CLOCK":
                continue
            net = pin_net.get((name, pin))
            if info["direction"] == "INPUT" and net not in tie_nets(group):
                found.append(f"{pin} on {net or 'no net'}")
            elif info["direction"] == "OUTPUT" and net is not None and loads(name, pin, net):
                found.append(f"{pin} drives {net}")
        return found

    in_use = {}
    if args.change:
        for name, (group, short) in sorted(spares.items()):
            found = use_of(name) if kinds[short]["inputs"] != "tie" else []
            if found:
                in_use[name] = found

    # INPUTS AND TIES
    # Clock pins are left to the clock check.
    for name, (group, short) in sorted(spares.items()):
        if name in in_use:
            continue
        rule = kinds[short]["inputs"]
        for pin, info in masters[components[name][0]]["pins"].items():
            if info["use"] in SUPPLY_USES:
                continue
            net = pin_net.get((name, pin))
            if rule == "tie":
                expected = f"{group}_tie_{tie_polarity(short)}"
                if info["direction"] == "OUTPUT" and net != expected:
                    fail("inputs", f"tie cell {name}/{pin} is on {net or 'no net'}, expected {expected}")
            elif info["direction"] == "INPUT" and info["use"] != "CLOCK":
                expected = f"{group}_tie_{rule}"
                if net != expected:
                    fail("inputs", f"spare input {name}/{pin} is on {net or 'no net'}, expected {expected}")

    polarities = {kind["inputs"] for kind in kinds.values() if kind["inputs"] != "tie"}
    polarities |= {tie_polarity(short) for short, kind in kinds.items() if kind["inputs"] == "tie"}
    for group in sorted(groups):
        for polarity in sorted(polarities):
            net = f"{group}_tie_{polarity}"
            if net not in nets:
                fail("inputs", f"{group} has no net {net}")
                continue
            drivers = []
            for component, pin in nets[net]:
                if component == "PIN":
                    fail("inputs", f"tie net {net} reaches port {pin}")
                    continue
                direction = pin_of(component, pin).get("direction")
                own_tie = (spares.get(component, (None, ""))[0] == group
                           and kinds[spares[component][1]]["inputs"] == "tie")
                if direction == "OUTPUT":
                    drivers.append(f"{component}/{pin}")
                    if not own_tie:
                        fail("inputs", f"tie net {net} is driven by {component}/{pin}, not by its group's tie cell")
                elif component not in spares:
                    fail("inputs", f"tie net {net} loads {component}/{pin}, which is no spare of {group}")
            if len(drivers) != 1:
                fail("inputs", f"tie net {net} has {len(drivers)} drivers ({' '.join(drivers) or 'none'})")

    # OUTPUTS
    for name, (group, short) in sorted(spares.items()):
        if kinds[short]["inputs"] == "tie" or name in in_use:
            continue
        for pin, info in masters[components[name][0]]["pins"].items():
            net = pin_net.get((name, pin))
            if info["direction"] != "OUTPUT" or net is None:
                continue
            others = [f"{component}/{other}" for component, other in nets[net] if (component, other) != (name, pin)]
            if others:
                fail("outputs", f"spare output {name}/{pin} is on {net}, which also has {' '.join(others[:3])}"
                     + (f" and {len(others) - 3} more" if len(others) > 3 else ""))

    # CHANGE
    # A row's pins go to the tap of that name, or else to the change's own net
    # with the prefix. Every pin that the row leaves out keeps its tie or stays
    # open.
    placed = {}
    if args.change:
        named = {}
        for entry in used_rows:
            function, instance = entry["function"], entry["instance"]
            if function not in change:
                fail("change", f"{args.used} puts {function} on {instance}, but the change's list has no {function}")
            elif instance not in spares:
                fail("change", f"{args.used} puts {function} on {instance}, which is no spare of the level")
            elif instance in named:
                fail("change", f"{args.used} puts both {named[instance]} and {function} on {instance}")
            elif function in placed:
                fail("change", f"{args.used} puts {function} on both {placed[function]['instance']} and {instance}")
            else:
                named[instance] = function
                placed[function] = entry

        for function, row in change.items():
            if function not in placed:
                fail("change", f"row {function} ({short_name(row['master'])}) has no used spare, "
                     f"{args.used} gives it none")
                continue
            instance = placed[function]["instance"]
            group, short = spares[instance]
            master = components[instance][0]
            if instance not in in_use:
                fail("change", f"row {function} ({short_name(row['master'])}) has no used spare, "
                     f"its spare {instance} is still free")
                continue
            if master != row["master"] or placed[function]["master"] != row["master"]:
                fail("change", f"{function} on {instance}: the row asks for a {row['master']}, the layout has a "
                     f"{master} and {args.used} a {placed[function]['master']}")
                continue
            pins = masters[master]["pins"]
            for pin in sorted(set(row["pins"]) - set(pins)):
                fail("change", f"{function} on {instance}: the row names pin {pin}, which {master} does not have")
            for pin, info in pins.items():
                if info["use"] in SUPPLY_USES:
                    continue
                net = pin_net.get((instance, pin))
                if pin in row["pins"]:
                    expected = taps.get(row["pins"][pin], args.prefix + row["pins"][pin])
                    if net in tie_nets(group):
                        fail("change", f"{function} on {instance}: {pin} is still on its tie net {net}, "
                             f"the row puts it on {expected}")
                    elif net != expected:
                        fail("change", f"{function} on {instance}: {pin} is on {net or 'no net'}, "
                             f"the row puts it on {expected}")
                elif info["use"] == "CLOCK":
                    continue
                elif info["direction"] == "INPUT":
                    expected = f"{group}_tie_{kinds[short]['inputs']}"
                    if net != expected:
                        fail("change", f"{function} on {instance}: {pin}, which the row leaves tied, "
                             f"is on {net or 'no net'}, expected {expected}")
                elif info["direction"] == "OUTPUT" and net is not None and loads(instance, pin, net):
                    fail("change", f"{function} on {instance}: {pin}, which the row leaves open, "
                         f"drives {net} ({' '.join(loads(instance, pin, net)[:3])})")

        for name in sorted(in_use):
            if name not in named:
                fail("change", f"spare {name} is in use ({', '.join(in_use[name])}), "
                     "but the change's list names it for no function")

    # CLOCKS
    # A leaf is traced upward through buffers, inverters and clock gates to a
    # port. The driver of a net is the output pin of a cell on it.
    def driver_of(net):
        return [(component, pin) for component, pin in nets[net]
                if component != "PIN" and pin_of(component, pin).get("direction") == "OUTPUT"]

    def clock_root(net):
        gated = False
        for _ in range(TRACE_DEPTH):
            drivers = driver_of(net)
            ports = [pin for component, pin in nets[net] if component == "PIN"]
            if not drivers and ports:
                return ports[0], gated, None
            if len(drivers) != 1:
                return None, gated, f"{net} has {len(drivers)} drivers"
            component, pin = drivers[0]
            master = components[component][0]
            if CLOCK_GATE.match(master):
                gated = True
                inputs = [name for name, info in masters[master]["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] == "CLOCK"]
            elif CLOCK_PATH_CELL.match(master):
                inputs = [name for name, info in masters[master]["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] not in SUPPLY_USES]
            else:
                return None, gated, f"{net} is driven by {component} ({master}), not a clock buffer or gate"
            if len(inputs) != 1 or (component, inputs[0]) not in pin_net:
                return None, gated, f"the clock input of {component} ({master}) is not connected"
            net = pin_net[(component, inputs[0])]
        return None, gated, f"no port within {TRACE_DEPTH} cells"

    flops = []
    for name, (group, short) in sorted(spares.items()):
        pins = masters[components[name][0]]["pins"]
        for pin, info in pins.items():
            if info["direction"] != "INPUT" or info["use"] != "CLOCK":
                continue
            net = pin_net.get((name, pin))
            if net is None:
                fail("clocks", f"spare flop {name}/{pin} is on no net")
                flops.append((name, "-", "-", "-"))
                continue
            drivers = driver_of(net)
            driver_masters = [components[component][0] for component, _ in drivers]
            clock_driver = len(drivers) == 1 and (CLOCK_PATH_CELL.match(driver_masters[0])
                                                  or CLOCK_GATE.match(driver_masters[0]))
            if not clock_driver:
                fail("clocks", f"spare flop {name}/{pin} is on {net}, which no clock buffer or gate drives "
                     f"(drivers: {' '.join(driver_masters) or 'none'})")
            registers = [component for component, other in nets[net]
                         if component in components and component not in spares
                         and masters[components[component][0]]["class"].startswith("CORE")
                         and not CLOCK_GATE.match(components[component][0])
                         and pin_of(component, other).get("use") == "CLOCK"]
            if not registers and not args.own_leaves:
                fail("clocks", f"spare flop {name}/{pin} is on {net}, which carries no register clock pin")
            port, gated, problem = clock_root(net)
            if problem:
                fail("clocks", f"spare flop {name}/{pin} on {net} traces to no clock port: {problem}")
            elif port not in args.clock:
                fail("clocks", f"spare flop {name}/{pin} on {net} traces to port {port}, "
                     f"not one of {' '.join(args.clock)}")
            flops.append((name, net, port or "-", "yes" if gated else "no"))

    # REACH
    # Spares, fill, decap and tap cells and blocks are no cells to reach.
    standard = [(name, master, box) for name, (master, *box) in components.items()
                if masters[master]["class"].startswith("CORE") and masters[master]["class"] not in SKIPPED_CLASSES]
    cells = [(name, box) for name, master, box in standard if name not in spares]
    group_names = sorted(groups)
    centres = numpy.array([numpy.mean([[(components[name][1] + components[name][3]) / 2,
                                        (components[name][2] + components[name][4]) / 2]
                                       for name in groups[group]], axis=0) for group in group_names]).reshape(-1, 2)
    points = numpy.array([[(box[0] + box[2]) / 2, (box[1] + box[3]) / 2] for _, box in cells]).reshape(-1, 2)

    # SPREAD
    # Reach is measured from a group's centre, so its cells must stay near it.
    spread = (0.0, None)
    for index, group in enumerate(group_names):
        for name in sorted(groups[group]):
            _, x0, y0, x1, y1 = components[name]
            distance = float(numpy.hypot((x0 + x1) / 2 - centres[index][0], (y0 + y1) / 2 - centres[index][1]))
            if distance > spread[0]:
                spread = (distance, name)
            if args.spread is not None and distance > args.spread:
                fail("groups", f"{name} lies {distance:.2f} um from the centre of {group}, "
                     f"over the spread of {args.spread:g} um")
    nearest, owner = nearest_centre(points, centres)
    if not len(points):
        fail("reach", "no standard cells to reach")
    worst = int(nearest.argmax()) if len(points) else None
    if worst is not None and nearest[worst] > args.reach:
        fail("reach", f"{cells[worst][0]} is {nearest[worst]:.2f} um from the nearest group "
             f"({group_names[owner[worst]] if len(centres) else 'none'}), over the reach of {args.reach:g} um")

    # AREAS AND COUNTS
    def area(name):
        _, x0, y0, x1, y1 = components[name]
        return (x1 - x0) * (y1 - y0)

    spare_area = sum(area(name) for name in spares)
    standard_area = sum(area(name) for name, _, _ in standard)
    spare_cells = sum(1 for _, short in spares.values() if kinds[short]["inputs"] != "tie")
    tie_cells = len(spares) - spare_cells

    # REPORT
    units = read_units(args.units)
    logic = [short for short, kind in kinds.items() if kind["inputs"] != "tie"]
    ties = [short for short, kind in kinds.items() if kind["inputs"] == "tie"]
    say(f"Spare groups of {args.level} in {args.def_file}")
    say()
    header = ["group"] + logic + ["ties", "x um", "y um", "cells", "farthest um"] + (["unit (clock)"] if units else [])
    rows = []
    for index, group in enumerate(group_names):
        held = list(groups[group].values())
        served = nearest[owner == index] if len(points) else numpy.array([])
        row = [group] + [str(held.count(short)) for short in logic]
        row += ["+".join(str(held.count(short)) for short in ties),
                f"{centres[index][0]:.2f}", f"{centres[index][1]:.2f}",
                str(len(served)), f"{served.max():.2f}" if len(served) else "-"]
        rows.append(row + ([units.get(group, "-")] if units else []))
    rows.append(["expected"] + [str(kinds[short]["count"]) for short in logic]
                + ["+".join(str(kinds[short]["count"]) for short in ties), "", "", "", ""] + ([""] if units else []))
    lines += table(header, rows)
    say(f"(ties are {' + '.join(ties)})")
    say()
    lines += table(["flop", "clock leaf", "port", "gated"], flops)
    say()
    say(f"groups: {len(group_names)}")
    say(f"spare cells: {spare_cells} and {tie_cells} tie cells, {spare_area:.2f} um2, "
        f"{100.0 * spare_area / standard_area if standard_area else 0.0:.2f}% of the {standard_area:.2f} um2 "
        "of standard cells (spares included)")
    spare_share = 100.0 * spare_cells / len(cells) if cells else 0.0
    say(f"standard cells: {len(cells)} (spares left out), spare cells without ties {spare_share:.2f}% of them")
    if worst is not None:
        say(f"largest distance: {nearest[worst]:.2f} um from {cells[worst][0]} to "
            f"{group_names[owner[worst]] if len(centres) else 'no group'}, reach {args.reach:g} um")
    if args.spread is not None and spread[1]:
        say(f"largest spread: {spread[0]:.2f} um from {spread[1]} to its group's centre, limit {args.spread:g} um")
    if args.synth and args.share is not None:
        if os.path.isfile(args.synth):
            synthesized = synthesized_cells(args.synth)
            floor = math.ceil(synthesized * args.share / 100.0)
            say(f"share floor (for information): {spare_cells} spare cells against {floor}, "
                f"{args.share:g}% of {synthesized} synthesized cells")
        else:
            say(f"share floor (for information): not read, no netlist {args.synth}")

    # SPARES AFTER THE CHANGE
    # Coverage is for information. A kind counts at a group while the group
    # keeps a free spare of it, and the group's centre stays where it was.
    if args.change:
        function_of = {entry["instance"]: function for function, entry in placed.items()}
        say()
        say(f"Spares in use against {args.change} and {args.used}")
        say()
        rows = []
        for group in group_names:
            for short in logic:
                for name in sorted(name for name, found in groups[group].items() if found == short and name in in_use):
                    function = function_of.get(name, "-")
                    distance = f"{placed[function]['distance']:.1f}" if function in placed else "-"
                    rows.append([group, short, name, function, distance])
        lines.extend(table(["group", "kind", "instance", "function", "from taps um"], rows) if rows
                     else ["(no spare in use)"])
        say()
        say("Free spares by group and kind")
        say()
        free = {group: [sum(1 for name, found in groups[group].items() if found == short and name not in in_use)
                        for short in logic] for group in group_names}
        rows = [[group] + [str(count) for count in free[group]] for group in group_names]
        rows.append(["total"] + [str(sum(free[group][index] for group in group_names)) for index in range(len(logic))])
        lines.extend(table(["group"] + logic, rows))
        say()
        say(f"Coverage of the free spares, reach {args.reach:g} um, {len(cells)} standard cells")
        say()
        rows = []
        for index, short in enumerate(logic):
            keeping = [number for number, group in enumerate(group_names) if free[group][index]]
            if not keeping or not len(points):
                rows.append([short, str(len(keeping)), "0", "0.00", "-", "-", "-"])
                continue
            distances, nearest_group = nearest_centre(points, centres[keeping])
            far = int(distances.argmax())
            within = int((distances <= args.reach).sum())
            rows.append([short, str(len(keeping)), str(within), f"{100.0 * within / len(points):.2f}",
                         f"{distances[far]:.2f}", cells[far][0], group_names[keeping[nearest_group[far]]]])
        lines.extend(table(["kind", "groups", "cells in reach", "share %", "farthest um", "farthest cell", "group"],
                           rows))
        say()
        say(f"change: {len(change)} rows, {len(in_use)} spares in use, "
            f"{sum(1 for name in in_use if name in function_of)} of them on the list")

    say()
    count = 0
    for check in ("nets", "groups", "inputs", "outputs", "change", "clocks", "reach"):
        for text in failures[check][:SHOWN_PER_CHECK]:
            say(f"FAIL spare_report {args.level} {check}: {text}")
        if len(failures[check]) > SHOWN_PER_CHECK:
            say(f"FAIL spare_report {args.level} {check}: {len(failures[check]) - SHOWN_PER_CHECK} more")
        count += len(failures[check])
    say(f"spare_report {args.level}: {'FAIL' if count else 'PASS'}, {count} failure{'' if count == 1 else 's'}")
    return finish(args, lines, 1 if count else 0)


def finish(args, lines, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    folder = os.path.dirname(os.path.abspath(args.out))
    os.makedirs(folder, exist_ok=True)
    with open(args.out, "w") as output:
        output.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
