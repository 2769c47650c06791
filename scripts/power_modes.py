#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from layout_db import InputError
from power_modes_vcd import DumpError, find_rises, read_activity
from scan_sim import cell_models, parse_netlist

CLASSES = ("clock", "sequential", "combinational", "leakage", "macro")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile)")
SEQUENTIAL_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_CELL = re.compile(r"^ICG")
HARNESS = "power_probe"

# UNITS
# First match wins. A name with a hierarchy prefix that no rule names
# becomes a unit of that prefix, and any other name fails the run.
COMMON_RULES = [
    ("tap and fill", None, r"^(FILLER|DECAP|TAPCELL)"),
    ("spares", r"^spare_", None),
    ("clock gates", None, r"^ICG"),
    ("clock tree", r"^clkbuf_|^clkload\d", None),
    ("hold buffers", r"^hold\d+$", None),
    ("repair", r"^(rebuffer|load_slew|max_length|split|wire|remap)\d+$", None),
    ("port buffers", r"^(input|output)\d+$", None),
    ("glue", r"^_\d+_$", None),
]
TILE_RULES = COMMON_RULES + [
    ("PEs on the diagonal", r"^g_row\[(\d)\]\.g_col\[\1\]\.", None),
    ("PEs off the diagonal", r"^g_row\[\d\]\.g_col\[\d\]\.", None),
    ("clock gates", r"^(g_row\[\d\]\.)?u_cg_", None),
    ("register file", r"^u_rf\.", None),
    ("tile control", r"^u_ctrl\.", None),
]
TOP_RULES = [
    ("tiles", r"^u_tile\d+/", None),
    ("SRAMs", None, MACRO_CELL.pattern),
] + COMMON_RULES + [
    ("skid lanes", r"^(g_lane\[\d+\]\.u_skid|u_skid_ctrl|u_skid_wgt)", None),
    ("result drain", r"^(g_lane\[\d+\]\.u_res_pipe|u_res_drain|u_res_push_pipe)", None),
    ("output collector", r"^(u_out_collect|u_collect_pipe)\.", None),
    ("sequencer", r"^(u_seq|u_act_release_pipe|u_wgt_write_pipe|u_wgt_written_pipe)\.", None),
    ("tile pipelines", r"^g_tile\[\d+\]\.", None),
    ("APB and crossing", r"^(u_apb_regs|u_cdc)\.", None),
    ("reset control", r"^u_reset_ctrl\.", None),
    ("bank glue", r"^(u_act_bank\d|u_kbuf|u_kbuf_read_pipe|u_out_bank\d|g_bank\[\d+\])\.", None),
    ("tile ties", r"^u_tile\d+_\d+$", None),
]


def unit_of(name, cell, rules):
    for unit, name_pattern, cell_pattern in rules:
        if name_pattern and not re.search(name_pattern, name):
            continue
        if cell_pattern and not re.search(cell_pattern, cell):
            continue
        return unit
    if "." in name:
        return name.split(".")[0]
    raise InputError(f"instance {name} ({cell}) belongs to no unit")


# NETLIST
def clock_network(module, clocks):
    """Instances that drive a net of the clock tree, from the clock ports through buffers and gates."""
    loads = defaultdict(list)
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            if (BUFFER_CELL.match(cell) and pin == "A") or (GATE_CELL.match(cell) and pin == "CLK"):
                output = pins.get("GCLK" if GATE_CELL.match(cell) else "Y", [])
                for bit in bits:
                    loads[bit].append((name, output))
    found = set()
    pending = list(clocks)
    seen = set(pending)
    while pending:
        net = pending.pop()
        for name, outputs in loads.get(net, []):
            found.add(name)
            for output in outputs:
                if output not in seen:
                    seen.add(output)
                    pending.append(output)
    return found


