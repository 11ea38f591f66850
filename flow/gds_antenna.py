#!/usr/bin/env python3
# ============================================================================
# gds_antenna.py    Antenna ratios measured on the final GDS
# ============================================================================
#
# check_antennas reads the LEF views: it sees no metal or gate inside the
# SRAM macros, and it takes the kit's antenna diode for a gate. This check
# reads the GDS, the macros' and cells' own layout included. For each metal
# layer N it extracts the layout as it stands when N is etched (diffusion,
# poly, contacts, li1 and the metals and vias up to N), and for every
# island that joins a gate it compares
#
#     side area of N in the island / gate area in the island
#
# with the technology LEF's ANTENNADIFFSIDEAREARATIO of N at the island's
# diffusion area (source and drain of drivers, and diodes). A driver or a
# diode therefore counts only where the metals up to N join it. Side area
# is perimeter x THICKNESS, gate area is poly over diffusion.
#
# Names come from the DEF of the same layout: the net of the island's
# metal, and the instance and pin of one of its gates.
#
#   gds_antenna.py --gds F.gds --def F.def --lefs "..." --cell-gds "..." \
#       --tech-lef T.tlef --layer-map M.map --report R.txt [--margin-pct 0]
#
# Exit 0 when no island is over its limit, 1 when one is, 2 when the check
# cannot run.

import argparse
import os
import re
import sys
import time

import klayout.db as kdb

DRAWN = {"diff": (65, 20), "poly": (66, 20), "licon": (66, 44), "li1": (67, 20),
         "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20),
         "via2": (69, 44), "met3": (70, 20), "via3": (70, 44), "met4": (71, 20),
         "via4": (71, 44), "met5": (72, 20)}
STACK = ["licon", "li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3",
         "met4", "via4", "met5"]
METALS = ["met1", "met2", "met3", "met4", "met5"]
# Gates thinner than this side area over the smallest gate cannot fail, so
# their islands are not measured one by one: 400 x 0.05 um2
SKIP_SIDE_UM2 = 20.0


def fail(message):
    print(f"gds_antenna: {message}", file=sys.stderr)
    sys.exit(2)


def tech_rules(path):
    text = open(path).read()
    rules = {}
    for name, body in re.findall(r"(?ms)^LAYER (\S+)\s*$(.*?)^END \1", text):
        if name not in METALS:
            continue
        thick = re.search(r"THICKNESS ([\d.]+) ;", body)
        pwl = re.search(r"ANTENNADIFFSIDEAREARATIO PWL \((.*?)\) ;", body)
        if not thick or not pwl:
            fail(f"{path}: layer {name} lacks THICKNESS or ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", pwl.group(1))]
        if len(points) < 2:
            fail(f"{path}: layer {name} PWL unparsed")
        rules[name] = (float(thick.group(1)), points)
    missing = [metal for metal in METALS if metal not in rules]
    if missing:
        fail(f"{path}: no antenna rules for {missing}")
    return rules


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 > x0 else y1
    return points[-1][1]


def inner_point(region):
    """A point inside the first polygon of a region, in dbu."""
    for polygon in region.each():
        for trapezoid in polygon.decompose_trapezoids():
            return trapezoid.bbox().center()
    return None


