import argparse
import collections
import random
import sys

import varna_dwc as model

DEPTHS = (12, 16, 20, 24)
SHAPES = ((3, 3), (6, 3), (5, 8), (4, 62), (12, 40))
SEED = 1729

RING_ENTRIES = 128
RING_WIDTHS = range(model.MIN_WIDTH, model.MAX_WIDTH + 2)
RING_HEIGHTS = (3, 4, 6)

# Lag L(k, d) in exit periods, typed from the Varna-DWC interface (section Depthwise result words)
SPEC_LAG = (
    (6, 6, 6, 6),
    (6, 5, 5, 6),
    (5, 5, 5, 5),
    (5, 5, 4, 4),
    (4, 4, 5, 4),
    (4, 4, 4, 3),
    (3, 3, 3, 4),
    (2, 3, 3, 3),
)

Entry = collections.namedtuple("Entry", "value owner count")
CLEARED = Entry(0, None, 0)


class Report:

    def __init__(self):
        self.results = []

    def check(self, scope, name, passed, detail=""):
        self.results.append((scope, name, passed, detail))
        status = "PASS" if passed else "FAIL"
        print("  %s  %-26s %s" % (status, name, detail))
        return passed

    def failed(self):
        return [result for result in self.results if not result[2]]


# SCHEDULE

