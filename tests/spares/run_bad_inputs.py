#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_db import kit_lefs, read_masters  # noqa: E402

REPORT = os.path.join(ROOT, "scripts", "spare_report.py")
GROUP_FILE = os.path.join(ROOT, "flow", "lib", "spares", "group.csv")
TOKEN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")
LARGEST = re.compile(r"^largest distance: (\S+) um from \S+ to (\S+),", re.MULTILINE)
FAR_DBU = 1000000
BACKSLASH = "\\"


class Layout:
    """The lines of a DEF, with the places that the bad copies change."""

    def __init__(self, path):
        self.lines = open(path).readlines()
        self.components = {}
        self.net_starts = {}
        self.tokens = {}
        section = None
        net = None
        wiring = False
        for index, line in enumerate(self.lines):
            if line.startswith("COMPONENTS "):
                section = "components"
                self.components_header = index
            elif line.startswith("END COMPONENTS"):
                section = None
            elif line.startswith("NETS "):
                section = "nets"
                self.nets_header = index
            elif line.startswith("END NETS"):
                self.nets_end = index
                section = None
            elif section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    self.components[words[1]] = (index, words[2])
            elif section == "nets":
                words = line.split(None, 2)
                if len(words) > 1 and words[0] == "-":
                    net = words[1]
                    self.net_starts[net] = index
                    line = words[2] if len(words) > 2 else ""
                    wiring = False
                if not wiring:
                    text = line.split(";")[0].split("+")[0]
                    for match in TOKEN.finditer(text):
                        self.tokens[match.groups()] = (index, match.group(0), net)
                    wiring = "+" in line or ";" in line

    def write(self, path, edits):
        with open(path, "w") as output:
            for index, line in enumerate(self.lines):
                output.write(edits.get(index, line))


class Edit:
    def __init__(self, layout):
        self.layout = layout
        self.edits = {}

    def line(self, index):
        return self.edits.get(index, self.layout.lines[index])

    def count(self, index, change):
        words = self.line(index).split()
        self.edits[index] = f"{words[0]} {int(words[1]) + change} ;\n"

    def remove_token(self, component, pin):
        index, text, _ = self.layout.tokens[(component, pin)]
        line = self.line(index)
        self.edits[index] = line.replace(" " + text, "", 1) if " " + text in line else line.replace(text, "", 1)

    def add_token(self, net, component, pin):
        index = self.layout.net_starts[net]
        line = self.line(index)
        head = re.match(r"^\s*-\s+\S+", line).group(0)
        self.edits[index] = f"{head} ( {component} {pin} ){line[len(head):]}"

    def remove_component(self, name):
        index = self.layout.components[name][0]
        self.edits[index] = ""
        self.count(self.layout.components_header, -1)
        for component, pin in [key for key in self.layout.tokens if key[0] == name]:
            self.remove_token(component, pin)

    def copy_component(self, name, copy):
        index = self.layout.components[name][0]
        line = self.line(index)
        self.edits[index] = line + line.replace(f"- {name} ", f"- {copy} ", 1)
        self.count(self.layout.components_header, 1)

    def add_net(self, net, pins):
        text = " ".join(f"( {component} {pin} )" for component, pin in pins)
        self.edits[self.layout.nets_end] = f"    - {net} {text} + USE SIGNAL ;\n" + self.line(self.layout.nets_end)
        self.count(self.layout.nets_header, 1)

    def move_component(self, name, offset):
        index = self.layout.components[name][0]
        line = self.line(index)
        self.edits[index] = PLACEMENT.sub(lambda match: match.group(1) + str(int(match.group(2)) + offset)
                                          + match.group(3) + match.group(4), line, count=1)


def report_command(args, def_file, out, reach, clocks, own_leaves=None):
    command = [sys.executable, REPORT, "--def", def_file, "--level", args.level, "--reach", str(reach),
               "--out", out]
    if args.own_leaves if own_leaves is None else own_leaves:
        command.append("--own-leaves")
    if args.spread is not None:
        command += ["--spread", str(args.spread)]
    for clock in clocks or args.clock:
        command += ["--clock", clock]
    for lef in args.lef:
        command += ["--lef", lef]
    return command


def run_case(args, folder, name, def_file, reach, expected, clocks=None, own_leaves=None):
    out = os.path.join(folder, f"{name}.txt")
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    result = subprocess.run(report_command(args, def_file, out, reach, clocks, own_leaves), capture_output=True,
                            text=True, env=environment)
    text = result.stdout + result.stderr
    summary = next((line for line in text.splitlines() if line.startswith("spare_report ")),
                   f"no verdict (exit {result.returncode})")
    if expected is None:
        passed = result.returncode == 0 and summary == f"spare_report {args.level}: PASS, 0 failures"
        shown = summary
    else:
        found = [line for line in text.splitlines() if re.search(expected, line)]
        passed = result.returncode == 1 and bool(found)
        shown = found[0] if found else f"expected '{expected}', got {summary}"
    return name, passed, shown, text


