#!/usr/bin/env python3
# ============================================================================
# grade_sdc.py    Speed grade SDCs from the base constraints
# ============================================================================
"""Every rxclk period figure of the base SDCs is replaced by one variable,
set at the top of each written file. A base figure that matches none of the
known forms stops the run, so that no figure of the base grade is left.
"""

import argparse
import json
import os
import re
import sys
import tomllib

BASE_PERIOD = "12.121"
VARIABLE = "grade_rxclk_period"

# Forms that carry the rxclk period in the base SDCs
FORMS = [
    ("rxclk clock", re.compile(r"^(\s*create_clock\s+-name\s+rxclk\s+-period\s+)(\S+)(\s)")),
    ("fe_launch clock", re.compile(r"^(\s*create_clock\s+-name\s+fe_launch\s+-period\s+)(\S+)(\s|$)")),
    ("rxclk-period bound", re.compile(r"^(\s*set_max_delay\s+-ignore_clock_latency\s+)(\S+)(\s)")),
]

# Any spelling of the base figure that is left after the replacement
LEFTOVER = re.compile(r"12\.12|12121")


def convert(path, period):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"grade_sdc: cannot read {path}: {error}")

    written = []
    counts = {name: 0 for name, _ in FORMS}
    problems = []
    for number, line in enumerate(lines, 1):
        for name, form in FORMS:
            match = form.match(line)
            if not match:
                continue
            figure = match.group(2)
            if name == "rxclk-period bound" and figure != BASE_PERIOD:
                break
            if figure != BASE_PERIOD:
                problems.append(f"{path}:{number}: {name} of {figure} ns, expected {BASE_PERIOD} ns")
                break
            line = line[:match.start(2)] + f"${VARIABLE}" + line[match.end(2):]
            counts[name] += 1
            break
        if LEFTOVER.search(line):
            problems.append(f"{path}:{number}: unclassified period figure: {line.strip()}")
        written.append(line)

    if problems:
        sys.exit("\n".join(f"grade_sdc: {problem}" for problem in problems))

    # The banner stays first, and the setting follows it
    banner = 0
    while banner < len(written) and written[banner].startswith("#"):
        banner += 1
    header = ["", f"# Written by grade/grade_sdc.py from {path}, with rxclk at {period} ns"]
    if sum(counts.values()):
        header.append(f"set {VARIABLE} {period}")
    return written[:banner] + header + written[banner:], counts


def repeated_periods(config_path, design_path):
    """rxclk periods that the sign-off configuration and design file repeat."""
    figures = []
    try:
        paths = [config_path]
        while paths:
            path = paths.pop(0)
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
            if "include" in config:
                paths.append(config["include"])
            for clock in config.get("timing", {}).get("clock", []):
                if clock.get("name") == "rxclk":
                    modes = ",".join(clock.get("modes", []))
                    figures.append((f"{path} rxclk ({modes})", clock["period_ns"]))
        with open(design_path) as handle:
            design = json.load(handle)
        for clock in design["clocks"]:
            if clock["port"] == "rxclk":
                figures.append((f"{design_path} rxclk period_ns", clock["period_ns"]))
                figures.append((f"{design_path} rxclk target_ns", clock["target_ns"]))
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"grade_sdc: cannot read the rxclk periods: {error}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", required=True, help="rxclk period in ns")
    parser.add_argument("--out", default=".", help="folder for the written SDCs")
    parser.add_argument("--config", help="sign-off configuration whose rxclk entries must agree")
    parser.add_argument("--design", help="design file whose rxclk entry must agree")
    parser.add_argument("sdc", nargs="*")
    args = parser.parse_args()

    try:
        period = float(args.period)
    except ValueError:
        sys.exit(f"grade_sdc: period {args.period} is not a number")
    if not 1.0 <= period <= 100.0:
        sys.exit(f"grade_sdc: period {args.period} ns is out of range")
    period_text = f"{period:.3f}"

    # Sign-off's shift-mode clock and the design file repeat the figure
    if bool(args.config) != bool(args.design):
        sys.exit("grade_sdc: --config and --design go together")
    if args.config:
        wrong = 0
        figures = repeated_periods(args.config, args.design)
        if not figures:
            sys.exit(f"grade_sdc: no rxclk period in {args.config} or {args.design}")
        for place, figure in figures:
            if abs(float(figure) - period) > 1e-9:
                print(f"grade_sdc: {place} is {figure} ns, the grade's rxclk is {period_text} ns")
                wrong += 1
            else:
                print(f"grade_sdc: {place} is {figure} ns as set")
        if wrong:
            sys.exit(1)

    if args.sdc:
        os.makedirs(args.out, exist_ok=True)
    for path in args.sdc:
        lines, counts = convert(path, period_text)
        target = os.path.join(args.out, os.path.basename(path))
        text = "\n".join(lines) + "\n"
        try:
            with open(target) as handle:
                unchanged = handle.read() == text
        except FileNotFoundError:
            unchanged = False
        if not unchanged:
            with open(target + ".tmp", "w") as handle:
                handle.write(text)
            os.replace(target + ".tmp", target)
        detail = ", ".join(f"{count} {kind}" for kind, count in counts.items() if count)
        print(f"grade_sdc: {target}: {detail or 'no period figure'}{', unchanged' if unchanged else ''}")


if __name__ == "__main__":
    main()
