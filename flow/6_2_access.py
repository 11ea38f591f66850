# ============================================================================
# 6_2_access.py    Access points of the pins before an ECO reroute
# ============================================================================
"""Run as: openroad -python -exit -no_splash flow/6_2_access.py
           --odb IN.odb --report FILE --nets FILE [--threads N]

Runs the router's own pin access on the database and checks two things on
the standard cells of every signal net. Each pin of a net without wires (a
net the router will route) must have a preferred access point. Where a
kept wire ends or has a via on a pin exactly on a global routing grid line,
the pin must have a preferred access point on each side of that line: the
router's workers are cut along these lines, and a worker that finds the
wire on the pin but none of the pin's access points stops with DRT-1231.
Macro pins are not checked. The nets that keep wires and fail are written
to the --nets file, one a line, for their wires to be taken up. The exit
status is 0 when every pin passes, 2 when a pin fails and 1 when the check
cannot run.
"""

import argparse
import os
import sys
import traceback

import odb
from openroad import Design, Tech

ODB_MAGIC = b"EHTABDAN"


def fail(text):
    print(f"access: ERROR {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def transformed(inst, box):
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()),
            max(low.x(), high.x()), max(low.y(), high.y()))


def inside(point, rect):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def pin_shapes(iterm):
    inst = iterm.getInst()
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is not None:
                shapes.append((layer.getName(), transformed(inst, box)))
    return shapes


# Preferred access points only, since the full list of a pin cannot be
# read from Python. This is stricter than the router, which takes any
# access point of the pin.
def access_points(iterm):
    """The pin's preferred access points as (layer, x, y)."""
    x0, y0 = iterm.getInst().getLocation()
    points = []
    for point in iterm.getPrefAccessPoints():
        at = point.getPoint()
        points.append((point.getLayer().getName(), x0 + at[0], y0 + at[1]))
    return points


# Wire points with the layers they touch: path points on their layer, vias
# on both of theirs
def wire_points(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    layer = None
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                      odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            at = decoder.getPoint()
            last = (at[0], at[1])
            points.append((layer.getName(), last))
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            top = via.getTopLayer()
            if last is not None:
                points.append((bottom.getName(), last))
                points.append((top.getName(), last))
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
    return points


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="6_2_access.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args(sys.argv[1:])

    if not os.path.isfile(args.odb):
        fail(f"no file {args.odb}")
    with open(args.odb, "rb") as stream:
        if stream.read(8) != ODB_MAGIC:
            fail(f"{args.odb} is not an OpenDB database")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"{args.odb} holds no block")
    grid = block.getGCellGrid()
    if grid is None:
        fail(f"{args.odb} has no global routing grid")
    lines_x = set(grid.getGridX())
    lines_y = set(grid.getGridY())
    if len(lines_x) < 2 or len(lines_y) < 2:
        fail("the global routing grid has no cells")

    design.evalTclString(f"set_thread_count {args.threads}")
    design.evalTclString("pin_access")

    rows = []
    blocked = set()
    routed = 0
    kept = 0
    pins = 0
    landings = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        iterms = [iterm for iterm in net.getITerms()
                  if iterm.getInst().getMaster().getType() != "BLOCK"]
        if len(list(net.getITerms())) + len(list(net.getBTerms())) < 2:
            continue
        wire = net.getWire()
        if wire is None:
            routed += 1
            for iterm in iterms:
                pins += 1
                if not access_points(iterm):
                    rows.append(("no_access", net.getName(), iterm.getName(), "-"))
            continue

        # A wire point on a grid line is where the router cut the wire at a
        # worker's edge, unless an access point sits on that line. The next
        # worker across the line needs an access point on its own side.
        kept += 1
        points = wire_points(wire)
        for iterm in iterms:
            box = iterm.getBBox()
            near = [(layer, at) for layer, at in points
                    if box.xMin() <= at[0] <= box.xMax() and box.yMin() <= at[1] <= box.yMax()
                    and (at[0] in lines_x or at[1] in lines_y)]
            if not near:
                continue
            shapes = pin_shapes(iterm)
            aps = access_points(iterm)
            for _, x, y in aps:
                if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                    fail(f"access point ({x}, {y}) of {iterm.getName()} lies off the pin")
            for layer, at in sorted(set(near)):
                if not any(layer == shape_layer and inside(at, rect) for shape_layer, rect in shapes):
                    continue
                landings += 1
                sides = []
                if at[0] in lines_x:
                    sides += [any(x <= at[0] for _, x, _ in aps), any(x >= at[0] for _, x, _ in aps)]
                if at[1] in lines_y:
                    sides += [any(y <= at[1] for _, _, y in aps), any(y >= at[1] for _, _, y in aps)]
                row = ("wire_without_access", net.getName(), iterm.getName(),
                       f"{at[0] / 1000:.3f} {at[1] / 1000:.3f} {layer}")
                if not all(sides) and row not in rows:
                    rows.append(row)
                    blocked.add(net.getName())

    with open(args.report, "w") as stream:
        stream.write(f"nets to route             {routed}\n")
        stream.write(f"nets kept                 {kept}\n")
        stream.write(f"pins of nets to route     {pins}\n")
        stream.write(f"wire points on grid lines {landings}\n")
        stream.write(f"failing                   {len(rows)}\n")
        for row in rows:
            stream.write(" ".join(row) + "\n")
    with open(args.nets, "w") as stream:
        for name in sorted(blocked):
            stream.write(name + "\n")
    for row in rows:
        print("access: FAIL " + " ".join(row))
    print(f"access: {routed} nets to route with {pins} pins, {kept} kept with {landings} wire points "
          f"on grid lines, {len(rows)} failing, {len(blocked)} kept nets to take up")
    if rows:
        sys.exit(2)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except BaseException:
        traceback.print_exc()
        fail("the check crashed")