def classify(modules, top, clocks, rules):
    """Unit and class of every leaf instance by its full name."""
    module = modules[top]
    clock_cells = clock_network(module, clocks)
    result = {}
    for cell, name, _ in module.instances:
        if cell in modules:
            for inner_cell, inner_name, _ in modules[cell].instances:
                result[f"{name}/{inner_name}"] = (unit_of(f"{name}/{inner_name}", inner_cell, rules), "macro")
            continue
        unit = unit_of(name, cell, rules)
        if MACRO_CELL.match(cell):
            kind = "macro"
        elif name in clock_cells:
            kind = "clock"
        elif SEQUENTIAL_CELL.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        result[name] = (unit, kind)
    return result


# SIMULATION
def rebase(path, rtl):
    """A bench file moved into another source folder, keeping its part from rtl/ or tb/ on."""
    if not rtl:
        return path
    match = re.search(r"(^|/)((rtl|tb)/.*)$", path)
    if not match:
        raise InputError(f"bench file {path} lies in no rtl/ or tb/ folder")
    return os.path.join(rtl, match.group(2))


def write_harness(path, scopes, mode_path):
    dumps = "\n".join(f"    $dumpvars(1, {scope});" for scope in scopes)
    text = f"""`timescale 1ps/1ps
module {HARNESS};
  varna_dwc_tb bench ();
  string dump;

  initial begin
    if (!$value$plusargs("power_dump=%s", dump)) $fatal(1, "no +power_dump");
    $dumpfile(dump);
{dumps}
  end

  always @({mode_path}) $display("POWER_MODE %0d %b", $time, {mode_path});

  final $display("POWER_END %0d", $time);
endmodule
"""
    with open(path, "w") as output:
        output.write(text)


def simulate(args, out, bench):
    scopes = ["bench." + args.instance]
    if args.tile_netlist:
        scopes += [f"bench.{args.instance}.u_tile{index}" for index in range(8)]
    harness = os.path.join(out, "power_probe.sv")
    write_harness(harness, scopes, f"bench.{args.instance}.{args.mode_net.replace('/', '.')}")
    files = cell_models(os.path.join(out, "cells"))
    files += [os.path.abspath(path) for path in args.model]
    files += [os.path.abspath(path) for path in [args.netlist] + ([args.tile_netlist] if args.tile_netlist else [])]
    files += [os.path.abspath(rebase(path, args.rtl)) for path in bench["files"]]
    files.append(os.path.abspath(harness))
    for path in files:
        if not os.path.isfile(path):
            raise InputError(f"missing simulation input {path}")
    dump = os.path.abspath(os.path.join(out, "activity.vcd"))
    file_list = os.path.join(out, "files.f")
    with open(file_list, "w") as output:
        for define in bench.get("defines", []):
            output.write(f"+define+{define}\n")
        for path in files:
            output.write(path + "\n")
        for plusarg in args.plusarg + [f"+power_dump={dump}"]:
            output.write(plusarg + "\n")
    log = os.path.join(out, "sim.log")
    command = args.simulate.format(files=shlex.quote(file_list), top=HARNESS, log=shlex.quote(log))
    status = subprocess.run(command, shell=True).returncode
    if status != 0:
        raise InputError(f"the simulation ended with {status}, see {log}")
    return dump, log


# WINDOWS
def windows_of(dump, log, root, mode_net, period_ps):
    """Pointwise and depthwise windows, split where the mode rises, checked against the log."""
    if not os.path.isfile(log):
        raise InputError(f"missing simulation log {log}")
    text = open(log).read()
    if "BENCH PASS" not in text:
        raise InputError(f"the workload did not pass, see {log}")
    ends = [int(value) for value in re.findall(r"^POWER_END (\d+)$", text, re.M)]
    logged = [int(time) for time, value in re.findall(r"^POWER_MODE (\d+) ([01xz])$", text, re.M) if value == "1"]
    if len(ends) != 1:
        raise InputError(f"{log} gives {len(ends)} end times")
    end = float(ends[0])
    if not os.path.isfile(dump):
        raise InputError(f"missing dump {dump}")
    rises, falls, last = find_rises(dump, mode_net, root)
    if len(rises) != 1 or falls:
        raise InputError(f"{mode_net} rises {len(rises)} and falls {len(falls)} times in {dump}, "
                         "not once from pointwise to depthwise")
    switch = rises[0]
    if logged != [int(switch)]:
        raise InputError(f"the dump switches mode at {switch:.0f} ps and the log at {logged}")
    if last > end or end - last > period_ps:
        raise InputError(f"the dump ends at {last:.0f} ps and the simulation at {end:.0f} ps")
    return [("pointwise", 0.0, switch), ("depthwise", switch, end)]


