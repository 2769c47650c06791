#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

REPAIR = re.compile(r"^(rebuffer|max_length|load_slew|split|remap)\d+")
OUTPUTS = ("Y", "Q", "QN", "GCLK")
INSTANCE = re.compile(r"\n\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\?[^()\s]+(?:\s*\[\d+\])?)\s*\)")


def read_netlist(path):
    drivers, inputs = {}, {}
    text = open(path).read()
    count = 0
    for cell, name, pins in INSTANCE.findall(text):
        name = name.lstrip("\\")
        count += 1
        for pin, net in PIN.findall(pins):
            net = net.strip().lstrip("\\")
            if pin in OUTPUTS:
                drivers[net] = name
            elif pin == "A":
                inputs[name] = net
    if not count:
        sys.exit(f"repair_causes: no instances in {path}")
    return drivers, inputs


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) != 5:
                sys.exit(f"repair_causes: unread line in {path}: {row}")
            try:
                power[row[0]] = sum(float(value) for value in row[2:5])
            except (IndexError, ValueError):
                sys.exit(f"repair_causes: unread line in {path}: {row}")
    if not power:
        sys.exit(f"repair_causes: no instances in {path}")
    return power


def unit(name):
    name = re.sub(r"\[\d+\]", "[*]", name)
    parts = name.split(".")
    if "/" in parts[0]:
        return "tile pins"
    if parts[0].startswith("g_lane"):
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "top-level cells"


def main():
    parser = argparse.ArgumentParser(description="Repair buffers of a routed level by the unit or port whose net they repeat")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True, help="instance power table of make power-modes-LEVEL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    drivers, inputs = read_netlist(args.netlist)
    power = read_power(args.power)
    causes = collections.defaultdict(lambda: [0, 0.0])
    for name in inputs:
        if not REPAIR.match(name):
            continue
        source = name
        for _ in range(500):
            if not REPAIR.match(source) or source not in inputs:
                break
            net = inputs[source]
            if net not in drivers:
                source = "port " + re.sub(r"\[\d+\]", "[*]", net)
                break
            source = drivers[net]
        cause = source if source.startswith("port ") else unit(source)
        causes[cause][0] += 1
        causes[cause][1] += power.get(name, 0.0)
    if not causes:
        sys.exit("repair_causes: no repair buffers found")

    with open(args.out, "w") as handle:
        handle.write("source\tbuffers\tpower_mw\n")
        for cause, (count, watts) in sorted(causes.items(), key=lambda item: -item[1][1]):
            handle.write(f"{cause}\t{count}\t{watts * 1e3:.4f}\n")
    total = sum(count for count, _ in causes.values())
    print(f"repair_causes: {total} repair buffers, {sum(w for _, w in causes.values()) * 1e3:.3f} mW, in {args.out}")


if __name__ == "__main__":
    main()
