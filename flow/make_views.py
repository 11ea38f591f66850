#!/usr/bin/env python3
# ============================================================================
# make_views.py    Run-time SRAM views and layer parasitics
# ============================================================================

import argparse
import csv
import re
import statistics
import sys

# Routing layers of the extraction rules (rule index 1 is li1) and the
# track pitch of each, in um.
LAYERS = {1: ("li1", 0.46), 2: ("met1", 0.34), 3: ("met2", 0.46),
          4: ("met3", 0.68), 5: ("met4", 0.92), 6: ("met5", 3.40)}

# Via resistance per cut in kohm, from the technology LEF.
VIAS = {"mcon": 9.3e-3, "via": 4.5e-3, "via2": 3.41e-3, "via3": 3.41e-3,
        "via4": 0.38e-3}


def sram_lef(source, target, gate_area, table):
    """Copy the SRAM's LEF with the antenna areas measured on its GDS.

    Every pin takes the area and side area of each metal layer of its net
    inside the macro (ANTENNAPARTIALMETALAREA and -SIDEAREA), and every
    input pin the gate area joined to it there (ANTENNAGATEAREA), from the
    table of flow/sram_antenna.py. An input pin without a measured gate
    takes gate_area. Output pins get no ANTENNADIFFAREA, so the checker
    sees no diffusion at the macro's drivers.
    """
    rows = {}
    with open(table) as file:
        lines = [line for line in file if not line.startswith("#")]
    for row in csv.DictReader(lines):
        rows[row["pin"]] = row
    text = open(source).read()
    counts = {"inputs": 0, "measured": 0, "pins": 0}

    def add_areas(match):
        pin = match.group(1)
        body = match.group(0)
        if re.search(r"USE (POWER|GROUND) ;", body):
            return body
        if pin not in rows:
            sys.exit(f"make_views: {table} has no row for pin {pin}")
        row = rows[pin]
        counts["pins"] += 1
        lines = []
        if re.search(r"DIRECTION INPUT ;", body):
            counts["inputs"] += 1
            area = float(row["gate_area"])
            if area > 0:
                counts["measured"] += 1
            else:
                area = gate_area
            lines.append(f"      ANTENNAGATEAREA {area:.4f} ;")
        for metal in ("li1", "met1", "met2", "met3", "met4", "met5"):
            if float(row[f"{metal}_area"]) > 0:
                lines.append(f"      ANTENNAPARTIALMETALAREA {float(row[metal + '_area']):.4f} LAYER {metal} ;")
                lines.append(f"      ANTENNAPARTIALMETALSIDEAREA {float(row[metal + '_side_area']):.4f} "
                             f"LAYER {metal} ;")
        direction = re.search(r"\n[ \t]*DIRECTION \w+ ;", body)
        if not direction:
            sys.exit(f"make_views: pin {pin} of {source} has no DIRECTION")
        return body[:direction.end()] + "\n" + "\n".join(lines) + body[direction.end():]

    text = re.sub(r"(?ms)^[ \t]*PIN (\S+)\s*$.*?^[ \t]*END \1[ \t]*$", add_areas, text)
    if counts["inputs"] == 0:
        sys.exit(f"make_views: no input pins in {source}")
    open(target, "w").write(text)
    print(f"make_views: {target}: antenna areas on {counts['pins']} pins; gate area on "
          f"{counts['inputs']} input pins, {counts['measured']} of them measured")

def cell_lef(source, target, gate_area):
    """Copy a cell LEF with the antenna areas that the layout has.

    An antenna diode's pin joins only diffusion, yet the kit's LEF gives
    sky130_fd_sc_hd__diode_2's DIODE pin an ANTENNAGATEAREA equal to its
    ANTENNADIFFAREA. The antenna checker then counts each diode as gate
    area, and a net's ratio falls with every diode put on it, where on the
    GDS a diode only raises the limit. The copy drops the gate area of every
    pin of a CLASS CORE ANTENNACELL macro. Any other input pin without an
    ANTENNAGATEAREA takes gate_area, as the SRAM's inputs do.
    """
    text = open(source).read()
    dropped = 0
    added = 0
    diode_cells = 0

    def fix_pin(match, antenna_cell):
        nonlocal dropped, added
        pin = match.group(0)
        if antenna_cell:
            pin, count = re.subn(r"\n[ \t]*ANTENNAGATEAREA[^;]*;", "", pin)
            dropped += count
            return pin
        header = re.match(r"[ \t]*PIN \S+[^\n]*\n", pin).group(0)
        if (re.search(r"DIRECTION INPUT ;", pin) and "ANTENNAGATEAREA" not in pin
                and not re.search(r"USE (POWER|GROUND) ;", pin)):
            added += 1
            return header + f"    ANTENNAGATEAREA {gate_area} ;\n" + pin[len(header):]
        return pin

    def fix_macro(match):
        nonlocal diode_cells
        macro = match.group(0)
        antenna_cell = re.search(r"CLASS CORE ANTENNACELL ;", macro) is not None
        diode_cells += antenna_cell
        return re.sub(r"(?ms)^[ \t]*PIN (\S+)[ \t]*$.*?^[ \t]*END \1[ \t]*$",
                      lambda pin: fix_pin(pin, antenna_cell), macro)

    text, macros = re.subn(r"(?ms)^MACRO (\S+)\s*$.*?^END \1[ \t]*$", fix_macro, text)
    if macros == 0:
        sys.exit(f"make_views: no macros in {source}")
    if diode_cells and dropped == 0:
        sys.exit(f"make_views: {source}: no diode gate area found to drop")
    open(target, "w").write(text)
    print(f"make_views: {target}: {macros} macros, gate area dropped on {dropped} "
          f"pins of {diode_cells} antenna cells, added on {added} input pins")


