# ============================================================================
# clock_sinks.py    Clock report's sinks against every register
# ============================================================================
"""Run under openroad -python."""

import argparse
import collections
import csv
import os
import re
import sys

import odb

# Clock gates have a clock pin but are part of the tree, not its sinks
TREE_CELLS = re.compile(r"__(s?dlclkp|lpflow_\w+)_\d+$")
SRAM_PINS  = {"clk0": "rxclk", "clk1": "lclk"}


def fail(message):
    print(f"clock_sinks: FAIL {message}")
    sys.exit(1)


def read_sinks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    sinks = collections.defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"line {number} of {path} not parsed: {line.rstrip()}")
            try:
                float(fields[2])
            except ValueError:
                fail(f"line {number} of {path} not parsed: {line.rstrip()}")
            sinks[fields[1]].append(fields[0])
    if not sinks:
        fail(f"{path} lists no sink")
    return sinks


def read_spares(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    flops = {row["instance"]: row["domain"] for row in rows if row.get("clock_net")}
    if not flops:
        fail(f"{path} lists no spare flop")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sinks", required=True, help="sink list of flow/clock_report.tcl")
    parser.add_argument("--spares", required=True, help="spare list with the flops' clock nets")
    parser.add_argument("--skip", action="append", default=[], metavar="INSTANCE",
                        help="instance whose own registers the report leaves out (the OCCs)")
    parser.add_argument("--sram-master", required=True)
    args = parser.parse_args()

    sinks = read_sinks(args.sinks)
    spare_flops = read_spares(args.spares)
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"cannot read {args.odb}")
    block = db.getChip().getBlock()

    # Register clock pins by the library's own pin use
    registers = {}
    skipped = 0
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        master = inst.getMaster()
        if any(name.startswith(prefix + "/") for prefix in args.skip):
            skipped += 1
            continue
        if master.getName() == args.sram_master:
            for pin in SRAM_PINS:
                registers[f"{name}/{pin}"] = master.getName()
            continue
        if TREE_CELLS.search(master.getName()):
            continue
        for mterm in master.getMTerms():
            if mterm.getSigType() == "CLOCK":
                registers[f"{name}/{mterm.getName()}"] = master.getName()

    problems = []
    missing = sorted(set(registers) - set(sinks))
    extra = sorted(set(sinks) - set(registers))
    twice = sorted(pin for pin, clocks in sinks.items() if len(clocks) > 1)
    for pin in missing[:20]:
        problems.append(f"{pin} ({registers[pin]}) is no sink of the report")
    for pin in extra[:20]:
        problems.append(f"{pin} is a sink of the report but no register clock pin")
    for pin in twice[:20]:
        problems.append(f"{pin} is counted under {' and '.join(sinks[pin])}")
    for pin, clock in SRAM_PINS.items():
        for sink in [sink for sink in registers if sink.endswith("/" + pin)]:
            if sink in sinks and clock not in sinks[sink]:
                problems.append(f"{sink} is counted under {' and '.join(sinks[sink])}, not {clock}")

    # Spare flops under their own domain
    spare_counted = collections.Counter()
    for name, domain in sorted(spare_flops.items()):
        pin = f"{name}/CLK"
        if pin not in registers:
            problems.append(f"spare flop {name} has no clock pin in the database")
        elif pin not in sinks:
            problems.append(f"spare flop {name} is no sink of the report")
        elif sinks[pin] != [domain]:
            problems.append(f"spare flop {name} is counted under {' and '.join(sinks[pin])}, not {domain}")
        else:
            spare_counted[domain] += 1

    per_clock = collections.Counter(clock for clocks in sinks.values() for clock in clocks)
    print(f"clock_sinks: {len(registers)} register clock pins in {args.odb}, {skipped} cells of "
          f"{', '.join(args.skip)} left out")
    print(f"clock_sinks: {len(sinks)} pins in {args.sinks}, "
          + ", ".join(f"{clock} {count}" for clock, count in sorted(per_clock.items())))
    print(f"clock_sinks: {len(missing)} registers missing, {len(extra)} sinks that are no register, "
          f"{len(twice)} counted twice")
    print(f"clock_sinks: spare flops counted {sum(spare_counted.values())} of {len(spare_flops)}, "
          + ", ".join(f"{domain} {count}" for domain, count in sorted(spare_counted.items())))
    for problem in problems:
        print(f"clock_sinks: {problem}")
    if problems:
        fail(f"{len(missing) + len(extra) + len(twice)} sink differences, "
             f"{len(spare_flops) - sum(spare_counted.values())} spare flops not counted")
    print("clock_sinks: pass, every register and spare flop is a sink of its own clock")


if __name__ == "__main__":
    main()
