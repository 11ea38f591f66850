# ============================================================================
# check_floorplan.py    Placed design against floorplan and scan targets
# ============================================================================
"""Run under openroad -python on a placed database, from the project root.

The limits come from the flow's settings in the environment (flow/config.mk
through make). Every failed rule is listed and the exit status is 1.
"""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import utilisation  # noqa: E402

BANKS = 8
PIN_LAYERS = {"met2", "met3"}
SOUTH_PORTS = ["ring_*", "*_rst_n", "test_mode", "scan_en", "scan_in*",
               "scan_out*", "cfg_clk", "scan_clk", "rxclk"]
WEST_PORTS = ["fe_*"]
NORTH_PORTS = ["fill_*", "lclk"]
CLOCK_PORTS = {"rxclk", "lclk", "cfg_clk"}


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check_floorplan: setting {name} is not set")
    return value


class Check:
    def __init__(self):
        self.failures = []

    def rule(self, passed, text):
        print(f"check_floorplan: {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures.append(text)


def um(value, scale):
    return value / scale


def placed_point(inst, x, y):
    """Point of the master's own view on the die."""
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    box = inst.getBBox()
    left, bottom = box.xMin(), box.yMin()
    orient = inst.getOrient()
    table = {
        "R0": (x, y), "R90": (height - y, x), "R180": (width - x, height - y),
        "R270": (y, width - x), "MY": (width - x, y), "MX": (x, height - y),
        "MXR90": (y, x), "MYR90": (height - y, width - x),
    }
    if orient not in table:
        sys.exit(f"check_floorplan: unknown orientation {orient}")
    dx, dy = table[orient]
    return left + dx, bottom + dy


def pin_centre(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        sys.exit(f"check_floorplan: {inst.getName()} has no pin {name}")
    box = iterm.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def bank_of(inst):
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        sys.exit(f"check_floorplan: no bank index in {inst.getName()}")
    return int(match.group(1))


# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

def check_macros(check, block, scale):
    core = block.getCoreArea()
    srams = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == setting("SRAM_MASTER")]
    check.rule(len(srams) == BANKS, f"{len(srams)} SRAM macros found by master, {BANKS} expected")
    if len(srams) != BANKS:
        return []
    srams.sort(key=bank_of)

    lefts = [inst.getBBox().xMin() for inst in srams]
    check.rule(lefts == sorted(lefts), "banks 0 to 7 lie in order from west to east")

    bottoms = {inst.getBBox().yMin() for inst in srams}
    tops = {inst.getBBox().yMax() for inst in srams}
    strip = um(core.yMax() - max(tops), scale)
    check.rule(len(bottoms) == 1, "the macros form one row")
    target = float(setting("NORTH_STRIP_UM"))
    check.rule(abs(strip - target) <= 0.1 * target,
               f"north strip {strip:.2f} um, about {target:.0f} um")
    gcell = 15 * block.getTech().findLayer("met2").getPitchX() / scale
    above = math.fmod(um(max(tops), scale), gcell)
    check.rule(len(tops) == 1 and 0.6 <= above <= 1.5,
               f"macro top edge {above:.2f} um above a {gcell:.2f} um gcell line, 0.6 to 1.5 um")

    grid = int(round(0.005 * scale))
    for inst in srams:
        box = inst.getBBox()
        on_grid = box.xMin() % grid == 0 and box.yMin() % grid == 0
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax()
                  and box.yMin() >= core.yMin() and box.yMax() <= core.yMax())
        check.rule(on_grid and inside and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   f"bank {bank_of(inst)} fixed in the core on the manufacturing grid")

    # Write port (clk0) and read port (clk1) sides, measured on the pins
    for inst in srams:
        bank = bank_of(inst)
        box = inst.getBBox()
        faces = {}
        for pin in ("clk0", "clk1"):
            x, _ = pin_centre(inst, pin)
            faces[pin] = "east" if abs(x - box.xMax()) < abs(x - box.xMin()) else "west"
        expected = "east" if bank % 2 == 0 else "west"
        check.rule(faces["clk0"] == expected and faces["clk1"] != expected,
                   f"bank {bank} {inst.getOrient()} writes to the {faces['clk0']}, "
                   f"reads to the {faces['clk1']}")
    check.rule(len(srams) == BANKS and pin_centre(srams[0], "clk0")[0] > srams[0].getBBox().xMin()
               and pin_centre(srams[-1], "clk0")[0] < srams[-1].getBBox().xMax(),
               "end macros face their write ports inward")

    # Channels, end channels included
    minimum = float(setting("MIN_CHANNEL_UM"))
    edges = [core.xMin()]
    for inst in srams:
        edges += [inst.getBBox().xMin(), inst.getBBox().xMax()]
    edges.append(core.xMax())
    widths = [um(edges[2 * i + 1] - edges[2 * i], scale) for i in range(BANKS + 1)]
    check.rule(min(widths) >= minimum,
               "channels " + ", ".join(f"{width:.2f}" for width in widths)
               + f" um, each at least {minimum:.0f} um")
    return srams


