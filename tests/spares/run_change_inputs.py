#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from layout_db import kit_lefs, read_masters  # noqa: E402
from run_bad_inputs import REPORT, GROUP_FILE, Edit, Layout  # noqa: E402

TAP_LINE = re.compile(r"^ECO: tap (\S+) = (\S+)$")
LOGIC_GATE = re.compile(r"^(NAND|NOR|AND|OR|AO|OA|XOR|XNOR)\d")
BACKSLASH = "\\"


def plain(net):
    return re.escape(net.replace(BACKSLASH, ""))


def run_case(args, folder, name, def_file, change, used, expected):
    out = os.path.join(folder, f"{name}.txt")
    command = [sys.executable, REPORT, "--def", def_file, "--level", args.level, "--reach", str(args.reach),
               "--change", change, "--used", used, "--taps", args.taps, "--out", out]
    for clock in args.clock:
        command += ["--clock", clock]
    for lef in args.lef:
        command += ["--lef", lef]
    environment = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1")
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    text = result.stdout + result.stderr
    summary = next((line for line in text.splitlines() if line.startswith("spare_report ")),
                   f"no verdict (exit {result.returncode})")
    if not expected:
        return result.returncode == 0 and summary == f"spare_report {args.level}: PASS, 0 failures", summary, text
    found = [next((line for line in text.splitlines() if re.search(pattern, line)), None) for pattern in expected]
    missing = [pattern for pattern, line in zip(expected, found) if line is None]
    if missing:
        return False, f"expected '{missing[0]}', got {summary}", text
    return result.returncode == 1, " | ".join(found), text


def write_csv(path, rows):
    with open(path, "w", newline="") as output:
        csv.writer(output, lineterminator="\n").writerows(rows)


