#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_dropin.py")
TECH_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef",
                        "asap7_tech_1x_201209.lef")
SIZE = re.compile(r"^(\s*SIZE\s+)(\S+)(\s+BY\s+\S+\s*;)", re.M)
RECT = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)")


def routing_layers(path):
    """Direction and first pitch of each routing layer of the kit's tech LEF."""
    layers = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", open(path).read(), re.M | re.S):
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+(\S+)", body, re.M)
        if direction and pitch:
            layers[name] = (direction.group(1), Decimal(pitch.group(1)))
    return layers


def pin_block(lines, name):
    start = lines.index(f"  PIN {name}\n")
    return start, lines.index(f"  END {name}\n", start)


def first_signal_pin(lines):
    """The first signal pin with a single port of a single rectangle."""
    for index, line in enumerate(lines):
        match = re.match(r"^  PIN (\S+)$", line)
        if not match:
            continue
        start, end = pin_block(lines, match.group(1))
        keywords = [item.split()[0] for item in lines[start + 1:end] if item.strip()]
        if "USE SIGNAL ;" in "".join(lines[start:end]) and keywords.count("RECT") == 1 and keywords.count("LAYER") == 1:
            layer = next(item.split()[1] for item in lines[start:end] if item.split()[0] == "LAYER")
            return match.group(1), layer
    raise SystemExit("run_bad_input: no signal pin with one rectangle in the LEF")


def obstructions(lines, layer):
    """The RECT obstructions of one layer."""
    found = []
    current = None
    inside = False
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and words[:1] == ["LAYER"]:
            current = words[1]
        elif inside and current == layer and RECT.match(line):
            found.append(tuple(Decimal(value) for value in RECT.match(line).groups()[1:5]))
    return found


def south_pin_extensions(lines, layers):
    """For each single-rectangle signal pin on the south edge of a vertical
    layer, the stub and how far the obstruction of that layer covers the track
    straight above it (0 when it does not)."""
    found = []
    for line in lines:
        match = re.match(r"^  PIN (\S+)$", line)
        if not match:
            continue
        start, end = pin_block(lines, match.group(1))
        block = lines[start:end]
        rects = [RECT.match(item) for item in block if RECT.match(item)]
        layer_lines = [item.split()[1] for item in block if item.split()[:1] == ["LAYER"]]
        if "USE SIGNAL ;" not in "".join(block) or len(rects) != 1 or len(layer_lines) != 1:
            continue
        layer = layer_lines[0]
        box = tuple(Decimal(value) for value in rects[0].groups()[1:5])
        if layers.get(layer, ("",))[0] != "VERTICAL" or box[1] != 0:
            continue
        found.append((match.group(1), layer, box, start))
    return found


def covered_length(box, rectangles):
    """How far above the stub the track stays under one of the rectangles."""
    top = box[3]
    while True:
        cover = [r for r in rectangles if r[0] <= box[0] and r[2] >= box[2] and r[1] <= top < r[3]]
        if not cover:
            return top - box[3]
        top = max(r[3] for r in cover)


def extend(lines, start, box, length):
    """A copy with one more rectangle in the pin, continuing its stub inward on the same track."""
    index = next(i for i in range(start, len(lines)) if RECT.match(lines[i]))
    indent = RECT.match(lines[index]).group(1)
    wire = f"{indent}{box[0]} {box[3]} {box[2]} {box[3] + length} ;\n"
    return lines[:index + 1] + [wire] + lines[index + 1:]


def write(folder, name, lines):
    path = os.path.join(folder, f"{name}.lef")
    with open(path, "w") as handle:
        handle.writelines(lines)
    return path


