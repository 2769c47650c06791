#!/usr/bin/env python3
"""Write the job file of an equivalence run from the inputs of its folder."""
import argparse
import glob
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", help="folder of ref.v, net.v, stages and lib")
    parser.add_argument("--top", required=True)
    parser.add_argument("--held", default="", help="port=value pairs held during the check")
    parser.add_argument("--threads", default="8")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = os.path.basename(os.path.normpath(args.inputs))
    libraries = sorted(os.path.relpath(path, os.path.dirname(args.output))
                       for path in glob.glob(os.path.join(args.inputs, "lib", "*.lib")))
    held = dict(pair.split("=") for pair in args.held.split())
    lines = [
        "input_paths:",
        f"  - ['{base}/ref.v', '{base}/ref.v.boxes']",
        f"  - ['{base}/net.v', '{base}/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk']",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in held.items()) + "}",
        f"hints: ['{base}/stages']",
        "ignored_cells: ['TAPCELL_ASAP7_75t_R']",
        "budget_wall_s: 1800",
        f"threads: {args.threads}",
    ]
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
