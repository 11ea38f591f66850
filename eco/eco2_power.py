#!/usr/bin/env python3
# ============================================================================
# eco2_power.py    Power and cell area by class
# ============================================================================
# Run as: openroad -python -exit -no_splash eco/eco2_power.py --odb ODB --write-classes CLASSES.tsv
#   then: python3 eco/eco2_power.py --instances TSV --report report.json --classes CLASSES.tsv
#             --table OUT.txt [--summary SUMMARY.tsv] [--compare BEFORE_SUMMARY.tsv]

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import time
import tomllib

CLASS_COLUMNS = ["instance", "cell", "type", "area_um2", "class", "detail"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SUMMARY_COLUMNS = ["class", "count", "area_um2", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]

FIXED_ROW = "SRAM fixed figure"

SUM_TOLERANCE = 1e-4
REPORT_TOLERANCE = 0.02
AREA_TOLERANCE_UM2 = 0.01

REPEATER = re.compile(r"^(wire|gain|load_slew|max_cap|max_length|split|rebuffer|detour_|eco\d*_buffer_)\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
SYNTH_CELL = re.compile(r"^_\d+_$")
ECO_CELL = re.compile(r"^eco(\d+)_\d+$")
HOLD_NAME = re.compile(r"^hold\d+$")
DELAY_MASTER = re.compile(r"^(dlygate|clkdlybuf|dlymetal)")
PASS_MASTER = re.compile(r"^((clk)?buf_\d+|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$")
BUFFER_FAMILY = re.compile(r"^(buf|clkbuf|inv|clkinv|clkinvlp|bufbuf|bufinv|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$")
TREE_NAME = re.compile(r"^(u_occ_\w+_(root|trunk|hub|leaf|gate)\w*|u_cfg_clk_mux_\w+|.*_balance_\d+|\w+_port_buffer\d+)$")
CLOCK_PORT = re.compile(r"create_clock\b.*\[get_ports\s+\{?\s*([\w\[\]]+)\s*\}?\s*\]")

CLASS_ORDER = ["SRAM macros", "macros", "clock network", "registers", "logic", "hold, fe/fill outputs",
               "hold, scan path", "hold, other", "port buffers", "repeaters", "ties", "diodes",
               "tap, fill, decap", FIXED_ROW]


class Failure(Exception):
    pass


def base_name(master_name):
    return master_name.split("__")[-1]


def family_drive(master_name):
    match = re.match(r"^(.*)_(\d+)$", base_name(master_name))
    if match is None:
        return base_name(master_name), 0
    return match.group(1), int(match.group(2))


def class_rank(name):
    for rank, prefix in enumerate(CLASS_ORDER):
        if name.startswith(prefix):
            return rank, name
    return len(CLASS_ORDER), name


# ============================================================================
# Classes from the routed database
# ============================================================================

def clock_ports(patterns):
    ports = []
    for pattern in patterns:
        paths = sorted(glob.glob(pattern))
        if not paths:
            raise Failure(f"no SDC file matches {pattern}")
        for path in paths:
            for line in open(path):
                match = CLOCK_PORT.search(line)
                if match and match.group(1) not in ports:
                    ports.append(match.group(1))
    if not ports:
        raise Failure(f"no create_clock on a port in {' '.join(patterns)}")
    return ports


def walk_clock(block, port):
    """Cells reached from a clock port through buffers, inverters, muxes and
    the CLK to GCLK arc of clock gates, up to register and macro clock pins."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        raise Failure(f"clock port {port} is missing or unconnected")
    cells, register_pins, macro_pins, data_pins = set(), set(), set(), []
    seen = set()
    stack = [bterm.getNet()]
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm()
            if master.getType() == "BLOCK":
                macro_pins.add(iterm.getId())
                continue
            if master.getType() != "CORE":
                continue
            pins = {mterm.getName(): mterm for mterm in master.getMTerms()}
            if "GCLK" in pins:
                if pin.getName() == "CLK":
                    cells.add(inst.getName())
                    stack.append(inst.findITerm("GCLK").getNet())
                else:
                    data_pins.append(f"{inst.getName()}/{pin.getName()}")
                continue
            if any(mterm.getSigType() == "CLOCK" for mterm in pins.values()):
                if pin.getSigType() == "CLOCK":
                    register_pins.add(iterm.getId())
                else:
                    data_pins.append(f"{inst.getName()}/{pin.getName()}")
                continue
            cells.add(inst.getName())
            for output in inst.getITerms():
                if output.isOutputSignal():
                    stack.append(output.getNet())
    return cells, register_pins, macro_pins, data_pins


def chain_ends(inst):
    """Pins and ports at the end of a hold chain, passing through buffers and
    delay cells. Diodes are left out."""
    ends, seen, stack = [], set(), [inst]
    while stack:
        cell = stack.pop()
        if cell.getId() in seen:
            continue
        seen.add(cell.getId())
        for output in cell.getITerms():
            net = output.getNet() if output.isOutputSignal() else None
            if net is None:
                continue
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                load = iterm.getInst()
                if load.getMaster().getType() == "CORE_ANTENNACELL":
                    continue
                if PASS_MASTER.match(base_name(load.getMaster().getName())):
                    stack.append(load)
                else:
                    ends.append((load, iterm.getMTerm().getName()))
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT":
                    ends.append((None, bterm.getName()))
    return ends


def hold_class(inst):
    ends = chain_ends(inst)
    if not ends:
        return "hold, other", "no load"
    buses = sorted({re.sub(r"\[\d+\]$", "", port) for load, port in ends if load is None})
    if any(bus.startswith(("fe_", "fill_")) for bus in buses):
        return "hold, fe/fill outputs", " ".join(bus for bus in buses if bus.startswith(("fe_", "fill_")))
    if any(bus == "scan_out" for bus in buses) or any(pin == "SCD" for load, pin in ends if load):
        return "hold, scan path", "SCD" if "scan_out" not in buses else "scan_out"
    places = sorted({f"{load.getName().replace(chr(92), '').split('/')[0]} {pin}"
                     for load, pin in ends if load is not None} | set(buses))
    return "hold, other", " ".join(places[:3]) + (" ..." if len(places) > 3 else "")


def classify(inst, name, clock_cells):
    master = inst.getMaster()
    kind = master.getType()
    cell = base_name(master.getName())
    leaf = name.split("/")[-1]
    unit = name.split("/")[0] if "/" in name else "(top level)"

    if kind == "BLOCK":
        return "SRAM macros" if "sram" in master.getName() else "macros", master.getName()
    if kind in ("CORE_SPACER", "CORE_WELLTAP"):
        if kind == "CORE_WELLTAP":
            return "tap, fill, decap", "tap"
        if leaf.startswith("PHY_EDGE"):
            return "tap, fill, decap", "endcap"
        return "tap, fill, decap", "decap" if cell.startswith("decap") else "fill"
    if kind == "CORE_ANTENNACELL":
        origin = re.match(r"^(ANTENNA|sram_diode|eco\d*_diode)", leaf)
        return "diodes", origin.group(1) if origin else "other"
    if kind != "CORE":
        return None, kind
    if inst.getName() in clock_cells:
        return "clock network", clock_cells[inst.getName()]

    if any(mterm.getSigType() == "CLOCK" for mterm in master.getMTerms()):
        if any(mterm.getName() == "GCLK" for mterm in master.getMTerms()):
            return None, "clock gate off the clock walk"
        return "registers", unit
    if DELAY_MASTER.match(cell) or HOLD_NAME.match(leaf):
        return hold_class(inst)
    if "/" not in name and PORT_BUFFER.match(leaf):
        return "port buffers", PORT_BUFFER.match(leaf).group(1)
    if REPEATER.match(leaf):
        return "repeaters", re.sub(r"_$", "", REPEATER.match(leaf).group(1))
    if cell.startswith("conb"):
        return "ties", unit
    if SYNTH_CELL.match(leaf):
        return f"logic {unit}", "synthesis"
    if "/" not in name and ECO_CELL.match(leaf):
        return f"logic, ECO {ECO_CELL.match(leaf).group(1)}", "edit"
    return None, "no rule"


def write_classes(args):
    import odb

    started = time.time()
    if not os.path.isfile(args.odb):
        raise Failure(f"no database {args.odb}")
    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        raise Failure(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    scale = float(block.getDefUnits())

    # Clock walk per port
    ports = clock_ports(args.sdc)
    clock_cells, all_registers, all_macros = {}, set(), set()
    for port in ports:
        cells, register_pins, macro_pins, data_pins = walk_clock(block, port)
        print(f"eco2_power: clock {port:9s} {len(cells):5d} cells, {len(register_pins)} register clock pins, "
              f"{len(macro_pins)} macro clock pins, {len(data_pins)} data pins")
        for pin in data_pins[:5]:
            print(f"eco2_power:   reaches data pin {pin}")
        for name in cells:
            clock_cells[name] = "+".join(sorted(filter(None, [clock_cells.get(name), port])))
        all_registers |= register_pins
        all_macros |= macro_pins
    print(f"eco2_power: clock ports reach {len(all_registers)} register and {len(all_macros)} macro clock pins")

    # Class of every instance
    rows, unclassified, names = [], [], set()
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if name in names:
            raise Failure(f"two instances are named {name} once the escapes are removed")
        names.add(name)
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (scale * scale)
        group, detail = classify(inst, name, clock_cells)
        if group is None:
            unclassified.append(f"{name} ({master.getName()}, {detail})")
            continue
        rows.append([name, master.getName(), master.getType(), f"{area:.4f}", group, detail])

    # Tree cells that the walk missed
    missed = [row[0] for row in rows if TREE_NAME.match(row[0]) and row[4] != "clock network"]
    outside = collections.Counter(re.sub(r"\d+", "N", row[0].split("/")[0])
                                  for row in rows if row[4] == "clock network" and not TREE_NAME.match(row[0]))
    print(f"eco2_power: {len(clock_cells)} clock network cells, "
          f"{sum(outside.values())} of them outside the named trees:")
    for pattern, count in sorted(outside.items()):
        print(f"eco2_power:   {count:4d}  {pattern}")

    for name in missed[:10]:
        print(f"eco2_power: FAIL tree cell {name} is not reached from a clock port")
    for line in unclassified[:20]:
        print(f"eco2_power: FAIL unclassified {line}")
    if missed or unclassified:
        raise Failure(f"{len(unclassified)} instances unclassified, {len(missed)} tree cells off the walk")

    with open(args.write_classes, "w") as handle:
        handle.write("\t".join(CLASS_COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print(f"eco2_power: {len(rows)} instances in {args.write_classes}, "
          f"{time.time() - started:.1f} s")


# ============================================================================
# Power table by class
# ============================================================================

def read_tsv(path, columns):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != columns:
            raise Failure(f"{path} header is {header}, expected {columns}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise Failure(f"{path} line {number} has no line end (truncated file?)")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                raise Failure(f"{path} line {number} has {len(fields)} fields: {line.rstrip()}")
            yield number, fields


def read_power(path):
    power = {}
    for number, fields in read_tsv(path, POWER_COLUMNS):
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number} unparsed: {' '.join(fields)}")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path} line {number} has a power that is not a number")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-15):
            raise Failure(f"{path} line {number}: components do not add up to total_w")
        if fields[0] in power:
            raise Failure(f"{path} lists {fields[0]} twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        raise Failure(f"{path} has no rows")
    return power


def read_classes(path):
    classes = {}
    for number, fields in read_tsv(path, CLASS_COLUMNS):
        try:
            area = float(fields[3])
        except ValueError:
            raise Failure(f"{path} line {number} unparsed: {' '.join(fields)}")
        if not fields[4]:
            raise Failure(f"{path} line {number}: {fields[0]} has no class")
        classes[fields[0]] = (fields[1], fields[2], area, fields[4], fields[5])
    if not classes:
        raise Failure(f"{path} has no rows")
    return classes


def read_figures(path):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Failure(f"cannot read the figures of {path}: {error}")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "cell_area_um2", "placed_cells", "macro_area_um2", "core_area_um2", "utilisation_pct"]
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    return figures


def read_macro_figures(path):
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    return limits.get("power", {}).get("macro_mw", {})


def check(label, value, expected, failures, relative=None, absolute=None):
    if relative is not None:
        error = abs(value - expected) / abs(expected) if expected else abs(value)
        passed = error <= relative
        margin = f"{100 * error:.4f} %, at most {100 * relative:g} %"
    else:
        passed = abs(value - expected) <= absolute
        margin = f"off by {abs(value - expected):.4f}, at most {absolute:g}"
    verdict = "ok" if passed else "FAIL"
    print(f"eco2_power: {verdict:4s} {label:48s} {value:13.4f} against {expected:13.4f} ({margin})")
    if not passed:
        failures.append(label)


def signed(value, digits):
    return f"{round(value, digits) + 0.0:+.{digits}f}"


def columns_line(widths, values):
    cells = []
    for width, value in zip(widths, values):
        cells.append(f"{value:<{-width}s}" if width < 0 else f"{value:>{width}s}")
    return "  ".join(cells).rstrip()


def table_lines(title, header, widths, rows):
    lines = [title, ""]
    lines.append(columns_line(widths, header))
    lines.append(columns_line(widths, ["-" * abs(width) for width in widths]))
    for row in rows:
        lines.append(columns_line(widths, row) if row else "")
    return lines + [""]


def power_table(args):
    started = time.time()
    power = read_power(args.instances)
    classes = read_classes(args.classes)
    figures = read_figures(args.report)
    macro_figures = read_macro_figures(args.limits)

    # Both lists name the same instances
    only_power = sorted(set(power) - set(classes))
    only_classes = sorted(set(classes) - set(power))
    for name in only_power[:5]:
        print(f"eco2_power: FAIL {name} is in the power table and has no class")
    for name in only_classes[:5]:
        print(f"eco2_power: FAIL {name} has a class and is not in the power table")
    if only_power or only_classes:
        raise Failure(f"{len(only_power)} instances without class, {len(only_classes)} without power")
    changed = [name for name in power if power[name][0] != classes[name][0]]
    if changed:
        name = changed[0]
        raise Failure(f"{len(changed)} masters differ, e.g. {name}: {power[name][0]} against {classes[name][0]}")

    # Sums per class, per class detail and per buffer size
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    details = collections.defaultdict(lambda: [0, 0.0, 0.0])
    sizes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    table_sum = [0.0] * 4
    for name, (cell, values) in power.items():
        _, kind, area, group, detail = classes[name]
        row = totals[group]
        row[0] += 1
        row[1] += area
        for index in range(4):
            row[2 + index] += values[index] * 1e3
            table_sum[index] += values[index] * 1e3
        details[(group, detail)][0] += 1
        details[(group, detail)][1] += area
        details[(group, detail)][2] += values[3] * 1e3
        family, drive = family_drive(cell)
        if BUFFER_FAMILY.match(family):
            size = sizes[(group, family, drive)]
            size[0] += 1
            size[1] += area
            for index in range(3):
                size[2 + index] += values[index if index < 2 else 3] * 1e3

    # Fixed macro figure of the limits
    macro_counts = collections.Counter(cell for cell, kind, area, group, detail in classes.values()
                                       if kind == "BLOCK")
    macro_figure = 0.0
    for master, count in sorted(macro_counts.items()):
        each = float(macro_figures.get(master, 0.0))
        if master not in macro_figures:
            print(f"eco2_power: note {master} has no [power] macro_mw entry, 0 mW added")
        macro_figure += each * count
    total_power = table_sum[3] + macro_figure

    # Sign-off area definition
    cell_area = sum(area for cell, kind, area, group, detail in classes.values() if kind.startswith("CORE")
                    and kind not in ("CORE_SPACER", "CORE_WELLTAP"))
    cell_count = sum(1 for cell, kind, area, group, detail in classes.values() if kind.startswith("CORE")
                     and kind not in ("CORE_SPACER", "CORE_WELLTAP"))
    tap_area = sum(area for cell, kind, area, group, detail in classes.values() if kind == "CORE_WELLTAP")
    macro_area = sum(area for cell, kind, area, group, detail in classes.values() if kind == "BLOCK")
    utilisation = 100 * (cell_area + tap_area + macro_area) / figures["core_area_um2"]

    # Checks
    failures = []
    class_sum = sum(row[5] for row in totals.values())
    check("sum of classes against the table, mW", class_sum, table_sum[3], failures, relative=SUM_TOLERANCE)
    check("table internal against internal_power_mw", table_sum[0], figures["internal_power_mw"], failures,
          relative=SUM_TOLERANCE)
    check("table switching against switching_power_mw", table_sum[1], figures["switching_power_mw"], failures,
          relative=SUM_TOLERANCE)
    check("table leakage against leakage_power_mw", table_sum[2], figures["leakage_power_mw"], failures,
          relative=SUM_TOLERANCE)
    check("table + macro figure against power_mw", total_power, figures["power_mw"], failures,
          relative=REPORT_TOLERANCE)
    check("cell area against cell_area_um2", cell_area, figures["cell_area_um2"], failures,
          absolute=AREA_TOLERANCE_UM2)
    check("cell count against placed_cells", cell_count, figures["placed_cells"], failures, absolute=0)
    check("macro area against macro_area_um2", macro_area, figures["macro_area_um2"], failures,
          absolute=AREA_TOLERANCE_UM2)
    check("utilisation against utilisation_pct", utilisation, figures["utilisation_pct"], failures,
          absolute=1e-6)

    # Class table
    order = sorted(totals, key=class_rank)
    widths = [-26, 7, 11, 9, 9, 9, 9, 6]
    header = ["class", "count", "area um2", "int mW", "sw mW", "leak uW", "total mW", "%"]
    rows = []
    for group in order:
        count, area, internal, switching, leakage, total = totals[group]
        rows.append([group, f"{count}", f"{area:.1f}", f"{internal:.3f}", f"{switching:.3f}",
                     f"{1e3 * leakage:.2f}", f"{total:.3f}", f"{100 * total / total_power:.1f}"])
    rows.append(None)
    rows.append(["power table", f"{len(power)}", f"{sum(row[1] for row in totals.values()):.1f}",
                 f"{table_sum[0]:.3f}", f"{table_sum[1]:.3f}", f"{1e3 * table_sum[2]:.2f}", f"{table_sum[3]:.3f}",
                 f"{100 * table_sum[3] / total_power:.1f}"])
    macro_text = ", ".join(f"{count} x {macro_figures.get(master, 0.0):g} mW" for master, count in macro_counts.items())
    rows.append([FIXED_ROW, f"{sum(macro_counts.values())}", "", "", "", "", f"{macro_figure:.3f}",
                 f"{100 * macro_figure / total_power:.1f}"])
    rows.append(["total", "", "", "", "", "", f"{total_power:.3f}", "100.0"])
    rows.append(["report power_mw", "", "", "", "", "", f"{figures['power_mw']:.3f}", ""])
    lines = [f"Power and cell area by class, {args.instances}",
             f"Classes from {args.classes}, figures from {args.report}.",
             f"SRAM fixed figure from [power] macro_mw of {args.limits} ({macro_text}).",
             f"Sign-off cell area (standard cells and diodes, no tap, fill, decap or macro): "
             f"{cell_area:.4f} um2 in {cell_count} cells.",
             "Register clock-pin internal power stays in the registers, as the table has one figure per instance.",
             ""]
    lines += table_lines("Classes", header, widths, rows)

    # Sign-off groups
    # The power run knows only the clocks of its own mode, so clock cells that
    # carry none of them, such as the scan_clk input buffer in mode func, fall
    # into its combinational group.
    mode_clocks = clock_ports([args.mode_sdc or os.path.join(os.path.dirname(args.instances), "mode.sdc")])
    groups = collections.defaultdict(float)
    for name, (cell, values) in power.items():
        _, kind, area, group, detail = classes[name]
        if group in ("SRAM macros", "macros"):
            key = "macro"
        elif group == "clock network":
            key = "clock" if set(detail.split("+")) & set(mode_clocks) else "combinational"
        elif group == "registers":
            key = "sequential"
        else:
            key = "combinational"
        groups[key] += values[3] * 1e3
    groups["macro"] += macro_figure
    made_of = {
        "macro": "macros + fixed figure",
        "clock": f"clock network on {', '.join(mode_clocks)}",
        "sequential": "registers",
        "combinational": "all other classes and the other clock cells",
    }
    rows = []
    for key in ("macro", "clock", "sequential", "combinational"):
        figure = f"{key}_power_mw"
        check(f"classes against {figure}", groups[key], figures[figure], failures, relative=SUM_TOLERANCE)
        rows.append([figure, f"{figures[figure]:.4f}", f"{groups[key]:.4f}", made_of[key]])
    lines += table_lines("Sign-off power groups against the classes", ["figure", "report", "classes", "made of"],
                         [-24, 9, 9, -56], rows)

    shown = len(lines)

    # Class details
    rows = []
    for group, detail in sorted(details, key=lambda key: (class_rank(key[0]), key[1])):
        count, area, total = details[(group, detail)]
        if group.startswith("logic"):
            continue
        rows.append([group, detail[:40], f"{count}", f"{area:.1f}", f"{total:.3f}"])
    lines += table_lines("Class details (clock network by clock port, registers by unit, hold by chain end, "
                         "repeaters by kind)",
                         ["class", "detail", "count", "area um2", "total mW"], [-26, -40, 7, 11, 9], rows)

    # Buffers and inverters by size
    rows = []
    for group, family, drive in sorted(sizes, key=lambda key: (class_rank(key[0]), key[1], key[2])):
        count, area, internal, switching, total = sizes[(group, family, drive)]
        rows.append([group, family, f"{drive}", f"{count}", f"{area:.1f}", f"{internal:.3f}",
                     f"{switching:.3f}", f"{total:.3f}"])
    lines += table_lines("Buffers, inverters and delay cells by class and drive strength",
                         ["class", "family", "drive", "count", "area um2", "int mW", "sw mW", "total mW"],
                         [-26, -14, 5, 7, 11, 9, 9, 9], rows)

    # Buffers by drive over every class
    overall = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for (group, family, drive), size in sizes.items():
        if family in ("buf", "clkbuf"):
            for index in range(5):
                overall[(family, drive)][index] += size[index]
    rows = [[family, f"{drive}", f"{size[0]}", f"{size[1]:.1f}", f"{size[2]:.3f}", f"{size[3]:.3f}",
             f"{size[4]:.3f}", f"{size[4] / size[0] * 1e3:.2f}"]
            for (family, drive), size in sorted(overall.items())]
    lines += table_lines("Buffers by drive strength, all classes",
                         ["family", "drive", "count", "area um2", "int mW", "sw mW", "total mW", "uW each"],
                         [-8, 5, 7, 11, 9, 9, 9, 8], rows)

    # Before and after
    compared = []
    after = dict(totals)
    after[FIXED_ROW] = [sum(macro_counts.values()), 0.0, 0.0, 0.0, 0.0, macro_figure]
    if args.compare:
        before = read_summary(args.compare)
        rows = []
        for group in sorted(set(before) | set(after), key=class_rank):
            old = before.get(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            new = after.get(group, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
            rows.append([group, f"{old[0]}", f"{new[0]}", signed(new[1] - old[1], 1),
                         f"{old[5]:.3f}", f"{new[5]:.3f}", signed(new[5] - old[5], 3)])
        rows.append(None)
        sums = [[sum(row[index] for group, row in side.items() if group != FIXED_ROW) for index in (0, 1)]
                + [sum(row[5] for row in side.values())] for side in (before, after)]
        rows.append(["total with fixed figure", f"{sums[0][0]}", f"{sums[1][0]}", signed(sums[1][1] - sums[0][1], 1),
                     f"{sums[0][2]:.3f}", f"{sums[1][2]:.3f}", signed(sums[1][2] - sums[0][2], 3)])
        compared = table_lines(f"Before ({args.compare}) and after, by class",
                               ["class", "before", "after", "area um2", "before mW", "after mW", "change mW"],
                               [-26, 7, 7, 10, 10, 10, 10], rows)

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines + compared))
    print("\n".join(lines[:shown] + compared))

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write("\t".join(SUMMARY_COLUMNS) + "\n")
            for group in order + [FIXED_ROW]:
                count, area, internal, switching, leakage, total = after[group]
                handle.write(f"{group}\t{count}\t{area:.4f}\t{internal:.6f}\t{switching:.6f}\t"
                             f"{leakage:.6f}\t{total:.6f}\n")

    print(f"eco2_power: {len(power)} instances in {len(totals)} classes, {time.time() - started:.1f} s, "
          f"table in {args.table}")
    if failures:
        raise Failure(f"{len(failures)} checks failed: {', '.join(failures)}")
    print("eco2_power: pass")


def read_summary(path):
    summary = {}
    for number, fields in read_tsv(path, SUMMARY_COLUMNS):
        try:
            summary[fields[0]] = [int(fields[1])] + [float(value) for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number} unparsed: {' '.join(fields)}")
    if not summary:
        raise Failure(f"{path} has no rows")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb")
    parser.add_argument("--sdc", nargs="+", default=["constraints/iprx_*.sdc"])
    parser.add_argument("--write-classes")
    parser.add_argument("--instances")
    parser.add_argument("--report")
    parser.add_argument("--classes")
    parser.add_argument("--limits", default="signoff/iprx.limits.toml")
    parser.add_argument("--mode-sdc")
    parser.add_argument("--table")
    parser.add_argument("--summary")
    parser.add_argument("--compare")
    args = parser.parse_args()

    try:
        if args.odb or args.write_classes:
            if not (args.odb and args.write_classes):
                raise Failure("--odb and --write-classes go together")
            write_classes(args)
        else:
            if not (args.instances and args.report and args.classes and args.table):
                raise Failure("--instances, --report, --classes and --table are required")
            power_table(args)
    except Failure as error:
        print(f"eco2_power: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
