#!/usr/bin/env python3
# ============================================================================
# eco2_antenna.py    Swaps taken back where a gate nears its ratio
# ============================================================================

import argparse
import re
import sys


def read_swaps(path):
    swaps = []
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^(\{[^}]*\}|\S+)\s+(\S+)\s+(\S+)$", line.strip())
        if not match:
            sys.exit(f"eco2_antenna: {path}:{number}: unreadable line")
        swaps.append((match.group(1).strip("{}"), line))
    return swaps


# Input gate area of every pin, and the size of every master
def read_cells(paths):
    areas = {}
    sizes = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
                pin = None
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = float(fields[1]) * float(fields[3])
            elif fields[:1] == ["PIN"] and macro:
                pin = fields[1]
            elif fields[:1] == ["ANTENNAGATEAREA"] and macro and pin:
                areas[(macro, pin)] = max(areas.get((macro, pin), 0.0), float(fields[1]))
    if not areas or not sizes:
        sys.exit("eco2_antenna: no gate areas or sizes in the LEFs")
    return areas, sizes


# Least rise of any required ratio that one diode gives a net without one,
# from the diffusion-area tables of the technology LEF
def diode_gain(tech_lef, cell_lefs, diode):
    diff = None
    macro = None
    for path in cell_lefs:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["ANTENNADIFFAREA"] and macro == diode:
                diff = float(fields[1])
    if diff is None:
        sys.exit(f"eco2_antenna: no diffusion area for {diode}")
    gains = []
    for line in open(tech_lef):
        match = re.match(r"\s*ANTENNADIFF(SIDE)?AREARATIO\s+PWL\s+\((.*)\)\s*;", line)
        if not match:
            continue
        points = [tuple(float(value) for value in pair.split())
                  for pair in re.findall(r"\(\s*([\d.]+\s+[\d.]+)\s*\)", match.group(2))]
        if len(points) < 2 or points[0][1] <= 0:
            sys.exit(f"eco2_antenna: unreadable table in {tech_lef}: {line.strip()}")
        value = points[-1][1]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            if x0 <= diff <= x1:
                value = y0 + (diff - x0) / (x1 - x0) * (y1 - y0)
                break
        gains.append(value / points[0][1])
    if not gains:
        sys.exit(f"eco2_antenna: no diffusion-area table in {tech_lef}")
    return min(gains)


def read_report(path):
    """Gate pins of every net with their 1.1 master and worst ratio."""
    nets = {}
    net = pin = ratio = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("Net:"):
                net = text.split()[1].replace("\\", "")
                nets[net] = {}
                pin = None
            elif text.startswith("Pin:"):
                match = re.match(r"Pin:\s+(\S+)\s+\((\S+)\)$", text)
                if not match or net is None:
                    sys.exit(f"eco2_antenna: {path}: unreadable line '{text}'")
                pin = match.group(1).replace("\\", "")
                nets[net][pin] = [match.group(2), 0.0]
            elif text.startswith("Partial area ratio:") or text.startswith("Cumulative area ratio:"):
                ratio = float(text.split(":")[1])
            elif text.startswith("Required ratio:"):
                match = re.match(r"Required ratio:\s+([\d.]+)", text)
                if not match or pin is None or ratio is None:
                    sys.exit(f"eco2_antenna: {path}: unreadable line '{text}'")
                required = float(match.group(1))
                if required > 0:
                    nets[net][pin][1] = max(nets[net][pin][1], ratio / required)
                ratio = None
    if not nets or not any(nets.values()):
        sys.exit(f"eco2_antenna: {path}: no net or ratio read")
    return nets


