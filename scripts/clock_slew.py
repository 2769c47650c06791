#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

CORNERS = ["SS", "TT", "FF"]
LEVELS = ["dwc_tile", "varna_dwc"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
RESULT = re.compile(r"^result (\S+) (\S+) pins (\d+) over (\d+) worst (\d+\.\d) at (\S+)$")


def clock_path_limits(path):
    """Values (ps) of every set_max_transition -clock_path in an SDC."""
    text = re.sub(r"\\\n", " ", open(path).read())
    limits = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            values = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)]
            if not values:
                raise ValueError(f"{path}: no value in: {line.strip()}")
            limits.append(float(values[0]))
    return limits


def measure(args, level, mode, sdc, limit, corner):
    log = os.path.join(args.out, f"clock_slew_{level}_{mode}_{corner.lower()}.log")
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DESIGN=level, CHECK_SDC=sdc, CHECK_LIMIT=str(limit),
                       CHECK_NETLIST=getattr(args, f"{level}_netlist"), CHECK_SPEF=getattr(args, f"{level}_spef"),
                       CHECK_TILE_NETLIST=args.dwc_tile_netlist, CHECK_TILE_SPEF=args.dwc_tile_spef)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", SCRIPT], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    lines = open(log).read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    results = [RESULT.match(line) for line in lines if line.startswith("result ")]
    if status != 0 or failures or len(results) != 1 or results[0] is None:
        reason = failures[0] if failures else f"no result line (exit {status})"
        return f"FAIL clock_slew {level} {mode} {corner}: {reason}, see {log}", False
    _, _, pins, over, worst, pin = results[0].groups()
    passed = int(over) == 0
    return (f"{'PASS' if passed else 'FAIL'} clock_slew {level} {mode} {corner}: {pins} clock-tree pins, "
            f"{over} over {limit:g} ps, worst {worst} ps at {pin}"), passed


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin against the SDC's clock-path limit")
    parser.add_argument("--constraints", default="constraints")
    for level in LEVELS:
        parser.add_argument(f"--{level.replace('_', '-')}-netlist", dest=f"{level}_netlist", required=True)
        parser.add_argument(f"--{level.replace('_', '-')}-spef", dest=f"{level}_spef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LIMITS
    sdcs = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not sdcs:
        print(f"FAIL clock_slew: no SDC in {args.constraints}")
        return 1
    runs = []
    for sdc in sdcs:
        try:
            limits = clock_path_limits(sdc)
        except ValueError as error:
            print(f"FAIL clock_slew: {error}")
            return 1
        if not limits:
            continue
        level, mode = os.path.basename(sdc).split(".")[:2]
        if level not in LEVELS:
            print(f"FAIL clock_slew: {sdc} names no level of the design")
            return 1
        runs += [(level, mode, sdc, min(limits), corner) for corner in CORNERS]
    if not runs:
        print(f"PASS clock_slew: no SDC in {args.constraints} sets set_max_transition -clock_path, "
              "so there is no clock-path slew limit to measure")
        return 0

    # MEASUREMENT
    # Each level, mode and corner in a timer session of its own.
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda run: measure(args, *run), runs))
    for text, _ in results:
        print(text)
    failed = sum(1 for _, passed in results if not passed)
    print(f"clock_slew: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