def check_halos(check, block, scale, srams, legal):
    halo = int(round(float(setting("MACRO_HALO_UM")) * scale))
    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    for inst in srams:
        box = inst.getBBox()
        covered = any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo
                      and b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo
                      for b in hard)
        check.rule(covered, f"bank {bank_of(inst)} has a {halo / scale:.1f} um placement halo")

    # Before legalisation cells still overlap the macros, so the count is
    # only noted; after it, no cell may touch a halo.
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for sram in srams:
            keep = sram.getBBox()
            if (box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo
                    and box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo):
                intruders.append(inst.getName())
    if legal:
        check.rule(not intruders, f"no cell inside a macro halo ({len(intruders)} found"
                   + (f", first {intruders[0]})" if intruders else ")"))
    else:
        print(f"check_floorplan: note  {len(intruders)} cells over a macro halo before legalisation")

    # Channels carry routing, and only the buffers and ties of the SRAM pins
    row_bottom = min(sram.getBBox().yMin() for sram in srams)
    row_top = max(sram.getBBox().yMax() for sram in srams)
    physical = {setting("TAP_CELL"), setting("ENDCAP_CELL")}
    buffers = ("buf", "clkbuf", "inv", "clkinv", "dlygate", "clkdlybuf", "dlymetal", "conb")
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if (master.isBlock() or not inst.isPlaced() or master.getName() in physical
                or box.yMax() <= row_bottom or box.yMin() >= row_top):
            continue
        kind = master.getName().split("__")[-1].rstrip("_0123456789")
        kinds[kind] = kinds.get(kind, 0) + 1
    logic = sum(count for kind, count in kinds.items() if not kind.startswith(buffers))
    summary = ", ".join(f"{kind} {kinds[kind]}" for kind in sorted(kinds)) or "none"
    if legal:
        check.rule(logic == 0, f"only buffers, inverters and ties in the channels ({summary})")
    else:
        print(f"check_floorplan: note  {logic} logic cells beside the macro row before legalisation ({summary})")


# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