def sram_lib(source, target):
    """Copy the Liberty view without its 0.04 ns pin transition limit."""
    text = open(source).read()
    text, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit(f"make_views: no 0.04 ns transition limit in {source}")
    open(target, "w").write(text)
    print(f"make_views: {target}: {count} pin transition limits removed")


def rule_tables(path):
    """Resistance and mean capacitance per um at track pitch, per layer."""
    text = open(path).read()
    blocks = re.findall(
        r"\nMetal (\d) (RESOVER|OVER|UNDER|DIAGUNDER)[^\n]*\n"
        r"DIST count \d+ width ([\d.]+)\n(.*?)END DIST", text, re.S)
    resistance = {}
    capacitance = {}
    for metal, kind, width, body in blocks:
        metal = int(metal)
        rows = [[float(value) for value in line.split()]
                for line in body.strip().splitlines() if line.strip()]
        if not rows or metal not in LAYERS:
            continue
        if kind == "RESOVER":
            resistance.setdefault(metal, rows[0][-1])
        elif kind in ("OVER", "UNDER"):
            spacing = LAYERS[metal][1] - float(width)
            row = min(rows, key=lambda entry: abs(entry[0] - spacing))
            capacitance.setdefault(metal, []).append(2 * row[1] + row[2])
    for metal in LAYERS:
        if metal not in resistance or metal not in capacitance:
            sys.exit(f"make_views: {path} lacks tables for metal {metal}")
    return {metal: (resistance[metal], statistics.mean(capacitance[metal]))
            for metal in LAYERS}


def layer_rc(target, corners):
    lines = []
    for corner, path in corners:
        for metal, (res, cap) in rule_tables(path).items():
            name = LAYERS[metal][0]
            lines.append(f"set_layer_rc -corner {corner} -layer {name:5s}"
                         f" -resistance {res:.6e} -capacitance {cap:.6e}")
        for via, res in VIAS.items():
            lines.append(f"set_layer_rc -corner {corner} -via {via:5s}"
                         f" -resistance {res:.6e}")
        lines.append(f"set_wire_rc -corner {corner} -signal -layers {{met1 met2 met3 met4}}")
        lines.append(f"set_wire_rc -corner {corner} -clock  -layers {{met3 met4}}")
    open(target, "w").write("\n".join(lines) + "\n")
    print(f"make_views: {target}: parasitics for {len(corners)} corners")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sram-lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--sram-lib", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--cell-lef", nargs=2, action="append", default=[],
                        metavar=("SOURCE", "TARGET"))
    parser.add_argument("--gate-area", type=float, default=0.06)
    parser.add_argument("--sram-antenna", metavar="TABLE",
                        help="pin antenna areas of flow/sram_antenna.py")
    parser.add_argument("--layer-rc", metavar="TARGET")
    parser.add_argument("--corner", nargs=2, action="append", default=[],
                        metavar=("NAME", "RULES"))
    args = parser.parse_args()
    if args.sram_lef:
        sram_lef(*args.sram_lef, args.gate_area, args.sram_antenna)
    for source, target in args.cell_lef:
        cell_lef(source, target, args.gate_area)
    if args.sram_lib:
        sram_lib(*args.sram_lib)
    if args.layer_rc:
        if not args.corner:
            sys.exit("make_views: --layer-rc needs --corner")
        layer_rc(args.layer_rc, args.corner)


if __name__ == "__main__":
    main()
