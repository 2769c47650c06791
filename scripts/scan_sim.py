#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

from layout_db import InputError

TOKEN = re.compile(r"\s+|(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])|(.)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SHIFT_PERIOD_NS = 10


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []              # (name, direction, msb, lsb)
        self.widths = {}             # bus name -> (msb, lsb)
        self.instances = []          # (cell, name, {pin: [bits]})


def expand(name, select, widths):
    if select is None:
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    if len(select) == 1:
        return [f"{name}[{select[0]}]"]
    msb, lsb = select
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def parse_expression(tokens, position, widths):
    """Bits of one connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        size, value = token.split("'")
        digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]))[2:]
        digits = digits.zfill(int(size))[-int(size):]
        return [f"1'b{digit}" for digit in digits], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    select = None
    if tokens[position] == "[":
        if tokens[position + 2] == ":":
            select = (int(tokens[position + 1]), int(tokens[position + 3]))
            position += 5
        else:
            select = (int(tokens[position + 1]),)
            position += 3
    return expand(name, select, widths), position


def parse_netlist(path, modules):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(2):
            raise InputError(f"{path}: '{match.group(2)}' not understood")
        if match.group(1):
            tokens.append(match.group(1))
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise InputError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            words = tokens[position + 1:end]
            bus = None
            if words and words[0] == "[":
                bus = (int(words[1]), int(words[3]))
                words = words[5:]
            for word in words:
                if word == ",":
                    continue
                name = word[1:] if word.startswith("\\") else word
                if bus:
                    module.widths[name] = bus
                if token != "wire":
                    module.ports.append((name, token, *(bus or (None, None))))
            position = end + 1
        elif token == "assign":
            raise InputError(f"{path}: assign statements are not read here")
        else:
            cell = token
            name = tokens[position + 1]
            name = name[1:] if name.startswith("\\") else name
            if tokens[position + 2] != "(":
                raise InputError(f"{path}: statement not understood at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise InputError(f"{path}: connection by order in {name}")
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    pins[pin] = []
                else:
                    pins[pin], position = parse_expression(tokens, position, module.widths)
                position += 1
            module.instances.append((cell, name, pins))
            position += 2


def read_pin_directions(paths):
    """Direction of each pin of each LEF macro."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].lower()
    return directions


# CHAIN TRACE
class Tracer:
    """Follows each chain from its scan_in bit to its scan_out bit.

    From a net the chain goes on through buffers and inverters to exactly
    one SI pin, scan_in pin of a block or scan_out port, and every other
    load is functional. Each flop inverts, since the scan flops have only QN.
    """

    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.graphs = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            for name, direction, _, _ in self.modules[cell].ports:
                if name == pin:
                    return direction
        elif cell in self.directions:
            pins = self.directions[cell]
            if pin in pins:
                return pins[pin]
            for name, direction in pins.items():
                if name.startswith(pin + "["):
                    return direction
        raise InputError(f"no direction for pin {pin} of {cell}")

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            return expand(pin, None, self.modules[cell].widths)
        if count == 1 and pin in self.directions.get(cell, {}):
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def graph(self, module_name):
        """Loads of each net, and the net at each instance pin bit."""
        if module_name in self.graphs:
            return self.graphs[module_name]
        module = self.modules[module_name]
        loads = {}
        nets = {}
        outputs = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                names = self.pin_bits(cell, pin, len(bits))
                if len(names) != len(bits):
                    raise InputError(f"{module_name}: {name}/{pin} has {len(bits)} bits for {len(names)}")
                output = self.direction(cell, pin) == "output"
                for pin_bit, net in zip(names, bits):
                    nets[(name, pin_bit)] = net
                    if output:
                        outputs.setdefault(name, []).append(net)
                    else:
                        loads.setdefault(net, []).append((cell, name, pin, pin_bit))
        self.graphs[module_name] = (loads, nets, outputs)
        return self.graphs[module_name]

    def chain(self, module_name, start, end):
        """(flops, inversions) from the net of port bit start to port bit end."""
        loads, nets, outputs = self.graph(module_name)
        net = start
        flops = 0
        inversions = 0
        seen = set()
        while True:
            targets = []
            stack = [(net, 0)]
            while stack:
                current, inverted = stack.pop()
                if current in seen:
                    raise InputError(f"{module_name}: the chain from {start} loops at {current}")
                seen.add(current)
                if current == end:
                    targets.append(("port", current, inverted))
                elif current.startswith("scan_out["):
                    targets.append(("wrong port", current, inverted))
                for cell, name, pin, pin_bit in loads.get(current, []):
                    if cell in self.modules and pin == "scan_in":
                        targets.append(("block", (cell, name, pin_bit), inverted))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        targets.append(("flop", name, inverted))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        if len(outputs.get(name, [])) != 1:
                            raise InputError(f"{module_name}: {name} has no single output")
                        stack.append((outputs[name][0], inverted ^ bool(INVERTER.match(cell))))
            if len(targets) != 1:
                found = ", ".join(f"{kind} {what}" for kind, what, _ in targets) or "nothing"
                raise InputError(f"{module_name}: after {flops} flops the chain from {start} reaches {found}")
            kind, what, inverted = targets[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions
            if kind == "wrong port":
                raise InputError(f"{module_name}: the chain from {start} ends at {what}")
            if kind == "flop":
                flops += 1
                inversions += 1
                net = nets.get((what, "QN"))
            else:
                cell, name, pin_bit = what
                index = pin_bit[len("scan_in"):]
                inner_flops, inner_inversions = self.chain(cell, pin_bit, "scan_out" + index)
                flops += inner_flops
                inversions += inner_inversions
                net = nets.get((name, "scan_out" + index))
            if net is None:
                raise InputError(f"{module_name}: the chain from {start} stops at an open output of {what}")


# CELL MODELS
def cell_models(folder):
    """The kit's cell models for every threshold, with 10 ps of clock to output.

    The kit has RVT models only, so LVT and SLVT copies are renamed. The
    delay keeps every flop from taking its neighbour's new value in the
    same edge, whatever the number of zero-delay tree buffers on its clock.
    """
    source = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    files = []
    for group in CELL_GROUPS:
        found = sorted(glob.glob(os.path.join(source, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            raise InputError(f"no {group} cell models in {source}")
        files.append(found[0])
    files.append(os.path.join(source, "empty.v"))
    os.makedirs(folder, exist_ok=True)
    written = []
    for vt in ("R", "L", "SL"):
        for path in files:
            if not os.path.isfile(path):
                raise InputError(f"missing cell models {path}")
            text = open(path).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            if "_SEQ_" in path:
                text = re.sub(r"\bbuf \((Q|QN), ", r"buf #(0.01) (\1, ", text)
            target = os.path.join(folder, f"{vt}_{os.path.basename(path)}")
            with open(target, "w") as output:
                output.write(text)
            written.append(target)
    return written


# BENCH
def write_bench(path, module, chains, clocks, held):
    longest = max(length for length, _ in chains)
    cycles = 2 * longest
    count = len(chains)
    connections = []
    for name, direction, _, _ in module.ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in clocks:
            connections.append(f".{name}(clock)")
        elif name in held:
            connections.append(f".{name}({held[name]})")
        else:
            connections.append(f".{name}('0)")
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = "".join(str(inversions % 2) for _, inversions in reversed(chains))
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERT = {count}'b{inverts};

  logic                clock = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;
  logic [CHAINS-1:0]   sent [CYCLES];
  int                  first_known [CHAINS];
  int                  mismatches [CHAINS];

  {module.name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;

  // Cycle m samples the output after m rising edges, then drives the bit
  // that the next edge takes.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle;
        if (cycle >= LENGTH[chain] && scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERT[chain]))
          mismatches[chain]++;
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
      @(posedge clock);
      #({SHIFT_PERIOD_NS / 4});
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d first_known %0d mismatches %0d of %0d", chain, LENGTH[chain],
               first_known[chain], mismatches[chain], CYCLES - LENGTH[chain]);
    $finish;
  end
endmodule
"""
    with open(path, "w") as output:
        output.write(text)


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the top's first")
    parser.add_argument("--model", action="append", default=[], help="behavioural models of macros")
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros, for pin directions")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {log} in place of its arguments")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    label = f"scan_sim {args.top}"

    try:
        for path in args.model + args.lef:
            if not os.path.isfile(path):
                raise InputError(f"missing input {path}")
        modules = {}
        for path in args.netlist:
            parse_netlist(path, modules)
        if args.top not in modules:
            raise InputError(f"no module {args.top} in {args.netlist[0]}")
        lef_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        directions = read_pin_directions(sorted(glob.glob(os.path.join(lef_folder, "asap7sc7p5t_28_*.lef"))) + args.lef)
        top = modules[args.top]
        ports = {name: (msb, lsb) for name, _, msb, lsb in top.ports}
        if "scan_in" not in ports or "scan_out" not in ports:
            raise InputError(f"{args.top} has no scan_in or scan_out")
        count = abs(ports["scan_in"][0] - ports["scan_in"][1]) + 1 if ports["scan_in"][0] is not None else 1
        tracer = Tracer(modules, directions)
        chains = [tracer.chain(args.top, f"scan_in[{chain}]", f"scan_out[{chain}]") for chain in range(count)]
        held = dict(item.split("=", 1) for item in args.hold)
        for name in args.clock + list(held):
            if name not in ports:
                raise InputError(f"{args.top} has no port {name}")
    except (InputError, ValueError, IndexError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # SIMULATION
    bench = os.path.join(args.out, "scan_shift_tb.sv")
    write_bench(bench, top, chains, args.clock, {name: f"1'b{value}" for name, value in held.items()})
    try:
        models = cell_models(os.path.join(args.out, "cells"))
    except InputError as error:
        print(f"FAIL {label}: {error}")
        return 1
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as output:
        for path in models + [os.path.abspath(path) for path in args.model + args.netlist] + [os.path.abspath(bench)]:
            output.write(path + "\n")
    log = os.path.join(args.out, "sim.log")
    command = args.simulate.format(files=shlex.quote(file_list), top="scan_shift_tb", log=shlex.quote(log))
    status = subprocess.run(command, shell=True).returncode

    # RESULTS
    results = {}
    for line in open(log) if os.path.isfile(log) else []:
        match = re.match(r"^chain (\d+) length (\d+) first_known (-?\d+) mismatches (\d+) of (\d+)$", line.strip())
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0 or sorted(results) != list(range(count)):
        print(f"FAIL {label}: the simulation ended with {status} and {len(results)} of {count} chain results, see {log}")
        return 1
    failed = 0
    for chain, (length, first_known, mismatches, compared) in sorted(results.items()):
        passed = first_known == length and mismatches == 0
        failed += not passed
        parity = "inverted" if chains[chain][1] % 2 else "true"
        print(f"{'PASS' if passed else 'FAIL'} {label} chain {chain}: {length} flops ({parity}), first known bit "
              f"after {first_known} edges, {mismatches} of {compared} bits wrong")
    print(f"{label}: {count - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
