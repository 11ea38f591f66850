#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py    Scan chain flush of a placed iprx database
# ============================================================================

import argparse
import collections
import csv
import os
import re
import shutil
import subprocess
import sys
import time

ROOT       = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIM_DIR    = os.path.join(ROOT, "sim")
SCAN_ROOT  = os.path.join("build", "scan")
DESIGN     = "iprx"
SRAM       = "sky130_sram_1kbyte_1rw1r_32x256_8"
MEMORY     = "reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];"
SCAN_PS    = 40000
MARGIN     = 16
TIME_LIMIT = 300.0

CHAIN_LINE  = re.compile(r"^(\d+)\s+(\w+)\s+(\d+)\s+(\S+)\s+(\S+)$")
ORDER_LINE  = re.compile(r"^(\d+)\s+(\S+)$")
SCAN_PORT   = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.MULTILINE)
MACRO_INST  = re.compile(r"^\s*" + SRAM + r"\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
SCAN_INST   = re.compile(r"^\s*sky130_fd_sc_hd__sdf\w+\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
PLAIN_NAME  = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
OUT_LINE    = re.compile(r"^OUT (\d+) ([01xzXZ]+)$")
RISE_LINE   = re.compile(r"^RISE (\d+) (-?\d+)$")
DONE_LINE   = re.compile(r"^DONE (\d+)$")
FINISH_LINE = re.compile(r"^\S+: \$finish called at \d+ \(\w+\)$")

# The macro model warns on a same-address write and read even when quiet.
# Shift mode drives the macros with whatever the chains hold, so the
# warning is expected and harmless here.
MACRO_NOTE  = re.compile(r"^\d+ WARNING: Writing and reading addr0=\S+ and addr1=\S+ simultaneously!$")


class Failure(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================

def kit_path(*parts):
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", *parts)
    if not os.path.isfile(path):
        raise Failure(f"kit model {path} is missing")
    return path


def output_dir(relative):
    path = os.path.normpath(os.path.join(ROOT, relative))
    scan = os.path.join(ROOT, SCAN_ROOT)
    if os.path.commonpath([path, scan]) != scan:
        raise Failure(f"output folder {relative} is not under {SCAN_ROOT}")
    os.makedirs(path, exist_ok=True)

    # Results of an earlier run must not outlive a failed one
    for name in ("scan_shift_results.csv", "vectors.txt", "scan_shift_hooks.v", "scan_shift_tb.vvp",
                 "shift.log"):
        if os.path.exists(os.path.join(path, name)):
            os.remove(os.path.join(path, name))
    return path


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"chain list {path} is missing")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = CHAIN_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse '{line}'")
            index = int(match.group(1))
            if index in chains:
                raise Failure(f"{path}:{number}: chain {index} listed twice")
            chains[index] = {"domain": match.group(2), "length": int(match.group(3)),
                             "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise Failure(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path} does not number its chains 0 to {len(chains) - 1}")
    for index, chain in chains.items():
        if chain["length"] < 1:
            raise Failure(f"chain {index} is listed with {chain['length']} flops")
    return chains


# The order file comes with the chain list and names the flops from scan_in
# to scan_out. Its ends must agree with the list, but its counts are left
# for the simulation to judge against the listed lengths.
def read_order(path, chains):
    if not os.path.isfile(path):
        raise Failure(f"chain order {path} is missing")
    flops = {index: [] for index in chains}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = ORDER_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse '{line}'")
            if int(match.group(1)) not in flops:
                raise Failure(f"{path}:{number}: chain {match.group(1)} is not in the chain list")
            flops[int(match.group(1))].append(match.group(2))
    for index, chain in chains.items():
        order = flops[index]
        if not order or order[0] != chain["first"] or order[-1] != chain["last"]:
            raise Failure(f"chain {index} ends differ between {path} and the chain list")
    return flops


# ============================================================================
# Netlist
# ============================================================================

def run(command, log_path, deadline, env=None):
    remaining = deadline - time.monotonic()
    if remaining <= 0:
        raise Failure("time limit reached before " + os.path.basename(command[0]))
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=remaining, env=env)
    except subprocess.TimeoutExpired:
        raise Failure(f"{os.path.basename(command[0])} ran out of time after {remaining:.0f} s")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        raise Failure(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log_path}")
    return result.stdout


def write_netlist(odb, out, deadline):
    if not os.path.isfile(odb):
        raise Failure(f"database {odb} is missing")
    stem = os.path.splitext(os.path.basename(odb))[0]
    netlist = os.path.join(out, stem + ".v")
    if os.path.exists(netlist):
        os.remove(netlist)
    env = dict(os.environ, SCAN_ODB=os.path.abspath(odb), SCAN_NETLIST=netlist)
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
         os.path.join(SIM_DIR, "scan_netlist.tcl")],
        os.path.join(out, stem + "_netlist.log"), deadline, env)
    if not os.path.isfile(netlist):
        raise Failure(f"openroad wrote no netlist from {odb}")
    return netlist


