#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

from layout_db import InputError, box_area, kit_lefs, read_def, read_masters

PORTS = ["R0", "R1", "R2", "R3", "R4", "W0", "W1", "W2", "W3", "W4"]
CORNERS = ["SS", "FF"]
PORT_LINE = re.compile(r"^port (R[0-4]|W[0-4]) (setup|hold) (-?\d+\.\d|none) from (\S+) to (\S+)$")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rf_report.tcl")


def time_ports(args, corner):
    """Runs the timer at one corner and returns {(port, check): (slack, from, to)}."""
    log = os.path.join(args.out, f"rf_{corner.lower()}.log")
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_NETLIST=args.netlist,
                       CHECK_SPEF=args.spef, CHECK_SDC=args.sdc)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    found = {}
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        if line.startswith("port "):
            match = PORT_LINE.match(line)
            if not match:
                raise InputError(f"{log}: line not understood: {line}")
            port, check, slack, start, end = match.groups()
            if slack == "none":
                raise InputError(f"{log}: no path through port {port} ({check})")
            found[(port, check)] = (float(slack), start, end)
        elif line.startswith("FAIL"):
            raise InputError(f"{log}: {line}")
        elif line == f"done {corner}":
            done = True
    if status != 0 or not done:
        raise InputError(f"timer at {corner} ended without its last line (exit {status}), see {log}")
    missing = [f"{port} {check}" for port in PORTS for check in ("setup", "hold") if (port, check) not in found]
    if missing:
        raise InputError(f"{log}: no result for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Register-file port slack and placement box of a routed tile")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True, help="folder for the timer's logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        for path in (args.netlist, args.spef, args.sdc):
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        with concurrent.futures.ThreadPoolExecutor(len(CORNERS)) as pool:
            runs = {corner: pool.submit(time_ports, args, corner) for corner in CORNERS}
            timing = {corner: run.result() for corner, run in runs.items()}
        design = read_def(args.def_file, read_masters(kit_lefs()))
    except InputError as error:
        print(f"FAIL rf_report: {error}")
        return 1

    failed = 0
    print(f"{'port':<6}{'setup SS':>10}{'setup FF':>10}{'hold SS':>10}{'hold FF':>10}  worst path")
    for port in PORTS:
        row = [timing[corner][(port, check)] for check in ("setup", "hold") for corner in CORNERS]
        worst = min(row, key=lambda item: item[0])
        passed = worst[0] >= 0.0
        failed += not passed
        slacks = "".join(f"{item[0]:>10.1f}" for item in row)
        print(f"{port:<6}{slacks}  {'PASS' if passed else 'FAIL'} {worst[1]} -> {worst[2]}")

    # PLACEMENT BOX
    # Every cell that synthesis put under u_rf. Buffers that repair added
    # later carry no prefix and are not counted.
    cells = [component for component in design["components"] if component[0].startswith("u_rf.")]
    if not cells:
        print(f"FAIL rf_report: no u_rf cells in {args.def_file}")
        return 1
    box = [min(cell[2] for cell in cells), min(cell[3] for cell in cells),
           max(cell[4] for cell in cells), max(cell[5] for cell in cells)]
    share = box_area(box) / box_area(design["core"])
    passed = share <= 1.0 / 3.0
    failed += not passed
    print(f"{'PASS' if passed else 'FAIL'} u_rf box: {len(cells)} cells in ({box[0]:.2f} {box[1]:.2f}) "
          f"({box[2]:.2f} {box[3]:.2f}), {box_area(box):.0f} um2, {100.0 * share:.1f}% of the core "
          f"({box_area(design['core']):.0f} um2), at most 33.3%")

    print(f"rf_report: {len(PORTS) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