def check_supplies(check, block, scale, srams):
    """Each met4 bar of each macro carries at least one via4 of its net."""
    vias = {"VDD": [], "VSS": []}
    for name in vias:
        net = block.findNet(name)
        if net is None:
            check.rule(False, f"supply net {name} exists")
            return
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    vias[name].append(((sbox.xMin() + sbox.xMax()) // 2,
                                       (sbox.yMin() + sbox.yMax()) // 2))
    for inst in srams:
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            name = net.getName() if net else None
            check.rule(name == ("VDD" if mterm.getSigType() == "POWER" else "VSS"),
                       f"bank {bank_of(inst)} {mterm.getName()} is on {name}")
            if name not in vias:
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer().getName() != "met4":
                        continue
                    corners = [placed_point(inst, shape.xMin(), shape.yMin()),
                               placed_point(inst, shape.xMax(), shape.yMax())]
                    x0, x1 = sorted(c[0] for c in corners)
                    y0, y1 = sorted(c[1] for c in corners)
                    count = sum(1 for x, y in vias[name] if x0 <= x <= x1 and y0 <= y <= y1)
                    check.rule(count > 0, f"bank {bank_of(inst)} {mterm.getName()} bar at "
                               f"y {y0 / scale:.2f} um has {count} vias to the grid")


# ----------------------------------------------------------------------------
# Ports and layers
# ----------------------------------------------------------------------------

def check_ports(check, block, scale, srams):
    die = block.getDieArea()
    width = die.xMax() - die.xMin()
    edges = {}
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            check.rule(False, f"port {bterm.getName()} is placed")
            continue
        box = boxes[0]
        layers |= {b.getTechLayer().getName() for b in boxes}
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        if box.xMin() <= die.xMin():
            edge = "west"
        elif box.xMax() >= die.xMax():
            edge = "east"
        elif box.yMax() >= die.yMax():
            edge = "north"
        elif box.yMin() <= die.yMin():
            edge = "south"
        else:
            edge = "inside"
        edges[bterm.getName()] = (edge, x, y)

    def group(patterns):
        return [name for name in edges
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]

    for side, patterns in (("west", WEST_PORTS), ("north", NORTH_PORTS), ("south", SOUTH_PORTS)):
        names = group(patterns)
        wrong = [name for name in names if edges[name][0] != side]
        check.rule(names and not wrong, f"{len(names)} ports on the {side} edge"
                   + (f", {len(wrong)} elsewhere (first {wrong[0]})" if wrong else ""))
    grouped = set(group(WEST_PORTS + NORTH_PORTS + SOUTH_PORTS))
    others = [name for name in edges if name not in grouped]
    check.rule(not others, f"every port belongs to an edge group ({len(others)} left over)")

    core = block.getCoreArea()
    span = float(setting("FE_PIN_SPAN_UM")) * scale
    fe_top = max(edges[name][2] for name in group(WEST_PORTS))
    check.rule(fe_top <= core.yMin() + span,
               f"front-end ports end {um(fe_top - core.yMin(), scale):.1f} um above the core, "
               f"within {span / scale:.0f} um")

    if "rxclk" in edges:
        x = edges["rxclk"][1]
        check.rule(width / 3 <= x - die.xMin() <= 2 * width / 3,
                   f"rxclk at x {um(x, scale):.1f} um, in the middle third of the south edge")
    if "lclk" in edges:
        x = edges["lclk"][1]
        check.rule(abs(x - (die.xMin() + die.xMax()) / 2) <= 0.01 * width,
                   f"lclk at x {um(x, scale):.1f} um, at the middle of the north edge")

    misplaced = []
    for inst in srams:
        bank = bank_of(inst)
        box = inst.getBBox()
        for bit in range(32 * bank, 32 * bank + 32):
            name = f"fill_data[{bit}]"
            if name not in edges or not box.xMin() <= edges[name][1] <= box.xMax():
                misplaced.append(name)
    check.rule(not misplaced, "fill_data bits 32b to 32b+31 lie above bank b"
               + (f" ({len(misplaced)} do not, first {misplaced[0]})" if misplaced else ""))

    check.rule(layers <= PIN_LAYERS, f"port layers {sorted(layers)} within {sorted(PIN_LAYERS)}")


def check_layers(check, block, tech):
    top = setting("MAX_ROUTING_LAYER")
    check.rule(top == "met4", f"flow setting MAX_ROUTING_LAYER is {top}")
    level = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level) if level > 0 else None
    check.rule(layer is not None and layer.getName() == "met4",
               f"database maximum routing layer is {layer.getName() if layer else 'unset'}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def clock_ports(inst, seen=None):
    """Functional clock ports that reach this register's clock pin."""
    seen = set() if seen is None else seen
    found = set()
    clock = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    net = clock.getNet() if clock else None
    stack = [net] if net else []
    while stack:
        net = stack.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            found.add(bterm.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            name = driver.getMaster().getName()
            if re.search(r"__(sdl|dl)clkp_", name):
                pins = ["CLK"]
            elif re.search(r"__mux2i?_", name):
                pins = ["A0", "A1"]
            elif re.search(r"__(buf|clkbuf|inv|clkinv|clkinvlp)_", name):
                pins = ["A"]
            else:
                pins = []
            for pin in pins:
                source = driver.findITerm(pin)
                if source is not None and source.getNet() is not None:
                    stack.append(source.getNet())
    return found & CLOCK_PORTS


def reach(net, pin="SCD"):
    """Inputs named pin and ports that a net reaches through repair buffers."""
    loads, ports = [], set()
    stack = [net] if net is not None else []
    while stack:
        net = stack.pop()
        ports |= {bterm.getName() for bterm in net.getBTerms()}
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            name = iterm.getMTerm().getName()
            master = iterm.getInst().getMaster().getName()
            if name == pin:
                loads.append(iterm)
            elif re.search(r"__(buf|clkbuf)_", master) and name == "A":
                output = iterm.getInst().findITerm("X")
                if output is not None and output.getNet() is not None:
                    stack.append(output.getNet())
    return loads, ports


def check_chains(check, block, chain_path, spares=frozenset()):
    try:
        lines = [line.split() for line in open(chain_path)
                 if line.strip() and not line.startswith("#")]
    except OSError as error:
        check.rule(False, f"chain list readable ({error})")
        return
    chains = {}
    for fields in lines:
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            check.rule(False, f"chain list line parsed: {' '.join(fields)}")
            return
        chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])

    count = int(setting("SCAN_CHAINS"))
    limit = int(setting("MAX_CHAIN_FLOPS"))
    check.rule(sorted(chains) == list(range(count)), f"{len(chains)} chains listed, {count} expected")

    patterns = setting("SYNC_FIRST_STAGES").split()
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")}
    visited = set()
    domain_flops = {}
    for index in sorted(chains):
        domain, length, first, last = chains[index]
        scan_in = block.findBTerm(f"scan_in[{index}]")
        scan_out = block.findBTerm(f"scan_out[{index}]")
        if scan_in is None or scan_out is None or scan_in.getNet() is None:
            check.rule(False, f"chain {index} has its scan ports")
            continue
        walked = []
        problems = []
        loads, ports = reach(scan_in.getNet())
        while loads:
            if len(loads) > 1:
                problems.append(f"{len(loads)} scan inputs on one net after "
                                + (walked[-1].getName() if walked else scan_in.getName()))
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                problems.append(f"{inst.getName()} is on two chains")
                break
            visited.add(inst.getName())
            walked.append(inst)
            loads, ports = reach(inst.findITerm("Q").getNet())
        ends_at_port = scan_out.getName() in ports
        domains = set()
        for inst in walked:
            domains |= clock_ports(inst)
        for position, inst in enumerate(walked):
            name = inst.getName()
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                following = walked[position + 1] if position + 1 < len(walked) else None
                fed = {iterm.getInst().getName() for iterm in reach(inst.findITerm("Q").getNet(), "D")[0]}
                feeds = following is not None and following.getName() in fed
                if not feeds:
                    problems.append(f"first stage {name} is not followed by its second stage")
        domain_flops[domain] = domain_flops.get(domain, 0) + len(walked)
        check.rule(not problems and ends_at_port and len(walked) == length
                   and walked and walked[0].getName() == first and walked[-1].getName() == last
                   and domains == {domain} and length <= limit,
                   f"chain {index:2d} {domain:7s} {len(walked):4d} flops, one domain "
                   f"{sorted(domains)}, scan_in[{index}] to scan_out[{index}]"
                   + (f" ({problems[0]})" if problems else ""))
    missing = scan_flops - visited - spares
    check.rule(not missing, f"every scan flop is on a chain ({len(missing)} are not)")
    for domain, flops in sorted(domain_flops.items()):
        print(f"check_floorplan: note  {domain} {flops} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist-stat", required=True)
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is not legalised yet")
    parser.add_argument("--spares", help="spare-cell list, whose flops stay off the chains")
    args = parser.parse_args()

    db = odb.read_db(odb.dbDatabase.create(), args.odb)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {args.odb}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    scale = float(block.getDefUnits())
    check = Check()

    value, failures = utilisation.check(args.netlist_stat, args.odb,
                                        float(setting("UTILISATION_PCT")),
                                        float(setting("ASPECT_RATIO")),
                                        float(setting("MIN_CHANNEL_UM")))
    check.rule(not failures, f"utilisation {value:.2f}% as the floorplan rule sets it"
               + (f" ({failures[0]})" if failures else ""))

    srams = check_macros(check, block, scale)
    check_halos(check, block, scale, srams, not args.global_placement)
    check_supplies(check, block, scale, srams)
    check_ports(check, block, scale, srams)
    check_layers(check, block, tech)
    spares = frozenset()
    if args.spares:
        try:
            with open(args.spares) as handle:
                spares = frozenset(row["instance"] for row in csv.DictReader(handle))
        except (OSError, KeyError) as error:
            sys.exit(f"check_floorplan: cannot read {args.spares}: {error}")
        if not spares:
            sys.exit(f"check_floorplan: {args.spares} lists no spare")
        print(f"check_floorplan: note  {len(spares)} spare cells off the chains ({args.spares})")
    check_chains(check, block, args.chains, spares)

    if check.failures:
        print(f"check_floorplan: {len(check.failures)} rules failed")
        sys.exit(1)
    print("check_floorplan: all rules pass")


if __name__ == "__main__":
    main()
