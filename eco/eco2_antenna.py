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


# Input gate area of every pin of every master
def read_gate_areas(paths):
    areas = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["PIN"] and macro:
                pin = fields[1]
            elif fields[:1] == ["ANTENNAGATEAREA"] and macro and pin:
                areas[(macro, pin)] = max(areas.get((macro, pin), 0.0), float(fields[1]))
    if not areas:
        sys.exit("eco2_antenna: no gate areas in the LEFs")
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="check_antennas -verbose report")
    parser.add_argument("--swaps", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--chains", nargs=2, required=True, metavar=("IN", "OUT"))
    parser.add_argument("--margin-pct", type=float, required=True)
    parser.add_argument("--lef", nargs="+", help="with it, a cell near its ratio takes the smallest drive "
                        "whose gate area brings it under the margin, taken as inversely proportional; "
                        "without it, the cell goes back to its 1.1 master")
    args = parser.parse_args()

    # Worst ratio against its requirement for every gate pin
    worst = {}
    pin = None
    ratio = None
    nets = 0
    with open(args.report) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("Net:"):
                nets += 1
                pin = None
            elif text.startswith("Pin:"):
                pin = text.split()[1].replace("\\", "")
            elif text.startswith("Partial area ratio:") or text.startswith("Cumulative area ratio:"):
                ratio = float(text.split(":")[1])
            elif text.startswith("Required ratio:"):
                match = re.match(r"Required ratio:\s+([\d.]+)", text)
                if not match or pin is None or ratio is None:
                    sys.exit(f"eco2_antenna: {args.report}: unreadable line '{text}'")
                required = float(match.group(1))
                if required > 0:
                    worst[pin] = max(worst.get(pin, 0.0), ratio / required)
                ratio = None
    if not nets or not worst:
        sys.exit(f"eco2_antenna: {args.report}: no net or ratio read")
    near = {pin.rsplit("/", 1)[0] for pin, value in worst.items() if value > 0}

    # A cell is sized up, or goes back, when any of its gates is within the
    # margin of a requirement
    limit = 1.0 / (1.0 + args.margin_pct / 100.0)
    gates = read_gate_areas(args.lef) if args.lef else None
    for path_in, path_out in (args.swaps, args.chains):
        kept = 0
        back = []
        resized = 0
        with open(path_out, "w") as stream:
            for name, line in read_swaps(path_in):
                pins = {pin.rsplit("/", 1)[1]: value for pin, value in worst.items()
                        if pin.rsplit("/", 1)[0] == name} if name in near else {}
                if not pins or max(pins.values()) <= limit:
                    stream.write(line)
                    kept += 1
                    continue
                old, new = line.split()[-2:]
                target = old
                if gates is not None:
                    match = re.match(r"^(.*)_(\d+)$", new)
                    family = match.group(1) if match else None
                    sizes = sorted(int(key[0].rsplit("_", 1)[1]) for key in gates
                                   if family and key[0].rsplit("_", 1)[0] == family and key[1] in pins
                                   and key[0].rsplit("_", 1)[1].isdigit())
                    for size in sizes:
                        candidate = f"{family}_{size}"
                        if size >= int(old.rsplit("_", 1)[1]):
                            break
                        if all((candidate, pin) in gates and (new, pin) in gates and
                               value * gates[(new, pin)] / gates[(candidate, pin)] <= limit
                               for pin, value in pins.items()):
                            target = candidate
                            break
                if target == old:
                    back.append((name, max(pins.values())))
                else:
                    stream.write(line.rsplit(None, 1)[0] + " " + target + "\n")
                    resized += 1
        print(f"eco2_antenna: {path_in}: {kept} kept, {resized} sized up within the family, "
              f"{len(back)} back to their 1.1 masters (ratio over {limit:.3f} of a requirement)")
        for name, value in sorted(back, key=lambda entry: -entry[1])[:5]:
            print(f"eco2_antenna:   {name} at {value:.3f}")
    print(f"eco2_antenna: {nets} nets, {len(worst)} gate pins read")


if __name__ == "__main__":
    main()