def write_activity(activity, out, clock):
    """Density and duty of every bit for each window and for the whole run."""
    clock_index = activity.names[clock]
    parts = list(range(len(activity.windows)))
    written = []
    for name, members in [(window[0], [position]) for position, window in enumerate(activity.windows)] + \
            [("whole", parts)]:
        length = sum(activity.windows[position][2] - activity.windows[position][1] for position in members)
        if length <= 0:
            raise InputError(f"window {name} is empty")
        if sum(activity.toggles[position][clock_index] for position in members) == 0:
            raise InputError(f"{clock} does not toggle in window {name}")
        with open(os.path.join(out, f"{name}.activity"), "w") as output:
            for bit, index in activity.names.items():
                toggles = sum(activity.toggles[position][index] for position in members)
                high = sum(activity.high[position][index] for position in members)
                output.write(f"{bit}\t{toggles / (length * 1e-12):.6g}\t{min(1.0, high / length):.6f}\n")
        edges = sum(activity.edges[position] for position in members)
        written.append((name, length, edges))
    return written


# POWER
def read_design_total(path):
    for line in open(path):
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise InputError(f"no total in {path}")


def group(path, classes):
    """Power by unit and class, in mW, from the instance report."""
    table = defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    counts = defaultdict(int)
    total = 0.0
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: line not understood")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            raise InputError(f"{path}:{number}: power not understood") from None
        if name not in classes:
            raise InputError(f"{path}:{number}: instance {name} is not in the netlist")
        unit, kind = classes[name]
        row = table[unit]
        if kind == "macro":
            row["macro"] += internal + switching + leakage
        else:
            row[kind] += internal + switching
            row["leakage"] += leakage
        counts[unit] += 1
        total += internal + switching + leakage
    return table, counts, total


