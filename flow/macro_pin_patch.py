# ============================================================================
# macro_pin_patch.py    Patch metal at narrow SRAM pin landings
# ============================================================================
"""Run as: openroad -python -exit -no_splash flow/macro_pin_patch.py
           --odb IN.odb --out OUT.odb [--def OUT.def] [--report FILE]
           [--master PATTERN] [--layer LAYER]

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
import tempfile
import traceback
from collections import Counter, defaultdict

import odb

BIN = 10000
ODB_MAGIC = b"EHTABDAN"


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


def xy(point):
    if isinstance(point, (list, tuple)):
        return point[0], point[1]
    return point.x(), point.y()


def path_rects(wire, layer):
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
                rects += via_rects(via, xy(shape.getViaXY()), layer)
            elif shape.getTechLayer() is None:
                fail(f"wire shape without a layer on net {wire.getNet().getName()}")
            elif shape.getTechLayer().getName() == layer.getName():
                rects.append(rect_of(shape))
    return rects


def patch_anchors(wire):
    """Layer and anchor point of every RECT in the wire, in wire order."""
    anchors = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return anchors
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = xy(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            point = xy(wire.getCoord(decoder.getJunctionValue()))
        elif opcode == odb.dbWireDecoder.RECT:
            if point is None:
                fail(f"patch without an anchor point on net {wire.getNet().getName()}")
            anchors.append((decoder.getLayer().getName(), point))


# ----------------------------------------------------------------------------
# Router patches through DEF
# ----------------------------------------------------------------------------

# dbWireShapeItr is not in this OpenROAD's Python module, and
# dbWireDecoder.getRect() cannot return its offsets there (int& arguments).
# The offsets are read from the block's own DEF instead, and every one is
# matched against the decoder's RECT on layer and anchor point.

# odb writes NONE for a path that was encoded without a wire type
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NONE")


def def_statements(def_file, names):
    """Statements of the named nets in the NETS section, and the RECT count
    of the whole section."""
    statements = {}
    units = None
    rect_count = 0
    in_nets = False
    current = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "NETS":
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
                current = None
            elif in_nets:
                if words[0] == "-":
                    current = words[1] if words[1] in names else None
                    if current is not None:
                        statements[current] = []
                rect_count += words.count("RECT")
                if current is not None:
                    statements[current] += words
    return units, statements, rect_count


def def_patches(net_name, words):
    """(layer, anchor, rectangle) of every RECT in a net statement."""
    patches = []
    routing = False
    layer = None
    point = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+":
            routing = index + 1 < len(words) and words[index + 1] in ROUTING_KEYWORDS
            if routing:
                layer = words[index + 2]
                point = None
                index += 3
                continue
        elif routing and word == "NEW":
            layer = words[index + 1]
            point = None
            index += 2
            continue
        elif routing and word == "RECT":
            if point is None or words[index + 1] != "(" or words[index + 6] != ")":
                fail(f"unreadable RECT in the DEF of net {net_name}")
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            patches.append((layer, point, (point[0] + min(x1, x2), point[1] + min(y1, y2),
                                           point[0] + max(x1, x2), point[1] + max(y1, y2))))
            index += 7
            continue
        elif routing and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2 or ("*" in values[:2] and point is None):
                fail(f"unreadable point in the DEF of net {net_name}")
            point = tuple(point[axis] if values[axis] == "*" else int(values[axis])
                          for axis in (0, 1))
            index = close + 1
            continue
        index += 1
    return patches


def router_patches(block, work_dir):
    """Every RECT of the block's wires by net, as (layer, rectangle), each
    checked against the decoder."""
    anchors = {}
    for net in block.getNets():
        wire = net.getWire()
        found = patch_anchors(wire) if wire is not None else []
        if found:
            anchors[net.getName()] = found
    if not anchors:
        return {}

    with tempfile.TemporaryDirectory(prefix="macro_pin_patch.", dir=work_dir) as folder:
        def_file = os.path.join(folder, "wires.def")
        odb.write_def(block, def_file)
        if not os.path.isfile(def_file):
            fail(f"no DEF written to {def_file}")
        units, statements, def_count = def_statements(def_file, anchors)
    if units != block.getDbUnitsPerMicron():
        fail(f"DEF units {units} differ from the database's "
             f"{block.getDbUnitsPerMicron()} per micron")
    decoder_count = sum(len(found) for found in anchors.values())
    if def_count != decoder_count:
        fail(f"{def_count} RECTs in the DEF against {decoder_count} from the decoder")

    patches = {}
    for name, expected in anchors.items():
        if name not in statements:
            fail(f"net {name} not found in the DEF")
        found = def_patches(name, statements[name])
        if [(layer, point) for layer, point, rect in found] != expected:
            fail(f"net {name}: {len(found)} RECTs in the DEF against "
                 f"{len(expected)} from the decoder, or on other points")
        patches[name] = [(layer, rect) for layer, point, rect in found]
    return patches


def special_rects(net, layer):
    rects = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                rects += via_rects(via, xy(box.getViaXY()), layer)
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

    # read_db aborts the whole process on a file that is not a database,
    # so the file's magic number is checked first.
    with open(args.odb, "rb") as stream:
        if stream.read(8) != ODB_MAGIC:
            fail(f"{args.odb} is not an OpenDB database")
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
    work_dir = os.path.dirname(os.path.abspath(args.out))
    router_rects = router_patches(block, work_dir)
    net_shapes = {}
    others = ShapeIndex()
    for net in block.getNets():
        rects = special_rects(net, layer)
        wire = net.getWire()
        if wire is not None:
            rects += path_rects(wire, layer)
            rects += [rect for patch_layer, rect in router_rects.get(net.getName(), ())
                      if patch_layer == layer.getName()]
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
    added = defaultdict(list)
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
                added[net.getName()].append((layer.getName(), patch))
                own.append(patch)
                others.add(patch, "net " + net.getName())
                counts["patched"] += 1
                lines.append(f"patch  {name} {microns(patch, scale)} net {net.getName()}")
            if not reached:
                counts["unreached"] += 1
                lines.append(f"open   {name} no {args.layer} wire touches the pin")

    if counts["examined"] == 0:
        fail(f"no signal pin on {args.layer} at {args.master}")

    # Read the patches back
    read_back = router_patches(block, work_dir)
    found = 0
    for net_name in set(router_rects) | set(read_back) | set(added):
        before = Counter(router_rects.get(net_name, ()))
        after = Counter(read_back.get(net_name, ()))
        if before - after or after - before != Counter(added[net_name]):
            fail(f"net {net_name}: patches read back differ from those added")
        found += sum((after - before).values())
    if found != counts["patched"]:
        fail(f"{found} patches read back against {counts['patched']} patched landings")
    print(f"macro_pin_patch: {found} of {counts['patched']} patches read back")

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


try:
    main()
except Exception:
    traceback.print_exc()
    fail("stopped on an exception")
