# ============================================================================
# handoff_lef.py    Abstract LEF of the block from the final database
# ============================================================================

import argparse
import os
import sys

import odb

SUPPLY_LAYER = "met5"
OBS_LAYERS   = ("li1", "met1", "met2", "met3", "met4")
EDGES        = ("west", "east", "south", "north")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def touching_edges(shape, die):
    x0, y0, x1, y1 = shape
    edges = []
    if x0 == die[0]:
        edges.append("west")
    if x1 == die[2]:
        edges.append("east")
    if y0 == die[1]:
        edges.append("south")
    if y1 == die[3]:
        edges.append("north")
    return edges


def keep_out(shape, edge, spacing, die):
    """The pin grown by the layer spacing on every side but the outer one."""
    x0, y0, x1, y1 = shape
    grown = {"west":  (x0, y0 - spacing, x1 + spacing, y1 + spacing),
             "east":  (x0 - spacing, y0 - spacing, x1, y1 + spacing),
             "south": (x0 - spacing, y0, x1 + spacing, y1 + spacing),
             "north": (x0 - spacing, y0 - spacing, x1 + spacing, y1)}[edge]
    return (max(grown[0], die[0]), max(grown[1], die[1]),
            min(grown[2], die[2]), min(grown[3], die[3]))


def subtract(span, holes):
    """Parts of the interval span that no hole covers."""
    start, end = span
    pieces = []
    for low, high in sorted(holes):
        if low > start:
            pieces.append((start, min(low, end)))
        start = max(start, high)
    if start < end:
        pieces.append((start, end))
    return [piece for piece in pieces if piece[1] > piece[0]]


def obstruction(die, holes_by_edge):
    # Each edge with keep-outs gets a strip as deep as its deepest one, cut
    # at the keep-outs. The west and east strips run the full height.
    x0, y0, x1, y1 = die
    depth = {edge: 0 for edge in EDGES}
    for edge, holes in holes_by_edge.items():
        for hole in holes:
            inner = {"west": hole[2] - x0, "east": x1 - hole[0],
                     "south": hole[3] - y0, "north": y1 - hole[1]}[edge]
            depth[edge] = max(depth[edge], inner)

    inner_x0, inner_x1 = x0 + depth["west"], x1 - depth["east"]
    inner_y0, inner_y1 = y0 + depth["south"], y1 - depth["north"]
    rects = [(inner_x0, inner_y0, inner_x1, inner_y1)]

    for edge in EDGES:
        holes = holes_by_edge.get(edge, [])
        if not depth[edge]:
            continue
        if edge in ("west", "east"):
            span = (y0, y1)
            cuts = [(hole[1], hole[3]) for hole in holes]
        else:
            span = (inner_x0, inner_x1)
            cuts = [(hole[0], hole[2]) for hole in holes]
            for low, high in cuts:
                if low < span[0] or high > span[1]:
                    raise Failure(f"a {edge} pin lies in the corner of the outline")
        for low, high in subtract(span, cuts):
            rects.append({"west":  (x0, low, inner_x0, high),
                          "east":  (inner_x1, low, x1, high),
                          "south": (low, y0, high, inner_y0),
                          "north": (low, inner_y1, high, y1)}[edge])

        # Behind each keep-out, the strip is covered up to its depth
        for hole in holes:
            behind = {"west":  (hole[2], hole[1], inner_x0, hole[3]),
                      "east":  (inner_x1, hole[1], hole[0], hole[3]),
                      "south": (hole[0], hole[3], hole[2], inner_y0),
                      "north": (hole[0], inner_y1, hole[2], hole[1])}[edge]
            if behind[2] > behind[0] and behind[3] > behind[1]:
                rects.append(behind)
    return rects


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

def signal_pins(block, die, layer_edges):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                shape = rect(box)
                edges = touching_edges(shape, die)
                if len(edges) != 1:
                    raise Failure(f"pin {bterm.getName()} touches {len(edges)} edges of the outline")
                if edges[0] not in layer_edges.get(layer, ()):
                    raise Failure(f"pin {bterm.getName()} is on {layer} at the {edges[0]} edge")
                shapes.append((layer, shape, edges[0]))
        if not shapes:
            raise Failure(f"pin {bterm.getName()} has no shape")
        if len({layer for layer, _, _ in shapes}) != 1:
            raise Failure(f"pin {bterm.getName()} has shapes on more than one layer")
        pins.append((bterm, shapes))
    return pins


# ----------------------------------------------------------------------------
# Antenna areas
# ----------------------------------------------------------------------------

# A cell pin may give its area once per layer, so its largest entry is taken,
# as the antenna checker does. The run-time cell LEF gives the antenna diode
# no gate area, so a diode on a pin's net adds only diffusion area.
def largest(entries):
    return max((area for area, _ in entries), default=0.0)


def antenna_areas(bterm):
    gate_area = diff_area = 0.0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate_area += largest(model.getGateArea())
        diff_area += largest(mterm.getDiffArea())
    return gate_area, diff_area


# Every strap of a supply net on the top layer is a pin shape. The
# database's own supply pins leave some straps out, and an abstract built
# from them alone left that metal uncovered.
def supply_pins(block):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        net = bterm.getNet()
        straps = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER:
                    straps.add(rect(box))
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if rect(box) not in straps:
                    raise Failure(f"supply pin {bterm.getName()} has a shape that is no {SUPPLY_LAYER} strap")
        if not straps:
            raise Failure(f"supply net {net.getName()} has no {SUPPLY_LAYER} strap")
        pins.append((bterm, sorted(straps, key=lambda shape: (shape[1], shape[0]))))
    if {bterm.getSigType() for bterm, _ in pins} != {"POWER", "GROUND"}:
        raise Failure("the block needs one power and one ground pin")
    return pins