class Names:
    """Net, instance and pin names from the DEF of the layout."""

    def __init__(self, def_path, lefs, cell_gds, layer_map):
        options = kdb.LoadLayoutOptions()
        config = options.lefdef_config
        # The reader takes relative paths from the DEF's folder
        config.lef_files = [os.path.abspath(path) for path in lefs]
        config.map_file = os.path.abspath(layer_map)
        config.read_lef_with_def = False
        config.macro_resolution_mode = 2
        config.net_property_name = "NET"
        config.instance_property_name = "INST"
        self.layout = kdb.Layout()
        self.layout.read(def_path, options)
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{def_path} gave {len(tops)} top cells")
        self.top = tops[0]
        self.cells = kdb.Layout()
        for path in cell_gds:
            self.cells.read(path)
        self.pin_gates = {}
        self.index_instances(config.lef_files)

    def net_at(self, metal, point_um):
        spec = DRAWN[metal]
        index = self.layout.find_layer(spec[0], spec[1])
        if index is None:
            return "?"
        box = kdb.DBox(point_um, point_um).enlarged(0.001, 0.001).to_itype(self.layout.dbu)
        names = set()
        for it in self.top.begin_shapes_rec_touching(index, box).each():
            name = it.shape().property("NET")
            if name:
                names.add(str(name))
        return ",".join(sorted(names)) if names else "?"

    def gates_of(self, master):
        """Gate regions of each input pin of a cell, in the cell's microns."""
        if master in self.pin_gates:
            return self.pin_gates[master]
        found = {}
        if self.cells.has_cell(master):
            cell = self.cells.cell(master)
            l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(self.cells, cell, []))
            layers = {}
            for name in ("diff", "poly", "licon", "li1", "mcon", "met1"):
                index = self.cells.find_layer(*DRAWN[name])
                layers[name] = l2n.make_layer(index, name) if index is not None else l2n.make_layer(name)
            gate = layers["poly"] & layers["diff"]
            source_drain = layers["diff"] - layers["poly"]
            poly_wire = layers["poly"] - layers["diff"]
            l2n.register(gate, "gate")
            l2n.register(source_drain, "sd")
            l2n.register(poly_wire, "polywire")
            chain = [source_drain, poly_wire, gate] + [layers[name] for name in ("licon", "li1", "mcon", "met1")]
            for region in chain:
                l2n.connect(region)
            l2n.connect(poly_wire, gate)
            l2n.connect(source_drain, layers["licon"])
            l2n.connect(poly_wire, layers["licon"])
            for lower, upper in (("licon", "li1"), ("li1", "mcon"), ("mcon", "met1")):
                l2n.connect(layers[lower], layers[upper])
            for k, spec in enumerate([(67, 5), (67, 16), (68, 5), (68, 16)]):
                index = self.cells.find_layer(*spec)
                if index is not None:
                    text = l2n.make_text_layer(index, f"label{k}")
                    l2n.connect(layers["li1" if spec[0] == 67 else "met1"], text)
            l2n.extract_netlist()
            circuit = l2n.netlist().circuit_by_name(master)
            for net in circuit.each_net():
                if net.name:
                    region = l2n.shapes_of_net(net, gate, True)
                    if not region.is_empty():
                        found[net.name] = region
        self.pin_gates[master] = found
        return found

    def index_instances(self, lefs):
        """Each placed instance's outline from its LEF SIZE, in 10 um bins."""
        sizes = {}
        for path in lefs:
            text = open(path).read()
            for name, width, height in re.findall(
                    r"(?ms)^\s*MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text):
                sizes[name] = (float(width), float(height))
        self.bins = {}
        for inst in self.top.each_inst():
            master = inst.cell.name
            if master not in sizes:
                continue
            box = inst.dcplx_trans * kdb.DBox(0, 0, *sizes[master])
            for bx in range(int(box.left // 10), int(box.right // 10) + 1):
                for by in range(int(box.bottom // 10), int(box.top // 10) + 1):
                    self.bins.setdefault((bx, by), []).append((box, inst))

    def gate_at(self, point_um):
        for box, inst in self.bins.get((int(point_um.x // 10), int(point_um.y // 10)), []):
            if not box.contains(point_um):
                continue
            master = inst.cell.name
            name = inst.property("INST")
            local = inst.dcplx_trans.inverted() * point_um
            probe = kdb.Region(kdb.DBox(local, local).enlarged(0.002, 0.002).to_itype(self.cells.dbu))
            for pin, region in self.gates_of(master).items():
                if not region.interacting(probe).is_empty():
                    return f"{name}/{pin} ({master})"
            return f"{name} ({master}), a gate inside it"
        return "?"


def extract(layout, top, upto):
    l2n = kdb.LayoutToNetlist(kdb.RecursiveShapeIterator(layout, top, []))
    layers = {}
    for name, spec in DRAWN.items():
        index = layout.find_layer(*spec)
        layers[name] = l2n.make_layer(index, name) if index is not None else l2n.make_layer(name)
    gate = layers["poly"] & layers["diff"]
    source_drain = layers["diff"] - layers["poly"]
    poly_wire = layers["poly"] - layers["diff"]
    l2n.register(gate, "gate")
    l2n.register(source_drain, "sd")
    l2n.register(poly_wire, "polywire")
    stack = STACK[:STACK.index(upto) + 1]
    for region in [gate, source_drain, poly_wire] + [layers[name] for name in stack]:
        l2n.connect(region)
    l2n.connect(poly_wire, gate)
    l2n.connect(source_drain, layers["licon"])
    l2n.connect(poly_wire, layers["licon"])
    for lower, upper in zip(stack, stack[1:]):
        l2n.connect(layers[lower], layers[upper])
    l2n.extract_netlist()
    return l2n, layers[upto], gate, source_drain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-gds", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--margin-pct", type=float, default=0.0,
                        help="report islands within this share below the limit as well")
    parser.add_argument("--top")
    args = parser.parse_args()

    rules = tech_rules(args.tech_lef)
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if args.top:
        tops = [cell for cell in tops if cell.name == args.top]
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    for name in ("diff", "poly", "licon", "li1", "met1"):
        if layout.find_layer(*DRAWN[name]) is None:
            fail(f"{args.gds} has no {name} layer {DRAWN[name]}")
    names = Names(args.def_path, args.lefs.split(), args.cell_gds.split(), args.layer_map)
    dbu = layout.dbu
    misses = []
    near = []
    counted = {}
    start = time.time()
    for metal in METALS:
        thickness, points = rules[metal]
        l2n, metal_layer, gate, source_drain = extract(layout, top, metal)
        circuit = l2n.netlist().circuit_by_name(top.name)
        if circuit is None:
            fail(f"no circuit {top.name} after extraction")
        islands = 0
        measured = 0
        for net in circuit.each_net():
            metal_region = l2n.shapes_of_net(net, metal_layer, True)
            if metal_region.is_empty():
                continue
            islands += 1
            side = metal_region.merged().perimeter() * dbu * thickness
            if side < SKIP_SIDE_UM2:
                continue
            gate_region = l2n.shapes_of_net(net, gate, True)
            if gate_region.is_empty():
                continue
            measured += 1
            gate_area = gate_region.merged().area() * dbu * dbu
            diff_area = l2n.shapes_of_net(net, source_drain, True).merged().area() * dbu * dbu
            ratio = side / gate_area
            limit = pwl(points, diff_area)
            if ratio > limit * (1 - args.margin_pct / 100):
                metal_point = inner_point(metal_region)
                gate_point = inner_point(gate_region)
                row = {"metal": metal, "ratio": ratio, "limit": limit, "side": side,
                       "gate": gate_area, "diff": diff_area,
                       "net": names.net_at(metal, metal_point.to_dtype(dbu)) if metal_point else "?",
                       "pin": names.gate_at(gate_point.to_dtype(dbu)) if gate_point else "?",
                       "at": gate_point.to_dtype(dbu) if gate_point else None}
                (misses if ratio > limit else near).append(row)
        counted[metal] = (islands, measured)
        print(f"gds_antenna: {metal}: {islands} islands, {measured} with a gate and {SKIP_SIDE_UM2} um2 "
              f"of side area or more measured ({time.time() - start:.0f} s)", flush=True)

    nets = sorted({row["net"] for row in misses})
    with open(args.report, "w") as report:
        report.write(f"# gds_antenna.py on {args.gds}\n")
        for metal in METALS:
            report.write(f"# {metal}: {counted[metal][0]} islands, {counted[metal][1]} measured\n")
        report.write(f"antenna nets: {len(nets)}\n")
        report.write(f"islands over the limit: {len(misses)}\n")
        report.write(f"islands within {args.margin_pct:g}% below the limit: {len(near)}\n")
        for title, rows in (("over", misses), ("near", near)):
            for row in sorted(rows, key=lambda row: -row["ratio"] / row["limit"]):
                at = f"({row['at'].x:.2f}, {row['at'].y:.2f})" if row["at"] else "?"
                report.write(f"{title} {row['metal']} net {row['net']} gate {row['pin']} at {at}: "
                             f"side {row['side']:.1f} um2, gate {row['gate']:.4f} um2, diff {row['diff']:.4f} um2, "
                             f"ratio {row['ratio']:.0f} against {row['limit']:.0f}\n")
    print(f"gds_antenna: {len(nets)} antenna nets, {len(misses)} islands over the limit, "
          f"{len(near)} within {args.margin_pct:g}% below it; report {args.report}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
