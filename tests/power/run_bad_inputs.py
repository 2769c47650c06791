#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
POWER = os.path.join(ROOT, "scripts", "power_modes.py")
GATING = os.path.join(ROOT, "scripts", "gating_report.py")


def run(command, log):
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = open(log).read()
    return status, text


def main():
    parser = argparse.ArgumentParser(description="Power and gating reports on bad copies of a tile run")
    parser.add_argument("run", help="output folder of a passed power run of a tile level")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    dump = os.path.join(args.run, "activity.vcd")
    log = os.path.join(args.run, "sim.log")
    for path in (dump, log, args.netlist):
        if not os.path.isfile(path):
            print(f"FAIL power bad inputs: missing {path}")
            return 1
    power = [sys.executable, POWER, "--level", "bad", "--design", args.design, "--top", "dwc_tile",
             "--netlist", args.netlist, "--spef", args.spef, "--sdc", args.sdc, "--instance", "dut.u_tile0"]
    gating = [sys.executable, GATING, "--level", "bad", "--top", "dwc_tile", "--instance", "dut.u_tile0"]
    text = open(log).read()
    switch = re.search(r"^POWER_MODE (\d+) 1$", text, re.M)
    if not switch:
        print(f"FAIL power bad inputs: {log} has no mode switch")
        return 1
    cases = []

    # TRUNCATED DUMP
    # Cut at the end of the line that holds 60% of the file, so that what is
    # left reads cleanly and only its end is early. A line cut in the middle
    # is the garbled case below.
    folder = os.path.join(args.out, "truncated")
    os.makedirs(folder, exist_ok=True)
    with open(dump, "rb") as source, open(os.path.join(folder, "activity.vcd"), "wb") as target:
        head = source.read(int(os.path.getsize(dump) * 0.6))
        target.write(head + source.readline())
    shutil.copy(log, os.path.join(folder, "sim.log"))
    cases.append(("truncated dump", power + ["--dump", os.path.join(folder, "activity.vcd"), "--log",
                                             os.path.join(folder, "sim.log"), "--out", folder], r"dump ends at"))

    # UNREADABLE LINE
    folder = os.path.join(args.out, "garbled")
    os.makedirs(folder, exist_ok=True)
    with open(dump) as source, open(os.path.join(folder, "activity.vcd"), "w") as target:
        for number, line in enumerate(source):
            target.write(line)
            if number == 20000:
                target.write("?0 garbled\n")
    cases.append(("unreadable dump line", power + ["--dump", os.path.join(folder, "activity.vcd"), "--log", log,
                                                   "--out", folder], r"not understood"))

    # WRONG WINDOW
    # The log puts the mode switch one clock cycle later than the dump.
    folder = os.path.join(args.out, "window")
    os.makedirs(folder, exist_ok=True)
    moved = text.replace(switch.group(0), f"POWER_MODE {int(switch.group(1)) + 833} 1")
    with open(os.path.join(folder, "sim.log"), "w") as output:
        output.write(moved)
    cases.append(("mode switch moved", power + ["--dump", dump, "--log", os.path.join(folder, "sim.log"),
                                                "--out", folder], r"switches mode at"))

    # NO SWITCH
    folder = os.path.join(args.out, "mode_net")
    cases.append(("mode net that never rises", power + ["--dump", dump, "--log", log, "--mode-net", "scan_en",
                                                        "--out", folder], r"rises 0 and falls"))

    # STOPPED CLOCK
    # scan_en stands still through the workload.
    folder = os.path.join(args.out, "clock")
    cases.append(("clock without edges", power + ["--dump", dump, "--log", log, "--clock", "scan_en",
                                                  "--out", folder], r"scan_en does not toggle"))
    folder = os.path.join(args.out, "gate_clock")
    cases.append(("gates on no clock port", gating + ["--netlist", args.netlist, "--dump", dump, "--log", log,
                                                      "--clock", "scan_en", "--out", folder], r"reached from no clock"))

    # UNANNOTATED PINS
    # The spare cells' open outputs alone are above a limit of 0.1%.
    folder = os.path.join(args.out, "unannotated")
    cases.append(("unannotated share over the limit", power + ["--dump", dump, "--log", log,
                                                               "--unannotated-percent", "0.1", "--out", folder],
                  r"pins have no activity, above 0.1%"))

    # GATE WITHOUT FLOPS
    # The first clock gate's output goes to a net of its own.
    folder = os.path.join(args.out, "gate")
    os.makedirs(folder, exist_ok=True)
    netlist = open(args.netlist).read()
    match = re.search(r"(ICGx\w+\s+\S+\s*\([^;]*?\.GCLK\()([^)]+)\)", netlist)
    if not match:
        print(f"FAIL power bad inputs: no clock gate in {args.netlist}")
        return 1
    bad_netlist = os.path.join(folder, "6_final.v")
    with open(bad_netlist, "w") as output:
        output.write(netlist[:match.start(2)] + "power_test_open" + netlist[match.end(2):])
    cases.append(("gate that drives no flop", gating + ["--netlist", bad_netlist, "--dump", dump, "--log", log,
                                                        "--out", folder], r"drive no flop"))

    # GOOD INPUT
    folder = os.path.join(args.out, "good")
    good = gating + ["--netlist", args.netlist, "--dump", dump, "--log", log, "--out", folder]

    failed = 0
    for name, command, expected in cases:
        case_log = os.path.join(args.out, re.sub(r"\W+", "_", name) + ".log")
        status, output = run(command, case_log)
        passed = status != 0 and re.search(expected, output) is not None
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'} power bad input, {name}: exit {status}, "
              f"{'expected message' if re.search(expected, output) else 'message not found'}, see {case_log}")
    status, output = run(good, os.path.join(args.out, "good.log"))
    passed = status == 0 and "gating_report bad: PASS" in output
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} power good input, gating report: exit {status}")
    print(f"power bad inputs: {len(cases) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
