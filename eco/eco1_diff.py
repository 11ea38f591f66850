#!/usr/bin/env python3
# ============================================================================
# eco1_diff.py    Cone comparison and edit list of ECO 1
# ============================================================================

import argparse
import fnmatch
import json
import math
import os
import random
import re
import sys

WIDTH  = 16384
MASK   = (1 << WIDTH) - 1
BLOCK  = 64
BLOCKS = WIDTH // BLOCK

HOLD_MUX = "sky130_fd_sc_hd__mux2_1"

# Bits of a block are the AND (negative) or OR (positive) of this many
# random words, so that long AND terms such as a counter at all ones are
# reached in a good share of the patterns
BIAS_SCHEDULE = [1] * 16 + [2] * 8 + [4] * 8 + [7] * 8 + [10] * 8 + [-2] * 8 + [-4] * 8


class Failure(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

def liberty_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name  = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                next_open  = text.find("{", index)
                next_close = text.find("}", index)
                if next_close < 0:
                    raise Failure(f"{path}: cell {name} is not closed")
                if 0 <= next_open < next_close:
                    depth += 1
                    index = next_open + 1
                else:
                    depth -= 1
                    index = next_close + 1
            cells[name] = parse_cell(text[start:index - 1])
    return cells


def parse_cell(body):
    cell = {"pins": {}, "ff": None, "latch": None, "icg": "clock_gating_integrated_cell" in body}
    ff = re.search(r'\bff\s*\(\s*"(\w+)"\s*,\s*"(\w+)"\s*\)\s*\{([^}]*)\}', body)
    if ff:
        cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2),
                      **dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff.group(3)))}
    latch = re.search(r'\blatch\s*\(\s*"(\w+)"\s*,\s*"(\w+)"\s*\)\s*\{([^}]*)\}', body)
    if latch:
        cell["latch"] = {"state": latch.group(1), "inverse": latch.group(2)}
    for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
        # Only the pin's own attributes, ahead of its timing groups
        head      = body[match.end():match.end() + 4000]
        stop      = re.search(r'\b(timing|internal_power|pin)\s*\(', head)
        head      = head[:stop.start()] if stop else head
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', head)
        function  = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
        clock     = re.search(r'\bclock\s*:\s*"?true"?', head)
        cell["pins"][match.group(1)] = {
            "direction": direction.group(1) if direction else None,
            "function": function.group(1) if function else None,
            "clock": bool(clock),
        }
    return cell


