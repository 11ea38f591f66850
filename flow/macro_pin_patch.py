# ============================================================================
# macro_pin_patch.py    Patch metal at narrow SRAM pin landings
# ============================================================================
"""Run as: openroad -python -exit -no_splash flow/macro_pin_patch.py
           --odb IN.odb --out OUT.odb [--def OUT.def] [--report FILE]

A landing is narrow when a wire of the net meets a macro pin through a neck
below the layer's minimum width, or stops a notch short of the pin. The
patch covers the pin's whole narrow side, spans every such wire and reaches
at least one minimum width into the pin. A patch that would come closer
than the spacing rule to other metal is left out and reported. The exit
status is 1 on anything that cannot be read or found.
"""

import argparse
import fnmatch
import math
import os
import sys
from collections import defaultdict

import odb

BIN = 10000

# Wire opcode stream of the database
WIRE_OPCODE_MASK = 0x1F
WIRE_RECT = 14


def fail(text):
    print(f"macro_pin_patch: ERROR {text}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Rectangles as (x0, y0, x1, y1) in database units
# ----------------------------------------------------------------------------

def rect_of(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def shifted(box, x, y):
    return (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def gaps(a, b):
    return (max(a[0] - b[2], b[0] - a[2], 0), max(a[1] - b[3], b[1] - a[3], 0))


def distance(a, b):
    gap_x, gap_y = gaps(a, b)
    return math.hypot(gap_x, gap_y)


def overlap(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]), min(a[3], b[3]) - max(a[1], b[1]))


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def microns(rect, scale):
    return "(%.3f %.3f) (%.3f %.3f)" % tuple(value / scale for value in rect)


class ShapeIndex:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, rect, owner):
        for ix in range(rect[0] // BIN, rect[2] // BIN + 1):
            for iy in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.bins[(ix, iy)].append((rect, owner))

    def near(self, rect, margin):
        found = set()
        for ix in range((rect[0] - margin) // BIN, (rect[2] + margin) // BIN + 1):
            for iy in range((rect[1] - margin) // BIN, (rect[3] + margin) // BIN + 1):
                for item in self.bins.get((ix, iy), ()):
                    if distance(item[0], rect) < margin:
                        found.add(item)
        return found


# ----------------------------------------------------------------------------
# Geometry readers
# ----------------------------------------------------------------------------

def via_rects(via, origin, layer):
    if via is None:
        fail("via without a definition")
    return [shifted(box, origin[0], origin[1]) for box in via.getBoxes()
            if box.getTechLayer() is not None
            and box.getTechLayer().getName() == layer.getName()]


def via_origin(shape):
    origin = shape.getViaXY()
    if isinstance(origin, (list, tuple)):
        return origin[0], origin[1]
    return origin.x(), origin.y()


def wire_rects(wire, layer):
    rects = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                rects += via_rects(via, via_origin(shape), layer)
            elif shape.getTechLayer() is None:
                fail(f"wire shape without a layer on net {wire.getNet().getName()}")
            elif shape.getTechLayer().getName() == layer.getName():
                rects.append(rect_of(shape))

    # Patches are not path shapes. The decoder gives their point and layer,
    # and their offsets are read from the opcode stream in the same order
    # because this binding does not return them.
    offsets = [tuple(wire.getData(index + step) for step in range(4))
               for index in range(wire.length())
               if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    found = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None or found >= len(offsets):
                fail(f"unreadable patch on net {wire.getNet().getName()}")
            x1, y1, x2, y2 = offsets[found]
            found += 1
            if decoder.getLayer().getName() == layer.getName():
                rects.append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
    if found != len(offsets):
        fail(f"unreadable patch on net {wire.getNet().getName()}")
    return rects


def special_rects(net, layer):
    rects = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                rects += via_rects(via, via_origin(box), layer)
            elif box.getTechLayer() is not None \
                    and box.getTechLayer().getName() == layer.getName():
                rects.append(rect_of(box))
    return rects


def transformed(inst, box):
    transform = inst.getTransform()
    low = odb.Point(box.xMin(), box.yMin())
    high = odb.Point(box.xMax(), box.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()),
            max(low.x(), high.x()), max(low.y(), high.y()))


def touches(rect, areas):
    return any(distance(rect, area) == 0 for area in areas)


# ----------------------------------------------------------------------------
# Patch construction
# ----------------------------------------------------------------------------

def joined(first, second, min_width):
    """True when the union of the two has no neck below the minimum width."""
    cover = overlap(first, second)
    return min(cover) >= 0 and max(cover) >= min_width


def gap_between(shape, pin):
    cover = overlap(shape, pin)
    for axis in (0, 1):
        if cover[axis] < 0 < cover[1 - axis]:
            gap = [0, 0, 0, 0]
            gap[axis] = min(shape[axis + 2], pin[axis + 2])
            gap[axis + 2] = max(shape[axis], pin[axis])
            gap[1 - axis] = max(shape[1 - axis], pin[1 - axis])
            gap[3 - axis] = min(shape[3 - axis], pin[3 - axis])
            return tuple(gap)
    return None


def contains(outer, inner):
    return (outer[0] <= inner[0] and outer[1] <= inner[1]
            and outer[2] >= inner[2] and outer[3] >= inner[3])


def narrow_landing(shape, pin, own, min_width):
    """A wire that meets the pin through a neck, or stops a notch short of it."""
    if min(overlap(shape, pin)) >= 0:
        if joined(shape, pin, min_width):
            return False
        return not any(other is not shape and joined(other, pin, min_width)
                       and joined(other, shape, min_width) for other in own)
    gap = gap_between(shape, pin)
    return gap is not None and not any(contains(other, gap) for other in own)


def build_patch(pin, shapes, min_width):
    """Patch over the pin's narrow side, or None and the reason."""
    vertical_band = (pin[3] - pin[1]) <= (pin[2] - pin[0])
    band = 1 if vertical_band else 0
    depth = 1 - band

    band_low, band_high = pin[band], pin[band + 2]
    if band_high - band_low < min_width:
        return None, "pin narrower than the minimum width"
    for shape in shapes:
        if min(shape[band + 2], band_high) - max(shape[band], band_low) <= 0:
            return None, "wire short of the pin along its narrow side"

    low = min(shape[depth] for shape in shapes)
    high = max(shape[depth + 2] for shape in shapes)
    pin_low, pin_high = pin[depth], pin[depth + 2]
    if pin_high - pin_low < min_width:
        return None, "pin shorter than the minimum width"

    # Reach one minimum width into the pin from the wire's side
    if min(high, pin_high) - max(low, pin_low) < min_width:
        if (pin_low + pin_high) < (low + high):
            low = min(low, min(high, pin_high) - min_width)
        else:
            high = max(high, max(low, pin_low) + min_width)

    patch = [0, 0, 0, 0]
    patch[band], patch[band + 2] = band_low, band_high
    patch[depth], patch[depth + 2] = low, high
    patch = tuple(patch)

    # Construction check: into the pin both ways, across every wire
    cover = overlap(patch, pin)
    if min(cover) < min_width:
        return None, "patch does not reach the minimum width into the pin"
    for shape in shapes:
        if shape[depth] < patch[depth] or shape[depth + 2] > patch[depth + 2]:
            return None, "patch does not span a wire"
    return patch, None


def clearance(layer, rect, other):
    wide = max(width(rect), width(other))
    run = max(0, max(overlap(rect, other)))
    if layer.hasV55SpacingRules():
        return max(layer.findV55Spacing(wide, run), layer.getSpacing())
    return layer.getSpacing()


def add_patch(wire, layer, patch):
    x = (patch[0] + patch[2]) // 2
    y = (patch[1] + patch[3]) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(patch[0] - x, patch[1] - y, patch[2] - x, patch[3] - y)
    encoder.end()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="macro_pin_patch.py")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="def_out")
    parser.add_argument("--report")
    parser.add_argument("--master", default="sky130_sram_*")
    parser.add_argument("--layer", default="met4")
    args = parser.parse_args(sys.argv[1:])

    if not os.path.isfile(args.odb):
        fail(f"no file {args.odb}")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        fail(f"cannot read {args.odb}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    tech = db.getTech()
    if block is None or tech is None:
        fail(f"{args.odb} holds no block or no technology")
    layer = tech.findLayer(args.layer)
    if layer is None or layer.getType() != "ROUTING":
        fail(f"no routing layer {args.layer}")
    scale = block.getDbUnitsPerMicron()
    min_width = layer.getMinWidth() or layer.getWidth()
    if min_width <= 0:
        fail(f"{args.layer} has no minimum width")
    grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
    spacing = layer.getSpacing()
    reach = max(spacing, layer.findV55Spacing(10 * scale, 0)
                if layer.hasV55SpacingRules() else 0)

    macros = [inst for inst in block.getInsts()
              if fnmatch.fnmatchcase(inst.getMaster().getName(), args.master)]
    if not macros:
        fail(f"no instance of a master matching {args.master}")
    for inst in macros:
        if not inst.isPlaced():
            fail(f"{inst.getName()} is not placed")
    areas = []
    for inst in macros:
        box = rect_of(inst.getBBox())
        areas.append((box[0] - 5 * scale, box[1] - 5 * scale,
                      box[2] + 5 * scale, box[3] + 5 * scale))

    # Shapes on the layer near the macros
    net_shapes = {}
    others = ShapeIndex()
    for net in block.getNets():
        rects = special_rects(net, layer)
        wire = net.getWire()
        if wire is not None:
            rects += wire_rects(wire, layer)
        rects = [rect for rect in rects if touches(rect, areas)]
        net_shapes[net.getName()] = rects
        for rect in rects:
            others.add(rect, "net " + net.getName())

    master_on_layer = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() not in master_on_layer:
            boxes = list(master.getObstructions())
            for mterm in master.getMTerms():
                for mpin in mterm.getMPins():
                    boxes += list(mpin.getGeometry())
            master_on_layer[master.getName()] = any(
                box.getTechLayer() is not None
                and box.getTechLayer().getName() == args.layer for box in boxes)
        if not master_on_layer[master.getName()]:
            continue
        if not touches(rect_of(inst.getBBox()), areas):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            owner = ("net " + net.getName()) if net else \
                f"unconnected pin {inst.getName()}/{iterm.getMTerm().getName()}"
            for pin_layer, box in iterm.getGeometries():
                if pin_layer.getName() == args.layer:
                    others.add(rect_of(box), owner)
        for box in master.getObstructions():
            if box.getTechLayer() is not None \
                    and box.getTechLayer().getName() == args.layer:
                others.add(transformed(inst, box), f"obstruction {inst.getName()}")
    for bterm in block.getBTerms():
        owner = "net " + bterm.getNet().getName() if bterm.getNet() else "port"
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None \
                        and box.getTechLayer().getName() == args.layer:
                    others.add(rect_of(box), owner)
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer() is not None \
                and box.getTechLayer().getName() == args.layer:
            others.add(rect_of(box), "routing blockage")

    # Pins
    counts = defaultdict(int)
    lines = []
    for inst in sorted(macros, key=lambda item: item.getName()):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if net is None:
                counts["unconnected"] += 1
                continue
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            geometries = iterm.getGeometries()
            if not geometries:
                fail(f"{inst.getName()}/{mterm.getName()} has no pin geometry")
            pins = [rect_of(box) for pin_layer, box in geometries
                    if pin_layer.getName() == args.layer]
            if not pins:
                counts["on other layers"] += 1
                continue
            if len(net.getITerms()) + len(net.getBTerms()) < 2:
                counts["single-pin nets"] += 1
                continue
            if net.getWire() is None:
                fail(f"net {net.getName()} at {inst.getName()}/{mterm.getName()} "
                     "is not routed")
            counts["examined"] += 1
            name = f"{inst.getName()}/{mterm.getName()}"
            own = net_shapes[net.getName()]

            reached = False
            for pin in pins:
                shapes = [shape for shape in own if distance(shape, pin) < spacing]
                reached = reached or any(distance(shape, pin) == 0 for shape in shapes)
                narrow = [shape for shape in shapes
                          if narrow_landing(shape, pin, shapes, min_width)]
                if not narrow:
                    continue

                patch, reason = build_patch(pin, narrow, min_width)
                if patch is None:
                    counts["skipped"] += 1
                    lines.append(f"skip   {name} {microns(pin, scale)} {reason}")
                    continue
                if any(value % grid for value in patch):
                    fail(f"patch off the manufacturing grid at {name}")

                clashes = sorted(
                    (distance(patch, rect) / scale, owner)
                    for rect, owner in others.near(patch, 2 * reach)
                    if owner != "net " + net.getName()
                    and distance(patch, rect) < clearance(layer, patch, rect))
                if clashes:
                    counts["skipped"] += 1
                    lines.append(f"skip   {name} {microns(patch, scale)} "
                                 f"{clashes[0][1]} at {clashes[0][0]:.3f} um")
                    continue

                add_patch(net.getWire(), layer, patch)
                own.append(patch)
                others.add(patch, "net " + net.getName())
                counts["patched"] += 1
                lines.append(f"patch  {name} {microns(patch, scale)} net {net.getName()}")
            if not reached:
                counts["unreached"] += 1
                lines.append(f"open   {name} no {args.layer} wire touches the pin")

    if counts["examined"] == 0:
        fail(f"no signal pin on {args.layer} at {args.master}")

    summary = (f"pins examined {counts['examined']}, patches added {counts['patched']}, "
               f"pins skipped {counts['skipped']}, unreached {counts['unreached']}, "
               f"on other layers {counts['on other layers']}, "
               f"single-pin nets {counts['single-pin nets']}, "
               f"unconnected {counts['unconnected']}")
    if args.report:
        with open(args.report, "w") as report:
            report.write(f"# macro_pin_patch.py on {args.odb}\n")
            report.write(f"# {args.layer} minimum width {min_width / scale:.3f} um, "
                         f"{len(macros)} instances of {args.master}\n")
            report.write("".join(line + "\n" for line in lines))
            report.write(summary + "\n")
    for line in lines:
        if not line.startswith("patch"):
            print("macro_pin_patch: " + line)
    print("macro_pin_patch: " + summary)

    odb.write_db(db, args.out + ".tmp")
    os.replace(args.out + ".tmp", args.out)
    if args.def_out:
        odb.write_def(block, args.def_out)


main()
