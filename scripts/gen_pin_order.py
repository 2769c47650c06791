import argparse
import csv
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "doc", "pin_order.csv")

LANE_GROUPS = 8
REPEATS = 8
HANDSHAKES = ("act_valid", "act_ready", "wgt_valid", "wgt_ready", "res_valid", "res_ready")
CLOCK_PINS = ("rst_n", "clk")


def south_edge():
    pins = []
    for group in range(LANE_GROUPS):
        for repeat in range(REPEATS):
            for bit in range(4):
                pins.append(("act_data[%d]" % (32 * group + 4 * repeat + bit), group))
            pins.append(("wgt_data[%d]" % (8 * group + repeat), group))
            pins.append(("res_data[%d]" % (16 * group + 2 * repeat), group))
            pins.append(("res_data[%d]" % (16 * group + 2 * repeat + 1), group))
    pins.extend((name, "hs") for name in HANDSHAKES)
    pins.extend((name, "clock") for name in CLOCK_PINS)
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the south-edge pin order, east end first.")
    parser.add_argument("--out", default=OUTPUT, help="CSV file (default doc/pin_order.csv)")
    arguments = parser.parse_args()

    pins = south_edge()
    names = [name for name, _ in pins]
    if len(set(names)) != len(names) or len(names) != 256 + 64 + 128 + len(HANDSHAKES) + len(CLOCK_PINS):
        raise AssertionError("pin list does not cover every south-edge port bit once")

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("position", "pin", "group"))
        for position, (name, group) in enumerate(pins):
            writer.writerow((position, name, group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
