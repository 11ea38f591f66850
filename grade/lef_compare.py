# ============================================================================
# lef_compare.py    Pin-by-pin comparison of two block abstracts
# ============================================================================

import argparse
import csv
import sys
from decimal import Decimal, InvalidOperation

# Routing pitch per pin layer, for the moved-pin test
PITCH_UM = {"met1": "0.34", "met2": "0.46", "met3": "0.68", "met4": "0.92", "met5": "3.40"}

HEADER_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS    = ("DIRECTION", "USE", "SHAPE")


class Failure(Exception):
    pass


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------

def number(text, where):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise Failure(f"{where}: {text} is no number")


def statement(line, where):
    if not line.endswith(";"):
        raise Failure(f"{where}: not parsed: {line}")
    return line[:-1].split()


def read_lef(path):
    """The one MACRO of an abstract: header, pins with their ports, OBS lines."""
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")

    macro = None
    library_end = False
    index = 0

    def where():
        return f"{path}:{index + 1}"

    while index < len(lines):
        line = lines[index]
        if not line or line.startswith("#"):
            index += 1
            continue
        words = line.split()
        if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
            index += 1
            continue
        if line == "END LIBRARY":
            library_end = True
            index += 1
            continue
        if words[0] != "MACRO" or len(words) != 2:
            raise Failure(f"{where()}: not parsed: {line}")
        if macro is not None:
            raise Failure(f"{where()}: a second MACRO {words[1]}")
        macro = {"name": words[1], "header": {}, "pins": {}, "order": [], "obs": 0}
        index += 1

        # Macro body
        while True:
            if index >= len(lines):
                raise Failure(f"{path}: MACRO {macro['name']} has no END")
            line = lines[index]
            words = line.split()
            if not line:
                index += 1
                continue
            if line == f"END {macro['name']}":
                index += 1
                break
            if words[0] in HEADER_KEYS:
                macro["header"][words[0]] = " ".join(statement(line, where())[1:])
                index += 1
                continue
            if line == "OBS":
                index += 1
                while index < len(lines) and lines[index] != "END":
                    macro["obs"] += 1
                    index += 1
                if index >= len(lines):
                    raise Failure(f"{path}: OBS has no END")
                index += 1
                continue
            if words[0] != "PIN" or len(words) != 2:
                raise Failure(f"{where()}: not parsed: {line}")

            # Pin
            name = words[1]
            if name in macro["pins"]:
                raise Failure(f"{where()}: pin {name} given twice")
            pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "antenna": [], "rects": []}
            index += 1
            while True:
                if index >= len(lines):
                    raise Failure(f"{path}: PIN {name} has no END")
                line = lines[index]
                words = line.split()
                if line == f"END {name}":
                    index += 1
                    break
                if words and words[0] in PIN_KEYS:
                    pin[words[0]] = " ".join(statement(line, where())[1:])
                elif words and words[0].startswith("ANTENNA"):
                    pin["antenna"].append(" ".join(statement(line, where())))
                elif line == "PORT":
                    layer = None
                    index += 1
                    while index < len(lines) and lines[index] != "END":
                        line = lines[index]
                        words = statement(line, where())
                        if words[0] == "LAYER" and len(words) == 2:
                            layer = words[1]
                        elif words[0] == "RECT" and len(words) == 5 and layer is not None:
                            pin["rects"].append((layer,) + tuple(number(value, where()) for value in words[1:]))
                        else:
                            raise Failure(f"{where()}: not parsed: {line}")
                        index += 1
                    if index >= len(lines):
                        raise Failure(f"{path}: PORT of {name} has no END")
                else:
                    raise Failure(f"{where()}: not parsed: {line}")
                index += 1
            pin["rects"].sort()
            if not pin["rects"]:
                raise Failure(f"{path}: pin {name} has no rectangle")
            macro["pins"][name] = pin
            macro["order"].append(name)

    if macro is None:
        raise Failure(f"{path} holds no MACRO")
    if not library_end:
        raise Failure(f"{path} has no END LIBRARY")
    if "SIZE" not in macro["header"]:
        raise Failure(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


# ----------------------------------------------------------------------------
# Moved-pin test
# ----------------------------------------------------------------------------

def move_pin(macro, name):
    """Moves the pin's first rectangle by one track along the die edge it sits on."""
    if name not in macro["pins"]:
        raise Failure(f"no pin {name} to move")
    width, height = (Decimal(value) for value in macro["header"]["SIZE"].split()[0::2])
    layer, x0, y0, x1, y1 = macro["pins"][name]["rects"][0]
    if layer not in PITCH_UM:
        raise Failure(f"no pitch known for {layer}")
    pitch = Decimal(PITCH_UM[layer])
    if x0 == 0 or x1 == width:
        moved, direction = (layer, x0, y0 + pitch, x1, y1 + pitch), "north"
    else:
        moved, direction = (layer, x0 + pitch, y0, x1 + pitch, y1), "east"
    macro["pins"][name]["rects"][0] = moved
    macro["pins"][name]["rects"].sort()
    return f"{name} moved {pitch} um {direction} on {layer}"


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def rect_text(rect):
    return f"{rect[0]} ({rect[1]} {rect[2]}) ({rect[3]} {rect[4]})"


def compare(reference, checked):
    problems = []
    notes = []
    if checked["name"] != reference["name"]:
        problems.append(f"macro {checked['name']}, reference {reference['name']}")
    for key in sorted(set(reference["header"]) | set(checked["header"])):
        ours, theirs = checked["header"].get(key), reference["header"].get(key)
        if ours != theirs:
            problems.append(f"{key} {ours}, reference {theirs}")

    rows = []
    for name in sorted(set(reference["pins"]) | set(checked["pins"])):
        ours, theirs = checked["pins"].get(name), reference["pins"].get(name)
        if ours is None:
            problems.append(f"pin {name}: missing")
            rows.append([name, "missing", ""])
            continue
        if theirs is None:
            problems.append(f"pin {name}: not in the reference")
            rows.append([name, "extra", ""])
            continue
        differences = []
        for key in PIN_KEYS:
            if ours[key] != theirs[key]:
                differences.append(f"{key.lower()} {ours[key]}, reference {theirs[key]}")
        if ours["rects"] != theirs["rects"]:
            only_ours = [rect for rect in ours["rects"] if rect not in theirs["rects"]]
            only_theirs = [rect for rect in theirs["rects"] if rect not in ours["rects"]]
            differences.append(f"{len(ours['rects'])} rectangles against {len(theirs['rects'])}"
                               + (f", {rect_text(only_ours[0])} in place of" if only_ours else "")
                               + (f" {rect_text(only_theirs[0])}" if only_theirs else ""))
        if ours["antenna"] != theirs["antenna"]:
            notes.append(f"pin {name}: antenna {'; '.join(ours['antenna'])}, reference {'; '.join(theirs['antenna'])}")
        for difference in differences:
            problems.append(f"pin {name}: {difference}")
        rows.append([name, "different" if differences else "equal", "; ".join(differences)])
    return problems, notes, rows


def main():
    parser = argparse.ArgumentParser(description="Pin-by-pin comparison of two block abstracts")
    parser.add_argument("--lef", required=True, help="abstract to check")
    parser.add_argument("--reference", required=True, help="abstract it must match")
    parser.add_argument("--csv", help="verdict per pin")
    parser.add_argument("--move-pin", metavar="PIN", help="move one pin of --lef a track first, as a test")
    args = parser.parse_args()

    try:
        reference = read_lef(args.reference)
        checked = read_lef(args.lef)
        if args.move_pin:
            print(f"lef_compare: {move_pin(checked, args.move_pin)}")
        problems, notes, rows = compare(reference, checked)
    except Failure as error:
        print(f"lef_compare: FAIL {error}")
        return 1

    rects = sum(len(pin["rects"]) for pin in checked["pins"].values())
    print(f"lef_compare: {args.lef} against {args.reference}")
    print(f"lef_compare: size {checked['header']['SIZE']} um, reference {reference['header']['SIZE']} um")
    print(f"lef_compare: {len(checked['pins'])} pins ({rects} rectangles) against {len(reference['pins'])},"
          f" {sum(row[1] != 'equal' for row in rows)} different")
    print(f"lef_compare: OBS lines {checked['obs']}, reference {reference['obs']} (not compared)")

    # Antenna figures follow the netlist behind each pin, so they are listed only
    print(f"lef_compare: {len(notes)} pins with other antenna figures (not compared)")
    for note in notes[:10]:
        print(f"lef_compare:   {note}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            table = csv.writer(handle, lineterminator="\n")
            table.writerow(["pin", "verdict", "difference"])
            table.writerows(rows)

    for problem in problems[:50]:
        print(f"lef_compare: {problem}")
    if len(problems) > 50:
        print(f"lef_compare: {len(problems) - 50} more differences")
    if problems:
        print(f"lef_compare: FAIL {len(problems)} differences")
        return 1
    print("lef_compare: pass, die and every pin equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