def read_diodes(path):
    diodes = []
    if path:
        for number, line in enumerate(open(path), 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"eco2_antenna: {path}:{number}: unreadable line")
            diodes.append((fields[0], fields[1]))
    return diodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="check_antennas -verbose report of the unchanged 1.1 database")
    parser.add_argument("--swaps", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--chains", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--diodes", nargs=2, required=True, metavar=("IN", "OUT"),
                        help="gate pins that take a diode, one 'cell pin' a line; IN may be empty")
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs with ANTENNAGATEAREA")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--diode-cell", required=True)
    parser.add_argument("--resize", action="store_true", help="a cell on a net near its ratio takes the "
                        "cheapest in area of a larger drive or a diode at its gate; without it, the cell "
                        "goes back to its 1.1 master")
    args = parser.parse_args()
    nets = read_report(args.report)
    gates, sizes = read_cells(args.lef)
    limit = 1.0 / (1.0 + args.margin_pct / 100.0)
    gain = diode_gain(args.tech_lef, args.lef, args.diode_cell)

    lists = []
    targets = {}
    for path_in, path_out in (args.swaps, args.chains):
        entries = read_swaps(path_in)
        lists.append((path_in, path_out, entries))
        for name, line in entries:
            old, new = line.split()[-2:]
            targets[name] = (old, new)
    diodes = set(read_diodes(args.diodes[0]))

    def shrink(master, target, pin):
        if (master, pin) not in gates or (target, pin) not in gates:
            sys.exit(f"eco2_antenna: no gate area for {master} or {target} pin {pin}")
        return gates[(master, pin)] / gates[(target, pin)]

    # The ratios were read with the 1.1 masters, whose pins the wires
    # reach. A swap shrinks a gate, and a net's ratios rise by at most the
    # largest shrink among its swapped gates. A gate that has a planned
    # diode may shrink by the diode's gain more, on a net that had none.
    bound = {}
    protected = {}
    checked = near_nets = 0
    for net, pins in nets.items():
        worst = max((value for _, value in pins.values()), default=0.0)
        swapped = [(pin.rsplit("/", 1)[0], pin.rsplit("/", 1)[1]) for pin in pins
                   if pin.rsplit("/", 1)[0] in targets]
        if not swapped or worst <= 0.0:
            continue
        checked += 1
        has_diode = any(master == args.diode_cell for master, _ in pins.values())
        factor = max(shrink(targets[cell][0], targets[cell][1], pin) / (gain if (cell, pin) in diodes else 1.0)
                     for cell, pin in swapped)
        if worst * factor <= limit:
            continue
        near_nets += 1
        for cell, pin in swapped:
            allowed = limit / worst
            bound.setdefault(cell, {})
            bound[cell][pin] = min(bound[cell].get(pin, allowed), allowed)
            protected[(cell, pin)] = not has_diode

    # Cheapest in area: a larger drive within the family, a diode at each
    # gate near its ratio, or the 1.1 master
    diode_area = sizes[args.diode_cell]
    added = set()
    for path_in, path_out, entries in lists:
        kept = 0
        back = []
        resized = 0
        with_diodes = 0
        with open(path_out, "w") as stream:
            for name, line in entries:
                if name not in bound:
                    stream.write(line)
                    kept += 1
                    continue
                old, new = targets[name]
                target = old
                cost = sizes[old] - sizes[new]
                match = re.match(r"^(.*)_(\d+)$", new)
                if args.resize and match:
                    family = match.group(1)
                    drives = sorted({int(key[0].rsplit("_", 1)[1]) for key in gates
                                     if key[0].rsplit("_", 1)[0] == family and key[0].rsplit("_", 1)[1].isdigit()})
                    for size in drives:
                        candidate = f"{family}_{size}"
                        if size >= int(old.rsplit("_", 1)[1]):
                            break
                        if size <= int(match.group(2)) or candidate not in sizes:
                            continue
                        if all((candidate, pin) in gates and shrink(old, candidate, pin) <= allowed
                               for pin, allowed in bound[name].items()):
                            target = candidate
                            cost = sizes[candidate] - sizes[new]
                            break
                    pins = bound[name]
                    if (diode_area * len(pins) < cost and all(protected[(name, pin)] for pin in pins)
                            and all(shrink(old, new, pin) <= allowed * gain for pin, allowed in pins.items())):
                        target = new
                        for pin in pins:
                            added.add((name, pin))
                if target == new:
                    stream.write(line)
                    with_diodes += 1
                elif target == old:
                    back.append((name, limit / min(bound[name].values())))
                else:
                    stream.write(line.rsplit(None, 1)[0] + " " + target + "\n")
                    resized += 1
        print(f"eco2_antenna: {path_in}: {kept} kept, {with_diodes} kept with a diode, {resized} sized up "
              f"within the family, {len(back)} back to their 1.1 masters (ratio over {limit:.3f} of a requirement)")
        for name, value in sorted(back, key=lambda entry: -entry[1])[:5]:
            print(f"eco2_antenna:   {name} at {value:.3f} on 1.1")
    if not args.resize and bound:
        kept_diodes = {(cell, pin) for cell, pin in diodes if cell not in bound}
    else:
        kept_diodes = {(cell, pin) for cell, pin in diodes if cell not in bound} | added
    with open(args.diodes[1], "w") as stream:
        for cell, pin in sorted(kept_diodes):
            stream.write(f"{cell} {pin}\n")
    print(f"eco2_antenna: {len(nets)} nets read, {checked} with swapped gates, {near_nets} near a ratio, "
          f"{len(kept_diodes)} gates with a diode (gain {gain:.2f})")


if __name__ == "__main__":
    main()
