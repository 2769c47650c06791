#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

MANIFEST = "manifest.json"
READ_FOLDER = "read"

# View names in the hand-off folder
NAMES = {
    "gds": "{level}.gds",
    "lef": "{level}.lef",
    "liberty": "{level}_{corner}.lib",
    "netlist": "{level}.v",
    "spef": "{level}.spef",
    "sdc": "{level}.{mode}.sdc",
}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def checkout():
    """The commit of the checkout and the paths that differ from it."""
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    return {"commit": git("rev-parse", "HEAD").strip(), "uncommitted_changes": bool(changed), "changed_paths": changed}


def parse_file(words):
    level, view, key, source = words
    if view not in NAMES:
        raise ValueError(f"unknown view {view} for {source}")
    entry = {"level": level, "view": view, "source": source}
    if key != "-":
        name, _, value = key.partition("=")
        if not value:
            raise ValueError(f"expected NAME=VALUE or -, got {key} for {source}")
        entry[name] = value
    fields = {"level": level, "corner": entry.get("corner", "").lower(), "mode": entry.get("mode", "")}
    if "{corner}" in NAMES[view] and not fields["corner"]:
        raise ValueError(f"{view} {source} needs corner=")
    if "{mode}" in NAMES[view] and not fields["mode"]:
        raise ValueError(f"{view} {source} needs mode=")
    entry["path"] = os.path.join(level, NAMES[view].format(**fields))
    return entry


def pack(args):
    entries = [parse_file(words) for words in args.file]
    problems = []
    for entry in entries:
        source = entry["source"]
        if not os.path.isfile(source):
            problems.append(f"missing {entry['level']} {entry['view']}: {source}")
        elif os.path.getsize(source) == 0:
            problems.append(f"empty {entry['level']} {entry['view']}: {source}")
    paths = [entry["path"] for entry in entries]
    for path in sorted({path for path in paths if paths.count(path) > 1}):
        problems.append(f"two views would be copied to {path}")

    # A view written from another file, such as an SDC written by the timer
    # from the constraints as signed off, names that file too.
    sources = {entry["source"]: entry for entry in entries}
    for source, origin in args.origin or []:
        if source not in sources:
            problems.append(f"origin {origin} given for {source}, which is not packed")
        elif not os.path.isfile(origin):
            problems.append(f"missing origin of {source}: {origin}")
        else:
            sources[source]["origin"] = {"source": origin, "sha256": sha256(origin)}

    # An old manifest must not outlive a failed packing.
    manifest_path = os.path.join(args.out, MANIFEST)
    if os.path.exists(manifest_path):
        os.remove(manifest_path)
    if problems:
        for problem in problems:
            print(f"FAIL handoff {problem}")
        print(f"handoff_manifest: {len(entries) - len(problems)} passed, {len(problems)} failed")
        return 1

    # COPY
    for folder in sorted({entry["level"] for entry in entries}) + [READ_FOLDER]:
        shutil.rmtree(os.path.join(args.out, folder), ignore_errors=True)
    for entry in entries:
        target = os.path.join(args.out, entry["path"])
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(entry["source"], target)
        entry["bytes"] = os.path.getsize(target)
        entry["sha256"] = sha256(target)
        print(f"PASS handoff {entry['path']} {entry['bytes']} bytes")

    manifest = {"generator": "scripts/handoff_manifest.py", **checkout(), "files": entries}
    with open(manifest_path, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    print(f"handoff_manifest: {len(entries)} passed, 0 failed, commit {manifest['commit'][:12]}"
          f"{' with uncommitted changes' if manifest['uncommitted_changes'] else ''}")
    return 0


READ_LINE = re.compile(r"^read (\S+)$")
VERDICT_LINE = re.compile(r"^(PASS|FAIL) (.*)$")
SUMMARY_LINE = re.compile(r"^handoff_read: (\d+) passed, (\d+) failed$")


def record_read(args):
    """Adds to the manifest what the integrator's read loaded and found."""
    manifest_path = os.path.join(args.out, MANIFEST)
    if not os.path.isfile(manifest_path):
        print(f"FAIL handoff_read no manifest at {manifest_path}")
        return 1
    manifest = json.load(open(manifest_path))
    listed = {entry["path"]: entry for entry in manifest["files"]}
    out = os.path.abspath(args.out)

    problems = []
    files = []
    checks = []
    figures = []
    summary = None
    lines = open(args.log).read().splitlines() if os.path.isfile(args.log) else []
    for line in lines:
        if match := READ_LINE.match(line):
            path = os.path.relpath(os.path.abspath(match.group(1)), out)
            if path not in listed:
                problems.append(f"read {match.group(1)}, which the manifest does not list")
            elif sha256(os.path.join(out, path)) != listed[path]["sha256"]:
                problems.append(f"{path} changed since it was packed")
            files.append(path)
        elif match := VERDICT_LINE.match(line):
            checks.append({"verdict": match.group(1), "check": match.group(2)})
        elif line.startswith(("figure ", "outline ")):
            figures.append(line)
        elif match := SUMMARY_LINE.match(line):
            summary = (int(match.group(1)), int(match.group(2)))
    if summary is None:
        problems.append(f"no summary line in {args.log}")
    elif summary != (sum(c["verdict"] == "PASS" for c in checks), sum(c["verdict"] == "FAIL" for c in checks)):
        problems.append(f"summary {summary} does not match the PASS and FAIL lines of {args.log}")
    if not files:
        problems.append(f"{args.log} names no file that it read")
    if args.status != 0 and (summary is None or summary[1] == 0):
        problems.append(f"the read ended with status {args.status}")

    wrapper = os.path.join(READ_FOLDER, "varna_dwc_wrapper.v")
    failed = [check["check"] for check in checks if check["verdict"] == "FAIL"]
    manifest["read"] = {
        "log": os.path.relpath(os.path.abspath(args.log), out),
        "verdict": "PASS" if not failed and not problems else "FAIL",
        "files": files,
        "wrapper": {"path": wrapper, "sha256": sha256(os.path.join(out, wrapper))}
                   if os.path.isfile(os.path.join(out, wrapper)) else None,
        "checks": checks,
        "figures": figures,
        "problems": problems,
    }
    with open(manifest_path, "w") as stream:
        json.dump(manifest, stream, indent=2)
        stream.write("\n")
    for problem in problems:
        print(f"FAIL handoff_read {problem}")
    print(f"handoff_read recorded: {len(files)} files read, {len(checks) - len(failed)} checks passed, "
          f"{len(failed)} failed, {len(problems)} problems")
    return 0 if manifest["read"]["verdict"] == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder and its manifest")
    commands = parser.add_subparsers(dest="command", required=True)
    packing = commands.add_parser("pack", help="copy the views and write the manifest")
    packing.add_argument("--out", required=True)
    packing.add_argument("--file", nargs=4, action="append", required=True, metavar=("LEVEL", "VIEW", "KEY", "SOURCE"),
                         help="VIEW is one of " + ", ".join(NAMES) + "; KEY is corner=, mode=, corners= or -")
    packing.add_argument("--origin", nargs=2, action="append", metavar=("SOURCE", "ORIGIN"),
                         help="the file that a packed SOURCE was written from")
    reading = commands.add_parser("read", help="record the integrator's read in the manifest")
    reading.add_argument("--out", required=True)
    reading.add_argument("--log", required=True)
    reading.add_argument("--status", type=int, required=True)
    args = parser.parse_args()
    try:
        return pack(args) if args.command == "pack" else record_read(args)
    except (OSError, RuntimeError, ValueError, json.JSONDecodeError) as error:
        print(f"FAIL handoff_manifest {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
