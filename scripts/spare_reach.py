#!/usr/bin/env python3
import argparse
import csv
import os
import sys

import numpy

TRIAL_COLUMNS = ["level", "group", "spare", "endpoint", "d_um", "model_ps", "measured_ps",
                 "slack_before_ps", "slack_after_ps"]
MINIMUM_TRIALS = 5
RESAMPLES = 2000


class InputError(Exception):
    pass


def read_rows(path, columns):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise InputError(f"{path}: no rows")
    missing = [column for column in columns if column not in rows[0]]
    if missing:
        raise InputError(f"{path}: no column {', '.join(missing)}")
    for number, row in enumerate(rows, 2):
        if any(row[column] in (None, "") for column in columns):
            raise InputError(f"{path}: line {number} has an empty field")
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        raise InputError(f"{path}: '{row[column]}' in column {column} is not a number")


def points(path, columns=("x_um", "y_um")):
    rows = read_rows(path, list(columns))
    return rows, numpy.array([[number(row, column, path) for column in columns] for row in rows])


def share_within(cells, sources, reach):
    """Share of the cells whose centre lies within reach of the nearest source."""
    if not len(sources):
        return 0.0, None
    nearest = numpy.full(len(cells), numpy.inf)
    for source in sources:
        nearest = numpy.minimum(nearest, numpy.hypot(cells[:, 0] - source[0], cells[:, 1] - source[1]))
    return float(numpy.mean(nearest <= reach)), float(nearest.max())


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    return ["  ".join(text.rjust(width) if column else text.ljust(width)
                      for column, (text, width) in enumerate(zip(row, widths))).rstrip()
            for row in [header] + rows]


