#!/usr/bin/env python3
# ============================================================================
# test_gds_antenna.py    flow/gds_antenna.py on a bad and a good layout
# ============================================================================
#
# Draws an inverter of the kit with a met1 wire on its input: 600 um long
# (side area 420 um2 over a gate of 0.2475 um2, ratio about 1,700 against
# the limit of 400 with no diffusion on the net) and 20 um long. The check
# must fail on the first, naming the net and u_inv/A, and pass on the
# second.
#
#   test_gds_antenna.py --out DIR --tech-lef T --cell-lef L --cell-gds G --layer-map M

import argparse
import os
import subprocess
import sys

import klayout.db as kdb

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 700000 10000 ) ;
COMPONENTS 1 ;
    - u_inv sky130_fd_sc_hd__inv_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 1 ;
    - wire_in ( u_inv A ) + ROUTED met1 ( 330 1195 ) ( {end} 1195 ) ;
END NETS
END DESIGN
"""


def draw(path, cell_gds, length_um):
    layout = kdb.Layout()
    layout.read(cell_gds)
    inverter = layout.cell("sky130_fd_sc_hd__inv_1")
    if inverter is None:
        sys.exit("test_gds_antenna: no sky130_fd_sc_hd__inv_1 in the cell GDS")
    top = layout.create_cell("t")
    top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(0, 0)))
    mcon = layout.layer(67, 44)
    met1 = layout.layer(68, 20)
    top.shapes(mcon).insert(kdb.DBox(0.40, 1.11, 0.57, 1.28))
    top.shapes(met1).insert(kdb.DBox(0.33, 1.05, 0.33 + length_um, 1.34))
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(path)


def run(args, name, length_um):
    gds = os.path.join(args.out, f"{name}.gds")
    def_path = os.path.join(args.out, f"{name}.def")
    report = os.path.join(args.out, f"{name}.rpt")
    draw(gds, args.cell_gds, length_um)
    with open(def_path, "w") as file:
        file.write(DEF.replace("{end}", str(round((0.33 + length_um) * 1000)))
                   )
    command = [sys.executable, os.path.join(os.path.dirname(__file__), "gds_antenna.py"),
               "--gds", gds, "--def", def_path, "--lefs", f"{args.tech_lef} {args.cell_lef}",
               "--cell-gds", args.cell_gds, "--tech-lef", args.tech_lef,
               "--layer-map", args.layer_map, "--report", report]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode, open(report).read() if os.path.exists(report) else ""


def main():
    parser = argparse.ArgumentParser()
    for key in ("out", "tech-lef", "cell-lef", "cell-gds", "layer-map"):
        parser.add_argument(f"--{key}", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failures = []
    status, report = run(args, "bad", 600.0)
    if status != 1:
        failures.append(f"the 600 um wire gave exit {status}, not 1")
    if "net wire_in gate u_inv/A" not in report:
        failures.append("the report of the 600 um wire does not name wire_in and u_inv/A")
    status, report = run(args, "good", 20.0)
    if status != 0:
        failures.append(f"the 20 um wire gave exit {status}, not 0")
    if failures:
        for failure in failures:
            print(f"test_gds_antenna: FAIL, {failure}")
        sys.exit(1)
    print("test_gds_antenna: the check fails on the 600 um wire, naming its net and gate, and passes the 20 um one")


if __name__ == "__main__":
    main()
