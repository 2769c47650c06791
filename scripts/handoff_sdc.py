#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
TOLERANCE_PS = 0.1
FIGURE = re.compile(r"^(worst|port) (SS|FF) (setup|hold) (?:(\S+) )?(none|-?\d+\.\d+)$")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]")

# The falling arc of each of the kit's clock gates carries a condition that,
# once scan_en holds the gate open, makes the timer disable the gate's
# unconditioned rising arc. Dropping the condition leaves the arc's tables as
# they are.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*')
GATE_CELL = re.compile(r"^\s*cell \(ICG\w+\)", re.M)


def mend_liberty(args):
    """Copies of the kit's sequential Liberty, those that the flow reads, with the clock gates mended."""
    os.makedirs(args.out, exist_ok=True)
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    problems = []
    for corner in CORNERS:
        for vt in ("RVT", "LVT", "SLVT"):
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib*")))
            if not found:
                problems.append(f"no SEQ {vt} Liberty at {corner} in {folder}")
                continue
            source = found[0]
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as stream:
                text = stream.read()
            gates = len(GATE_CELL.findall(text))
            text, count = GATE_CONDITION.subn(r"\1", text)
            if not gates or count != gates:
                problems.append(f"{source}: {count} conditions dropped for {gates} clock gates")
                continue
            with opener(os.path.join(args.out, os.path.basename(source)), "wt") as stream:
                stream.write(text)
            print(f"PASS handoff_sdc {os.path.basename(source)}: {count} clock gates mended")
    for problem in problems:
        print(f"FAIL handoff_sdc {problem}")
    return 1 if problems else 0


def start_session(args, step, sdc, threads=1, **env):
    """One timer session of scripts/handoff_sdc.tcl, with its log in the folder logs."""
    log = os.path.join(args.out, "logs", f"{args.level}.{args.mode}.{step}.log")
    os.makedirs(os.path.dirname(log), exist_ok=True)
    env = dict(os.environ, SDC_STEP=step, SDC_LEVEL=args.level, SDC_FILE=sdc, BUILD_DIR=args.build,
               SDC_LIBERTY=args.liberty, TILE_VIEWS=args.tile_views, **env)
    stream = open(log, "w")
    process = subprocess.Popen(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                "scripts/handoff_sdc.tcl"], env=env, stdout=stream, stderr=subprocess.STDOUT)
    return {"step": step, "log": log, "process": process, "stream": stream, **env}


def end_session(session, problems, last_line):
    """Waits for a session and returns its log, or None where it failed."""
    status = session["process"].wait()
    session["stream"].close()
    with open(session["log"], errors="replace") as stream:
        text = stream.read()
    for line in text.splitlines():
        if line.startswith("FAIL "):
            problems.append(f"{session['step']}: {line[5:]}")
    if status != 0 or last_line not in text:
        problems.append(f"{session['step']} session ended with status {status} before '{last_line}', "
                        f"see {session['log']}")
        return None
    return text


def write(args):
    name = f"{args.level} {args.mode}"
    written = os.path.join(args.out, f"{args.level}.{args.mode}.sdc")
    if os.path.exists(written):
        os.remove(written)
    problems = []
    session = start_session(args, "write", args.original, threads=2, SDC_OUT=written)
    if end_session(session, problems, f"PASS {written} written") is not None:
        with open(written) as stream:
            text = stream.read()
        references = sorted(set(REFERENCE.findall(text)))
        if not references:
            problems.append(f"{written} has no budget with a reference register")
        for clock, pin in references:
            count = len([line for line in text.splitlines() if f"{{{clock}}}" in line and f"{{{pin}}}" in line])
            print(f"PASS handoff_sdc {name} written: {count} budgets of {clock} from {pin}")
    for problem in problems:
        print(f"FAIL handoff_sdc {name} {problem}")
    return 1 if problems else 0


def read_figures(session, problems):
    """The figures of a session, {(corner, check, port or None): slack or None}."""
    if end_session(session, problems, "handoff_sdc: figures written") is None:
        return None
    figures = {}
    with open(session["SDC_FIGURES"]) as stream:
        for number, line in enumerate(stream, 1):
            match = FIGURE.match(line.rstrip("\n"))
            if not match:
                problems.append(f"{session['SDC_FIGURES']} line {number} not understood: {line.strip()}")
                continue
            kind, corner, check, port, slack = match.groups()
            key = (corner, check, port if kind == "port" else None)
            if key in figures:
                problems.append(f"{session['SDC_FIGURES']} line {number} repeats {key}")
            figures[key] = None if slack == "none" else float(slack)
    return figures