def write_table(path, table, counts):
    lines = ["unit\t" + "\t".join(f"{kind}_mw" for kind in CLASSES) + "\ttotal_mw\tinstances"]
    sums = dict.fromkeys(CLASSES, 0.0)
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        for kind in CLASSES:
            sums[kind] += row[kind]
        lines.append(f"{unit}\t" + "\t".join(f"{row[kind]:.4f}" for kind in CLASSES) +
                     f"\t{sum(row.values()):.4f}\t{counts[unit]}")
    lines.append("total\t" + "\t".join(f"{sums[kind]:.4f}" for kind in CLASSES) +
                 f"\t{sum(sums.values()):.4f}\t{sum(counts.values())}")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power at TT by unit and class in each part of the workload")
    parser.add_argument("--level", required=True, help="name of the level, for the report")
    parser.add_argument("--design", required=True, help="design description with the bench's files")
    parser.add_argument("--top", required=True, choices=("dwc_tile", "varna_dwc"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--tile-netlist", help="the tile's netlist, for the top")
    parser.add_argument("--tile-spef", help="the tile's parasitics, for the top")
    parser.add_argument("--rtl", help="folder whose rtl/ and tb/ replace those of the bench's files")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of the SRAMs")
    parser.add_argument("--instance", default="dut", help="the level's instance under the bench")
    parser.add_argument("--mode-net", default="cfg_mode", help="net that is 1 in depthwise mode")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period-ns", type=float, default=0.833)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {log}")
    parser.add_argument("--dump", help="an existing dump, with --log, in place of the simulation")
    parser.add_argument("--log", help="the simulation log of --dump")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--unannotated-percent", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    label = f"power_modes {args.level}"

    try:
        if (args.top == "varna_dwc") != bool(args.tile_netlist and args.tile_spef):
            raise InputError("the top needs --tile-netlist and --tile-spef, and the tile neither")
        for path in [args.design, args.netlist, args.spef, args.sdc] + \
                [path for path in (args.tile_netlist, args.tile_spef) if path]:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        design = json.load(open(args.design))
        bench = design["bench"]
        # The clock gate's wrapper is one of the level's own files, which the
        # netlist replaces, but the RTL of a level above instantiates it too.
        bench["files"] = [path for path in design["files"] if os.path.basename(path) == "dwc_clock_gate.sv"
                          and args.top == "dwc_tile"] + bench["files"]

        # NETLIST
        modules = {}
        parse_netlist(args.netlist, modules)
        if args.tile_netlist:
            parse_netlist(args.tile_netlist, modules)
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {args.netlist}")
        classes = classify(modules, args.top, [args.clock, "pclk"],
                           TOP_RULES if args.top == "varna_dwc" else TILE_RULES)

        # SIMULATION
        if args.dump:
            if not args.log:
                raise InputError("--dump needs --log")
            dump, log = args.dump, args.log
        else:
            if not args.simulate:
                raise InputError("give --simulate or --dump")
            dump, log = simulate(args, out, bench)

        # ACTIVITY
        root = f"{HARNESS}.bench.{args.instance}"
        mode_net = args.mode_net
        windows = windows_of(dump, log, root, mode_net, args.period_ns * 1e3)
        activity = read_activity(dump, root, windows, args.clock)
        written = write_activity(activity, out, args.clock)
        for name, length, edges in written:
            print(f"{label} window {name}: {length / 1e3:.3f} ns, {edges} clock cycles")
    except (InputError, DumpError, ValueError, KeyError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # POWER ANALYSIS
    environment = dict(os.environ, POWER_DESIGN=args.top, POWER_NETLIST=os.path.abspath(args.netlist),
                       POWER_SPEF=os.path.abspath(args.spef), POWER_SDC=os.path.abspath(args.sdc), POWER_OUT=out,
                       POWER_WINDOWS=" ".join(name for name, _, _ in written),
                       POWER_UNANNOTATED_PERCENT=str(args.unannotated_percent))
    if args.tile_netlist:
        environment.update(CHECK_TILE_NETLIST=os.path.abspath(args.tile_netlist),
                           CHECK_TILE_SPEF=os.path.abspath(args.tile_spef))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_modes.tcl")
    sta_log = os.path.join(out, "sta.log")
    with open(sta_log, "w") as output:
        status = subprocess.run([args.sta, "-no_init", "-exit", script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    sta_text = open(sta_log).read()
    failures = re.findall(r"^FAIL .*$", sta_text, re.M)
    if status != 0 or failures or "POWER DONE" not in sta_text:
        for line in failures:
            print(f"FAIL {label}: {line[5:]}")
        print(f"FAIL {label}: the power analysis ended with {status}, see {sta_log}")
        return 1
    for line in re.findall(r"^annotation .*$", sta_text, re.M):
        print(f"{label} {line}")

    # TABLES
    failed = 0
    for name, length, edges in written:
        try:
            table, counts, total = group(os.path.join(out, f"{name}.instances.tsv"), classes)
            design_total = read_design_total(os.path.join(out, f"{name}.design.txt")) * 1e3
        except (InputError, OSError) as error:
            print(f"FAIL {label}: {error}")
            return 1
        path = os.path.join(out, f"{args.level}.{name}.tsv")
        lines = write_table(path, table, counts)
        print(f"\n{label} {name} ({length / 1e3:.3f} ns, {edges} cycles of {args.clock}), mW, in {path}")
        for line in lines:
            print("  " + line.replace("\t", "  "))
        if abs(total - design_total) > 0.001 * max(design_total, 1e-9):
            print(f"FAIL {label} {name}: the instances add up to {total:.4f} mW and the design to {design_total:.4f} mW")
            failed += 1
    print(f"{label}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
