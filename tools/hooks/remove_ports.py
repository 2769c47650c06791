#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

The equivalence check compares a netlist with scan against an RTL reference
whose scan outputs were removed, so the same outputs leave the netlist's port
list. Their drivers stay and are read by nothing.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"ports not in {args.top}: {' '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        body, count = re.subn(r"^(\s*)output(\s[^;]*?\b" + re.escape(port) + r"\s*;)", r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    text = (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):body_start]
            + body + text[body_end:])
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
