#!/usr/bin/env python3
# ============================================================================
# check_timing.py    Constraint checks and slack summary by mode
# ============================================================================
"""A warning while the SDC is read counts as a constraint that matches
nothing. Slack below the placement target fails only with --gate-slack.
"""

import argparse
import os
import re
import sys

PERIODS = {"rxclk": 12.121, "lclk": 15.151, "cfg_clk": 100.0, "scan_clk": 40.0}
TARGET_FRACTION = 0.05
GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read(path, problems):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None


def sdc_warnings(lines, problems, mode):
    if lines is None:
        return
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("timing: begin sdc"))
        end = next(i for i, line in enumerate(lines) if line.startswith("timing: end sdc"))
    except StopIteration:
        problems.append(f"{mode}: the SDC was not read to its end")
        return
    for line in lines[start + 1:end]:
        if re.search(r"WARNING|ERROR|Error|Warning", line):
            problems.append(f"{mode}: while reading the SDC: {line.strip()}")
    for line in lines[end:]:
        if line.startswith("Error") or "[ERROR" in line:
            problems.append(f"{mode}: {line.strip()}")


def unconstrained(lines, problems, mode):
    if lines is None:
        return
    for line in lines:
        match = re.match(r"Warning: There (?:are|is) (\d+) (.*)\.$", line)
        if match:
            problems.append(f"{mode}: {match.group(1)} {match.group(2)}")
        elif line.strip() and not line.startswith("  "):
            problems.append(f"{mode}: unparsed check_setup line: {line.strip()}")


def slacks(lines, problems, mode, kind):
    """Worst slack, total negative slack and endpoint count by path group."""
    groups = {}
    if lines is None:
        return groups
    group = None
    for line in lines:
        header = GROUP.match(line)
        if header:
            group = header.group(2)
            groups[group] = [None, 0.0, 0]
            continue
        entry = ENDPOINT.match(line.strip())
        if entry and group is not None:
            slack = float(entry.group(5))
            record = groups[group]
            record[0] = slack if record[0] is None else min(record[0], slack)
            record[1] += min(0.0, slack)
            record[2] += 1
        elif line.strip() and group is not None and not re.match(r"^(-+|\s*(Required|Endpoint).*)$", line):
            problems.append(f"{mode} {kind}: unparsed line: {line.strip()[:100]}")
    if not groups:
        problems.append(f"{mode} {kind}: no path groups found")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("modes", nargs="+")
    parser.add_argument("--gate-slack", action="store_true")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="a clock period other than the base grade's")
    args = parser.parse_args()

    for entry in args.period:
        clock, _, figure = entry.partition("=")
        if clock not in PERIODS:
            sys.exit(f"check_timing: --period {entry} names no clock of {', '.join(PERIODS)}")
        try:
            PERIODS[clock] = float(figure)
        except ValueError:
            sys.exit(f"check_timing: --period {entry} is not CLOCK=NS")
        if PERIODS[clock] <= 0:
            sys.exit(f"check_timing: --period {entry} is not positive")

    problems = []
    misses = []
    rows = []
    for mode in args.modes:
        base = os.path.join(args.directory, mode)
        sdc_warnings(read(base + ".log", problems), problems, mode)
        unconstrained(read(base + ".unconstrained.rpt", problems), problems, mode)
        setup = slacks(read(base + ".setup_end.rpt", problems), problems, mode, "setup")
        hold = slacks(read(base + ".hold_end.rpt", problems), problems, mode, "hold")
        for group in sorted(set(setup) | set(hold)):
            wns, tns, count = setup.get(group, [None, 0.0, 0])
            hold_wns, hold_tns, _ = hold.get(group, [None, 0.0, 0])
            target = ""
            if group in PERIODS and wns is not None:
                limit = -TARGET_FRACTION * PERIODS[group]
                target = f"{limit:7.3f} {'met' if wns >= limit else 'MISSED'}"
                if wns < limit:
                    misses.append(f"{mode} {group} setup {wns:.3f} ns below {limit:.3f} ns")
            rows.append((mode, group, wns, tns, hold_wns, hold_tns, count, target))

    print(f"{'mode':8s} {'group':12s} {'setup wns':>10s} {'setup tns':>11s} "
          f"{'hold wns':>9s} {'hold tns':>10s} {'endpoints':>9s}  target")
    for mode, group, wns, tns, hold_wns, hold_tns, count, target in rows:
        def number(value, width):
            return f"{value:{width}.3f}" if value is not None else f"{'-':>{width}s}"
        print(f"{mode:8s} {group:12s} {number(wns, 10)} {tns:11.3f} "
              f"{number(hold_wns, 9)} {hold_tns:10.3f} {count:9d}  {target}")

    for miss in misses:
        print(f"check_timing: target missed: {miss}")
    for problem in problems:
        print(f"check_timing: FAIL {problem}")
    if problems or (args.gate_slack and misses):
        sys.exit(1)
    print("check_timing: constraints pass")


if __name__ == "__main__":
    main()
