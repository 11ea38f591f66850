# ============================================================================
# scan_spares.py    Spare flops taken out of a scan netlist
# ============================================================================

import argparse
import csv
import re
import sys

INSTANCE = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
OUTPUT   = re.compile(r"\.(Q|Q_N)\s*\(")


def fail(message):
    print(f"scan_spares: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Spare flops taken out of a scan netlist")
    parser.add_argument("--netlist", required=True, help="netlist of sim/scan_netlist.tcl")
    parser.add_argument("--spares", required=True, help="spare list with the flops' clock nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.spares, newline="") as handle:
            flops = {row["instance"]: row["master"] for row in csv.DictReader(handle) if row.get("clock_net")}
        with open(args.netlist) as handle:
            text = handle.read()
    except (OSError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
    if not flops:
        fail(f"{args.spares} lists no spare flop")

    # The spare flops drive nothing, so the shift cannot depend on them
    kept = []
    removed = {}
    position = 0
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if name not in flops:
            continue
        end = text.find(");", match.end())
        if end < 0:
            fail(f"instance {name} has no end")
        body = text[match.start():end + 2]
        if master != flops[name]:
            fail(f"{name} is a {master}, listed as {flops[name]}")
        if OUTPUT.search(body):
            fail(f"spare flop {name} drives a net")
        if name in removed:
            fail(f"{name} appears twice")
        kept.append(text[position:match.start()])
        position = end + 2
        removed[name] = master
    kept.append(text[position:])

    missing = sorted(set(flops) - set(removed))
    if missing:
        fail(f"{len(missing)} listed spare flops are not in {args.netlist}, first {missing[0]}")
    with open(args.out, "w") as handle:
        handle.write("".join(kept))
    print(f"scan_spares: {len(removed)} spare flops taken out of {args.netlist}, wrote {args.out}")


if __name__ == "__main__":
    main()