def compare(args):
    name = f"{args.level} {args.mode}"
    sessions = []
    for step, sdc in (("original", args.original), ("written", args.written)):
        figures = os.path.join(args.out, "figures", f"{args.level}.{args.mode}.{step}.txt")
        os.makedirs(os.path.dirname(figures), exist_ok=True)
        if os.path.exists(figures):
            os.remove(figures)
        sessions.append(start_session(args, step, sdc, SDC_FIGURES=figures))
    problems = []
    original, written = [read_figures(session, problems) for session in sessions]
    if original is None or written is None:
        for problem in problems:
            print(f"FAIL handoff_sdc {name} {problem}")
        print(f"handoff_sdc {name}: no figures to compare")
        return 1

    rows = []
    for corner in CORNERS:
        for check in CHECKS:
            key = (corner, check, None)
            before, after = original.get(key), written.get(key)
            if before is None or after is None:
                problems.append(f"no worst {check} slack at {corner}: source {before}, written {after}")
                continue
            difference = after - before
            verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
            rows.append(f"{verdict} handoff_sdc {name} {corner} {check} worst: "
                        f"source {before:.3f} ps, written {after:.3f} ps, difference {difference:+.3f} ps")
            if verdict == "FAIL":
                problems.append(f"worst {check} slack at {corner} moved by {difference:+.3f} ps")

    # Ports with a path under either SDC
    ports = sorted({key for key in original.keys() | written.keys() if key[2] is not None})
    port_problems = []
    compared = 0
    unconstrained = 0
    largest = (0.0, "-")
    for key in ports:
        corner, check, port = key
        if key not in original or key not in written:
            port_problems.append(f"port {port} has a {check} figure at {corner} from one SDC only")
            continue
        before, after = original[key], written[key]
        if before is None and after is None:
            unconstrained += 1
            continue
        if before is None or after is None:
            port_problems.append(f"{check} at {corner} through {port}: source {before}, written {after}")
            continue
        compared += 1
        difference = after - before
        if abs(difference) > abs(largest[0]):
            largest = (difference, f"{port} {check} at {corner}")
        if abs(difference) > TOLERANCE_PS:
            port_problems.append(f"{check} at {corner} through {port} moved by {difference:+.3f} ps "
                                 f"({before:.3f} to {after:.3f})")
    if not compared:
        port_problems.append("no port figures to compare")
    rows.append(f"{'FAIL' if port_problems else 'PASS'} handoff_sdc {name} ports: {compared} figures compared, "
                f"{unconstrained} without paths in both, largest difference {largest[0]:+.3f} ps ({largest[1]})")
    problems += port_problems

    for row in rows:
        print(row)
    for problem in problems[:20]:
        print(f"FAIL handoff_sdc {name} {problem}")
    if len(problems) > 20:
        print(f"FAIL handoff_sdc {name} and {len(problems) - 20} more")
    print(f"handoff_sdc {name}: {'PASS' if not problems else 'FAIL'}, tolerance {TOLERANCE_PS} ps")
    return 0 if not problems else 1


def main():
    parser = argparse.ArgumentParser(description="Standalone SDCs of the hand-off and their check in the plain timer")
    commands = parser.add_subparsers(dest="command", required=True)
    liberty = commands.add_parser("liberty", help="mend copies of the kit's sequential Liberty")
    liberty.add_argument("--out", required=True)
    for command, text in (("write", "write an SDC from the routed layout"),
                          ("compare", "time a level with the source SDC and the written one")):
        sub = commands.add_parser(command, help=text)
        sub.add_argument("--level", required=True, choices=("dwc_tile", "varna_dwc"))
        sub.add_argument("--mode", required=True)
        sub.add_argument("--build", required=True, help="folder of the final stages")
        sub.add_argument("--original", required=True, help="the SDC as signed off")
        if command == "compare":
            sub.add_argument("--written", required=True, help="the SDC written from the routed layout")
        sub.add_argument("--liberty", required=True, help="folder of the mended Liberty")
        sub.add_argument("--tile-views", default=os.environ.get("TILE_VIEWS", ""))
        sub.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "liberty":
        return mend_liberty(args)
    for path in (args.original, getattr(args, "written", args.original)):
        if not os.path.isfile(path):
            print(f"FAIL handoff_sdc {args.level} {args.mode} missing {path}")
            return 1
    return write(args) if args.command == "write" else compare(args)


if __name__ == "__main__":
    sys.exit(main())