def pe_updates(height, width, order):
    # The specification's s = q - 2 + c / 3 equals s = q - kj for the order 2, 1, 0.
    outputs = model.dw_output_count(height, width)
    schedule = []
    for period in range(outputs + 2):
        for cycle in range(model.PERIOD):
            kj = order[cycle // 3]
            ki = cycle % 3
            output = period - kj
            if 0 <= output < outputs:
                schedule.append((model.PERIOD * period + cycle, output, ki, kj))
    return schedule


def exit_advance(tile, drain):
    return drain + 1 + 4 * (model.TILES - 1 - tile)


def first_slot(tile, lane, final):
    # R4 samples the entry before the edge, so a drain comes one edge after the final write at the earliest.
    drain = final + 1
    while exit_advance(tile, drain) % model.PERIOD != model.exit_phase(tile, lane):
        drain += 1
    return drain


# PE AND REGISTER FILE

def simulate_pe(schedule, entries, tile, lane, image, kernel, statistics, margins):
    width = len(image[0])
    channel = 4 * tile + lane
    updates = {advance: (output, ki, kj) for advance, output, ki, kj in schedule}

    first = {}
    last = {}
    for advance, output, _, _ in schedule:
        first.setdefault(output, advance)
        last[output] = advance
    drains = {}
    for output in last:
        drains[first_slot(tile, lane, last[output] + 3)] = output
        if first[output] != 9 * output + 6 or last[output] != 9 * output + 20:
            statistics["window_mismatch"] += 1

    register_file = [CLEARED] * entries
    load = None
    product = None
    result = None
    result_fresh = False
    applied = collections.Counter()
    drained = []
    end = max(drains) + 1

    for edge in range(end + 1):
        writes = {}

        # write-back through Wd
        if result_fresh:
            writes[result.owner % entries] = result

        # add with the operand from Rd or the bypass
        next_result = result
        next_fresh = False
        if product is not None:
            advance, output, value = product
            index = output % entries
            previous = updates.get(advance - 1)
            bypass = previous is not None and previous[0] % entries == index
            needed = index in writes
            if bypass != needed:
                statistics["bypass_mismatch"] += 1
            if bypass:
                statistics["bypass"] += 1
            elif applied[output] and previous is None:
                statistics["gap_same_entry"] += 1
            operand = result if bypass else register_file[index]
            expected_owner = output if applied[output] else None
            if operand.owner != expected_owner or operand.count != applied[output]:
                statistics["wrong_entry"] += 1
            applied[output] += 1
            next_result = Entry(model.wrap32(operand.value + value), output, applied[output])
            next_fresh = True

        # product stage
        next_product = None
        if load is not None:
            advance, output, pixel, tap = load
            next_product = (advance, output, pixel * tap)

        # activation and tap load
        next_load = None
        if edge in updates:
            output, ki, kj = updates[edge]
            row, column = divmod(output, width - 2)
            pixel = int(image[row + ki][column + kj][channel])
            next_load = (edge, output, pixel, int(kernel[ki][kj]))

        # drain through R4 and clear through W4
        if edge in drains:
            output = drains[edge]
            index = output % entries
            word = register_file[index]
            if word.owner != output or word.count != 9:
                statistics["early_drain"] += 1
            if index in writes:
                statistics["port_collision"] += 1
            else:
                writes[index] = CLEARED
            drained.append((edge, output, word.value))
            margins["drain"].append(edge - last[output] - 4)
            reuse = output + entries
            if reuse in first:
                margins["clear"].append(first[reuse] + 1 - edge)
            formula = 9 * output + 24 + model.drain_offset(tile, lane)
            if edge != formula:
                statistics["formula_mismatch"] += 1

        for index, value in writes.items():
            register_file[index] = value
        load = next_load
        product = next_product
        result = next_result
        result_fresh = next_fresh

    return drained


# PARTIAL-SUM CHAIN

def simulate_chain(drains, statistics):
    inserts = collections.defaultdict(list)
    per_tile = collections.Counter()
    for tile, lane, edge, output, value in drains:
        inserts[edge + 1].append((tile, lane, output, value))
        per_tile[(tile, edge)] += 1
    statistics["double_drain"] = sum(1 for count in per_tile.values() if count > 1)

    positions = 4 * model.TILES
    lanes = [[None] * positions for _ in range(4)]
    exits = []
    for edge in range(max(inserts) + positions + 1):
        lanes = [[None] + chain[:-1] for chain in lanes]
        for tile, lane, output, value in inserts.get(edge, ()):
            row3 = 4 * tile + 3
            if lanes[lane][row3] is not None:
                statistics["lane_collision"] += 1
            lanes[lane][row3] = (tile, output, value)
        for lane in range(4):
            word = lanes[lane][positions - 1]
            if word is not None:
                exits.append((edge, lane) + word)
    return exits


def run_layer(height, width, depth, order, lags, margins):
    rng = random.Random(SEED + 1000 * height + width)
    image = [[[rng.randint(-128, 127) for _ in range(model.CHANNELS)] for _ in range(width)] for _ in range(height)]
    kernels = [[[rng.randint(-128, 127) for _ in range(3)] for _ in range(3)] for _ in range(model.CHANNELS)]
    entries = depth // 4
    outputs = model.dw_outputs(image, kernels)
    schedule = pe_updates(height, width, order)

    statistics = collections.Counter()
    drains = []
    for tile in range(model.TILES):
        for lane in range(4):
            channel = 4 * tile + lane
            pe = simulate_pe(schedule, entries, tile, lane, image, kernels[channel], statistics, margins)
            for edge, output, value in pe:
                drains.append((tile, lane, edge, output, value))
                if value != outputs[output][channel]:
                    statistics["wrong_value"] += 1
    exits = simulate_chain(drains, statistics)

    count = len(outputs)
    stream = collections.defaultdict(lambda: [0, 0, 0, 0])
    for edge, lane, tile, output, value in exits:
        period, phase = divmod(edge, model.PERIOD)
        if phase == model.PERIOD - 1 or (phase + 2 * lane) % model.TILES != tile:
            statistics["wrong_phase"] += 1
        if not 2 <= period <= count + 5:
            statistics["outside_stream"] += 1
        stream[(period, phase)][lane] = value
        lags[(tile, lane)].add(period - output)
    words = [model.pack_lanes(stream[(period, phase)]) for period in range(2, count + 6) for phase in range(model.TILES)]
    statistics["word_mismatch"] = sum(1 for got, want in zip(words, model.dw_result_words(outputs)) if got != want)
    return statistics


def check_depth(depth, order, report, lags):
    print("RF_DEPTH %d, %d entries a PE, kj order %s" % (depth, depth // 4, ",".join(map(str, order))))
    scope = "RF_DEPTH %d" % depth
    total = collections.Counter()
    margins = collections.defaultdict(list)
    for height, width in SHAPES:
        total.update(run_layer(height, width, depth, order, lags, margins))
    shapes = ", ".join("%dx%d" % shape for shape in SHAPES)

    # A margin that was never measured fails, since the check did not run.
    drain_margin = min(margins["drain"], default=-99)
    clear_margin = min(margins["clear"], default=-99)

    report.check(scope, "entries", total["wrong_entry"] == 0,
                 "%d updates on a wrong or uncleared entry (H x W %s)" % (total["wrong_entry"], shapes))
    report.check(scope, "bypass", total["bypass_mismatch"] == 0,
                 "%d bypassed, %d mismatches, %d after an idle gap read the entry"
                 % (total["bypass"], total["bypass_mismatch"], total["gap_same_entry"]))
    report.check(scope, "update window", total["window_mismatch"] == 0,
                 "%d outputs not updated from 9s + 6 to 9s + 20" % total["window_mismatch"])
    report.check(scope, "drain after final", total["early_drain"] == 0 and drain_margin >= 0,
                 "%d early drains, least slack %d cycles" % (total["early_drain"], drain_margin))
    report.check(scope, "clear before reuse", clear_margin >= 0 and total["port_collision"] == 0,
                 "least slack %d cycles, %d port collisions" % (clear_margin, total["port_collision"]))
    report.check(scope, "drain formula", total["formula_mismatch"] == 0,
                 "%d drains off E = 9s + 24 + delta" % total["formula_mismatch"])
    report.check(scope, "lanes", total["lane_collision"] == 0 and total["wrong_phase"] == 0,
                 "%d collisions, %d words in a wrong phase" % (total["lane_collision"], total["wrong_phase"]))
    report.check(scope, "one drain an advance", total["double_drain"] == 0,
                 "%d advances with two drains in one tile" % total["double_drain"])
    report.check(scope, "result words", total["word_mismatch"] == 0 and total["wrong_value"] == 0
                 and total["outside_stream"] == 0,
                 "%d words differ from the model, %d wrong sums" % (total["word_mismatch"], total["wrong_value"]))


# SLOTS AND LAGS

def check_slots(report):
    print("drain slots")
    owners_ok = True
    for phase in range(model.PERIOD):
        for lane in range(4):
            owners = [tile for tile in range(model.TILES) if model.exit_phase(tile, lane) == phase]
            if phase == model.PERIOD - 1:
                owners_ok &= not owners
            else:
                owners_ok &= owners == [(phase + 2 * lane) % model.TILES]
    report.check("slots", "one tile a lane slot", owners_ok, "phases 0 to 7 owned once, phase 8 empty")
    distinct = all(len({model.drain_offset(tile, lane) for lane in range(4)}) == 4 for tile in range(model.TILES))
    report.check("slots", "offsets in a tile", distinct, "delta(k, d) differs between the lanes of every tile")


def check_lags(report, lags):
    print("lag table L(k, d)")
    formula = tuple(tuple(model.exit_lag(tile, lane) for lane in range(4)) for tile in range(model.TILES))
    measured_ok = True
    for tile in range(model.TILES):
        cells = []
        for lane in range(4):
            seen = lags[(tile, lane)]
            cells.append("/".join(map(str, sorted(seen))))
            measured_ok &= seen == {SPEC_LAG[tile][lane]}
        print("    tile %d  formula %s  measured %s" % (tile, " ".join(map(str, formula[tile])), " ".join(cells)))
    report.check("lags", "formula", formula == SPEC_LAG, "L(k, d) from delta(k, d) against the table")
    report.check("lags", "measured", measured_ok, "exit period less output, every word of every depth")


# ACTIVATION RING

def ring_span(height, width, free_offset):
    outputs = model.dw_output_count(height, width)
    span = 0
    below = 0
    for period in range(outputs + 2):
        bound = 0
        if period >= 2:
            row, column = divmod(period - 2, width - 2)
            bound = row * width + column + free_offset
        reads = []
        for kj in range(3):
            output = period - kj
            if 0 <= output < outputs:
                row, column = divmod(output, width - 2)
                reads.extend((row + ki) * width + column + kj for ki in range(3))
        if reads:
            span = max(span, max(reads) - bound + 1)
            below = min(below, min(reads) - bound)
    return span, below


def check_ring(report, free_offset):
    print("activation ring, %d entries, freeing bound i*W+j+%d" % (RING_ENTRIES, free_offset))
    spans = {}
    for width in RING_WIDTHS:
        results = [ring_span(height, width, free_offset) for height in RING_HEIGHTS]
        spans[width] = (max(span for span, _ in results), min(below for _, below in results))
    for start in range(RING_WIDTHS.start, RING_WIDTHS.stop, 10):
        widths = range(start, min(start + 10, RING_WIDTHS.stop))
        print("    W %2d..%2d  spans %s" % (widths.start, widths.stop - 1, " ".join("%3d" % spans[width][0] for width in widths)))

    legal = range(model.MIN_WIDTH, model.MAX_WIDTH + 1)
    overflow = [width for width in legal if spans[width][0] > RING_ENTRIES]
    freed = [width for width in legal if spans[width][1] < 0]
    report.check("ring", "fits W 3..62", not overflow,
                 "overflow at W %s" % ",".join(map(str, overflow)) if overflow else "largest span %d" % max(spans[width][0] for width in legal))
    report.check("ring", "no read of a freed pixel", not freed,
                 "freed too early at W %s" % ",".join(map(str, freed)) if freed else "every read at or above the bound")
    widest = model.MAX_WIDTH + 1
    report.check("ring", "W 63 overflows", spans[widest][0] > RING_ENTRIES,
                 "span %d at W %d, so the check can fail" % (spans[widest][0], widest))


# MAIN

def parse_order(text):
    order = tuple(int(item) for item in text.split(","))
    if sorted(order) != [0, 1, 2]:
        raise argparse.ArgumentTypeError("order must be a permutation of 0,1,2")
    return order


def main():
    parser = argparse.ArgumentParser(description="Cycle-level check of the depthwise schedule.")
    parser.add_argument("--order", type=parse_order, default=(2, 1, 0),
                        help="kj order of the three runs of a period (default 2,1,0)")
    parser.add_argument("--depths", default=",".join(map(str, DEPTHS)),
                        help="RF_DEPTH values to check (default 12,16,20,24)")
    parser.add_argument("--free-offset", type=int, default=2,
                        help="columns past output q-2 below which pixels are freed (default 2, as specified)")
    arguments = parser.parse_args()
    depths = [int(item) for item in arguments.depths.split(",")]

    report = Report()
    lags = collections.defaultdict(set)
    check_slots(report)
    for depth in depths:
        check_depth(depth, arguments.order, report, lags)
    check_lags(report, lags)
    check_ring(report, arguments.free_offset)

    failed = report.failed()
    print()
    for scope, name, _, detail in failed:
        print("FAIL %s: %s (%s)" % (scope, name, detail))
    print("%s: %d passed, %d failed" % ("PASS" if not failed else "FAIL", len(report.results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
