# ============================================================================
# spare_list.py    Spare cells of a database for the integrators
# ============================================================================
"""Run under openroad -python. Places are the cell centres, in um."""

import argparse
import collections
import csv
import os
import re
import sys

import odb

LIST_HEADER = ["group", "instance", "master", "domain", "x_um", "y_um", "clock_net"]


def read_list(path):
    if not os.path.isfile(path):
        sys.exit(f"spare_list: FAIL {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != LIST_HEADER:
        sys.exit(f"spare_list: FAIL {path} starts with {rows[0] if rows else 'nothing'}")
    listed = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(LIST_HEADER):
            sys.exit(f"spare_list: FAIL line {number} of {path} not parsed: {','.join(row)}")
        entry = dict(zip(LIST_HEADER, row))
        listed[entry["instance"]] = entry
    if not listed:
        sys.exit(f"spare_list: FAIL {path} lists no spare")
    return listed


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spares", required=True, help="list written when the groups were placed")
    parser.add_argument("--csv", required=True, help="integration list to write")
    args = parser.parse_args()

    listed = read_list(args.spares)
    if not os.path.isfile(args.odb):
        sys.exit(f"spare_list: FAIL {args.odb} is missing")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"spare_list: FAIL cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()

    problems = []
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        if name not in listed:
            problems.append(f"{name} is in the database but not in the list")
            continue
        master = inst.getMaster().getName()
        if master != listed[name]["master"]:
            problems.append(f"{name} is a {master}, listed as {listed[name]['master']}")
        if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
            problems.append(f"{name} is {inst.getPlacementStatus()}")
        box = inst.getBBox()
        found[name] = (master, (box.xMin() + box.xMax()) / 2.0 / dbu, (box.yMin() + box.yMax()) / 2.0 / dbu)
    for name in sorted(set(listed) - set(found)):
        problems.append(f"{name} is listed but not in the database")

    # Groups in domain order, cells by name within each
    order = sorted(found, key=lambda name: (listed[name]["domain"], natural(listed[name]["group"]), name))
    os.makedirs(os.path.dirname(os.path.abspath(args.csv)), exist_ok=True)
    with open(args.csv + ".tmp", "w", newline="") as handle:
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(["instance", "master", "domain", "x_um", "y_um", "group"])
        for name in order:
            master, x, y = found[name]
            table.writerow([name, master, listed[name]["domain"], f"{x:.3f}", f"{y:.3f}", listed[name]["group"]])

    groups = collections.defaultdict(set)
    cells = collections.Counter()
    for name in found:
        groups[listed[name]["domain"]].add(listed[name]["group"])
        cells[listed[name]["domain"]] += 1
    print("spare_list: domain    groups  cells")
    for domain in sorted(groups):
        print(f"spare_list: {domain:8s}  {len(groups[domain]):6d}  {cells[domain]:5d}")
    print(f"spare_list: {len(found)} of {len(listed)} listed cells found in {args.odb}")

    for problem in problems[:50]:
        print(f"spare_list: {problem}")
    if problems:
        os.remove(args.csv + ".tmp")
        print(f"spare_list: FAIL {len(problems)} problems, no list written")
        sys.exit(1)
    os.replace(args.csv + ".tmp", args.csv)
    print(f"spare_list: wrote {args.csv}")


if __name__ == "__main__":
    main()