# ----------------------------------------------------------------------------
# LEF text
# ----------------------------------------------------------------------------

def write_lef(path, block, die, signals, supplies, obstructions, antenna, units):
    def um(value):
        return f"{value / units:.3f}".rstrip("0").rstrip(".")

    def area(value):
        return f"{value:.6f}".rstrip("0").rstrip(".")

    def rect_line(shape):
        return "        RECT " + " ".join(um(value) for value in shape) + " ;"

    name = block.getName()
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             f"MACRO {name}",
             "  CLASS BLOCK ;",
             f"  FOREIGN {name} 0 0 ;",
             "  ORIGIN 0 0 ;",
             f"  SIZE {um(die[2] - die[0])} BY {um(die[3] - die[1])} ;",
             "  SYMMETRY X Y ;"]

    for bterm, shapes in sorted(signals, key=lambda pin: pin[0].getName()):
        lines += [f"  PIN {bterm.getName()}",
                  f"    DIRECTION {bterm.getIoType()} ;",
                  "    USE SIGNAL ;"]
        gate_area, diff_area = antenna[bterm.getName()]
        pin_layer = shapes[0][0]
        if gate_area:
            lines.append(f"    ANTENNAGATEAREA {area(gate_area)} LAYER {pin_layer} ;")
        if diff_area:
            lines.append(f"    ANTENNADIFFAREA {area(diff_area)} LAYER {pin_layer} ;")
        lines.append("    PORT")
        for layer, shape, _ in shapes:
            lines += [f"      LAYER {layer} ;", rect_line(shape)]
        lines += ["    END", f"  END {bterm.getName()}"]

    for bterm, straps in supplies:
        lines += [f"  PIN {bterm.getName()}",
                  "    DIRECTION INOUT ;",
                  f"    USE {bterm.getSigType()} ;",
                  "    PORT",
                  f"      LAYER {SUPPLY_LAYER} ;"]
        lines += [rect_line(shape) for shape in straps]
        lines += ["    END", f"  END {bterm.getName()}"]

    lines.append("  OBS")
    for layer in OBS_LAYERS:
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(shape) for shape in obstructions[layer]]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

    with open(path + ".tmp", "w") as handle:
        handle.write("\n".join(lines))
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin-map", required=True)
    parser.add_argument("--horizontal", default="met3", help="pin layer of the west and east edges")
    parser.add_argument("--vertical", default="met2", help="pin layer of the south and north edges")
    args = parser.parse_args()

    try:
        database = odb.dbDatabase.create()
        if odb.read_db(database, args.odb) is None:
            raise Failure(f"cannot read {args.odb}")
        block = database.getChip().getBlock()
        tech = database.getTech()
        units = block.getDbUnitsPerMicron()
        die = rect(block.getDieArea())
        layer_edges = {args.horizontal: ("west", "east"), args.vertical: ("south", "north")}

        signals = signal_pins(block, die, layer_edges)
        supplies = supply_pins(block)

        # Each pin is cut out of its layer's obstruction with one spacing
        # around it but on the outer side, so that a router can land on it
        # from outside the outline
        holes = {layer: {} for layer in OBS_LAYERS}
        for bterm, shapes in signals:
            for layer, shape, edge in shapes:
                if layer not in holes:
                    raise Failure(f"pin {bterm.getName()} is on {layer}, which the abstract does not obstruct")
                spacing = tech.findLayer(layer).getSpacing()
                holes[layer].setdefault(edge, []).append(keep_out(shape, edge, spacing, die))
        obstructions = {layer: obstruction(die, holes[layer]) for layer in OBS_LAYERS}

        antenna = {bterm.getName(): antenna_areas(bterm) for bterm, _ in signals}
        bare = sorted(name for name, areas in antenna.items() if not any(areas))
        if bare:
            raise Failure(f"{len(bare)} signal pins reach no gate or diffusion: {' '.join(bare[:10])}")

        write_lef(args.lef, block, die, signals, supplies, obstructions, antenna, units)

        # Pin map by edge and layer
        table = {}
        for bterm, shapes in signals:
            layer, _, edge = shapes[0]
            base = bterm.getName().split("[")[0]
            table.setdefault((edge, layer, base), 0)
            table[(edge, layer, base)] += 1
        with open(args.pin_map, "w") as handle:
            handle.write("edge,layer,port,pins\n")
            for (edge, layer, base), count in sorted(table.items()):
                handle.write(f"{edge},{layer},{base},{count}\n")
            for bterm, straps in supplies:
                handle.write(f"core,{SUPPLY_LAYER},{bterm.getName()},{len(straps)}\n")

        strap_count = sum(len(straps) for _, straps in supplies)
        print(f"handoff_lef: {args.lef}: {len(signals)} signal pins, "
              f"{len(supplies)} supply pins with {strap_count} {SUPPLY_LAYER} straps, "
              f"obstruction on {' '.join(OBS_LAYERS)} in "
              f"{sum(len(shapes) for shapes in obstructions.values())} rectangles")
        print(f"handoff_lef: antenna gate area on {sum(1 for gate, _ in antenna.values() if gate)} pins, "
              f"diffusion area on {sum(1 for _, diff in antenna.values() if diff)} pins")
    except Failure as error:
        print(f"handoff_lef: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
