#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")

# BOUNDS
# Bounds are in ps. SS is read on the late arrivals and FF on the early ones.
ARRIVAL = {"SS": "late", "FF": "early"}
BOUNDS = {
    "dwc_tile": {"skew": {"SS": 25, "FF": 25}, "insertion": {"SS": 200, "FF": 120}},
    "varna_dwc": {"skew": {"SS": 40, "FF": 35}, "neighbour": {"SS": 30, "FF": 15}},
}
TILES = [f"u_tile{index}" for index in range(8)]

SINKS = re.compile(r"^figure sinks (\d+)$")
SKEW = re.compile(r"^figure skew (-?\d+\.\d) earliest (\S+) (-?\d+\.\d) latest (\S+) (-?\d+\.\d)$")
INSERTION = re.compile(r"^figure insertion (-?\d+\.\d) from (-?\d+\.\d) at (\S+)$")
GROUP = re.compile(r"^group (\S+) (\d+) (-?\d+\.\d) (-?\d+\.\d)$")
TILE = re.compile(r"^tile (u_tile\d) (-?\d+\.\d) at (\S+)$")
DONE = re.compile(r"^clock_tree (\S+) (\S+) done$")
KNOWN = ("figure ", "group ", "tile ", "clock_tree ")


def measure(args, level, corner):
    """Figures of one level at one corner, or a list of reasons it failed."""
    log = os.path.join(args.out, f"clock_tree_{level}_{corner.lower()}.log")
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DESIGN=level, CHECK_ARRIVAL=ARRIVAL[corner],
                       CHECK_SDC=getattr(args, f"{level}_sdc"),
                       CHECK_NETLIST=getattr(args, f"{level}_netlist"), CHECK_SPEF=getattr(args, f"{level}_spef"),
                       CHECK_TILE_NETLIST=args.dwc_tile_netlist, CHECK_TILE_SPEF=args.dwc_tile_spef)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    figures = {"groups": {}, "tiles": {}}
    problems = []
    for line in open(log).read().splitlines():
        if line.startswith("FAIL"):
            problems.append(line)
            continue
        if not line.startswith(KNOWN):
            continue
        if match := SINKS.match(line):
            figures["sinks"] = int(match.group(1))
        elif match := SKEW.match(line):
            figures["skew"] = (float(match.group(1)), match.group(2), match.group(4))
        elif match := INSERTION.match(line):
            figures["insertion"] = float(match.group(1))
        elif match := GROUP.match(line):
            figures["groups"][match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
        elif match := TILE.match(line):
            figures["tiles"][match.group(1)] = float(match.group(2))
        elif match := DONE.match(line):
            figures["done"] = True
        else:
            problems.append(f"line not understood: {line}")
    if status != 0:
        problems.append(f"timer exit {status}")
    if not figures.get("done"):
        problems.append("the timer session did not finish")
    if not figures.get("sinks"):
        problems.append("no sinks of clk")
    if "skew" not in figures:
        problems.append("no skew figure")
    if level == "dwc_tile" and "insertion" not in figures:
        problems.append("no insertion delay figure")
    if level == "varna_dwc" and sorted(figures["tiles"]) != TILES:
        problems.append(f"clock pins of {len(figures['tiles'])} tiles read, not of eight")
    return figures, [f"{problem} (see {log})" for problem in problems]


def judge(level, corner, figures):
    """(line, passed) for each bound of the level at the corner."""
    bounds = BOUNDS[level]
    results = []
    skew, earliest, latest = figures["skew"]
    limit = bounds["skew"][corner]
    results.append((f"skew over {figures['sinks']} sinks {skew:.1f} ps (bound {limit} ps), "
                    f"earliest {earliest}, latest {latest}", skew <= limit))
    if "insertion" in bounds:
        insertion = figures["insertion"]
        limit = bounds["insertion"][corner]
        results.append((f"insertion delay {insertion:.1f} ps (bound {limit} ps)", insertion <= limit))
    if "neighbour" in bounds:
        limit = bounds["neighbour"][corner]
        for east, west in zip(TILES, TILES[1:]):
            difference = figures["tiles"][west] - figures["tiles"][east]
            results.append((f"clock pins {east} -> {west} {difference:+.1f} ps (bound {limit} ps)",
                            abs(difference) <= limit))
    return results


def main():
    parser = argparse.ArgumentParser(description="Skew, insertion delay and tile clock pins against the tree bounds")
    for level in BOUNDS:
        option = level.replace("_", "-")
        parser.add_argument(f"--{option}-netlist", dest=f"{level}_netlist", required=True)
        parser.add_argument(f"--{option}-spef", dest=f"{level}_spef", required=True)
        parser.add_argument(f"--{option}-sdc", dest=f"{level}_sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # MEASUREMENT
    # Each level and corner in a timer session of its own.
    runs = [(level, corner) for level in BOUNDS for corner in ARRIVAL]
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        measured = list(pool.map(lambda run: measure(args, *run), runs))

    # BOUNDS
    passed = failed = 0
    for (level, corner), (figures, problems) in zip(runs, measured):
        if problems:
            for problem in problems:
                print(f"FAIL clock_tree {level} {corner}: {problem}")
            failed += 1
            continue
        for name, (count, low, high) in sorted(figures["groups"].items()):
            print(f"     clock_tree {level} {corner}: {name} {count} from {low:.1f} to {high:.1f} ps")
        for text, ok in judge(level, corner, figures):
            print(f"{'PASS' if ok else 'FAIL'} clock_tree {level} {corner}: {text}")
            passed += ok
            failed += not ok
    print(f"clock_tree: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