def main():
    parser = argparse.ArgumentParser(description="The spare report on bad copies of a routed level")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--work", help="folder for the bad copies, a new temporary folder by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--own-leaves", action="store_true", help="passed to the report")
    parser.add_argument("--spread", type=float, help="um, passed to the report")
    args = parser.parse_args()

    masters = read_masters(kit_lefs())
    kinds = list(csv.DictReader(open(GROUP_FILE)))
    short = {row["master"]: re.sub(r"_ASAP7_75t_[A-Z]+$", "", row["master"]) for row in kinds}
    flop = next(row["master"] for row in kinds
                if any(info["use"] == "CLOCK" for info in masters[row["master"]]["pins"].values()))
    gate = next(row["master"] for row in kinds if row["inputs"] == "high")
    logic = next(row["master"] for row in kinds if row["inputs"] == "low" and row["master"] != flop)

    def pin(master, direction, use="SIGNAL"):
        return next(name for name, info in masters[master]["pins"].items()
                    if info["direction"] == direction and info["use"] == use)

    if args.work:
        os.makedirs(args.work, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.work, prefix="spare_bad_") as folder:
        layout = Layout(args.def_file)
        groups = sorted({re.match(r"^(spare_\d+)_", name).group(1) for name in layout.components
                         if re.match(r"^spare_\d+_", name)})
        if len(groups) < 2:
            print(f"FAIL spare bad inputs: {args.def_file} holds {len(groups)} spare groups, the cases need two")
            return 1
        group, other = groups[0], groups[1]

        # UNTOUCHED
        name, passed, shown, text = run_case(args, folder, "untouched", args.def_file, args.reach, None)
        print(f"{'PASS' if passed else 'MISS'} {name}: {shown}")
        for line in [line for line in text.splitlines() if line.startswith(("FAIL", "Traceback"))][:10]:
            print(f"    {line}")
        match = LARGEST.search(text)
        if not passed or not match:
            print("FAIL spare bad inputs: the untouched DEF must pass first")
            return 1
        largest, nearest_group = float(match.group(1)), match.group(2)

        cases = []

        # MISSING CELL
        edit = Edit(layout)
        edit.remove_component(f"{group}_{short[gate]}_0")
        cases.append(("missing_cell", edit, args.reach, rf"groups: {group} is short of {short[gate]}: 0 of 1"))

        # EXTRA AND STRAY CELLS
        edit = Edit(layout)
        edit.copy_component(f"{group}_{short[gate]}_0", f"{group}_{short[gate]}_1")
        cases.append(("extra_cell", edit, args.reach, rf"groups: {group} has an extra {short[gate]}"))
        edit = Edit(layout)
        edit.copy_component(f"{group}_{short[gate]}_0", "spare_cell")
        cases.append(("stray_name", edit, args.reach, r"groups: spare_cell \(\S+\) fits no spare name pattern"))

        # SPARE OUTPUT IN USE
        # A scan flop's D pin moves from its net to the output of a spare.
        # The flop is one whose D net a logic gate drives, which the clock
        # case below needs.
        net_pins = {}
        for (component, pin_name), (_, _, net) in layout.tokens.items():
            net_pins.setdefault(net, []).append((component, pin_name))

        def driven_by_logic(net):
            drivers = [layout.components[component][1] for component, pin_name in net_pins[net]
                       if component in layout.components
                       and masters.get(layout.components[component][1], {"pins": {}})["pins"]
                       .get(pin_name, {}).get("direction") == "OUTPUT"]
            return len(drivers) == 1 and not re.match(r"^(BUF|HB|INV|CKINV|ICG)", drivers[0])

        register = next(name for name, (_, master) in layout.components.items()
                        if not name.startswith("spare_") and (name, "D") in layout.tokens
                        and any(info["use"] == "CLOCK"
                                for info in masters.get(master, {"pins": {}})["pins"].values())
                        and driven_by_logic(layout.tokens[(name, "D")][2]))
        data_net = layout.tokens[(register, "D")][2]
        output = pin(logic, "OUTPUT")
        edit = Edit(layout)
        edit.remove_token(register, "D")
        edit.add_net("eco_spare_in_use", [(f"{group}_{short[logic]}_0", output), (register, "D")])
        cases.append(("output_in_use", edit, args.reach,
                      rf"outputs: spare output {group}_{short[logic]}_0/{output} is on eco_spare_in_use"))

        # INPUT OFF ITS TIE NET
        gate_input = pin(gate, "INPUT")
        edit = Edit(layout)
        edit.remove_token(f"{group}_{short[gate]}_0", gate_input)
        edit.add_token(f"{other}_tie_high", f"{group}_{short[gate]}_0", gate_input)
        cases.append(("input_off_tie", edit, args.reach,
                      rf"inputs: spare input {group}_{short[gate]}_0/{gate_input} is on {other}_tie_high, "
                      rf"expected {group}_tie_high"))

        # TIE CELL ON ANOTHER GROUP'S NET
        tie = next(row["master"] for row in kinds
                   if row["inputs"] == "tie" and short[row["master"]].startswith("TIEHI"))
        tie_output = pin(tie, "OUTPUT")
        edit = Edit(layout)
        edit.remove_token(f"{group}_{short[tie]}_0", tie_output)
        edit.add_token(f"{other}_tie_high", f"{group}_{short[tie]}_0", tie_output)
        cases.append(("tie_from_other_group", edit, args.reach,
                      rf"inputs: tie net {other}_tie_high is driven by {group}_{short[tie]}_0/{tie_output}, "
                      "not by its group's tie cell"))

        # FLOP CLOCK ON A DATA NET
        clock_pin = pin(flop, "INPUT", "CLOCK")
        edit = Edit(layout)
        edit.remove_token(f"{group}_{short[flop]}_0", clock_pin)
        edit.add_token(data_net, f"{group}_{short[flop]}_0", clock_pin)
        plain_net = re.escape(data_net.replace(BACKSLASH, ""))
        cases.append(("clock_on_data", edit, args.reach,
                      rf"clocks: spare flop {group}_{short[flop]}_0/{clock_pin} is on {plain_net}, "
                      "which no clock buffer or gate drives"))

        # GROUPS FAR AWAY
        # The groups overlap, so one group lost need not break the level's
        # reach. The group nearest the farthest cell moves 1 mm east and the
        # reach is set to the untouched DEF's largest distance, then every
        # group moves and the level's reach is kept.
        tight = round(largest + 0.01, 2)
        edit = Edit(layout)
        for name in layout.components:
            if name.startswith(nearest_group + "_"):
                edit.move_component(name, FAR_DBU)
        cases.append(("group_far", edit, tight, rf"reach: .* over the reach of {re.escape(f'{tight:g}')} um"))
        edit = Edit(layout)
        for name in layout.components:
            if name.startswith("spare_"):
                edit.move_component(name, FAR_DBU)
        cases.append(("groups_far", edit, args.reach,
                      rf"reach: .* over the reach of {re.escape(f'{args.reach:g}')} um"))

        # FLOP ON A LEAF OF ITS OWN
        # A copy of the buffer that drives a spare flop's leaf drives that
        # flop alone. The report must refuse it unless leaves of their own
        # are allowed.
        own_leaf = None
        if args.own_leaves:
            leaf = layout.tokens[(f"{group}_{short[flop]}_0", clock_pin)][2]
            buffer = next(component for component, pin_name in net_pins[leaf]
                          if component in layout.components
                          and masters[layout.components[component][1]]["pins"][pin_name]["direction"] == "OUTPUT")
            buffer_master = layout.components[buffer][1]
            buffer_input = pin(buffer_master, "INPUT")
            buffer_output = pin(buffer_master, "OUTPUT")
            edit = Edit(layout)
            edit.copy_component(buffer, "own_leaf_buffer")
            edit.add_token(layout.tokens[(buffer, buffer_input)][2], "own_leaf_buffer", buffer_input)
            edit.remove_token(f"{group}_{short[flop]}_0", clock_pin)
            edit.add_net("own_leaf", [("own_leaf_buffer", buffer_output),
                                            (f"{group}_{short[flop]}_0", clock_pin)])
            own_leaf = edit

        # CELL AWAY FROM ITS GROUP
        # A spare flop moves 10 um east, past the spread allowed.
        if args.spread is not None:
            edit = Edit(layout)
            edit.move_component(f"{group}_{short[flop]}_0", round(10000 + 1000 * args.spread))
            cases.append(("cell_spread", edit, args.reach,
                          rf"groups: {group}_{short[flop]}_0 lies \S+ um from the centre of {group}, "
                          rf"over the spread of {re.escape(f'{args.spread:g}')} um"))

        # RUNS
        # The untouched DEF runs again at the tight reach, and with a clock
        # list that names no port of the level.
        runs = [("untouched_tight", args.def_file, tight, None),
                ("clock_not_allowed", args.def_file, args.reach,
                 r"clocks: spare flop \S+ on \S+ traces to port \S+, not one of no_such_clock", ["no_such_clock"])]
        for name, edit, reach, expected in cases:
            path = os.path.join(folder, f"{name}.def")
            layout.write(path, edit.edits)
            runs.append((name, path, reach, expected))
        if own_leaf is not None:
            path = os.path.join(folder, "own_leaf.def")
            layout.write(path, own_leaf.edits)
            runs.append(("own_leaf_refused", path, args.reach,
                         rf"clocks: spare flop {group}_{short[flop]}_0/{clock_pin} is on own_leaf, "
                         "which carries no register clock pin", None, False))
            runs.append(("own_leaf_allowed", path, args.reach, None))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda run: run_case(args, folder, *run), runs))

    missed = 0
    for name, passed, shown, text in results:
        print(f"{'PASS' if passed else 'MISS'} {name}: {shown}")
        if not passed:
            for line in [line for line in text.splitlines() if line.startswith(("FAIL", "Traceback"))][:10]:
                print(f"    {line}")
        missed += not passed
    print(f"spare bad inputs {args.level}: {len(results) + 1 - missed} passed, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