# Liberty expression to a Python expression over signatures in v[...]
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&|*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = alternation()
            if take() != ")":
                raise Failure(f"unbalanced function {text}")
            result = f"({inner})"
        elif token == "!":
            result = f"(~{primary()} & M)"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            pins.add(token)
            result = f"v[{token!r}]"
        else:
            raise Failure(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            result = f"(~{result} & M)"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join(f"({term})" for term in terms)

    def alternation():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(f"({term})" for term in terms)

    expression = alternation()
    if position != len(tokens):
        raise Failure(f"trailing tokens in function {text}")
    return expression


# ============================================================================
# Netlists
# ============================================================================

class Netlist:
    def __init__(self, path, library, label):
        with open(path) as handle:
            data = json.load(handle)
        modules = data["modules"]
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") and not module.get("attributes", {}).get("blackbox")]
        if len(tops) != 1:
            tops = [name for name, module in modules.items() if module.get("cells")]
        if len(tops) != 1:
            raise Failure(f"{path}: expected one top module, found {tops}")
        module = modules[tops[0]]
        self.label   = label
        self.ports   = {}
        self.names   = {}
        self.cells   = {}
        self.driver  = {}
        self.loads   = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                bit_name = name if len(port["bits"]) == 1 else f"{name}[{port_index(port, index)}]"
                self.ports[bit_name] = (port["direction"], bit)
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", bit_name)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                bit_name = name if len(net["bits"]) == 1 else f"{name}[{port_index(net, index)}]"
                hidden = net.get("hide_name", 0)
                if bit not in self.names or (self.names[bit][1] and not hidden):
                    self.names[bit] = (bit_name, hidden)
        for name, cell in module["cells"].items():
            master = cell["type"]
            # Taps, fill and decap cells have no signal pins
            if not cell["connections"]:
                continue
            if master not in library:
                raise Failure(f"{label}: cell {name} is of {master}, which no Liberty file describes")
            pins = {}
            for pin, bits in cell["connections"].items():
                if pin not in library[master]["pins"]:
                    raise Failure(f"{label}: {master} has no pin {pin}")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                    continue
                # Bus pins of macros, least significant bit first
                for index, bit in enumerate(bits):
                    library[master]["pins"].setdefault(f"{pin}[{index}]", library[master]["pins"][pin])
                    pins[f"{pin}[{index}]"] = bit
            self.cells[name] = {"master": master, "pins": pins}
            for pin, bit in pins.items():
                direction = library[master]["pins"][pin]["direction"]
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    if bit in self.driver:
                        raise Failure(f"{label}: net {self.net_name(bit)} has several drivers")
                    self.driver[bit] = ("cell", name, pin)
                elif direction == "input":
                    self.loads.setdefault(bit, []).append((name, pin))

    def net_name(self, bit):
        if bit in self.names:
            return self.names[bit][0]
        return f"<bit {bit}>"


def port_index(net, index):
    offset = net.get("offset", 0)
    if net.get("upto", 0):
        return offset + index
    return offset + index


# ============================================================================
# Simulation
# ============================================================================

def random_word(generator, bias):
    if bias == 1:
        return generator.getrandbits(BLOCK)
    count = abs(bias)
    word  = generator.getrandbits(BLOCK)
    for _ in range(count - 1):
        if bias > 0:
            word |= generator.getrandbits(BLOCK)
        else:
            word &= generator.getrandbits(BLOCK)
    return word


def source_value(seed, key):
    generator = random.Random(f"{seed}:{key}")
    value = 0
    for block in range(BLOCKS):
        value |= random_word(generator, BIAS_SCHEDULE[block % len(BIAS_SCHEDULE)]) << (block * BLOCK)
    return value


class Simulator:
    def __init__(self, library):
        self.library = library
        self.compiled = {}

    def function(self, master, pin, text):
        key = (master, pin, text)
        if key not in self.compiled:
            used = set()
            expression = compile_function(text, used)
            self.compiled[key] = (eval(f"lambda v, M: {expression}"), used)
        return self.compiled[key]

    # Signatures of every bit. Sequential cells, macros and outputs without a
    # function are sources, named by instance, so that both netlists share them.
    def run(self, netlist, seed, held):
        values = {}
        for name, (direction, bit) in netlist.ports.items():
            if direction == "input" and isinstance(bit, int):
                base = name.split("[")[0]
                values[bit] = held[base] if base in held else source_value(seed, f"port:{name}")
        order = self.order(netlist)
        for name in order:
            cell   = netlist.cells[name]
            master = self.library[cell["master"]]
            state  = {}
            for key in ("ff", "latch"):
                if master[key]:
                    state[master[key]["state"]] = source_value(seed, f"state:{name}")
                    state[master[key]["inverse"]] = ~state[master[key]["state"]] & MASK
            # A source's outputs rest on its state alone, and its inputs may
            # not have values yet
            if is_source(master):
                inputs = dict(state)
            else:
                inputs = {pin: self.value(values, bit) for pin, bit in cell["pins"].items()
                          if master["pins"][pin]["direction"] == "input"}
            for pin, bit in cell["pins"].items():
                info = master["pins"][pin]
                if info["direction"] != "output" or not isinstance(bit, int):
                    continue
                if info["function"] is None or master["icg"]:
                    values[bit] = source_value(seed, f"output:{name}/{pin}")
                else:
                    function, used = self.function(cell["master"], pin, info["function"])
                    missing = used - set(inputs)
                    if missing:
                        raise Failure(f"{netlist.label}: {name} ({cell['master']}) lacks {sorted(missing)}")
                    values[bit] = function(inputs, MASK)
        return values

    @staticmethod
    def value(values, bit):
        if bit == "0":
            return 0
        if bit == "1":
            return MASK
        if not isinstance(bit, int):
            return 0
        if bit not in values:
            raise Failure(f"bit {bit} has no value")
        return values[bit]

    # Combinational cells after the cells that drive them; sources first
    def order(self, netlist):
        library = self.library
        sources = [name for name, cell in netlist.cells.items() if is_source(library[cell["master"]])]
        placed  = set(sources)
        result  = list(sources)
        pending = {}
        count   = {}
        for name, cell in netlist.cells.items():
            if name in placed:
                continue
            needed = 0
            for pin, bit in cell["pins"].items():
                if library[cell["master"]]["pins"][pin]["direction"] != "input" or not isinstance(bit, int):
                    continue
                driver = netlist.driver.get(bit)
                if driver and driver[0] == "cell" and driver[1] not in placed:
                    needed += 1
                    pending.setdefault(driver[1], []).append(name)
            count[name] = needed
        ready = [name for name, needed in count.items() if needed == 0]
        for name in sources:
            for waiting in pending.get(name, []):
                count[waiting] -= 1
                if count[waiting] == 0:
                    ready.append(waiting)
        while ready:
            name = ready.pop()
            if name in placed:
                continue
            placed.add(name)
            result.append(name)
            for waiting in pending.get(name, []):
                count[waiting] -= 1
                if count[waiting] == 0:
                    ready.append(waiting)
        if len(result) != len(netlist.cells):
            stuck = sorted(set(netlist.cells) - placed)[:10]
            raise Failure(f"{netlist.label}: combinational loop or undriven input around {stuck}")
        return result


def is_source(master):
    if master["ff"] or master["latch"] or master["icg"]:
        return True
    return any(pin["direction"] == "output" and pin["function"] is None for pin in master["pins"].values())


# Values that sign-off compares, by name: next state, clear and preset of
# each flip-flop with its scan enable held low, inputs of other sequential
# cells and macros, and output ports
def endpoints(netlist, library, values, simulator):
    result = {}
    for name, cell in netlist.cells.items():
        master = library[cell["master"]]
        pins   = {pin: Simulator.value(values, bit) for pin, bit in cell["pins"].items()
                  if master["pins"][pin]["direction"] == "input"}
        if master["ff"]:
            if "SCE" in pins:
                pins["SCE"] = 0
            for key in ("next_state", "clear", "preset"):
                if key in master["ff"]:
                    function, _ = simulator.function(cell["master"], key, master["ff"][key])
                    result[(name, key)] = function(pins, MASK)
        elif is_source(master):
            for pin, value in pins.items():
                if not master["pins"][pin]["clock"]:
                    result[(name, pin)] = value
    for name, (direction, bit) in netlist.ports.items():
        if direction == "output":
            result[("port", name)] = Simulator.value(values, bit)
    return result


# ============================================================================
# Locations
# ============================================================================

def def_locations(path):
    locations = {}
    units = 1000
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if not locations:
        raise Failure(f"{path}: no placed components")
    return locations


# ============================================================================
# Hierarchical comparison
# ============================================================================

def module_bodies(path):
    bodies = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.MULTILINE | re.DOTALL):
        bodies[match.group(1)] = match.group(0)
    if not bodies:
        raise Failure(f"{path}: no modules")
    return bodies


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, old, new, library, old_values, new_values, locations):
        self.old = old
        self.new = new
        self.library = library
        self.new_values = new_values
        self.old_values = old_values
        self.locations = locations
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.by_signature = {}
        for bit, value in old_values.items():
            if not isinstance(bit, int) or self.clock_net(old, bit):
                continue
            self.by_signature.setdefault(value, []).append(bit)

    def clock_net(self, netlist, bit):
        for name, pin in netlist.loads.get(bit, []):
            if self.library[netlist.cells[name]["master"]]["pins"][pin]["clock"]:
                return True
        return False

    def place_of(self, bit):
        driver = self.old.driver.get(bit)
        if driver and driver[0] == "cell":
            return self.locations.get(driver[1])
        return None

    # The old net of the same signature nearest the cone's endpoint, else a
    # new net driven by a copy of the new netlist's cell
    def resolve(self, bit, anchor):
        if bit in ("0", "1"):
            value = 0 if bit == "0" else MASK
        else:
            value = self.new_values[bit]
        if bit in self.resolved:
            return self.resolved[bit]
        candidates = self.by_signature.get(value, [])
        if candidates:
            def distance(candidate):
                place = self.place_of(candidate)
                if place is None or anchor is None:
                    return math.inf
                return math.hypot(place[0] - anchor[0], place[1] - anchor[1])
            best = min(candidates, key=lambda candidate: (distance(candidate), self.old.net_name(candidate)))
            result = {"old": self.old.net_name(best), "bit": best}
        elif bit in ("0", "1"):
            raise Failure("the patch needs a constant that the 1.0 netlist lacks")
        else:
            driver = self.new.driver.get(bit)
            if driver is None or driver[0] != "cell":
                raise Failure(f"new net {self.new.net_name(bit)} has no equal in the 1.0 netlist and no cell driver")
            name = driver[1]
            cell = self.new.cells[name]
            master = self.library[cell["master"]]
            if is_source(master):
                raise Failure(f"new sequential cell {name} ({cell['master']}) has no equal in the 1.0 netlist")
            index = len(self.cells)
            entry = {"name": f"eco1_{index}", "master": cell["master"], "from": name, "pins": {}, "anchors": []}
            self.cells.append(entry)
            for pin, pin_bit in cell["pins"].items():
                if master["pins"][pin]["direction"] == "output" and isinstance(pin_bit, int):
                    net = f"eco1_net_{len(self.nets)}"
                    self.nets.append(net)
                    entry["pins"][pin] = {"new": net}
                    self.resolved[pin_bit] = {"new": net, "cell": index}
            for pin, pin_bit in cell["pins"].items():
                if master["pins"][pin]["direction"] == "input":
                    entry["pins"][pin] = self.resolve(pin_bit, anchor)
                    place = self.place_of(entry["pins"][pin].get("bit"))
                    if place:
                        entry["anchors"].append((place, 1))
            return self.resolved[bit]
        self.resolved[bit] = result
        return result

    # Number of new cells that a new net needs
    def cost(self, bit, seen=None):
        if bit in ("0", "1") or self.new_values.get(bit) in self.by_signature:
            return 0
        if seen is None:
            seen = set()
        if bit in seen:
            return 0
        seen.add(bit)
        driver = self.new.driver.get(bit)
        if driver is None or driver[0] != "cell":
            return math.inf
        cell = self.new.cells[driver[1]]
        master = self.library[cell["master"]]
        if is_source(master):
            return math.inf
        total = 1
        for pin, pin_bit in cell["pins"].items():
            if master["pins"][pin]["direction"] == "input":
                total += self.cost(pin_bit, seen)
        return total

    # Selects for the hold form D = select ? Q : old D. A select must be high
    # wherever the new data differs from the old, and low wherever the new
    # data differs from the flip-flop's output. Those patterns are few, and
    # unrelated nets fit some flip-flops by chance, so the select that fits
    # the most flip-flops is taken first, then the cheapest.
    def hold_selects(self, flops):
        constraints = {}
        for name, (new_data, old_data, output) in flops.items():
            must_high = new_data ^ old_data
            must_low  = new_data ^ output
            if not must_high & must_low:
                constraints[name] = (must_high, must_low)
        fits = {}
        for netlist, values in (("old", self.old_values), ("new", self.new_values)):
            for bit, value in values.items():
                if not isinstance(bit, int):
                    continue
                if netlist == "old" and bit not in self.by_signature.get(value, []):
                    continue
                for inverted in (False, True):
                    select = (~value & MASK) if inverted else value
                    fitted = [name for name, (must_high, must_low) in constraints.items()
                              if not (must_high & ~select or must_low & select)]
                    if fitted:
                        fits[(netlist, bit, inverted)] = fitted
        chosen = {}
        left = set(constraints)
        while left:
            best = None
            for candidate, fitted in fits.items():
                count = len(left.intersection(fitted))
                if not count:
                    continue
                netlist, bit, inverted = candidate
                cost = 0 if netlist == "old" else self.cost(bit)
                if cost == math.inf:
                    continue
                key = (-count, cost + (1 if inverted else 0), netlist != "old", str(bit))
                if best is None or key < best[0]:
                    best = (key, candidate)
            if best is None:
                break
            for name in left.intersection(fits[best[1]]):
                chosen[name] = best[1]
            left -= set(fits[best[1]])
        return chosen

    def hold_mux(self, select, old_data, output, anchor):
        netlist, bit, inverted = select
        if netlist == "old":
            reference = {"old": self.old.net_name(bit), "bit": bit}
        else:
            reference = self.resolve(bit, anchor)
        index = len(self.cells)
        net = f"eco1_net_{len(self.nets)}"
        self.nets.append(net)
        first, second = (output, old_data) if inverted else (old_data, output)
        entry = {"name": f"eco1_{index}", "master": HOLD_MUX, "from": "hold form", "anchors": [],
                 "pins": {"A0": {"old": self.old.net_name(first), "bit": first},
                          "A1": {"old": self.old.net_name(second), "bit": second},
                          "S": reference, "X": {"new": net}}}
        for pin in ("A0", "A1", "S"):
            place = self.place_of(entry["pins"][pin].get("bit"))
            if place:
                entry["anchors"].append((place, 1))
        self.cells.append(entry)
        return {"new": net, "cell": index}


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Cone comparison of ECO 1 and its edit list")
    parser.add_argument("--old", required=True, help="1.0 final netlist, as Yosys JSON")
    parser.add_argument("--new", required=True, help="ECO synthesis, flat, as Yosys JSON")
    parser.add_argument("--old-synth", required=True, help="1.0 hierarchical synthesis netlist")
    parser.add_argument("--new-synth", required=True, help="ECO hierarchical synthesis netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="1.0 final DEF, for locations")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--inserted-port", action="append", default=[], metavar="PATTERN",
                        help="ports that scan insertion adds or rewires, which are not compared")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--form", choices=["hold", "cone"], default="hold",
                        help="hold: a multiplexer with the flip-flop's output where that fits; cone: copies only")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    # Modules whose synthesis changed
    old_modules = module_bodies(args.old_synth)
    new_modules = module_bodies(args.new_synth)
    if set(old_modules) != set(new_modules):
        raise Failure(f"module sets differ: {sorted(set(old_modules) ^ set(new_modules))}")
    changed_modules = sorted(name for name in new_modules if new_modules[name] != old_modules[name])
    say(f"eco1: {len(changed_modules)} of {len(new_modules)} synthesised modules differ from 1.0")
    for name in changed_modules:
        say(f"eco1:   module {name}")

    library = liberty_cells(args.liberty)
    old = Netlist(args.old, library, "1.0 final")
    new = Netlist(args.new, library, "ECO synthesis")
    say(f"eco1: 1.0 final netlist {len(old.cells)} cells with signal pins, ECO synthesis {len(new.cells)} cells")

    simulator = Simulator(library)
    old_values = simulator.run(old, args.seed, {})
    new_values = simulator.run(new, args.seed, {})
    old_ends = endpoints(old, library, old_values, simulator)
    new_ends = endpoints(new, library, new_values, simulator)

    for ends in (old_ends, new_ends):
        for key in [key for key in ends if key[0] == "port"
                    and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in args.inserted_port)]:
            del ends[key]
    missing = sorted(key for key in new_ends if key not in old_ends)
    if missing:
        raise Failure(f"endpoints of the ECO synthesis missing in 1.0: {missing[:10]}")
    changed = sorted(key for key in new_ends if new_ends[key] != old_ends[key])
    say(f"eco1: {len(new_ends)} endpoints compared over {WIDTH} patterns, {len(changed)} differ")
    for key in changed:
        say(f"eco1:   endpoint {key[0]} {key[1]}")
    if not changed:
        raise Failure("no endpoint differs, so there is nothing to patch")
    for name, key in changed:
        cell = new.cells.get(name)
        if key != "next_state" or cell is None:
            raise Failure(f"endpoint {name} {key} differs, and only flip-flop data inputs are patched")

    # Patch
    locations = def_locations(args.def_file)
    patch = Patch(old, new, library, old_values, new_values, locations)
    rewire = []
    forms = {}
    selects = {}
    if args.form == "hold":
        flops = {}
        for name, _ in changed:
            pins = old.cells[name]["pins"]
            if isinstance(pins.get("Q"), int):
                flops[name] = (new_values[new.cells[name]["pins"]["D"]], old_values[pins["D"]], old_values[pins["Q"]])
        selects = patch.hold_selects(flops)
    for name, _ in changed:
        cell = new.cells[name]
        old_cell = old.cells[name]
        anchor = locations.get(name)
        old_data = old_cell["pins"]["D"]
        output = old_cell["pins"].get("Q")
        select = selects.get(name)
        if select:
            target = patch.hold_mux(select, old_data, output, anchor)
            forms["hold"] = forms.get("hold", 0) + 1
        else:
            target = patch.resolve(cell["pins"]["D"], anchor)
            forms["cone"] = forms.get("cone", 0) + 1
        rewire.append({"inst": name, "pin": "D", "old_net": old.net_name(old_cell["pins"]["D"]),
                       "net": {key: value for key, value in target.items() if key in ("old", "new")}})
        if "cell" in target:
            patch.cells[target["cell"]]["anchors"].append((anchor, 3))
    # Each new cell goes by the mean of its placed neighbours: the drivers of
    # the 1.0 nets that it reads and the flip-flops that it feeds, else the
    # new cells beside it
    neighbours = {index: set() for index in range(len(patch.cells))}
    for index, entry in enumerate(patch.cells):
        for pin in entry["pins"].values():
            if "cell" in pin and pin["cell"] != index:
                neighbours[index].add(pin["cell"])
                neighbours[pin["cell"]].add(index)
    # Relaxation: each new cell moves to the weighted mean of its placed
    # neighbours and of the new cells beside it. Loads weigh more than
    # drivers, so that a long wire falls on the net of a 1.0 driver.
    near = {}
    for _ in range(50):
        for index, entry in enumerate(patch.cells):
            points = [(place, weight) for place, weight in entry["anchors"] if place]
            points += [(near[other], 2) for other in neighbours[index] if other in near]
            if points:
                total = sum(weight for _, weight in points)
                near[index] = (sum(place[0] * weight for place, weight in points) / total,
                               sum(place[1] * weight for place, weight in points) / total)
    for index, entry in enumerate(patch.cells):
        if index not in near:
            raise Failure(f"{entry['name']} has no placed neighbour to place it by")
        entry["near"] = [round(near[index][0], 3), round(near[index][1], 3)]
        del entry["anchors"]
        for pin in entry["pins"].values():
            pin.pop("bit", None)
            pin.pop("cell", None)

    reused = sorted({pin["old"] for entry in patch.cells for pin in entry["pins"].values() if "old" in pin}
                    | {item["net"]["old"] for item in rewire if "old" in item["net"]})
    masters = {}
    for entry in patch.cells:
        masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    say(f"eco1: patch of {len(patch.cells)} cells and {len(patch.nets)} nets, reading {len(reused)} nets of 1.0")
    for master, count in sorted(masters.items()):
        say(f"eco1:   {count:4d} {master}")
    users = {}
    for name, candidate in selects.items():
        users.setdefault(candidate, []).append(name)
    for (netlist, bit, inverted), names in sorted(users.items(), key=lambda item: sorted(item[1])[0]):
        label = (old if netlist == "old" else new).net_name(bit)
        say(f"eco1: hold select {'!' if inverted else ''}{label} of the {'1.0 netlist' if netlist == 'old' else 'ECO synthesis'} "
            f"for {len(names)} flip-flops, {sorted(names)[0]} and the rest of its bus")
    say(f"eco1: {len(rewire)} flip-flop data pins reconnected, {forms.get('hold', 0)} in the hold form "
        f"and {forms.get('cone', 0)} through a copy of the new cone")

    # The patched 1.0 netlist against the ECO synthesis, with other patterns
    check = patched_check(old, new, library, simulator, patch, rewire, args.seed + 1, args.inserted_port)
    say(f"eco1: patched 1.0 netlist against the ECO synthesis, seed {args.seed + 1}: "
        f"{check['compared']} endpoints, {len(check['differ'])} differ")
    for key in check["differ"][:20]:
        say(f"eco1:   still differs: {key[0]} {key[1]}")
    say(f"eco1: {len(check['unloaded'])} cells of 1.0 are left without loads")
    for name in check["unloaded"]:
        say(f"eco1:   unloaded: {name} ({old.cells[name]['master']})")

    touched = sorted(set(patch.nets) | set(reused) | {item["old_net"] for item in rewire})
    say(f"eco1: {len(touched)} nets touched (new, read by the patch or left by a data pin)")

    with open(args.edits, "w") as handle:
        json.dump({"cells": patch.cells, "nets": patch.nets, "rewire": rewire, "touched": touched}, handle, indent=1)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if check["differ"]:
        raise Failure(f"{len(check['differ'])} endpoints still differ after the patch")


