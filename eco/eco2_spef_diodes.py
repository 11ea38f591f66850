#!/usr/bin/env python3
# ============================================================================
# eco2_spef_diodes.py    Planned diodes added to extracted parasitics
# ============================================================================

import argparse
import re
import sys


def read_diodes(path):
    diodes = []
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"eco2_spef_diodes: {path}:{number}: unreadable line")
        diodes.append((fields[0], fields[1]))
    return diodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--diodes", required=True, help="'cell pin' a line, in the order of the diode names")
    parser.add_argument("--diode-cell", required=True)
    parser.add_argument("--prefix", default="eco2_antenna_")
    parser.add_argument("--ohms", type=float, default=1.0)
    args = parser.parse_args()

    diodes = read_diodes(args.diodes)
    names = {}
    for index, (cell, pin) in enumerate(diodes):
        names.setdefault((cell, pin), []).append(f"{args.prefix}{index}")

    # The gate's node in each net, through the name map
    lines = open(args.spef).read().split("\n")
    indices = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if not line.strip():
                continue
            if line.startswith("*D_NET") or line.startswith("*PORTS") or not line.startswith("*"):
                break
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0][1:].isdigit():
                indices[fields[1].replace("\\", "")] = fields[0]
    if not indices:
        sys.exit(f"eco2_spef_diodes: {args.spef}: no name map")
    nodes = {}
    for cell, pin in names:
        if cell not in indices:
            sys.exit(f"eco2_spef_diodes: cell {cell} not in the name map of {args.spef}")
        nodes[f"{indices[cell]}:{pin}"] = (cell, pin)

    # Each diode hangs on its gate's node through a short resistor
    out = []
    placed = set()
    section = None
    block = None
    for line in lines:
        if line.startswith("*D_NET"):
            block = {"conn": [], "res": 0, "has_res": False}
            section = None
        elif block is not None and line.startswith("*CONN"):
            section = "conn"
        elif block is not None and line.startswith("*CAP"):
            for node in block["conn"]:
                for name in names[nodes[node]]:
                    out.append(f"*I {name}:DIODE I *D {args.diode_cell}")
            section = "cap"
        elif block is not None and line.startswith("*RES"):
            section = "res"
            block["has_res"] = True
        elif block is not None and line.startswith("*END"):
            count = block["res"]
            if block["conn"] and not block["has_res"]:
                out.append("*RES")
            for node in block["conn"]:
                for name in names[nodes[node]]:
                    count += 1
                    out.append(f"{count} {name}:DIODE {node} {args.ohms}")
                placed.add(nodes[node])
            block = None
            section = None
        elif block is not None and section == "conn":
            match = re.match(r"^\*I\s+(\S+)\s+I\b", line)
            if match and match.group(1) in nodes:
                block["conn"].append(match.group(1))
        elif block is not None and section == "res" and line.strip():
            block["res"] = int(line.split()[0])
        out.append(line)

    missing = set(names) - placed
    if missing:
        cell, pin = sorted(missing)[0]
        sys.exit(f"eco2_spef_diodes: {len(missing)} gates not found in any net, {cell}/{pin} first")
    with open(args.out, "w") as stream:
        stream.write("\n".join(out))
    print(f"eco2_spef_diodes: {len(diodes)} diodes on {len(placed)} gates written to {args.out}")


if __name__ == "__main__":
    main()
