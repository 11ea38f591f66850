#!/usr/bin/env python3
# ============================================================================
# eco2_plan_table.py    Estimated recovery of the plan by class
# ============================================================================

import argparse
import collections
import csv
import re
import sys


def read_tsv(path, columns):
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames is None or any(column not in reader.fieldnames for column in columns):
            sys.exit(f"eco2_plan_table: {path}: columns {reader.fieldnames}, expected {columns}")
        return list(reader)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--instances", required=True, help="the estimate's changed instances")
    parser.add_argument("--swaps", required=True, nargs="+")
    parser.add_argument("--lef", required=True, nargs="+", help="cell LEFs, for the masters' areas")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    areas = {}
    for path in args.lef:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    areas[macro] = float(fields[1]) * float(fields[3])
    if not areas:
        sys.exit("eco2_plan_table: no macro sizes in the LEFs")

    classes = {}
    for row in read_tsv(args.classes, ["instance", "cell", "area_um2", "class"]):
        classes[row["instance"]] = row["class"]

    power = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for row in read_tsv(args.instances, ["instance", "before_mw", "after_mw"]):
        name = row["instance"]
        if name not in classes:
            sys.exit(f"eco2_plan_table: {name} has no class")
        entry = power[classes[name]]
        entry[1] += float(row["before_mw"])
        entry[2] += float(row["after_mw"])

    swapped = collections.Counter()
    area = collections.defaultdict(float)
    for path in args.swaps:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                # Tcl list lines, with braces round names that hold brackets
                match = re.match(r"^(\{[^}]*\}|\S+)\s+(\S+)\s+(\S+)$", line.strip())
                if not match:
                    sys.exit(f"eco2_plan_table: {path}:{number}: unreadable line")
                name, old, new = match.group(1).strip("{}"), match.group(2), match.group(3)
                if name not in classes or old not in areas or new not in areas:
                    sys.exit(f"eco2_plan_table: {path}:{number}: unknown cell or master")
                swapped[classes[name]] += 1
                area[classes[name]] += areas[new] - areas[old]

    print(f"Estimated change of the plan by class, typical corner, 1.1 wires ({args.source})")
    print()
    print(f"{'class':26s} {'swapped':>8s} {'area um2':>10s} {'power before mW':>16s} {'after mW':>9s} {'change mW':>10s}")
    print("-" * 84)
    totals = [0, 0.0, 0.0, 0.0]
    for name in sorted(set(power) | set(swapped)):
        before, after = power[name][1], power[name][2]
        print(f"{name:26s} {swapped[name]:8d} {area[name]:+10.1f} {before:16.3f} {after:9.3f} {after - before:+10.3f}")
        totals[0] += swapped[name]
        totals[1] += area[name]
        totals[2] += before
        totals[3] += after
    print("-" * 84)
    print(f"{'total':26s} {totals[0]:8d} {totals[1]:+10.1f} {totals[2]:16.3f} {totals[3]:9.3f} {totals[3] - totals[2]:+10.3f}")
    print()
    print("Power columns hold the instances whose power changed: the swapped cells and their drivers.")


if __name__ == "__main__":
    main()