# Simulates the 1.0 netlist with the patch applied and compares every endpoint
def patched_check(old, new, library, simulator, patch, rewire, seed, inserted):
    merged = Netlist.__new__(Netlist)
    merged.label  = "patched 1.0"
    merged.ports  = dict(old.ports)
    merged.names  = dict(old.names)
    merged.cells  = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in old.cells.items()}
    by_name = {}
    for bit, (name, _) in old.names.items():
        by_name.setdefault(name, bit)
    next_bit = max([bit for bit in old.names if isinstance(bit, int)] + [0]) + 1
    new_bits = {}
    for net in patch.nets:
        new_bits[net] = next_bit
        merged.names[next_bit] = (net, 0)
        next_bit += 1

    def bit_of(reference):
        if "new" in reference:
            return new_bits[reference["new"]]
        if reference["old"] not in by_name:
            raise Failure(f"net {reference['old']} is not in the 1.0 netlist")
        return by_name[reference["old"]]

    for entry in patch.cells:
        merged.cells[entry["name"]] = {"master": entry["master"],
                                       "pins": {pin: bit_of(ref) for pin, ref in entry["pins"].items()}}
    for item in rewire:
        merged.cells[item["inst"]]["pins"][item["pin"]] = bit_of(item["net"])
    merged.driver = {}
    merged.loads  = {}
    for name, (direction, bit) in merged.ports.items():
        if direction == "input" and isinstance(bit, int):
            merged.driver[bit] = ("port", name)
    for name, cell in merged.cells.items():
        for pin, bit in cell["pins"].items():
            if not isinstance(bit, int):
                continue
            direction = library[cell["master"]]["pins"][pin]["direction"]
            if direction == "output":
                merged.driver[bit] = ("cell", name, pin)
            elif direction == "input":
                merged.loads.setdefault(bit, []).append((name, pin))

    old_values = simulator.run(merged, seed, {})
    new_values = simulator.run(new, seed, {})
    old_ends = endpoints(merged, library, old_values, simulator)
    new_ends = endpoints(new, library, new_values, simulator)
    for key in [key for key in new_ends if key[0] == "port"
                and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in inserted)]:
        del new_ends[key]
    differ = sorted(key for key in new_ends if old_ends.get(key) != new_ends[key])

    # Cells of 1.0 whose outputs no longer reach a load
    output_ports = {bit for direction, bit in merged.ports.values() if direction == "output"}
    unloaded = []
    for name, cell in old.cells.items():
        master = library[cell["master"]]
        outputs = [bit for pin, bit in merged.cells[name]["pins"].items()
                   if master["pins"][pin]["direction"] == "output" and isinstance(bit, int)]
        if outputs and all(not merged.loads.get(bit) and bit not in output_ports for bit in outputs):
            had_loads = any(old.loads.get(bit) or bit in output_ports for bit in outputs)
            if had_loads:
                unloaded.append(name)
    return {"compared": len(new_ends), "differ": differ, "unloaded": sorted(unloaded)}


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"eco1: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
