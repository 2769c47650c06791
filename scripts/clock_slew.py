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
GRADES = ["", "_1200"]
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")
RESULT = re.compile(r"^result (\S+) (\S+) pins (\d+) over (\d+) worst (.+) kinds (.+)$")


def clock_path_limits(path):
    """The clock-path slew limit (ps) of each clock that an SDC creates."""
    text = re.sub(r"\\\n", " ", open(path).read())
    clocks = []
    settings = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        words = line.split()
        if words[:1] == ["create_clock"] and "-name" in words:
            clocks.append(words[words.index("-name") + 1])
        if words[:1] == ["set_max_transition"] and "-clock_path" in words:
            values = [word for word in words[1:] if re.fullmatch(r"\d+(\.\d*)?", word)]
            if len(values) != 1:
                raise ValueError(f"{path}: no single value in: {line}")
            objects = line.split(values[0], 1)[1].strip()
            if objects == "[all_clocks]":
                names = None
            elif match := re.fullmatch(r"\[get_clocks \{?([\w ]+?)\}?\]", objects):
                names = match.group(1).split()
            else:
                raise ValueError(f"{path}: clocks not understood in: {line}")
            settings.append((float(values[0]), names))
    limits = {}
    for value, names in settings:
        for clock in clocks if names is None else names:
            if clock not in clocks:
                raise ValueError(f"{path}: set_max_transition names clock {clock}, which the SDC does not create")
            limits[clock] = min(value, limits.get(clock, value))
    missing = [clock for clock in clocks if clock not in limits]
    if not clocks:
        raise ValueError(f"{path}: creates no clock")
    if missing:
        raise ValueError(f"{path}: no set_max_transition -clock_path for clock {', '.join(missing)}")
    return limits


def measure(args, level, mode, sdc, limits, corner):
    log = os.path.join(args.out, f"clock_slew_{level}_{mode}_{corner.lower()}.log")
    environment = dict(os.environ, CHECK_CORNER=corner, CHECK_DESIGN=level, CHECK_SDC=sdc,
                       CHECK_LIMITS=" ".join(f"{clock} {value:g}" for clock, value in limits.items()),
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
        return [f"FAIL clock_slew {level} {mode} {corner}: {reason}, see {log}"], False
    _, _, pins, over, worst, kinds = results[0].groups()
    passed = int(over) == 0 and int(pins) > 0
    text = [f"{'PASS' if passed else 'FAIL'} clock_slew {level} {mode} {corner}: {pins} clock-tree pins ({kinds}), "
            f"{over} over the limit, worst {worst}"]
    text += [f"     {line}" for line in lines if line.startswith("over ")]
    return text, passed


def main():
    parser = argparse.ArgumentParser(description="Slew at every clock-tree pin against the SDC's clock-path limit")
    parser.add_argument("--constraints", default="constraints")
    for level in LEVELS:
        parser.add_argument(f"--{level.replace('_', '-')}-netlist", dest=f"{level}_netlist", required=True)
        parser.add_argument(f"--{level.replace('_', '-')}-spef", dest=f"{level}_spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--grade", default="", choices=GRADES,
                        help="the speed grade whose constraints are read: none for 941 ps, _1200 for 833 ps")
    args = parser.parse_args()

    # LIMITS
    # Every SDC of a level and mode must limit the slew on the clock paths of
    # each of its clocks.
    sdcs = sorted(glob.glob(os.path.join(args.constraints, "*.sdc")))
    if not sdcs:
        print(f"FAIL clock_slew: no SDC in {args.constraints}")
        return 1
    runs = []
    for sdc in sdcs:
        name, mode = os.path.basename(sdc).split(".")[:2]
        grades = [grade for grade in GRADES if name in (level + grade for level in LEVELS)]
        if not grades:
            print(f"FAIL clock_slew: {sdc} names no level of the design")
            return 1
        if grades[0] != args.grade:
            continue
        level = name[:len(name) - len(args.grade)]
        try:
            limits = clock_path_limits(sdc)
        except ValueError as error:
            print(f"FAIL clock_slew: {error}")
            return 1
        runs += [(level, mode, sdc, limits, corner) for corner in CORNERS]

    # MEASUREMENT
    # Each level, mode and corner in a timer session of its own.
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        results = list(pool.map(lambda run: measure(args, *run), runs))
    for text, _ in results:
        print("\n".join(text))
    failed = sum(1 for _, passed in results if not passed)
    print(f"clock_slew: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