def main():
    parser = argparse.ArgumentParser(description="The spare report on bad copies of a changed level")
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--change", required=True, help="the change's list of spares")
    parser.add_argument("--used", required=True, help="spares_used.csv of the change's ECO stage")
    parser.add_argument("--taps", required=True, help="log of the change's ECO stage")
    parser.add_argument("--prefix", default="eco3_")
    parser.add_argument("--work", help="folder for the bad copies, a new temporary folder by default")
    args = parser.parse_args()

    masters = read_masters(kit_lefs())
    kinds = {re.sub(r"_ASAP7_75t_[A-Z]+$", "", row["master"]): row for row in csv.DictReader(open(GROUP_FILE))}
    change = list(csv.reader(open(args.change)))
    used = list(csv.reader(open(args.used)))
    taps = dict(match.groups() for match in map(TAP_LINE.match, open(args.taps).read().splitlines()) if match)
    rows = {row[0]: {"master": row[1], "pins": dict(pair.split("=", 1) for pair in row[2].split())}
            for row in change[1:] if row}
    spare_of = {row[0]: row[1] for row in used[1:] if row}
    if len(rows) < 2 or not taps or set(rows) != set(spare_of):
        print(f"FAIL spare change inputs: {args.change}, {args.used} and {args.taps} do not describe one change "
              "of at least two rows")
        return 1

    def pins_of(master, direction, use="SIGNAL"):
        return [name for name, info in masters[master]["pins"].items()
                if info["direction"] == direction and info["use"] == use]

    def rule_of(instance):
        return kinds[re.match(r"^spare_\d+_(\w+)_\d+$", instance).group(1)]["inputs"]

    def group_of(instance):
        return re.match(r"^(spare_\d+)_", instance).group(1)

    def expected_net(name):
        return taps.get(name, args.prefix + name)

    if args.work:
        os.makedirs(args.work, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=args.work, prefix="spare_change_") as folder:
        layout = Layout(args.def_file)
        cases = []

        # ROWS AND PINS
        # The first row with a listed input gives the tied and rewired pin,
        # and the first with an input that it leaves out gives the extra pin.
        listed = next((function, pin) for function, row in rows.items() for pin in row["pins"]
                      if pin in pins_of(row["master"], "INPUT"))
        extra = next((function, pin) for function, row in rows.items() for pin in pins_of(row["master"], "INPUT")
                     if pin not in row["pins"])

        # A logic net of the level, driven by a gate that is no spare
        logic_net = next(net for (component, pin), (_, _, net) in sorted(layout.tokens.items())
                         if component in layout.components and not component.startswith("spare_")
                         and LOGIC_GATE.match(layout.components[component][1])
                         and pin in pins_of(layout.components[component][1], "OUTPUT")
                         and not net.startswith(args.prefix))

        # UNLISTED SPARE IN USE
        # An input of a free spare in a group that the change leaves alone
        # moves from its tie net to a logic net.
        busy = {group_of(instance) for instance in spare_of.values()}
        gate = next(short for short, kind in kinds.items()
                    if kind["inputs"] == "low" and not pins_of(kind["master"], "INPUT", "CLOCK"))
        free = next(name for name in sorted(layout.components)
                    if re.match(rf"^spare_\d+_{gate}_0$", name) and group_of(name) not in busy)
        free_pin = pins_of(kinds[gate]["master"], "INPUT")[0]
        edit = Edit(layout)
        edit.remove_token(free, free_pin)
        edit.add_token(logic_net, free, free_pin)
        cases.append(("unlisted_in_use", edit, None, None,
                      [rf"change: spare {free} is in use \({free_pin} on {plain(logic_net)}\), "
                       "but the change's list names it for no function"]))

        # UNLISTED SPARE DRIVING A LOAD
        # A cell input leaves the logic net for a new net that the output of
        # a free spare drives, with the spare's inputs still tied.
        driver = next(short for short, kind in kinds.items()
                      if kind["inputs"] != "tie" and short != gate and not pins_of(kind["master"], "INPUT", "CLOCK"))
        free_driver = next(name for name in sorted(layout.components)
                           if re.match(rf"^spare_\d+_{driver}_0$", name) and group_of(name) not in busy)
        driver_pin = pins_of(kinds[driver]["master"], "OUTPUT")[0]
        load = next((component, pin) for (component, pin), (_, _, net) in sorted(layout.tokens.items())
                    if net == logic_net and component in layout.components
                    and pin in pins_of(layout.components[component][1], "INPUT"))
        edit = Edit(layout)
        edit.remove_token(*load)
        edit.add_net("eco_spare_in_use", [(free_driver, driver_pin), load])
        cases.append(("unlisted_driving", edit, None, None,
                      [rf"change: spare {free_driver} is in use \({driver_pin} drives eco_spare_in_use\), "
                       "but the change's list names it for no function"]))

        # LISTED PIN LEFT ON ITS TIE
        function, pin = listed
        instance = spare_of[function]
        tie = f"{group_of(instance)}_tie_{rule_of(instance)}"
        edit = Edit(layout)
        edit.remove_token(instance, pin)
        edit.add_token(tie, instance, pin)
        cases.append(("listed_pin_tied", edit, None, None,
                      [rf"change: {function} on {instance}: {pin} is still on its tie net {tie}, "
                       rf"the row puts it on {plain(expected_net(rows[function]['pins'][pin]))}"]))

        # LISTED PIN ON ANOTHER NET
        edit = Edit(layout)
        edit.remove_token(instance, pin)
        edit.add_token(logic_net, instance, pin)
        cases.append(("listed_pin_elsewhere", edit, None, None,
                      [rf"change: {function} on {instance}: {pin} is on {plain(logic_net)}, "
                       rf"the row puts it on {plain(expected_net(rows[function]['pins'][pin]))}"]))

        # EXTRA PIN OFF ITS TIE
        # The pin joins the net of the row's first listed input.
        function, pin = extra
        instance = spare_of[function]
        first = next(name for name in rows[function]["pins"] if name in pins_of(rows[function]["master"], "INPUT"))
        target = layout.tokens[(instance, first)][2]
        edit = Edit(layout)
        edit.remove_token(instance, pin)
        edit.add_token(target, instance, pin)
        cases.append(("extra_pin_untied", edit, None, None,
                      [rf"change: {function} on {instance}: {pin}, which the row leaves tied, "
                       rf"is on {plain(target)}, expected {group_of(instance)}_tie_{rule_of(instance)}"]))

        # ROW WITHOUT A SPARE
        master = kinds[gate]["master"]
        bad_change = change + [["spare_check", master,
                                f"{free_pin}={next(iter(taps))} {pins_of(master, 'OUTPUT')[0]}=spare_check"]]
        cases.append(("row_without_spare", None, bad_change, None,
                      [rf"change: row spare_check \({gate}\) has no used spare, \S+ gives it none"]))

        # ROW ON A FREE SPARE
        # The used file points the first row at a free spare of its master,
        # so the row's real spare is in use off the list as well.
        function = next(iter(rows))
        instance = spare_of[function]
        short = re.match(r"^spare_\d+_(\w+)_\d+$", instance).group(1)
        other = next(name for name in sorted(layout.components)
                     if re.match(rf"^spare_\d+_{short}_\d+$", name) and group_of(name) not in busy)
        bad_used = [[other if cell == instance else cell for cell in row] for row in used]
        cases.append(("row_on_free_spare", None, None, bad_used,
                      [rf"change: row {function} \({short}\) has no used spare, its spare {other} is still free",
                       rf"change: spare {instance} is in use .*, but the change's list names it for no function"]))

        # MASTER DIFFERS FROM THE ROW
        function = next(name for name, row in rows.items() if not pins_of(row["master"], "INPUT", "CLOCK"))
        wrong = next(kind["master"] for kind in kinds.values()
                     if kind["inputs"] != "tie" and kind["master"] != rows[function]["master"]
                     and all(pin in masters[kind["master"]]["pins"] for pin in rows[function]["pins"]))
        bad_change = [[row[0], wrong, row[2]] if row and row[0] == function else row for row in change]
        cases.append(("master_differs", None, bad_change, None,
                      [rf"change: {function} on {spare_of[function]}: the row asks for a {wrong}"]))

        # OUTPUT LEFT OUT OF A ROW
        # The row keeps its inputs and loses its output pair, while the
        # layout still drives the change's net.
        function = next(name for name, row in rows.items()
                        if any(pin in pins_of(row["master"], "OUTPUT") for pin in row["pins"]))
        output = next(pin for pin in rows[function]["pins"] if pin in pins_of(rows[function]["master"], "OUTPUT"))
        kept = " ".join(pair for pair in next(row for row in change[1:] if row and row[0] == function)[2].split()
                        if not pair.startswith(output + "="))
        bad_change = [[row[0], row[1], kept] if row and row[0] == function else row for row in change]
        cases.append(("output_left_out", None, bad_change, None,
                      [rf"change: {function} on {spare_of[function]}: {output}, which the row leaves open, "
                       rf"drives {plain(expected_net(rows[function]['pins'][output]))}"]))

        # FREE SPARE ON ITS OTHER TIE NET
        # The spare stays free, so the release 1.2 tie check must catch it.
        high = next(short for short, kind in kinds.items() if kind["inputs"] == "high")
        free_high = next(name for name in sorted(layout.components)
                         if re.match(rf"^spare_\d+_{high}_0$", name) and group_of(name) not in busy)
        high_pin = pins_of(kinds[high]["master"], "INPUT")[0]
        edit = Edit(layout)
        edit.remove_token(free_high, high_pin)
        edit.add_token(f"{group_of(free_high)}_tie_low", free_high, high_pin)
        cases.append(("free_on_other_tie", edit, None, None,
                      [rf"inputs: spare input {free_high}/{high_pin} is on {group_of(free_high)}_tie_low, "
                       rf"expected {group_of(free_high)}_tie_high"]))

        # RUNS
        runs = [("untouched", args.def_file, args.change, args.used, None)]
        for name, edit, bad_change, bad_used, expected in cases:
            def_file, change_file, used_file = args.def_file, args.change, args.used
            if edit:
                def_file = os.path.join(folder, f"{name}.def")
                layout.write(def_file, edit.edits)
            if bad_change:
                change_file = os.path.join(folder, f"{name}_change.csv")
                write_csv(change_file, bad_change)
            if bad_used:
                used_file = os.path.join(folder, f"{name}_used.csv")
                write_csv(used_file, bad_used)
            runs.append((name, def_file, change_file, used_file, expected))
        results = [(run[0], *run_case(args, folder, *run)) for run in runs]

        # COVERAGE OF THE UNTOUCHED LEVEL
        # A kind that every group still holds free covers as the level does.
        # A kind that the change took from a group has that group fewer and
        # can only reach less far.
        text = results[0][3]
        groups = {group_of(name) for name in layout.components if re.match(r"^spare_\d+_", name)}
        taken = {}
        for instance in spare_of.values():
            short = re.match(r"^spare_\d+_(\w+)_\d+$", instance).group(1)
            taken.setdefault((group_of(instance), short), 0)
            taken[(group_of(instance), short)] += 1
        largest = re.search(r"^largest distance: (\S+) um", text, re.MULTILINE)
        coverage = {match.group(1): match.groups()[1:] for match in re.finditer(
            r"^(\w+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+\S+\s+spare_\d+$", text, re.MULTILINE)}
        problems = []
        if not largest:
            problems.append("no largest distance")
        for short, kind in kinds.items():
            if kind["inputs"] == "tie":
                continue
            emptied = sum(1 for (_, found), count in taken.items()
                          if found == short and count >= int(kind["count"]))
            if short not in coverage:
                problems.append(f"no coverage row for {short}")
                continue
            count, _, share, farthest = coverage[short]
            if int(count) != len(groups) - emptied:
                problems.append(f"{short} in {count} groups, expected {len(groups) - emptied}")
            elif largest and not emptied and (share != "100.00" or farthest != largest.group(1)):
                problems.append(f"{short} covers {share}% to {farthest} um, the level {largest.group(1)} um")
            elif largest and float(farthest) < float(largest.group(1)):
                problems.append(f"{short} reaches {farthest} um, nearer than the level's {largest.group(1)} um")
        results.append(("coverage", not problems, problems[0] if problems else
                        f"{len(coverage)} kinds, {sum(1 for row in coverage.values() if int(row[0]) < len(groups))} "
                        "of them with fewer groups", text))

    missed = 0
    for name, passed, shown, text in results:
        print(f"{'PASS' if passed else 'MISS'} {name}: {shown}")
        if not passed:
            for line in [line for line in text.splitlines() if line.startswith(("FAIL", "Traceback"))][:10]:
                print(f"    {line}")
        missed += not passed
    print(f"spare change inputs {args.level}: {len(results) - missed} passed, {missed} missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