def main():
    parser = argparse.ArgumentParser(description="The drop-in comparison on bad copies of a top's LEF")
    parser.add_argument("lef", help="LEF abstract of the top")
    parser.add_argument("work", help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lines = open(args.lef).readlines()
    pins = sum(1 for line in lines if re.match(r"^  PIN \S+$", line))
    pin, layer = first_signal_pin(lines)
    direction, pitch = routing_layers(TECH_LEF)[layer]
    start, end = pin_block(lines, pin)
    escaped = re.escape(pin)
    cases = []

    # IDENTICAL
    cases.append(("identical", args.lef, 0, rf"^check_dropin: {pins} pins equal, 0 differences$", (pins, 0)))

    # PIN MOVED BY ONE TRACK
    # A vertical layer's track steps in x, a horizontal one's in y.
    moved = list(lines)
    for index in range(start, end):
        match = RECT.match(moved[index])
        if match:
            values = [Decimal(value) for value in match.groups()[1:5]]
            step = [pitch, 0, pitch, 0] if direction == "VERTICAL" else [0, pitch, 0, pitch]
            moved[index] = match.group(1) + " ".join(str(value + delta) for value, delta in zip(values, step)) \
                + match.group(6) + "\n"
    moved_pattern = rf"^pin {escaped}: shapes differ, only in the reference: {layer} RECT .*" \
        rf"only in the candidate: {layer} RECT "
    cases.append(("pin_moved", write(args.work, "pin_moved", moved), 1, moved_pattern, (pins - 1, 1)))

    # PIN REMOVED
    removed = lines[:start] + lines[end + 1:]
    cases.append(("pin_removed", write(args.work, "pin_removed", removed), 1,
                  rf"^pin {escaped}: missing from the candidate$", (pins - 1, 1)))

    # SIZE CHANGED
    # One ASAP7 site wider
    text = "".join(lines)
    wider = SIZE.sub(lambda match: f"{match.group(1)}{Decimal(match.group(2)) + Decimal('0.054')}{match.group(3)}",
                     text, count=1)
    cases.append(("size_changed", write(args.work, "size_changed", [wider]), 1,
                  r"^SIZE differs: \S+ BY \S+ in the reference, \S+ BY \S+ in the candidate$", (pins, 1)))

    # LAYER CHANGED
    other = "M4" if layer != "M4" else "M5"
    relayered = list(lines)
    for index in range(start, end):
        relayered[index] = relayered[index].replace(f"LAYER {layer} ;", f"LAYER {other} ;")
    layer_pattern = rf"^pin {escaped}: layers differ, {layer} in the reference, {other} in the candidate$"
    cases.append(("layer_changed", write(args.work, "layer_changed", relayered), 1, layer_pattern, (pins - 1, 1)))

    # UNREAD STATEMENT
    # A statement that the script does not know, inside a pin
    unread = lines[:start + 1] + ["    ANTENNAGATEAREA 0.0123 ;\n"] + lines[start + 1:]
    cases.append(("unread_statement", write(args.work, "unread_statement", unread), 2,
                  rf"^check_dropin: cannot read .* unparsed statement ANTENNAGATEAREA in PIN {escaped}$", None))

    # TRUNCATED FILE
    cases.append(("truncated", write(args.work, "truncated", lines[:end]), 2,
                  r"^check_dropin: cannot read .*: unexpected end of file$", None))

    # INNER WIRE OUTSIDE THE OBSTRUCTION
    # The stub of a south-edge pin lengthened by 0.5 um into the outline where
    # the reference has no obstruction, which a parent's wire could reach.
    layers = routing_layers(TECH_LEF)
    stubs = south_pin_extensions(lines, layers)
    open_stub = next(((name, layer, box, start) for name, layer, box, start in stubs
                      if not any(r[0] < box[2] and r[2] > box[0] and r[1] < box[3] + Decimal("0.5") and r[3] > box[3]
                                 for r in obstructions(lines, layer))), None)
    if open_stub is None:
        raise SystemExit("run_bad_input: no south-edge pin with an open track above its stub")
    name, open_layer, box, block_start = open_stub
    reachable = extend(lines, block_start, box, Decimal("0.5"))
    cases.append(("inner_wire_open", write(args.work, "inner_wire_open", reachable), 1,
                  rf"^pin {re.escape(name)}: inner wire {open_layer} RECT .* only in the candidate, lies outside "
                  rf"the reference's {open_layer} obstruction$", (pins - 1, 1)))

    # INNER WIRE UNDER THE OBSTRUCTION
    # The same change where the reference's obstruction covers the track, which
    # the check must accept.
    covered_stub = next(((name, layer, box, start, covered_length(box, obstructions(lines, layer)))
                         for name, layer, box, start in stubs
                         if covered_length(box, obstructions(lines, layer)) > 0), None)
    if covered_stub is None:
        raise SystemExit("run_bad_input: no south-edge pin with an obstruction over the track above its stub")
    name, _, box, block_start, length = covered_stub
    hidden = extend(lines, block_start, box, length)
    cases.append(("inner_wire_covered", write(args.work, "inner_wire_covered", hidden), 0,
                  rf"^check_dropin: 1 of them covered: {re.escape(name)}$", (pins, 0)))

    misbehaved = 0
    for name, candidate, status, pattern, counts in cases:
        result = subprocess.run([sys.executable, CHECK, args.lef, candidate], capture_output=True, text=True)
        output = result.stdout + result.stderr
        summary = re.search(r"^check_dropin: (\d+) pins equal, (\d+) differences$", output, re.M)
        found = (int(summary.group(1)), int(summary.group(2))) if summary else None
        problems = []
        if result.returncode != status:
            problems.append(f"exit {result.returncode}, expected {status}")
        if not re.search(pattern, output, re.M):
            problems.append(f"no line matching {pattern}")
        if found != counts:
            problems.append(f"pins equal and differences {found}, expected {counts}")
        verdict = "FAIL" if problems else "PASS"
        misbehaved += bool(problems)
        shown = next((line for line in output.splitlines() if re.search(pattern, line)),
                     output.strip().splitlines()[-1] if output.strip() else "no output")
        print(f"{verdict} {name}: exit {result.returncode}, {shown[:160]}")
        for problem in problems:
            print(f"     {problem}")
    print(f"run_bad_input: {len(cases) - misbehaved} of {len(cases)} cases as expected, pin {pin} on {layer}")
    sys.exit(1 if misbehaved else 0)


if __name__ == "__main__":
    main()
