#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

from layout_db import InputError
from power_modes import HARNESS, windows_of
from power_modes_vcd import DumpError, read_activity
from scan_sim import expand, parse_netlist

GATE_CELL = re.compile(r"^ICG")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)")
SPARE = re.compile(r"(^|/)spare_")


# FLAT NETLIST
def flatten(modules, top):
    """Leaf instances as (cell, name, {pin: net}), with block nets renamed after their instance.

    A block's port bits take the net of the parent, and its own nets get
    the instance name and a slash in front, as in the dump.
    """
    leaves = []

    def walk(module_name, prefix, aliases):
        module = modules[module_name]
        for cell, name, pins in module.instances:
            nets = {}
            for pin, bits in pins.items():
                nets[pin] = [aliases.get(bit, prefix + bit) for bit in bits]
            if cell in modules:
                inner = {}
                for port, bits in nets.items():
                    names = expand(port, None, modules[cell].widths)
                    if len(names) != len(bits):
                        raise InputError(f"{name}/{port} has {len(bits)} bits for {len(names)}")
                    inner.update(zip(names, bits))
                walk(cell, f"{prefix}{name}/", inner)
                continue
            flat = {}
            for pin, bits in nets.items():
                if len(bits) == 1:
                    flat[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = bit
            leaves.append((cell, prefix + name, flat))

    walk(top, "", {})
    return leaves


def trace_gates(leaves, clocks):
    """Each clock gate with its enable, clock root, the flops and macros behind it."""
    loads = defaultdict(list)
    drivers = {}
    for cell, name, pins in leaves:
        for pin, net in pins.items():
            if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) and pin == "A":
                loads[net].append(("buffer", name, pins.get("Y")))
            elif GATE_CELL.match(cell) and pin == "CLK":
                loads[net].append(("gate", name, pins.get("GCLK")))
            elif FLOP_CELL.match(cell) and pin == "CLK":
                loads[net].append(("flop", name, None))
            elif MACRO_CELL.match(cell) and pin == "clk":
                loads[net].append(("macro", name, None))
        output = pins.get("Y") if (BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell)) else \
            pins.get("GCLK") if GATE_CELL.match(cell) else None
        if output:
            drivers[output] = pins.get("A") or pins.get("CLK")

    def root(net):
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net = drivers[net]
        return net if net in clocks else None

    def behind(net):
        flops, macros, seen = [], [], set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, output in loads.get(current, []):
                if kind == "flop":
                    flops.append(name)
                elif kind == "macro":
                    macros.append(name)
                elif output:
                    pending.append(output)
        return flops, macros

    gates = []
    for cell, name, pins in leaves:
        if not GATE_CELL.match(cell):
            continue
        for pin in ("ENA", "GCLK", "CLK"):
            if pin not in pins:
                raise InputError(f"clock gate {name} has no {pin}")
        flops, macros = behind(pins["GCLK"])
        gates.append({"name": name, "cell": cell, "enable": pins["ENA"], "clock": root(pins["CLK"]),
                      "flops": flops, "macros": macros})
    return gates


def main():
    parser = argparse.ArgumentParser(description="Clock gates, the flops behind them and their enable duty")
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True, choices=("dwc_tile", "varna_dwc"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--dump", required=True, help="the workload's dump from the power run")
    parser.add_argument("--log", required=True, help="its simulation log")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--mode-net", default="cfg_mode")
    parser.add_argument("--clock", action="append", default=[], help="clock ports, the core clock first")
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    label = f"gating_report {args.level}"
    clocks = args.clock or ["clk"]

    try:
        # NETLIST
        modules = {}
        parse_netlist(args.netlist, modules)
        if args.tile_netlist:
            parse_netlist(args.tile_netlist, modules)
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {args.netlist}")
        leaves = flatten(modules, args.top)
        gates = trace_gates(leaves, set(clocks))
        flops = [name for cell, name, _ in leaves if FLOP_CELL.match(cell) and not SPARE.search(name)]
        empty = [gate["name"] for gate in gates if not gate["flops"] and not gate["macros"]]
        unrooted = [gate["name"] for gate in gates if gate["clock"] is None]
        if empty:
            raise InputError(f"{len(empty)} clock gates drive no flop, such as {empty[:3]}")
        if unrooted:
            raise InputError(f"{len(unrooted)} clock gates are reached from no clock port, such as {unrooted[:3]}")

        # ENABLE DUTY
        # The enable is taken as it stood just before each rising edge of
        # the gate's clock, which is what its latch passes on.
        root = f"{HARNESS}.bench.{args.instance}"
        windows = windows_of(args.dump, args.log, root, args.mode_net, args.period_ns * 1e3)
        duties = {}
        for clock in sorted({gate["clock"] for gate in gates}):
            enables = sorted({gate["enable"] for gate in gates if gate["clock"] == clock})
            activity = read_activity(args.dump, root, windows, clock, enables)
            duties.update({(clock, net): counts for net, counts in activity.sampled.items()})
    except (InputError, DumpError, ValueError, KeyError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # REPORT
    names = [window[0] for window in windows]
    lines = ["gate\tcell\tenable\tclock\tflops\tmacros\t" + "\t".join(f"duty_{name}" for name in names) + "\tduty_whole"]
    failed = []
    behind = set()
    for gate in sorted(gates, key=lambda gate: gate["name"]):
        counts = duties.get((gate["clock"], gate["enable"]))
        if counts is None or any(cycles == 0 for _, cycles in counts):
            failed.append(gate["name"])
            continue
        high = sum(count for count, _ in counts)
        cycles = sum(count for _, count in counts)
        shares = [f"{count / total:.4f}" for count, total in counts] + [f"{high / cycles:.4f}"]
        behind.update(gate["flops"])
        lines.append(f"{gate['name']}\t{gate['cell']}\t{gate['enable']}\t{gate['clock']}\t{len(gate['flops'])}\t"
                     f"{len(gate['macros'])}\t" + "\t".join(shares))
    path = os.path.join(args.out, f"{args.level}.gates.tsv")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    gated = sum(1 for name in flops if name in behind)
    print(f"{label}: {len(gates)} clock gates, in {path}")
    for line in lines:
        print("  " + line.replace("\t", "  "))
    share = 100.0 * gated / len(flops) if flops else 0.0
    print(f"{label}: {gated} of {len(flops)} flops ({share:.1f}%) stand behind a clock gate, spares left out")
    if args.tile_netlist:
        own = [name for name in flops if "/" not in name]
        own_gated = sum(1 for name in own if name in behind)
        print(f"{label}: of the top's own flops {own_gated} of {len(own)} "
              f"({100.0 * own_gated / len(own) if own else 0.0:.1f}%) stand behind a clock gate")
    if failed:
        print(f"FAIL {label}: no enable duty for {len(failed)} gates, such as {failed[:3]}")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