def verilog_name(name):
    bare = name.replace("\\", "")
    return bare if PLAIN_NAME.match(bare) else "\\" + bare


def inspect_netlist(path, chains, flops):
    if not os.path.isfile(path):
        raise Failure(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^module " + DESIGN + r"\b", text, re.MULTILINE):
        raise Failure(f"{path} holds no module {DESIGN}")
    match = SCAN_PORT.search(text)
    if not match:
        raise Failure(f"{path} declares no scan_in bus")
    ports = int(match.group(1)) + 1
    if ports != len(chains):
        raise Failure(f"netlist has {ports} scan ports and the chain list {len(chains)} chains")
    macros = MACRO_INST.findall(text)
    if not macros:
        raise Failure(f"{path} holds no {SRAM}")

    # Every scan flop on exactly one chain
    scan_flops = set(SCAN_INST.findall(text))
    listed = [verilog_name(name) for index in sorted(flops) for name in flops[index]]
    twice = sorted(name for name, times in collections.Counter(listed).items() if times > 1)
    if twice:
        raise Failure(f"{len(twice)} flops are listed twice in the chain order, first {twice[0]}")
    unknown = [name for name in listed if name not in scan_flops]
    if unknown:
        raise Failure(f"{len(unknown)} ordered flops are no scan flops of the netlist, first {unknown[0]}")
    unchained = sorted(scan_flops - set(listed))
    if unchained:
        raise Failure(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    return macros, listed


# Icarus cannot bind the macro model's memory where $display names it ahead
# of its declaration, so a copy with the declaration moved up is built for
# each run. Nothing else in the model changes.
def sram_model(out):
    with open(kit_path("sky130_sram_macros", "verilog", SRAM + ".v")) as handle:
        text = handle.read()
    anchor = "  reg  csb0_reg;"
    if text.count(MEMORY) != 1 or text.count(anchor) != 1 or text.index(anchor) > text.index(MEMORY):
        raise Failure(f"{SRAM} model does not have the expected layout")
    text = text.replace(MEMORY, "").replace(anchor, "  " + MEMORY + "\n" + anchor)
    path = os.path.join(out, SRAM + ".v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# The macros see random addresses during a shift, and the model reports
# every access unless VERBOSE is cleared on each instance. Each chained
# flop gets a probe that keeps the cycle of its last rising Q edge.
def write_hooks(out, macros, listed):
    path = os.path.join(out, "scan_shift_hooks.v")
    top = "scan_shift_tb.u_dut."
    with open(path, "w") as handle:
        handle.write("module scan_shift_hooks;\n\n")
        for name in macros:
            handle.write(f"  defparam {top}{name} .VERBOSE = 0;\n")
        handle.write(f"\n  int rise [0:{len(listed) - 1}];\n\n")
        handle.write("  initial foreach (rise[flop]) rise[flop] = -1;\n\n")
        for flop, name in enumerate(listed):
            handle.write(f"  always @(posedge {top}{name} .Q) "
                         f"if (scan_shift_tb.recording) rise[{flop}] = scan_shift_tb.cycle;\n")
        handle.write("\n  final foreach (rise[flop]) $display(\"RISE %0d %0d\", flop, rise[flop]);\n\n")
        handle.write("endmodule\n")
    return path


# ============================================================================
# Patterns
# ============================================================================

# Every chain gets its own stream. The alternating 0011 pattern starts at a
# phase set by the chain index, and the walking one and walking zero come
# index + 1 cycles into their segments, so a link from one chain into
# another shows up as wrong bits and not only as a wrong latency. The one
# is the last rising edge that each flop sees before the zero segment, and
# its cycle gives the flop's position.
def streams(chains):
    longest = max(chain["length"] for chain in chains.values())
    span    = longest + MARGIN + len(chains) + 1
    filled  = longest + MARGIN
    stream  = {}
    marks   = {}
    for index in chains:
        alternating  = [((cycle + index) >> 1) & 1 for cycle in range(filled)]
        walking_one  = [1 if cycle == index + 1 else 0 for cycle in range(span)]
        walking_zero = [0 if cycle == index + 1 else 1 for cycle in range(span)]
        stream[index] = alternating + walking_one + walking_zero
        marks[index]  = {"one": filled + index + 1, "zero": filled + span + index + 1}
    return stream, marks, filled + span


def write_vectors(path, stream):
    count  = len(stream)
    cycles = len(stream[0])
    with open(path, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(stream[index][cycle]) for index in reversed(range(count))) + "\n")
    return cycles


# ============================================================================
# Simulation
# ============================================================================

def parse(text, count, cycles, flops):
    samples = {}
    rises = {}
    done = None
    notes = 0
    for line in text.splitlines():
        line = line.strip()
        if not line or FINISH_LINE.match(line):
            continue
        if MACRO_NOTE.match(line):
            notes += 1
            continue
        match = OUT_LINE.match(line)
        if match:
            cycle, bits = int(match.group(1)), match.group(2).lower()
            if len(bits) != count or cycle in samples:
                raise Failure(f"bad sample line: {line}")
            samples[cycle] = bits
            continue
        match = RISE_LINE.match(line)
        if match:
            rises[int(match.group(1))] = int(match.group(2))
            continue
        match = DONE_LINE.match(line)
        if match:
            done = int(match.group(1))
            continue
        raise Failure(f"unexpected simulator output: {line}")

    if done != cycles:
        raise Failure(f"simulation ended after {done} of {cycles} shift cycles")
    if sorted(samples) != list(range(cycles + 1)):
        raise Failure(f"{len(samples)} scan_out samples for {cycles + 1} expected")
    if sorted(rises) != list(range(flops)):
        raise Failure(f"{len(rises)} flop probes reported for {flops} chained flops")
    observed = {index: [samples[cycle][count - 1 - index] for cycle in range(cycles + 1)]
                for index in range(count)}
    return observed, [rises[flop] for flop in range(flops)], notes


def matches(sent, seen, latency):
    return all(seen[cycle] == str(sent[cycle - latency]) for cycle in range(latency, len(seen)))


def judge(index, chain, order, sent, seen, rises, marks):
    length = chain["length"]
    wrong = [cycle for cycle in range(length, len(seen)) if seen[cycle] != str(sent[cycle - length])]

    # The latency is the shortest delay that explains every sample up to
    # the exit of the walking zero.
    latency = None
    for delay in range(0, len(seen) - marks["zero"]):
        if matches(sent, seen, delay):
            latency = delay
            break

    # The walking one enters flop p at the rising edge of cycle one + p
    misplaced = [position for position, rise in enumerate(rises) if rise != marks["one"] + position]

    final = seen[-1]
    good = not wrong and latency == length and len(order) == length and not misplaced and final in "01"
    result = {"chain": index, "domain": chain["domain"], "length": length,
              "latency": "none" if latency is None else latency, "ordered": len(order),
              "misplaced": len(misplaced), "checked": max(0, len(seen) - length), "wrong": len(wrong),
              "final": final, "verdict": "pass" if good else "fail", "notes": []}
    if wrong:
        cycle = wrong[0]
        result["notes"].append(f"first wrong bit at cycle {cycle}: sent {sent[cycle - length]}, "
                               f"seen {seen[cycle]}")
    if misplaced:
        position = misplaced[0]
        found = rises[position] - marks["one"]
        where = "never" if rises[position] < 0 else f"at position {found}"
        result["notes"].append(f"first misplaced flop {order[position]}: ordered at position "
                               f"{position}, walking one seen {where}")
    return result


# ============================================================================
# Report
# ============================================================================

def write_table(path, results):
    fields = ["chain", "domain", "length", "latency", "ordered", "misplaced", "checked", "wrong", "final",
              "verdict"]
    with open(path, "w", newline="") as handle:
        table = csv.DictWriter(handle, fieldnames=fields, lineterminator="\n", extrasaction="ignore")
        table.writeheader()
        table.writerows(results)


def summary(results):
    print(f"{'chain':>5}  {'domain':<8} {'length':>6} {'latency':>7} {'ordered':>7} {'misplaced':>9} "
          f"{'checked':>7} {'wrong':>5}  {'scan_out':<8}  verdict")
    for result in results:
        print(f"{result['chain']:>5}  {result['domain']:<8} {result['length']:>6} {result['latency']:>7} "
              f"{result['ordered']:>7} {result['misplaced']:>9} {result['checked']:>7} {result['wrong']:>5}  "
              f"{result['final']:<8}  {result['verdict']}")
        for note in result["notes"]:
            print(f"       {note}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain flush of a placed iprx database")
    parser.add_argument("--odb", default=os.path.join("build", "iprx", "7_final.odb"),
                        help="database to write the netlist from")
    parser.add_argument("--netlist", metavar="FILE",
                        help="simulate FILE instead of writing the netlist from the database")
    parser.add_argument("--chains", default=os.path.join("build", "iprx", "scan_chains.txt"),
                        help="chain list written by the stitcher")
    parser.add_argument("--order", metavar="FILE",
                        help="chain order, by default beside the chain list")
    parser.add_argument("--out", default=SCAN_ROOT, help="output folder under build/scan")
    parser.add_argument("--time-limit", type=float, default=TIME_LIMIT, metavar="SECONDS")
    args = parser.parse_args()

    start = time.monotonic()
    deadline = start + args.time_limit
    passed = failed = 0
    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise Failure(f"{tool} is not on PATH")
        out = output_dir(args.out)

        # Chains and netlist
        chains = read_chains(os.path.join(ROOT, args.chains))
        order = args.order or os.path.splitext(args.chains)[0] + ".order"
        flops = read_order(os.path.join(ROOT, order), chains)
        if args.netlist:
            netlist = os.path.join(ROOT, args.netlist)
        else:
            netlist = write_netlist(os.path.join(ROOT, args.odb), out, deadline)
        macros, listed = inspect_netlist(netlist, chains, flops)
        print(f"netlist {os.path.relpath(netlist, ROOT)}, {len(chains)} chains, {len(listed)} flops")

        # Build
        count = len(chains)
        stream, marks, record_end = streams(chains)
        vectors = os.path.join(out, "vectors.txt")
        cycles = write_vectors(vectors, stream)
        cells = kit_path("sky130_fd_sc_hd", "verilog", "sky130_fd_sc_hd.v")
        primitives = kit_path("sky130_fd_sc_hd", "verilog", "primitives.v")
        image = os.path.join(out, "scan_shift_tb.vvp")
        # The kit's models put UNIT_DELAY on their flops and latches only. With
        # it empty, a flop whose clock passed more tree buffers than its
        # neighbour's took the neighbour's new value in the same time step
        # (two chains of the routed netlist lost bits). One unit of
        # clock-to-output keeps every flop ahead of the tree's zero-delay
        # buffers.
        run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1",
             "-s", "scan_shift_tb", "-s", "scan_shift_hooks", f"-Pscan_shift_tb.SCAN_CHAINS={count}",
             "-o", image, os.path.join(SIM_DIR, "scan_shift_tb.sv"), write_hooks(out, macros, listed),
             netlist, sram_model(out), primitives, cells],
            os.path.join(out, "compile.log"), deadline)

        # Shift
        text = run(["vvp", "-n", image, f"+vectors={vectors}", f"+scan_ps={SCAN_PS}",
                    f"+record_end={record_end}"],
                   os.path.join(out, "shift.log"), deadline)
        observed, rises, notes = parse(text, count, cycles, len(listed))

        # Judge
        results = []
        first = 0
        for index in range(count):
            ordered = flops[index]
            results.append(judge(index, chains[index], ordered, stream[index], observed[index],
                                 rises[first:first + len(ordered)], marks[index]))
            first += len(ordered)
        write_table(os.path.join(out, "scan_shift_results.csv"), results)
        print(f"{cycles} shift cycles at {SCAN_PS / 1000:g} ns, {notes} macro address warnings")
        summary(results)
        passed = sum(result["verdict"] == "pass" for result in results)
        failed = len(results) - passed
    except Failure as error:
        print(f"scan_shift_sim: {error}")
        failed += 1

    print(f"run time {time.monotonic() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
