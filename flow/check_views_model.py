#!/usr/bin/env python3
# ============================================================================
# check_views_model.py    Timing model against the block's own timing
# ============================================================================

import argparse
import csv
import os
import sys

GROUPS = (("fe_inputs",    ("fe_data", "fe_edge", "fe_err")),
          ("fe_outputs",   ("fe_pi_code", "fe_thresh", "fe_gain")),
          ("fill_outputs", ("fill_data", "fill_strobe")),
          ("ring_inputs",  ("ring_data_in", "ring_frame_in")),
          ("ring_outputs", ("ring_data_out", "ring_frame_out")),
          ("scan_inputs",  ("scan_in",)),
          ("scan_outputs", ("scan_out",)),
          ("resets",       ("rxclk_rst_n", "lclk_rst_n", "cfg_rst_n")),
          ("test",         ("test_mode", "scan_en")))
JUDGED   = ("setup", "hold", "c2o_max")
KINDS    = JUDGED + ("c2o_min",)
HEADER   = ["view", "port", "clock", "kind", "transition", "ns"]


class Failure(Exception):
    pass


def group_of(port):
    base = port.split("[")[0]
    for group, names in GROUPS:
        if base in names:
            return group
    return "other"


def read_figures(path, views):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    figures = {view: {} for view in views}
    with open(path) as handle:
        table = csv.reader(handle)
        if next(table, None) != HEADER:
            raise Failure(f"{path}: unexpected header")
        for number, row in enumerate(table, 2):
            if len(row) != len(HEADER) or row[0] not in views or row[3] not in KINDS:
                raise Failure(f"{path}:{number}: unreadable line {','.join(row)}")
            try:
                value = float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unreadable figure {row[5]}")
            key = tuple(row[1:5])
            if key in figures[row[0]]:
                raise Failure(f"{path}:{number}: {row[0]} figure repeated for {' '.join(key)}")
            figures[row[0]][key] = value
    return figures


def worst(kind, values):
    return min(values) if kind == "c2o_min" else max(values)


def compare(folder, mode, corner, tolerance, rows):
    block = read_figures(os.path.join(folder, "block.csv"), ("block", "block_derated"))
    model = read_figures(os.path.join(folder, "model.csv"), ("model",))["model"]
    plain, derated = block["block"], block["block_derated"]
    if not plain:
        raise Failure(f"{folder}: the block gave no port figure")

    problems = []
    for key in sorted(set(plain) | set(model)):
        port, clock, kind, transition = key
        if kind not in JUDGED:
            continue
        if key not in model:
            problems.append(f"{mode} {corner} {' '.join(key)}: no arc in the model")
        elif key not in plain:
            problems.append(f"{mode} {corner} {' '.join(key)}: model arc that the block does not time")
        elif abs(model[key] - plain[key]) > tolerance:
            problems.append(f"{mode} {corner} {' '.join(key)}: model {model[key]:.4f} ns, "
                            f"block {plain[key]:.4f} ns, off by {model[key] - plain[key]:+.4f}")

    by_group = {}
    for key, value in plain.items():
        if key in model:
            by_group.setdefault((group_of(key[0]), key[2]), []).append(key)
    for (group, kind), keys in sorted(by_group.items(), key=lambda item: (item[0][0], KINDS.index(item[0][1]))):
        block_worst = worst(kind, [plain[key] for key in keys])
        model_worst = worst(kind, [model[key] for key in keys])
        spread = max(abs(model[key] - plain[key]) for key in keys)
        derate = worst(kind, [derated[key] for key in keys if key in derated])
        rows.append((mode, corner, group, kind, len(keys), block_worst, model_worst,
                     model_worst - block_worst, spread, derate))
    return len([key for key in plain if key[2] in JUDGED]), problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, metavar="NS")
    parser.add_argument("--run", nargs=3, action="append", required=True,
                        metavar=("MODE", "CORNER", "FOLDER"))
    args = parser.parse_args()

    rows = []
    problems = []
    compared = 0
    try:
        for mode, corner, folder in args.run:
            count, found = compare(folder, mode, corner, args.tolerance, rows)
            compared += count
            problems += found
    except Failure as error:
        print(f"check_views_model: {error}")
        print("check_views_model: FAILED")
        return 1

    print(f"Worst figure of each port group in ns. Tolerance {args.tolerance:.3f} ns on every port "
          f"and transition; c2o_min is shown, not judged.")
    print(f"{'mode':8s} {'corner':6s} {'group':13s} {'kind':8s} {'figures':>7s} {'block':>8s} "
          f"{'model':>8s} {'diff':>8s} {'max|d|':>7s} {'derated':>8s}")
    for mode, corner, group, kind, count, block, model, diff, spread, derate in rows:
        print(f"{mode:8s} {corner:6s} {group:13s} {kind:8s} {count:7d} {block:8.3f} {model:8.3f} "
              f"{diff:+8.3f} {spread:7.3f} {derate:8.3f}")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  and {len(problems) - 20} more")
    print(f"check_views_model: {compared} figures compared, {len(problems)} outside "
          f"{args.tolerance:.3f} ns or missing")
    print(f"check_views_model: {'passed' if not problems else 'FAILED'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
