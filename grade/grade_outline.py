# ============================================================================
# grade_outline.py    Die, core, macros and pins against a reference
# ============================================================================
"""Run under openroad -python. Every difference is listed, and any fails."""

import argparse
import sys

import odb


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"grade_outline: cannot read {path}")
    return db.getChip().getBlock()


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), inst.getLocation()[0], inst.getLocation()[1],
                                     inst.getOrient(), inst.getPlacementStatus())
    return found


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        found[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), tuple(sorted(shapes)))
    return found


def compare(kind, reference, design, problems):
    for name in sorted(set(reference) | set(design)):
        if name not in design:
            problems.append(f"{kind} {name}: missing")
        elif name not in reference:
            problems.append(f"{kind} {name}: not in the reference")
        elif reference[name] != design[name]:
            problems.append(f"{kind} {name}: {design[name]}, reference {reference[name]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--csv", help="pin-by-pin comparison")
    parser.add_argument("--move-pin", metavar="PIN", help="move one pin of --odb a track east first, as a test")
    args = parser.parse_args()

    reference = load(args.reference)
    design = load(args.odb)
    if args.move_pin:
        bterm = design.findBTerm(args.move_pin)
        if bterm is None or not bterm.getBPins():
            sys.exit(f"grade_outline: no pin {args.move_pin} to move")
        bpin = bterm.getBPins()[0]
        shape = bpin.getBoxes()[0]
        layer = shape.getTechLayer()
        pitch = layer.getPitch()
        rect = (shape.xMin() + pitch, shape.yMin(), shape.xMax() + pitch, shape.yMax())
        odb.dbBox.destroy(shape)
        odb.dbBox.create(bpin, layer, *rect)
        print(f"grade_outline: {args.move_pin} moved {pitch / design.getDefUnits():.2f} um east")
    if reference.getDefUnits() != design.getDefUnits():
        sys.exit(f"grade_outline: database units {design.getDefUnits()} against {reference.getDefUnits()}")
    dbu = design.getDefUnits()
    problems = []

    # Die and core
    for kind, ours, theirs in (("die", box(design.getDieArea()), box(reference.getDieArea())),
                               ("core", box(design.getCoreArea()), box(reference.getCoreArea()))):
        if ours != theirs:
            problems.append(f"{kind}: {ours}, reference {theirs}")
        width = (ours[2] - ours[0]) / dbu
        height = (ours[3] - ours[1]) / dbu
        print(f"grade_outline: {kind:5s} {width:9.2f} x {height:8.2f} um {'equal' if ours == theirs else 'DIFFERS'}")

    # Macros
    design_macros = macros(design)
    reference_macros = macros(reference)
    before = len(problems)
    compare("macro", reference_macros, design_macros, problems)
    print(f"grade_outline: macros {len(design_macros)} against {len(reference_macros)},"
          f" {len(problems) - before} different")

    # Pins
    design_pins = pins(design)
    reference_pins = pins(reference)
    before = len(problems)
    compare("pin", reference_pins, design_pins, problems)
    shapes = sum(len(entry[2]) for entry in design_pins.values())
    print(f"grade_outline: pins {len(design_pins)} ({shapes} shapes) against {len(reference_pins)},"
          f" {len(problems) - before} different")
    if args.csv:
        with open(args.csv, "w") as handle:
            handle.write("pin,layer,x_min_um,y_min_um,x_max_um,y_max_um,reference\n")
            for name in sorted(set(design_pins) | set(reference_pins)):
                entry = design_pins.get(name)
                verdict = "equal" if entry == reference_pins.get(name) else "different"
                for layer, *corners in (entry[2] if entry else [("-", 0, 0, 0, 0)]):
                    handle.write(f"{name},{layer}," + ",".join(f"{value / dbu:.3f}" for value in corners)
                                 + f",{verdict}\n")

    for problem in problems[:50]:
        print(f"grade_outline: {problem}")
    if len(problems) > 50:
        print(f"grade_outline: {len(problems) - 50} more differences")
    if problems:
        print(f"grade_outline: FAIL {args.odb} against {args.reference}: {len(problems)} differences")
        sys.exit(1)
    print(f"grade_outline: {args.odb} matches {args.reference}")


if __name__ == "__main__":
    main()
