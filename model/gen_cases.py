import argparse
import collections
import os
import random
import sys

import varna_dwc as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_FOLDER = os.path.join(ROOT, "tests", "cases")

Case = collections.namedtuple("Case", "name mode shape seed")

CASES = (
    Case("pw_three_sets", model.MODE_POINTWISE, (3, 64), 3101),
    Case("pw_workload", model.MODE_POINTWISE, (4, 256), 3102),
    Case("dw_small", model.MODE_DEPTHWISE, (5, 8), 3103),
    Case("dw_workload", model.MODE_DEPTHWISE, (12, 40), 3104),
    Case("dw_wide", model.MODE_DEPTHWISE, (4, 62), 3105),
    Case("pw_min", model.MODE_POINTWISE, (1, 64), 3106),
)

EXTREME_SHARE = 0.12


# DATA

def random_int8(rng):
    pick = rng.random()
    if pick < EXTREME_SHARE / 2:
        return -128
    if pick < EXTREME_SHARE:
        return 127
    return rng.randint(-128, 127)


def pointwise_data(rng, sets, pixels):
    weights = [[[random_int8(rng) for _ in range(model.COLUMNS)] for _ in range(model.ROWS)] for _ in range(sets)]
    activations = [[random_int8(rng) for _ in range(model.ROWS)] for _ in range(sets * pixels)]

    # Largest sums of either sign: one column of every set at a single extreme,
    # met by a pixel of all -128 at the start and all 127 at the end of the set.
    for index, weight_set in enumerate(weights):
        extreme = -128 if index % 2 == 0 else 127
        for row in range(model.ROWS):
            weight_set[row][index % model.COLUMNS] = extreme
        activations[index * pixels] = [-128] * model.ROWS
        activations[(index + 1) * pixels - 1] = [127] * model.ROWS
    return activations, weights


def depthwise_data(rng, height, width):
    image = [[[random_int8(rng) for _ in range(model.CHANNELS)] for _ in range(width)] for _ in range(height)]
    kernels = [[[random_int8(rng) for _ in range(3)] for _ in range(3)] for _ in range(model.CHANNELS)]

    # Extreme kernels on the first and last channel, extreme corners in every channel
    kernels[0] = [[-128] * 3 for _ in range(3)]
    kernels[model.CHANNELS - 1] = [[127] * 3 for _ in range(3)]
    for row in range(3):
        for column in range(3):
            image[row][column] = [-128] * model.CHANNELS
            image[height - 1 - row][width - 1 - column] = [127] * model.CHANNELS
    return image, kernels


# FILES

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def generate(case, folder):
    rng = random.Random(case.seed)
    pw_shape = model.register("PW_SHAPE").reset
    dw_shape = model.register("DW_SHAPE").reset
    if case.mode == model.MODE_POINTWISE:
        sets, pixels = case.shape
        activations, weights = pointwise_data(rng, sets, pixels)
        layer = model.pw_layer(activations, weights, pixels)
        counts = model.pw_counts(sets, pixels)
        pw_shape = model.pw_shape_value(sets, pixels)
    else:
        height, width = case.shape
        image, kernels = depthwise_data(rng, height, width)
        layer = model.dw_layer(image, kernels)
        counts = model.dw_counts(height, width)
        dw_shape = model.dw_shape_value(height, width)
    if (len(layer.beats), len(layer.words), len(layer.results)) != counts:
        raise AssertionError("%s: word counts differ from the stream formulas" % case.name)

    path = os.path.join(folder, case.name)
    os.makedirs(path, exist_ok=True)
    write_hex(os.path.join(path, "cfg.hex"), (case.mode, pw_shape, dw_shape), 8)
    write_hex(os.path.join(path, "act.hex"), layer.beats, 64)
    write_hex(os.path.join(path, "wgt.hex"), layer.words, 16)
    write_hex(os.path.join(path, "res.hex"), layer.results, 32)
    return counts


def main():
    parser = argparse.ArgumentParser(description="Write the case files of the top-level testbench.")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--out", default=CASE_FOLDER, help="case folder (default tests/cases)")
    arguments = parser.parse_args()

    known = {case.name: case for case in CASES}
    unknown = [name for name in arguments.names if name not in known]
    if unknown:
        parser.error("unknown case: %s" % ", ".join(unknown))
    for name in arguments.names or [case.name for case in CASES]:
        beats, words, results = generate(known[name], arguments.out)
        print("%-14s %5d beats %4d weight words %5d result words" % (name, beats, words, results))
    return 0


if __name__ == "__main__":
    sys.exit(main())