def main():
    parser = argparse.ArgumentParser(description="Fit of the spare trials of one level, its measured reach and coverage")
    parser.add_argument("--level", required=True)
    parser.add_argument("--trials", required=True, help="reach_trials.csv of the level")
    parser.add_argument("--cells", required=True, help="reach_cells.csv of the level")
    parser.add_argument("--groups", required=True, help="reach_groups.csv of the level")
    parser.add_argument("--flops", required=True, help="reach_spare_flops.csv of the level")
    parser.add_argument("--budget", type=float, required=True, help="slack budget, ps")
    parser.add_argument("--model-reach", type=float, required=True, help="reach of the specification, um")
    parser.add_argument("--clock", default="clk", help="clock of the ungated spare flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    try:
        trials = read_rows(args.trials, TRIAL_COLUMNS)
        levels = {row["level"] for row in trials}
        if levels != {args.level}:
            raise InputError(f"{args.trials}: levels {' '.join(sorted(levels))}, expected {args.level}")
        if len(trials) < MINIMUM_TRIALS:
            raise InputError(f"{args.trials}: {len(trials)} trials, at least {MINIMUM_TRIALS} needed")
        distance = numpy.array([number(row, "d_um", args.trials) for row in trials])
        measured = numpy.array([number(row, "measured_ps", args.trials) for row in trials])
        model = numpy.array([number(row, "model_ps", args.trials) for row in trials])
        _, cells = points(args.cells)
        _, centres = points(args.groups)
        flop_rows, flops = points(args.flops)
        for column in ("flop", "port", "gated"):
            if column not in flop_rows[0]:
                raise InputError(f"{args.flops}: no column {column}")
    except InputError as error:
        return finish(args, [f"FAIL spare_reach {args.level} input: {error}"], 1)

    # FIT
    slope, intercept = numpy.polyfit(distance, measured, 1)
    fitted = intercept + slope * distance
    spread = float(numpy.sqrt(numpy.sum((measured - fitted) ** 2) / (len(trials) - 2)))
    total = float(numpy.sum((measured - measured.mean()) ** 2))
    determination = 1.0 - float(numpy.sum((measured - fitted) ** 2)) / total if total > 0 else 0.0
    slope_error = spread / float(numpy.sqrt(numpy.sum((distance - distance.mean()) ** 2)))
    if slope <= 0:
        return finish(args, [f"FAIL spare_reach {args.level} fit: slope {slope:.3f} ps/um is not positive"], 1)
    reach = (args.budget - intercept) / slope
    margin_reach = (args.budget - intercept - spread) / slope

    # Trials drawn again with replacement give the spread of the reach.
    generator = numpy.random.default_rng(1)
    resampled = []
    for _ in range(RESAMPLES):
        pick = generator.integers(0, len(trials), len(trials))
        if numpy.ptp(distance[pick]) == 0:
            continue
        pick_slope, pick_intercept = numpy.polyfit(distance[pick], measured[pick], 1)
        if pick_slope > 0:
            resampled.append((args.budget - pick_intercept) / pick_slope)
    low, high = numpy.percentile(resampled, [5, 95])

    rows = [[row["group"], row["spare"], row["endpoint"], f"{d:.2f}", f"{m:.1f}", f"{value:.1f}",
             f"{value - m:+.1f}", row["slack_before_ps"], row["slack_after_ps"]]
            for row, d, m, value in sorted(zip(trials, distance, model, measured), key=lambda item: item[1])]
    lines.append(f"Spare reach trials of {args.level} from {args.trials}")
    lines.append("")
    lines += table(["group", "spare", "endpoint", "d um", "model ps", "measured ps", "difference",
                    "slack before", "slack after"], rows)
    lines.append("")

    inside = distance <= args.model_reach
    over = int(numpy.sum(inside & (measured > args.budget)))
    lines.append(f"fit: {intercept:.1f} ps + {slope:.2f} ps/um x d (slope +-{slope_error:.2f}), "
                 f"r2 {determination:.2f}, rms residual {spread:.1f} ps, {len(trials)} trials "
                 f"from {distance.min():.1f} to {distance.max():.1f} um")
    lines.append(f"model: 25.0 ps + 3.13 ps/um x d, below the measurement in "
                 f"{int(numpy.sum(measured > model))} of {len(trials)} trials "
                 f"(measured over model from {float(numpy.min(measured / model)):.2f} to "
                 f"{float(numpy.max(measured / model)):.2f})")
    lines.append(f"trials within the model reach of {args.model_reach:g} um that cost more than the "
                 f"{args.budget:g} ps budget: {over} of {int(numpy.sum(inside))}")
    lines.append(f"measured reach: {reach:.1f} um at the {args.budget:g} ps budget "
                 f"(model {args.model_reach:g} um), 5% to 95% of {len(resampled)} resampled fits "
                 f"{low:.1f} to {high:.1f} um")
    lines.append(f"measured reach less one rms residual: "
                 f"{f'{margin_reach:.1f} um' if margin_reach > 0 else 'none, the fitted gate and residual exceed the budget'}")

    # COVERAGE
    share, farthest = share_within(cells, centres, reach)
    model_share, _ = share_within(cells, centres, args.model_reach)
    lines.append(f"standard cells within the measured reach of a group centre: {100 * share:.1f}% "
                 f"of {len(cells)} (within the model reach {100 * model_share:.1f}%, farthest cell "
                 f"{farthest:.1f} um)")

    ungated = [index for index, row in enumerate(flop_rows)
               if row["port"] == args.clock and row["gated"] == "0"]
    names = sorted({flop_rows[index]["flop"].rsplit("_", 2)[0] for index in ungated})
    ungated_model, _ = share_within(cells, flops[ungated], args.model_reach)
    ungated_measured, _ = share_within(cells, flops[ungated], reach)
    lines.append(f"spare flops on an ungated {args.clock} leaf: {len(ungated)} of {len(flop_rows)}, "
                 f"groups {' '.join(names) if names else 'none'}")
    lines.append(f"standard cells within reach of an ungated spare flop: {100 * ungated_model:.1f}% "
                 f"at the model reach, {100 * ungated_measured:.1f}% at the measured reach")
    lines.append("")
    lines.append(f"spare_reach {args.level}: measured reach {reach:.1f} um, {100 * share:.1f}% of cells covered")
    return finish(args, lines, 0)


def finish(args, lines, status):
    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as output:
        output.write(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
