#!/usr/bin/env python3
# Spare cell patch of the routed top

import argparse
import itertools
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import eco_cones

HELD_LOW = ("scan_en", "test_mode")
TEST_OUTPUT = re.compile(r"^scan_out(\[\d+\])?$")
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)(\d+)$")
PARTITION = re.compile(r"^u_band\d+$")
PARTITION_RTL = re.compile(r"^rtl/(35b/)?feq_\w+\.v$")
WIDEST_TABLE = 22
TIE_FANOUT = 8
RANKED_SIGNALS = 14
SEARCH_NODES = 3000
FINAL_SEARCH_NODES = 100000
SEARCH_BRANCH = 6
ALTERNATIVES = 4
FORMS = 12
LARGEST_SUPPORT = 12
SUPPORT_TRIES = 6


QUIET = [False]


class Refusal(Exception):
    pass


def log(message):
    if not QUIET[0]:
        print(f"binding: {message}", flush=True)


def fail(message):
    print(f"binding: FAILED, {message}", flush=True)
    sys.exit(1)


class Netlist(eco_cones.Netlist):
    # Hold the test inputs low and take the scan outputs off, as the functional mode does

    def __init__(self, path, outputs, functions):
        super().__init__(path, outputs, functions)
        for port in [p for p in self.ports if TEST_OUTPUT.match(p)]:
            del self.ports[port]
        self.index()

    def source(self, net):
        if net in HELD_LOW and self.ports.get(net) == "input":
            return ("const", "0")
        return super().source(net)


def label(start):
    return "/".join(start[1:])


def read_storage(liberty):
    # Find the flops and latches of a library, with their clock or enable, clear and preset
    cells = {}
    cell = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*(ff|latch)\s*\(", line)
        if match and cell and cell not in cells:
            cells[cell] = {"type": match.group(1)}
            continue
        match = re.match(r'\s*(clocked_on|enable|clear|preset)\s*:\s*"([^"]*)"', line)
        if match and cell in cells:
            cells[cell].setdefault(match.group(1), match.group(2))
    return cells


def check_patch(path):
    # Refuse a patch of the partition's RTL, which no spare cell of the top can carry
    touched = []
    for line in open(path):
        match = re.match(r"^(?:\+\+\+|---) (?:[ab]/)?(\S+)", line)
        if match and PARTITION_RTL.match(match.group(1)) and match.group(1) not in touched:
            touched.append(match.group(1))
    if touched:
        fail(f"{path} changes {', '.join(touched)} of the partition, whose layout the top's spares can't change")
    log(f"{path} leaves the partition's RTL as it is")


# Placement

def read_lef(paths):
    # Read the size of each macro and the middle of each of its pins
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = []
            elif macro is not None and pin and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5] if word != ";"]
                macro["pins"][pin].append(((numbers[0] + numbers[2]) / 2, (numbers[1] + numbers[3]) / 2))
            elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    # Read the placed components and the pins of the top, in micrometres
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for match in pattern.finditer(section):
        name = match.group(1).replace("\\", "")
        components[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for block in section.group(1).split(";\n"):
            net = re.search(r"\+\s+NET\s+(\S+)", block)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            if net and place:
                pins[net.group(1).replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
    return components, pins


class Placement:
    def __init__(self, def_path, lef_paths):
        self.components, self.ports = read_def(def_path)
        self.macros = read_lef(lef_paths)

    def point(self, instance, pin=None):
        # Place an instance pin: the middle of a standard cell, the pin itself on a partition
        if instance not in self.components:
            fail(f"{instance} is not placed in the DEF")
        master, x, y, orient = self.components[instance]
        macro = self.macros.get(master)
        if macro is None:
            if PARTITION.match(instance):
                fail(f"{instance} has no view to place its pin {pin}: give its LEF with --lef")
            return (x, y)
        width, height = macro["size"]
        shapes = macro["pins"].get(pin or "", [])
        if not shapes or not PARTITION.match(instance):
            local = (width / 2, height / 2)
        else:
            local = (sum(s[0] for s in shapes) / len(shapes), sum(s[1] for s in shapes) / len(shapes))
        turned = {"N": local, "S": (width - local[0], height - local[1]), "FN": (width - local[0], local[1]),
                  "FS": (local[0], height - local[1])}.get(orient, (width / 2, height / 2))
        return (x + turned[0], y + turned[1])

    def net_points(self, netlist, net):
        # Place every pin of a net
        points = []
        if net in netlist.driver:
            points.append(self.point(*netlist.driver[net]))
        for instance, pin in netlist.loads.get(net, []):
            if instance:
                points.append(self.point(instance, pin))
        if net in self.ports:
            points.append(self.ports[net])
        return points


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# Truth tables

def pattern(index, size):
    # Give source number index its column of an exhaustive table of size rows
    run = 1 << index
    value = ((1 << run) - 1) << run
    length = 2 * run
    while length < size:
        value |= value << length
        length *= 2
    return value & ((1 << size) - 1)


class Space:
    # Exhaustive truth tables over the named sources of some cones
    def __init__(self, labels):
        self.labels = sorted(labels)
        if len(self.labels) > WIDEST_TABLE:
            raise ValueError(len(self.labels))
        self.size = 1 << len(self.labels)
        self.mask = (1 << self.size) - 1
        self.columns = {name: pattern(index, self.size) for index, name in enumerate(self.labels)}

    def start_value(self, start):
        return self.columns[label(start)]

    def table(self, netlist, net, values):
        return netlist.simulate(net, values, self.start_value, self.mask)


def sources(netlist, nets):
    # Name the sources of the cones of some nets
    found = set()
    for net in eco_cones.cone_nets(netlist, nets):
        start = netlist.source(net)
        if start is not None and start[0] != "const":
            found.add(label(start))
    return found


def classes(care, columns):
    # Split the care rows by the values of some columns
    parts = [care]
    for column in columns:
        parts = [piece for part in parts for piece in (part & column, part & ~column) if piece]
    return parts


def conflict(on, off, columns):
    # Count the pairs of a one and a zero that the columns can't tell apart
    return sum((part & on).bit_count() * (part & off).bit_count() for part in classes(on | off, columns))


def consistent(on, off, columns):
    # Tell whether the function is one of the columns on its care rows
    return not any(part & on and part & off for part in classes(on | off, columns))


def supports(on, off, signals):
    # Find the smallest sets of signals of which the function is one, smallest first
    remaining = conflict(on, off, [])
    chosen = []
    while remaining:
        best = None
        for name, column in signals.items():
            if name in chosen:
                continue
            score = conflict(on, off, [signals[n] for n in chosen] + [column])
            if best is None or score < best[0]:
                best = (score, name)
        if best is None or len(chosen) >= LARGEST_SUPPORT:
            return []
        remaining = best[0]
        chosen.append(best[1])
    ranked = sorted(signals, key=lambda n: (conflict(on, off, [signals[n]]), n))[:RANKED_SIGNALS]
    ranked += [n for n in chosen if n not in ranked]
    found = []
    for size in range(0, len(chosen) + 1):
        for group in itertools.combinations(ranked, size):
            if consistent(on, off, [signals[n] for n in group]):
                found.append(list(group))
                if len(found) >= SUPPORT_TRIES:
                    return found
        if found:
            return found
    return [chosen]


def truth_rows(on, off, columns):
    # Write a function of some columns as rows of ones, zeros and free values
    rows = []
    for row in range(1 << len(columns)):
        part = on | off
        for index, column in enumerate(columns):
            part &= column if row >> index & 1 else ~column
        if part & on:
            rows.append(1)
        elif part & off:
            rows.append(0)
        else:
            rows.append(None)
    return rows


# Mapping onto the spare kinds

def write_logic(path, functions):
    # Write the new functions as one module of tables with free rows
    inputs = sorted({signal for function in functions for signal in function["inputs"]})
    number = {signal: index for index, signal in enumerate(inputs)}
    lines = ["module spare_logic (" + ", ".join([f"s{number[s]}" for s in inputs] +
                                               [f"f{i}" for i in range(len(functions))]) + ");"]
    lines += [f"  input s{number[s]};" for s in inputs]
    for index, function in enumerate(functions):
        lines.append(f"  output reg f{index};")
    for index, function in enumerate(functions):
        width = len(function["inputs"])
        selector = "{" + ", ".join(f"s{number[s]}" for s in reversed(function["inputs"])) + "}"
        lines.append("  always @* begin")
        if width == 0:
            value = next((row for row in function["rows"] if row is not None), 0)
            lines.append(f"    f{index} = 1'b{value};")
        else:
            lines.append(f"    case ({selector})")
            for row, value in enumerate(function["rows"]):
                if value is not None:
                    lines.append(f"      {width}'b{row:0{width}b}: f{index} = 1'b{value};")
            lines.append(f"      default: f{index} = 1'bx;")
            lines.append("    endcase")
        lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")
    return inputs


def map_logic(command, work, name, functions, library, masters, strict=True):
    # Map the functions with the spare masters alone, and read the gates back
    source = os.path.join(work, f"{name}.v")
    netlist = os.path.join(work, f"{name}_mapped.v")
    inputs = write_logic(source, functions)
    environment = dict(os.environ, MAP_RTL=source, MAP_TOP="spare_logic", MAP_NETLIST=netlist,
                       MAP_LIB=library, MAP_CELLS=" ".join(masters))
    result = subprocess.run(shlex.split(command), env=environment, capture_output=True, text=True, timeout=600)
    open(os.path.join(work, f"{name}_map.log"), "w").write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(netlist):
        message = f"the mapping of {name} onto {', '.join(masters)} failed: {(result.stdout + result.stderr).strip()[-300:]}"
        if strict:
            fail(message)
        raise Refusal(message)
    _, instances = eco_cones.read_netlist(netlist)
    text = re.sub(r"/\*.*?\*/", "", open(netlist).read(), flags=re.S)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
    for master, _ in instances.values():
        if master not in masters:
            fail(f"the mapping of {name} used {master}, which is no spare kind")
    return inputs, instances, aliases


class Logic:
    # Gates of spare masters over named signals: ("old", net), ("register", name), ("gate", id), ("const", bit)
    def __init__(self, library_outputs, library_functions):
        self.outputs = library_outputs
        self.functions = library_functions
        self.gates = {}

    def add_mapped(self, inputs, instances, aliases, results):
        # Take the gates of a mapped module, naming its inputs by their signals
        def signal(net):
            net = aliases.get(net, net)
            match = re.match(r"^s(\d+)$", net)
            if match:
                return inputs[int(match.group(1))]
            if net in ("1'b0", "1'b1"):
                return ("const", net[-1])
            return ("gate", driver[net])

        driver = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if pin in self.outputs[master]:
                    driver[net] = name
        for name, (master, pins) in instances.items():
            output = next(p for p in pins if p in self.outputs[master])
            self.gates[name] = {
                "master": master, "output": output,
                "inputs": {p: signal(n) for p, n in pins.items() if p not in self.outputs[master]}}
        return [signal(f"f{index}") for index in range(results)]

    def function(self, gate):
        return self.functions[(self.gates[gate]["master"], self.gates[gate]["output"])]

    def is_buffer(self, gate):
        return self.function(gate).replace(" ", "") in ("A", "(A)")

    def is_inverter(self, gate):
        return self.function(gate).replace(" ", "") in ("!A", "(!A)", "!(A)")

    def simplify(self, complements, results):
        # Drop buffers, and inverters of a signal whose complement is an old net already
        def replace(old, new):
            for gate in self.gates.values():
                for pin, signal in gate["inputs"].items():
                    if signal == old:
                        gate["inputs"][pin] = new
            return [new if signal == old else signal for signal in results]

        dropped = []
        changed = True
        while changed:
            changed = False
            for name in list(self.gates):
                gate = self.gates[name]
                source = gate["inputs"].get("A")
                if self.is_buffer(name):
                    results = replace(("gate", name), source)
                elif self.is_inverter(name) and source in complements:
                    results = replace(("gate", name), complements[source])
                    dropped.append((name, source, complements[source]))
                elif self.is_inverter(name) and source[0] == "gate" and source[1] in self.gates \
                        and self.is_inverter(source[1]):
                    results = replace(("gate", name), self.gates[source[1]]["inputs"]["A"])
                else:
                    continue
                del self.gates[name]
                changed = True
        used = {s for gate in self.gates.values() for s in gate["inputs"].values()} | set(results)
        for name in [n for n in self.gates if ("gate", n) not in used]:
            del self.gates[name]
        return results, dropped


# Matching old nets

def complement_nets(old, old_nets, nets):
    # Find an old net proved to be the complement of each of some old nets
    found = {}
    for net in nets:
        for other in old_nets.get(old.value(net) ^ eco_cones.MASK, []):
            names = sources(old, [net, other])
            if len(names) > WIDEST_TABLE:
                continue
            space = Space(names)
            if space.table(old, net, {}) == space.table(old, other, {}) ^ space.mask:
                found[net] = other
                break
    return found


def cover(rows):
    # Cover the ones of a table with free rows by few prime cubes, each a value and a mask of free inputs
    width = (len(rows) - 1).bit_length()
    cubes = {(row, 0) for row, value in enumerate(rows) if value != 0}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for value, free in cubes:
            for bit in range(width):
                step = 1 << bit
                if free & step or value & step:
                    continue
                other = (value | step, free)
                if other in cubes:
                    merged.add((value, free | step))
                    used.update(((value, free), other))
        primes |= cubes - used
        cubes = merged
    left = {row for row, value in enumerate(rows) if value == 1}
    covered = {c: {r for r in left if r & ~c[1] == c[0]} for c in sorted(primes)}
    chosen = []
    while left:
        best = max(covered, key=lambda c: (len(covered[c] & left), c[1]))
        chosen.append(best)
        left -= covered[best]
    return chosen


def filled(rows, cubes):
    # Give every row the value of a sum of cubes
    return [int(any(row & ~free == value for value, free in cubes)) for row in range(len(rows))]


def split(rows, index):
    # Fill a table as a choice by one input between two sums of products that don't read it
    step = 1 << index
    result = []
    halves = []
    for value in (0, 1):
        half = [rows[row & ~step | value * step] for row in range(len(rows))]
        halves.append(filled(half, cover(half)))
    for row in range(len(rows)):
        result.append(halves[row >> index & 1][row])
    return result


def expression(rows, names):
    # Write a table with free rows as a short sum of products
    if all(value != 1 for value in rows):
        return "0"
    terms = []
    for value, free in cover(rows):
        literals = [("" if value >> i & 1 else "!") + names[i] for i in range(len(names)) if not free >> i & 1]
        terms.append(" & ".join(literals) or "1")
    return " | ".join(terms)


def signal_name(signal):
    return signal[1]


class Patch:
    def __init__(self, context):
        self.__dict__.update(context)
        self.logic = Logic(self.outputs, self.functions)
        self.old_nets = eco_cones.value_index(self.old)
        self.label_nets = {}
        self.supports = {}
        self.clock_cache = {}
        for net in sorted(set(self.old.driver) | {p for p, d in self.old.ports.items() if d == "input"}):
            start = self.old.source(net)
            if start is not None and start[0] in ("kept", "port"):
                self.label_nets.setdefault(label(start), net)

    def support(self, net):
        # Name the sources of an old net, remembering those of every net on the way
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            start = self.old.source(current)
            if start is not None:
                self.supports[current] = frozenset() if start[0] == "const" else frozenset([label(start)])
                stack.pop()
                continue
            instance, _ = self.old.driver[current]
            master, pins = self.old.instances[instance]
            inputs = [n for p, n in pins.items() if not self.old.is_output(master, p)]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def nearby_nets(self, names):
        # List the old nets that read some of the given sources and nothing else
        return [net for net in sorted(self.old.driver) if self.support(net) and self.support(net) <= names]

    def source_signal(self, name):
        # Name the signal of a source: an old net, or the output of a new register
        register, _, pin = name.rpartition("/")
        if register in self.new_kept:
            if pin != "Q":
                fail(f"the new register {register} is read at {pin}, which the spare flops lack")
            return ("register", register)
        if name in self.label_nets:
            return ("old", self.label_nets[name])
        if name in self.old.ports:
            return ("old", name)
        fail(f"the source {name} of the patched netlist is not in the routed one")

    def compare(self):
        # Find the changed endpoints and the new registers
        ends = eco_cones.compare_endpoints(self.old, self.new, "binding")
        self.old_ends, self.new_ends, self.changed, self.removed, self.new_kept = ends
        for end in self.changed:
            log(f"changed endpoint {end[0] or 'port'} {end[1]}")
        if not self.changed:
            fail("the patched netlist has no changed endpoint")

    def registers(self):
        # Check each new register against the spare flop, and find its clock and reset
        self.new_registers = {}
        for register in sorted(self.new_kept):
            pins = {pin: net for (name, pin), (_, net) in self.new_ends.items() if name == register}
            instance = next(i for (name, _), (i, _) in self.new_ends.items() if name == register)
            master, connections = self.new.instances[instance]
            info = self.storage.get(master)
            if info is None:
                fail(f"the new register {register} is a {master}, which the top's spare cells can't stand for")
            if info["type"] != "ff":
                fail(f"the new register {register} is a latch ({master}), and the top's spare cells hold no latch")
            preset = re.findall(r"[A-Za-z_]\w*", info.get("preset", ""))
            for pin in preset:
                if self.new.source(connections.get(pin, "1'b1")) != ("const", "1"):
                    fail(f"the new register {register} ({master}) has an asynchronous set, "
                         "and the top's spare flops have none")
            clock = info.get("clocked_on", "")
            if not re.fullmatch(r"\w+", clock):
                fail(f"the new register {register} ({master}) takes the falling edge of its clock, "
                     "and the top's spare flops take the rising edge alone")
            clear = re.findall(r"[A-Za-z_]\w*", info.get("clear", ""))
            for pin in connections:
                if self.new.is_output(master, pin) and pin != "Q" and self.new.loads.get(connections[pin]):
                    fail(f"the new register {register} is read at {pin}, which the spare flops lack")
            extra = [p for p in pins if p not in (clock, "D", *clear)]
            if extra:
                fail(f"the new register {register} ({master}) uses {', '.join(extra)}, which the spare flops lack")

            # Accept a clock of clk alone, in its own polarity
            names = sources(self.new, [pins[clock]])
            space = Space(names)
            table = space.table(self.new, pins[clock], {})
            if names != {"clk"} or table not in (space.columns["clk"], space.columns["clk"] ^ space.mask):
                fail(f"the new register {register} is clocked from {', '.join(sorted(names)) or 'a constant'}, "
                     "and a spare flop takes clk alone")
            if table != space.columns["clk"]:
                fail(f"the new register {register} takes the falling edge of clk, "
                     "and the top's spare flops take the rising edge alone")
            unit = register.split(".")[0]
            entry = {"instance": instance, "master": master, "d_net": pins.get("D"), "unit": unit,
                     "reset_like": None, "resets": {}, "clocks": self.clock_flops(unit)}
            if not entry["clocks"]:
                fail(f"no flop of {unit} is clocked by clk alone, so the new register {register} has no clock leaf")

            # Find an old register of the same reset, in the same unit if one is
            if clear:
                reset_net = pins[clear[0]]
                if self.new.source(reset_net) == ("const", "1"):
                    log(f"register {register}: no reset, RESET_B stays on its tie-high")
                else:
                    entry["resets"] = self.reset_like(register, unit, reset_net, clear[0])
            self.new_registers[register] = entry
            log(f"new register {register} ({master}): clock clk, {len(entry['clocks'])} flops of {unit} on its "
                f"leaves, {len(entry['resets'])} registers of the same reset")

    def reset_like(self, register, unit, reset_net, pin):
        # Find the old registers of the same reset, in the same unit if it has some
        value = self.new.value(reset_net)
        found = {}
        for name, (master, connections) in self.old.instances.items():
            if not master.startswith("sg13g2_") or not eco_cones.SEQUENTIAL.match(master) or SPARE.match(name):
                continue
            net = connections.get(pin)
            if net and self.old.value(net) == value:
                found[name] = net
        nets = sorted(set(found.values()))
        answers = eco_cones.prove(self.old, self.new, [(net, reset_net) for net in nets])
        proved = {name: net for name, net in found.items() if answers[(net, reset_net)]}
        inside = {name: net for name, net in proved.items() if name.startswith(unit + ".")}
        if not proved:
            fail(f"the reset of the new register {register} is on no register of the routed netlist")
        return {name: self.placement.point(name) for name in sorted(inside or proved)}

    def clock_flops(self, unit):
        # Place the flops of a unit that clk reaches through buffers alone
        if unit not in self.clock_cache:
            found = {}
            for name, (master, pins) in sorted(self.old.instances.items()):
                if not name.startswith(unit + ".") or not eco_cones.SEQUENTIAL.match(master) or "CLK" not in pins:
                    continue
                if sources(self.old, [pins["CLK"]]) == {"clk"}:
                    space = Space({"clk"})
                    if space.table(self.old, pins["CLK"], {}) == space.columns["clk"]:
                        found[name] = self.placement.point(name)
            self.clock_cache[unit] = found
        return self.clock_cache[unit]

    def rectify(self, end):
        # Find the net nearest the endpoint whose replacement by a function h gives the new cone
        old_net = self.old_ends[end][1]
        new_net = self.new_ends[end][1]
        names = sources(self.old, [old_net]) | sources(self.new, [new_net])
        if len(names) > WIDEST_TABLE:
            fail(f"the cones of {end[0] or 'port'} {end[1]} read {len(names)} sources, "
                 f"more than the {WIDEST_TABLE} of an exhaustive table")
        space = Space(names)
        target = space.table(self.new, new_net, {})
        if target in (0, space.mask):
            value = "1" if target else "0"
            log(f"{end[0] or 'port'} {end[1]}: the new cone is the constant {value}, the pin moves to a tie net")
            return {"end": end, "net": old_net, "moved": [(self.old_ends[end][0], end[1])], "constant": value,
                    "closure": set()}
        base = {}
        space.table(self.old, old_net, base)

        # Order the old cone by depth, and find each net's users and partition sources
        depth = {old_net: 0}
        users = {}
        order = [old_net]
        for net in order:
            start = self.old.source(net)
            if start is not None:
                continue
            instance, _ = self.old.driver[net]
            master, pins = self.old.instances[instance]
            for pin, input_net in pins.items():
                if self.old.is_output(master, pin):
                    continue
                users.setdefault(input_net, set()).add(net)
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    order.append(input_net)

        def partition_fed(net):
            return any(PARTITION.match(name.split("/")[0]) for name in self.support(net))

        endpoint_instance = self.old_ends[end][0]
        candidates = []
        for net in order:
            if self.old.source(net) is not None and self.old.source(net)[0] == "const":
                continue
            downstream = set()
            stack = [net]
            while stack:
                for user in users.get(stack.pop(), ()):
                    if user not in downstream:
                        downstream.add(user)
                        stack.append(user)
            values = {k: v for k, v in base.items() if k not in downstream}
            values[net] = 0
            low = space.table(self.old, old_net, dict(values))
            values[net] = space.mask
            high = space.table(self.old, old_net, dict(values))
            if (target ^ low) & (target ^ high):
                continue
            moved = []
            for instance, pin in self.old.loads.get(net, []):
                if (instance, pin) == (endpoint_instance, end[1]) and net == old_net:
                    moved.append((instance, pin))
                elif instance and not self.old.is_kept(self.old.instances[instance][0]):
                    master, pins = self.old.instances[instance]
                    if any(self.old.is_output(master, p) and n in downstream for p, n in pins.items()):
                        moved.append((instance, pin))
            reached, closure = self.fanout(moved)
            if reached - {end}:
                continue
            candidates.append({"net": net, "depth": depth[net], "pure": not partition_fed(net), "low": low,
                               "high": high, "moved": moved, "closure": closure})
        candidates.sort(key=lambda c: (not c["pure"], c["depth"], c["net"]))
        best = [c for c in candidates if (c["pure"], c["depth"]) == (candidates[0]["pure"], candidates[0]["depth"])]
        log(f"{end[0] or 'port'} {end[1]}: {len(names)} sources, {len(order)} nets in the old cone, "
            f"{len(candidates)} where a function can be joined, nearest "
            f"{'without a partition pin' if best[0]['pure'] else '(each reads a partition pin)'}: "
            f"{', '.join(c['net'] + ' at depth ' + str(c['depth']) for c in best)}")

        # Give h its free rows, and take the signals that it may read
        choices = []
        for candidate in best:
            care = candidate["low"] ^ candidate["high"]
            on = care & ~(candidate["high"] ^ target) & space.mask
            off = care & ~(candidate["low"] ^ target) & space.mask
            signals = {}
            for net in order:
                if net in candidate["closure"] or net not in base:
                    continue
                start = self.old.source(net)
                if start is not None and start[0] == "const":
                    continue
                signals[("old", net)] = base[net]
            for name in names:
                signal = self.source_signal(name)
                if signal[0] == "register":
                    signals[signal] = space.columns[name]
            primary = {self.source_signal(name) for name in names}
            cut = eco_cones.cone_nets(self.new, [new_net])
            proved = eco_cones.prove_matches(self.old, self.new, self.old_nets, cut)
            for net, matches in sorted(proved.items()):
                for match in matches:
                    if match not in candidate["closure"]:
                        signals.setdefault(("old", match), space.table(self.new, net, {}))
            for net in self.nearby_nets(names):
                if net not in candidate["closure"]:
                    signals.setdefault(("old", net), space.table(self.old, net, {}))
            choice = self.best_function(f"h of {end[0] or 'port'} {end[1]} at {candidate['net']}", on, off,
                                        unique(signals, space.mask, primary, ("old", candidate["net"])),
                                        candidate["closure"],
                                        space.mask, {("old", candidate["net"])} | primary)
            choices.append((choice["gates"], candidate, choice))
        _, candidate, choice = min(choices, key=lambda c: (c[0], c[1]["net"]))
        log(f"{end[0] or 'port'} {end[1]}: joined at {candidate['net']} (depth {candidate['depth']}, "
            f"{len(candidate['moved'])} pins moved), h = {choice['expression']}")
        return {"end": end, "net": candidate["net"], "moved": candidate["moved"], "function": choice,
                "closure": candidate["closure"]}

    def fanout(self, moved):
        # Follow moved load pins forward to the endpoints that they reach
        reached = set()
        closure = set()
        stack = []
        for instance, pin in moved:
            if not instance:
                reached.add(("", pin))
                continue
            master, pins = self.old.instances[instance]
            if self.old.is_kept(master):
                reached.add((eco_cones.register_name(instance) if master.startswith("sg13g2_") else instance, pin))
                continue
            stack.extend(n for p, n in pins.items() if self.old.is_output(master, p))
        while stack:
            net = stack.pop()
            if net in closure:
                continue
            closure.add(net)
            for instance, pin in self.old.loads.get(net, []):
                if not instance:
                    reached.add(("", pin))
                    continue
                master, pins = self.old.instances[instance]
                if self.old.is_kept(master):
                    reached.add((eco_cones.register_name(instance) if master.startswith("sg13g2_") else instance, pin))
                else:
                    stack.extend(n for p, n in pins.items() if self.old.is_output(master, p))
        return reached, closure

    def register_input(self, register):
        # Find the function of a new register's D over cut nets and register outputs
        entry = self.new_registers[register]
        new_net = entry["d_net"]
        names = sources(self.new, [new_net])
        if len(names) > WIDEST_TABLE:
            fail(f"the D cone of the new register {register} reads {len(names)} sources, "
                 f"more than the {WIDEST_TABLE} of an exhaustive table")
        space = Space(names)
        target = space.table(self.new, new_net, {})
        signals = {}
        for name in names:
            signals[self.source_signal(name)] = space.columns[name]
        cut = eco_cones.cone_nets(self.new, [new_net])
        proved = eco_cones.prove_matches(self.old, self.new, self.old_nets, cut)
        for net, matches in sorted(proved.items()):
            for match in matches:
                signals.setdefault(("old", match), space.table(self.new, net, {}))
        for net in self.nearby_nets(names):
            signals.setdefault(("old", net), space.table(self.old, net, {}))
        log(f"register {register} D: {len(names)} sources, {len(cut)} nets in its cone, "
            f"{sum(1 for m in proved.values() if m)} proved equal to old nets")
        primary = {self.source_signal(name) for name in names}
        choice = self.best_function(f"D of {register}", target, ~target & space.mask,
                                    unique(signals, space.mask, primary),
                                    set(), space.mask, primary)
        log(f"register {register} D = {choice['expression']}")
        return choice

    def best_function(self, title, on, off, signals, closure, mask, primary):
        # Map each smallest support, of any signals and of the sources alone, with the complements that the old
        # netlist has, and keep the fewest gates
        groups = supports(on, off, signals)
        sources_only = {s: t for s, t in signals.items() if s in primary}
        groups += [g for g in supports(on, off, sources_only) if g not in groups]
        if not groups:
            fail(f"no function of the available signals gives {title}")
        tries = []
        for group in groups:
            inputs = list(group)
            columns = [signals[s] for s in group]
            complements = complement_nets(self.old, self.old_nets, [s[1] for s in group if s[0] == "old"])
            complements = {n: o for n, o in complements.items() if o not in closure}
            for net, other in sorted(complements.items()):
                if ("old", other) not in inputs:
                    inputs.append(("old", other))
                    columns.append(signals[("old", net)] ^ mask)
            rows = truth_rows(on, off, columns)

            # Map the table with its free rows, and filled as a sum of products of ones and of zeros
            variants = {"free": rows}
            if len(inputs) <= 12:
                variants["ones"] = filled(rows, cover(rows))
                zeros = [None if v is None else 1 - v for v in rows]
                variants["zeros"] = [1 - v for v in filled(zeros, cover(zeros))]
                for index in range(len(group)):
                    variants[f"split {signal_name(group[index])}"] = split(rows, index)
            names = [signal_name(s) for s in group]
            text = expression(truth_rows(on, off, [signals[s] for s in group]), names)
            counts = []
            for variant, variant_rows in variants.items():
                function = {"inputs": inputs, "rows": variant_rows}
                mapped = map_logic(self.args.map, self.args.work, f"try_{self.tries}_{len(tries)}",
                                   [function], self.args.lib[0], self.masters)
                logic = Logic(self.outputs, self.functions)
                results = logic.add_mapped(*mapped, 1)
                pairs = {("old", n): ("old", o) for n, o in complements.items()}
                results, _ = logic.simplify(pairs, results)
                tries.append({"gates": len(logic.gates), "inputs": inputs, "rows": variant_rows, "group": group,
                              "expression": text})
                counts.append(f"{len(logic.gates)} {variant}")
            log(f"{title}: over {', '.join(names)}: gates {', '.join(counts)}")
        self.tries += 1
        tries.sort(key=lambda t: t["gates"])
        distinct = []
        for entry in tries:
            if not any(entry["group"] == other["group"] for other in distinct):
                distinct.append(entry)
        distinct[0]["alternatives"] = distinct[:ALTERNATIVES]
        return distinct[0]


FUNCTION_NAMES = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "xor2": "XOR2", "xnor2": "XNOR2",
                  "mux2": "MUX2", "a21oi": "AOI21", "and2": "AND2", "or2": "OR2"}


def function_name(master):
    base = re.sub(r"^sg13g2_|_\d+$", "", master)
    return FUNCTION_NAMES.get(base, base.upper())


def input_pins(function):
    return sorted(set(re.findall(r"\b[A-Z]\w*\b", function)))


def implementations(functions, outputs, mapped, spare):
    # Find how a spare master stands for a mapped gate, with inputs tied where it is larger
    wanted = functions[(mapped, next(iter(outputs[mapped])))]
    offered = functions[(spare, next(iter(outputs[spare])))]
    wanted_pins = input_pins(wanted)
    offered_pins = input_pins(offered)
    rows = range(1 << len(wanted_pins))
    truth = [eco_cones.evaluate(wanted, {p: row >> i & 1 for i, p in enumerate(wanted_pins)}, 1) for row in rows]
    found = []
    for choice in itertools.product(wanted_pins + ["0", "1"], repeat=len(offered_pins)):
        if set(wanted_pins) - set(choice):
            continue
        values = lambda row: {p: int(c) if c in "01" else row >> wanted_pins.index(c) & 1
                              for p, c in zip(offered_pins, choice)}
        if all(eco_cones.evaluate(offered, values(row), 1) == truth[row] for row in rows):
            ties = sum(1 for c in choice if c in "01")
            shared = sum(1 for c in choice if c not in "01") - len(wanted_pins)
            found.append((shared, ties, dict(zip(offered_pins, choice))))
    return [entry[2] for entry in sorted(found, key=lambda e: (e[0], e[1], sorted(e[2].items())))]


class Binding(Patch):
    def inventory(self):
        # List the spares of each island with their tie nets and places, and find the free ones
        self.spares = {}
        self.ties = {}
        self.tie_points = {}
        for name, (master, pins) in sorted(self.old.instances.items()):
            match = SPARE.match(name)
            if not match:
                continue
            island, kind = match.group(1), match.group(2)
            if kind in ("tielo", "tiehi"):
                for net in pins.values():
                    self.ties.setdefault(island, {"0": [], "1": []})["0" if kind == "tielo" else "1"].append(net)
                    self.tie_points[net] = self.placement.point(name)
                continue
            self.spares[name] = {"island": island, "kind": kind, "master": master,
                                 "point": self.placement.point(name)}
        for name, spare in self.spares.items():
            master, pins = self.old.instances[name]
            ties = self.ties.get(spare["island"], {"0": [], "1": []})
            if spare["kind"] == "flop":
                spare["free"] = pins.get("D") in ties["0"] and pins.get("RESET_B") in ties["1"]
                spare["q_net"] = pins.get("Q")
            else:
                spare["free"] = not any(self.old.is_output(master, p) for p in pins) and \
                    all(n in ties["0"] + ties["1"] for n in pins.values())
        self.masters = sorted({s["master"] for s in self.spares.values() if s["kind"] != "flop"})
        self.flop_masters = sorted({s["master"] for s in self.spares.values() if s["kind"] == "flop"})
        if not self.masters or not self.flop_masters:
            fail("the routed netlist has no spare gates or no spare flops")
        counts = {}
        for spare in self.spares.values():
            if spare["free"]:
                counts[spare["kind"]] = counts.get(spare["kind"], 0) + 1
        log(f"spares: {len(self.ties)} islands, free " + ", ".join(f"{c} {k}" for k, c in sorted(counts.items())))

    def tie_loads(self, constants):
        # Move the pins whose new cone is a constant onto the nearest spare tie net of that value with room
        # Where every load of a net goes to one constant and a buffer or inverter drives the net, its input moves
        # instead, so that no cell is left without a load.
        moving = {}
        for change in constants:
            for instance, pin in change["moved"]:
                moving[(instance, pin)] = (change["net"], change["constant"])
        climbed = True
        while climbed:
            climbed = False
            nets = {}
            for key, (net, value) in moving.items():
                nets.setdefault(net, []).append((key, value))
            for net, entries in sorted(nets.items()):
                values = {value for _, value in entries}
                if len(values) != 1 or len(entries) != len(self.old.loads.get(net, [])) or net not in self.old.driver:
                    continue
                driver, _ = self.old.driver[net]
                master, pins = self.old.instances[driver]
                kind = re.match(r"^sg13g2_(buf|inv)_\d+$", master)
                if not kind or "A" not in pins:
                    continue
                value = values.pop()
                for key, _ in entries:
                    del moving[key]
                moving[(driver, "A")] = (pins["A"], value if kind.group(1) == "buf" else str(1 - int(value)))
                log(f"{net}: every load goes to {value}, so the input of its driver {driver} moves instead")
                climbed = True
                break
        taken = {}
        loads = []
        longest = 0.0
        for (instance, pin), (net, value) in sorted(moving.items()):
            point = self.placement.point(instance, pin)
            choices = []
            for island, values in self.ties.items():
                for tie in values[value]:
                    if len(self.old.loads.get(tie, [])) + taken.get(tie, 0) < TIE_FANOUT:
                        choices.append((distance(point, self.tie_points[tie]), island, tie))
            if not choices:
                fail(f"no spare tie net of {value} has room for {instance}/{pin}")
            length, island, tie = min(choices)
            if length > self.args.reach:
                fail(f"the nearest spare tie net of {value} with room lies {length:.0f} um from {instance}/{pin}, "
                     f"more than {self.args.reach:.0f} um")
            taken[tie] = taken.get(tie, 0) + 1
            longest = max(longest, length)
            loads.append({"instance": instance, "pin": pin, "from": net, "to": {"net": tie, "tie": int(value)},
                          "island": island})
            log(f"load {instance}/{pin} moved from {net} to {tie} of island {island}, {length:.0f} um away")
        return loads, longest

    def attempt(self, rectified, inputs, form, masters, name, budget=SEARCH_NODES):
        # Map one form of the functions and bind it
        results = self.map_all([{"inputs": f["inputs"], "rows": f["rows"]} for f in form], masters, name)
        for change, signal in zip(rectified, results):
            change["signal"] = signal
        for register, signal in zip(inputs, results[len(rectified):]):
            self.new_registers[register]["d_signal"] = signal
        self.order = self.topological()
        counts = {}
        for gate in self.order:
            function = function_name(self.logic.gates[gate]["master"])
            counts[function] = counts.get(function, 0) + 1
        elements = self.elements(results, rectified)
        bound = self.bind(elements, budget)
        links = [distance(self.spares[bound[a]]["point"], self.spares[bound[b]]["point"])
                 for a in elements for b in elements[a]["links"] if a < b]
        return {"gates": len(self.order), "wire": self.wire, "elements": elements, "bound": bound, "counts": counts,
                "long": sum(1 for length in links if length > self.args.reach), "longest": max(links, default=0.0),
                "islands": len({self.spares[s]["island"] for s in bound.values()})}

    def equivalents(self, net):
        # List the old nets proved equal to an old net, so that a spare can take the nearest
        if net not in self.equivalent_cache:
            found = [net]
            for other in self.old_nets.get(self.old.value(net), []):
                if other == net or other in self.closures:
                    continue
                names = self.support(net) | self.support(other)
                if len(names) > WIDEST_TABLE:
                    continue
                space = Space(names)
                if space.table(self.old, net, {}) == space.table(self.old, other, {}):
                    found.append(other)
            self.equivalent_cache[net] = found
        return self.equivalent_cache[net]

    def net_points(self, net):
        # Place the pins of an old net and of every net proved equal to it
        return [p for other in self.equivalents(net) for p in self.placement.net_points(self.old, other)]

    def on_partition(self, net):
        # Tell whether a net ends on a partition pin, where the antenna ratios count the partition's own metal
        return any(PARTITION.match(name) for name, _ in self.old.loads.get(net, []))

    def buffered(self, net):
        # Tell whether a net is a buffer's copy of another
        driver = self.old.driver.get(net)
        return bool(driver and eco_cones.BUFFER.match(self.old.instances[driver[0]][0]))

    def weakly_driven(self, net):
        # Tell whether a net comes from a buffer of the smallest drive, which repair sized for the loads it has
        driver = self.old.driver.get(net)
        return bool(driver and self.old.instances[driver[0]][0] == "sg13g2_buf_1")

    def nearest_net(self, net, spare):
        # Take the net of an equal group that passes nearest a spare: a net that no buffer of the smallest drive drives
        # first, then a net off the partitions' pins, then the net ahead of any buffer
        # A new branch on a partition net adds metal to gates whose ratio the router reads only through the abstract,
        # and on a buffer's copy it lengthens the wire that the buffer was put in to keep short. A branch of 200 um on
        # a net of sg13g2_buf_1 took its load over the library's limit of 300 fF at the slow corner.
        place = self.spares[spare]["point"]
        return min(self.equivalents(net),
                   key=lambda n: (self.weakly_driven(n), self.on_partition(n), self.buffered(n),
                                  min(distance(place, p) for p in self.placement.net_points(self.old, n)), n))

    def check_flops(self):
        # Refuse at once when fewer free spare flops lie within reach of the clock leaves and resets than registers
        reach = self.args.reach
        pool = set()
        units = set()
        for register, entry in sorted(self.new_registers.items()):
            groups = [list(entry["clocks"].values())] + ([list(entry["resets"].values())] if entry["resets"] else [])
            near = [s for s, d in self.spares.items() if d["kind"] == "flop" and d["free"] and
                    all(min(distance(d["point"], p) for p in points) <= reach for points in groups)]
            pool |= set(near)
            units.add(entry["unit"])
        if len(pool) < len(self.new_registers):
            fail(f"{len(self.new_registers)} new registers need spare flops, and only {len(pool)} free spare flops lie "
                 f"within {reach:.0f} um of the clk leaves and the reset of {', '.join(sorted(units))}"
                 + (f": {', '.join(sorted(pool))}" if pool else ""))
        if self.new_registers:
            log(f"{len(pool)} free spare flops within {reach:.0f} um for {len(self.new_registers)} new registers")

    def map_all(self, functions, masters, name):
        # Map every new function in one module, so that they share gates
        self.logic = Logic(self.outputs, self.functions)
        mapped = map_logic(self.args.map, self.args.work, name, functions, self.args.lib[0], masters, strict=False)
        results = self.logic.add_mapped(*mapped, len(functions))
        nets = sorted({s[1] for f in functions for s in f["inputs"] if s[0] == "old"})
        pairs = {("old", n): ("old", o) for n, o in complement_nets(self.old, self.old_nets, nets).items()}
        results, dropped = self.logic.simplify(pairs, results)
        for gate, source, other in dropped:
            log(f"inverter {gate} of {signal_name(source)} dropped for the old net {other[1]}")
        return results

    def topological(self):
        # Order the gates from their inputs on, and name their output nets
        order = []
        done = set()

        def visit(gate):
            if gate in done:
                return
            done.add(gate)
            for signal in self.logic.gates[gate]["inputs"].values():
                if signal[0] == "gate":
                    visit(signal[1])
            order.append(gate)

        for gate in sorted(self.logic.gates):
            visit(gate)
        self.net_names = {gate: f"metal_{index + 1}" for index, gate in enumerate(order)}
        return order

    def elements(self, results, rectified):
        # Collect what each gate and new register connects to: old nets, load pins and one another
        elements = {}
        for register, entry in self.new_registers.items():
            fixed = [(f"the clk leaves of {entry['unit']}", list(entry["clocks"].values()))]
            if entry["resets"]:
                fixed.append((f"the reset of {entry['unit']}", list(entry["resets"].values())))
            elements[("register", register)] = {"title": register, "kind": "flop", "fixed": fixed, "links": set(),
                                                "options": None}
        for gate in self.order:
            data = self.logic.gates[gate]
            title = f"{function_name(data['master'])} {self.net_names[gate]}"
            elements[("gate", gate)] = {"title": title, "kind": self.kind_of[data["master"]], "fixed": [],
                                        "links": set(), "master": data["master"]}
        for gate in self.order:
            element = elements[("gate", gate)]
            for pin, signal in self.logic.gates[gate]["inputs"].items():
                if signal[0] == "old":
                    element["fixed"].append((signal[1], self.net_points(signal[1])))
                elif signal[0] in ("gate", "register"):
                    element["links"].add(signal)
                    elements[signal]["links"].add(("gate", gate))
        for register, entry in self.new_registers.items():
            signal = entry["d_signal"]
            if signal[0] == "old":
                elements[("register", register)]["fixed"].append((signal[1], self.net_points(signal[1])))
            elif signal[0] in ("gate", "register"):
                elements[("register", register)]["links"].add(signal)
                elements[signal]["links"].add(("register", register))
        for change in rectified:
            signal = change["signal"]
            if signal[0] in ("gate", "register"):
                for instance, pin in change["moved"]:
                    point = self.placement.point(instance, pin) if instance else self.placement.ports[pin]
                    elements[signal]["fixed"].append((f"{instance}/{pin}" if instance else pin, [point]))
        return elements

    def bind(self, elements, budget):
        # Give every register and gate a free spare within reach of all that it connects to, with the least wire
        reach = self.args.reach
        link_reach = self.args.link_reach or float("inf")
        point = {name: spare["point"] for name, spare in self.spares.items()}

        def fixed_lengths(element, spare):
            return [(min(distance(point[spare], p) for p in points), title) for title, points in element["fixed"]]

        # Keep the spares within reach of each element's old nets and pins
        for key, element in elements.items():
            own, others = self.options(element)
            element["own"] = set(own)
            element["candidates"] = [s for s in own + others if self.spares[s]["free"] and
                                     all(length <= reach for length, _ in fixed_lengths(element, s))]
            if not element["candidates"]:
                kinds = "/".join(sorted({self.spares[s]["kind"] for s in own + others}))
                raise Refusal(f"no free spare {kinds} within {reach:.0f} um of what {element['title']} connects to "
                     f"({', '.join(t for t, _ in element['fixed'])})")

        # Drop the spares that leave a linked element nothing within reach
        changed = True
        while changed:
            changed = False
            for key, element in elements.items():
                kept = [s for s in element["candidates"]
                        if all(any(t != s and distance(point[s], point[t]) <= link_reach
                                   for t in elements[other]["candidates"]) for other in element["links"])]
                if len(kept) < len(element["candidates"]):
                    element["candidates"] = kept
                    changed = True
                if not kept:
                    raise Refusal(f"no free spare within {reach:.0f} um of what {element['title']} connects to "
                         f"and of the spares that can take its neighbours")

        # Refuse a kind that has fewer spares within reach than elements
        by_kind = {}
        for key, element in elements.items():
            by_kind.setdefault(element["kind"], []).append(element)
        for kind, group in sorted(by_kind.items()):
            pool = {s for element in group for s in element["candidates"]}
            if len(pool) < len(group):
                raise Refusal(f"{len(group)} {kind} cells are needed and only {len(pool)} free spare cells that can stand "
                     f"for them lie within {reach:.0f} um of what they connect to: "
                     + ", ".join(e["title"] for e in group[:8]))

        # Search the bindings, most constrained element first, for the least wire
        fixed_cost = {key: {s: sum(l for l, _ in fixed_lengths(element, s)) for s in element["candidates"]}
                      for key, element in elements.items()}
        order = []
        left = sorted(elements, key=lambda k: (len(elements[k]["candidates"]), k))
        while left:
            linked = [k for k in left if elements[k]["links"] & set(order)]
            key = min(linked or left, key=lambda k: (len(elements[k]["candidates"]), k))
            order.append(key)
            left.remove(key)
        best = [None]
        nodes = [0]
        assignment = {}

        def search(index, total):
            nodes[0] += 1
            if nodes[0] > budget or (best[0] and total >= best[0][0]):
                return
            if index == len(order):
                best[0] = (total, dict(assignment))
                return
            key = order[index]
            element = elements[key]
            used = set(assignment.values())
            options = []
            for spare in element["candidates"]:
                if spare in used:
                    continue
                lengths = [distance(point[spare], point[assignment[o]]) for o in element["links"] if o in assignment]
                if any(length > link_reach for length in lengths):
                    continue
                cost = fixed_cost[key][spare] + \
                    sum(2 * length + 4 * max(0.0, length - reach) for length in lengths)
                options.append((cost + (0 if spare in element["own"] else reach), spare))
            for cost, spare in sorted(options)[:SEARCH_BRANCH]:
                assignment[key] = spare
                search(index + 1, total + cost)
                del assignment[key]

        search(0, 0.0)
        if best[0] is None:
            raise Refusal(f"no binding keeps every spare within {reach:.0f} um of what it connects to "
                 f"({nodes[0]} tries)")
        bound = best[0][1]
        for key, element in elements.items():
            element["lengths"] = [(length, self.nearest_net(title, bound[key]) if title in self.equivalent_cache else title)
                                  for length, title in fixed_lengths(element, bound[key])]
            element["links_length"] = [(distance(point[bound[key]], point[bound[other]]),
                                        f"{elements[other]['title']} on {bound[other]}")
                                       for other in sorted(element["links"])]
        self.wire = best[0][0]
        log(f"binding search: {nodes[0]} tries, {best[0][0]:.0f} um of weighted wire")
        return bound

    def options(self, element):
        # List the spares that can stand for an element: its own kind first, then larger kinds with tied inputs
        if element["kind"] == "flop":
            return [s for s, d in self.spares.items() if d["kind"] == "flop"], []
        own = [s for s, d in self.spares.items() if d["master"] == element["master"]]
        others = [s for s, d in self.spares.items() if d["kind"] != "flop" and d["master"] != element["master"]
                  and self.implementation(element["master"], d["master"])]
        return [own, others]

    def implementation(self, mapped, spare):
        key = (mapped, spare)
        if key not in self.implemented:
            self.implemented[key] = implementations(self.functions, self.outputs, mapped, spare)
        return self.implemented[key][0] if self.implemented[key] else None


def unique(signals, mask, primary, preferred=None):
    # Keep one signal of each table that is no constant: the preferred one, a source, a new register or the first name
    kept = {}
    seen = {0, mask}
    for signal in sorted(signals, key=lambda s: (s != preferred, s not in primary, s[0] != "register", s)):
        if signals[signal] not in seen:
            seen.add(signals[signal])
            kept[signal] = signals[signal]
    return kept


def make_binding(context):
    patch = Binding(context)
    patch.tries = 0
    patch.implemented = {}
    patch.equivalent_cache = {}
    patch.closures = set()
    patch.inventory()
    patch.kind_of = {s["master"]: s["kind"] for s in patch.spares.values()}
    patch.compare()
    patch.registers()
    patch.check_flops()

    # Find each function, then map them all together
    rectified = [patch.rectify(end) for end in patch.changed if end[0] not in patch.new_kept]
    constants = [change for change in rectified if "constant" in change]
    rectified = [change for change in rectified if "constant" not in change]
    tie_loads, tie_longest = patch.tie_loads(constants)
    for change in rectified:
        patch.closures |= change["closure"]
    inputs = {register: patch.register_input(register) for register in sorted(patch.new_registers)}

    # A patch that only ties pins needs no logic
    if not rectified and not inputs:
        islands = sorted({load["island"] for load in tie_loads})
        log(f"no logic to bind: {len(tie_loads)} pins move to tie nets of islands {', '.join(islands)}")
        return {
            "patch": patch.name,
            "gates": [],
            "registers": [],
            "loads": tie_loads,
            "islands": {},
            "summary": {"gates": 0, "registers": 0, "islands": 0, "kinds": {}, "functions": {}, "new_nets": 0,
                        "loads_moved": len(tie_loads), "longest_um": round(tie_longest, 1), "longest_link_um": 0.0,
                        "reach_um": patch.args.reach,
                        "endpoints": [f"{e[0] or 'port'} {e[1]}" for e in patch.changed]},
        }
    functions = [change["function"] for change in rectified] + list(inputs.values())
    for change in rectified:
        if any(instance == "" for instance, _ in change["moved"]):
            fail(f"port {change['end'][1]} would need a new driver, which the router side can't give a port")

    # Map the functions together and bind them, with other forms of each and with kinds barred from the mapping
    kinds = sorted({patch.kind_of[m] for m in patch.masters})
    bars = [()] + [(kind,) for kind in kinds] + list(itertools.combinations(kinds, 2))
    forms = [tuple(f["alternatives"][0] for f in functions)]
    for index, function in enumerate(functions):
        for other in function["alternatives"][1:]:
            if len(forms) < FORMS:
                forms.append(forms[0][:index] + (other,) + forms[0][index + 1:])
    attempts = []
    first_refusal = None
    record = open(os.path.join(patch.args.work, "mappings.txt"), "w")
    for size in (0, 1, 2):
        for bar in [b for b in bars if len(b) == size]:
            masters = [m for m in patch.masters if patch.kind_of[m] not in bar]
            for form in forms:
                QUIET[0] = True
                try:
                    state = patch.attempt(rectified, inputs, form, masters, f"spare_logic_{len(attempts)}")
                    score = (state["gates"], math.ceil(state["longest"] / patch.args.reach), state["long"],
                             state["islands"], state["wire"], state["longest"])
                    attempts.append((score, len(attempts), bar, form, None))
                except Refusal as refusal:
                    first_refusal = first_refusal or str(refusal)
                    attempts.append((None, len(attempts), bar, form, str(refusal)))
                QUIET[0] = False
                score, number, _, _, reason = attempts[-1]
                record.write(f"mapping {number}, {'no kind' if not bar else ', '.join(bar)} barred, forms "
                             f"{'/'.join(str(f['gates']) for f in form)}: " + (reason if reason else
                             f"{score[0]} gates on {score[3]} islands, {score[2]} spare links over "
                             f"{patch.args.reach:.0f} um, longest {score[5]:.0f} um") + "\n")
        bound_attempts = [a for a in attempts if a[0] is not None]
        log(f"mapping with {'no kind' if size == 0 else f'{size} kinds'} barred: "
            f"{len(bound_attempts)} of {len(attempts)} forms bound so far")
        if size >= 1 and bound_attempts:
            break
    record.close()
    if not bound_attempts:
        fail(first_refusal)
    score, number, bar, form, _ = min(bound_attempts, key=lambda a: (a[0], a[1]))
    masters = [m for m in patch.masters if patch.kind_of[m] not in bar]
    log(f"mapping {number} kept: {score[0]} gates on {score[3]} islands, longest spare link {score[5]:.0f} um, "
        f"{'every spare kind' if not bar else 'without ' + ', '.join(bar)}")
    state = patch.attempt(rectified, inputs, form, masters, f"spare_logic_{number}", FINAL_SEARCH_NODES)
    elements = state["elements"]
    bound = state["bound"]
    counts = state["counts"]
    separate = sum(f["gates"] for f in form)
    log(f"mapped gates: {len(patch.order)} ({', '.join(f'{c} {n}' for n, c in sorted(counts.items()))}), "
        f"{separate} when mapped apart")

    def signal_json(signal, spare=None):
        if signal[0] == "old":
            return {"net": patch.nearest_net(signal[1], spare) if spare else signal[1]}
        if signal[0] == "gate":
            return {"new": patch.net_names[signal[1]]}
        if signal[0] == "register":
            return {"net": patch.spares[bound[signal]]["q_net"]}
        return {"tie": int(signal[1])}

    gates = []
    for gate in patch.order:
        data = patch.logic.gates[gate]
        spare = bound[("gate", gate)]
        spare_data = patch.spares[spare]
        current = patch.old.instances[spare][1]
        low = patch.ties[spare_data["island"]]["0"]
        pins = {}
        for pin, choice in patch.implementation(data["master"], spare_data["master"]).items():
            if choice in ("0", "1"):
                if choice == "1" or current.get(pin) not in low:
                    pins[pin] = {"tie": int(choice)}
            else:
                pins[pin] = signal_json(data["inputs"][choice], spare)
        pins[next(iter(patch.outputs[spare_data["master"]]))] = {"new": patch.net_names[gate]}
        gates.append({"spare": spare, "kind": spare_data["kind"], "function": function_name(data["master"]),
                      "pins": pins})
    registers = []
    for register, entry in sorted(patch.new_registers.items()):
        spare = bound[("register", register)]
        pins = {"D": signal_json(entry["d_signal"], spare), "CLK": {"clock": "clk", "near": entry["unit"]}}
        if entry["resets"]:
            place = patch.spares[spare]["point"]
            entry["reset_like"] = min(entry["resets"], key=lambda n: (distance(place, entry["resets"][n]), n))
            pins["RESET_B"] = {"reset_like": entry["reset_like"]}
        registers.append({"spare": spare, "register": register, "pins": pins, "q_net": patch.spares[spare]["q_net"]})
    loads = list(tie_loads)
    for change in rectified:
        for instance, pin in change["moved"]:
            loads.append({"instance": instance, "pin": pin, "from": change["net"], "to": signal_json(change["signal"])})
    islands = {}
    for spare in sorted(bound.values()):
        islands.setdefault(patch.spares[spare]["island"], []).append(spare)
    kinds = {}
    for spare in bound.values():
        kinds[patch.spares[spare]["kind"]] = kinds.get(patch.spares[spare]["kind"], 0) + 1
    longest = max((l for e in elements.values() for l, _ in e["lengths"]), default=0.0)
    longest_link = max((l for e in elements.values() for l, _ in e["links_length"]), default=0.0)

    # Report each binding with its distances
    for key in sorted(elements, key=lambda k: (k[0] != "register", patch.net_names.get(k[1], k[1]))):
        element = elements[key]
        spare = bound[key]
        lengths = ", ".join(f"{l:.0f} um to {t}" for l, t in sorted(element["lengths"] + element["links_length"],
                                                                    reverse=True))
        log(f"bound {element['title']} to {spare} (island {patch.spares[spare]['island']}): {lengths}")
    for change in rectified:
        for instance, pin in change["moved"]:
            log(f"load {instance}/{pin} moved from {change['net']} to "
                f"{next(iter(signal_json(change['signal']).values()))}")
    log(f"islands used: {', '.join(sorted(islands))}")
    log(f"spares: {len(gates)} gates and {len(registers)} flops on {len(islands)} islands")
    log(f"distances: longest to the routed netlist {longest:.0f} um of {patch.args.reach:.0f}, "
        f"longest between spares {longest_link:.0f} um")
    return {
        "patch": patch.name,
        "gates": gates,
        "registers": registers,
        "loads": loads,
        "islands": islands,
        "summary": {"gates": len(gates), "registers": len(registers), "islands": len(islands),
                    "kinds": dict(sorted(kinds.items())), "functions": dict(sorted(counts.items())),
                    "new_nets": len(patch.net_names), "loads_moved": len(loads),
                    "longest_um": round(longest, 1), "longest_link_um": round(longest_link, 1),
                    "reach_um": patch.args.reach,
                    "endpoints": [f"{e[0] or 'port'} {e[1]}" for e in patch.changed]},
    }


def self_check(context, binding):
    # Apply the binding to a copy of the routed netlist and prove every endpoint equal to the patched synthesis
    args = context["args"]
    bound = Netlist(args.old, context["outputs"], context["functions"])
    new = context["new"]
    ties = {}
    for name, (master, pins) in bound.instances.items():
        match = SPARE.match(name)
        if match and match.group(2) in ("tielo", "tiehi"):
            ties.setdefault(match.group(1), {0: [], 1: []})[0 if match.group(2) == "tielo" else 1].extend(pins.values())

    def resolve(target, island, where):
        if "net" in target:
            return target["net"]
        if "new" in target:
            return target["new"]
        if "tie" in target and island in ties and ties[island][int(target["tie"])]:
            return ties[island][int(target["tie"])][0]
        fail(f"self-check: {where} has a connection that can't be read: {target}")

    used = set()

    def take(spare):
        if spare in used or spare not in bound.instances or not SPARE.match(spare):
            fail(f"self-check: {spare} is no spare of the routed netlist, or is bound twice")
        used.add(spare)
        return SPARE.match(spare).group(1)

    for gate in binding["gates"]:
        island = take(gate["spare"])
        pins = bound.instances[gate["spare"]][1]
        for pin, target in gate["pins"].items():
            pins[pin] = resolve(target, island, f"{gate['spare']}/{pin}")
    instances = {eco_cones.register_name(name): name for name, (master, _) in new.instances.items()
                 if new.is_kept(master) and master.startswith("sg13g2_")}
    for register in binding["registers"]:
        island = take(register["spare"])
        master, pins = bound.instances[register["spare"]]
        if pins.get("Q") != register["q_net"]:
            fail(f"self-check: {register['spare']} drives {pins.get('Q')}, not {register['q_net']}")
        for pin, target in register["pins"].items():
            if "reset_like" in target:
                pins[pin] = bound.instances[target["reset_like"]][1][pin]
            elif "clock" in target:
                pins[pin] = clock_leaf(bound, target["clock"], target["near"])
            else:
                pins[pin] = resolve(target, island, f"{register['spare']}/{pin}")
        if register["register"] not in instances:
            fail(f"self-check: the patched synthesis has no register {register['register']}")
        bound.instances[instances[register["register"]]] = bound.instances.pop(register["spare"])
    for load in binding["loads"]:
        pins = bound.instances[load["instance"]][1]
        if pins.get(load["pin"]) != load["from"]:
            fail(f"self-check: {load['instance']}/{load['pin']} is on {pins.get(load['pin'])}, not {load['from']}")
        pins[load["pin"]] = resolve(load["to"], None, f"{load['instance']}/{load['pin']}")
    bound.index()
    log(f"self-check: {len(binding['gates'])} gates, {len(binding['registers'])} registers and "
        f"{len(binding['loads'])} load pins applied to a copy of the routed netlist")
    _, _, changed, _, _ = eco_cones.compare_endpoints(bound, new, "self-check")
    if changed:
        fail(f"self-check: {len(changed)} endpoints of the bound netlist differ from the patched synthesis: "
             + ", ".join(f"{e[0] or 'port'} {e[1]}" for e in changed[:8]))
    log("self-check: every endpoint of the bound netlist proved equal to the patched synthesis")


def clock_leaf(netlist, clock, unit):
    # Take the clock net of a flop of the unit that clk reaches through buffers alone
    for name in sorted(netlist.instances):
        master, pins = netlist.instances[name]
        if not name.startswith(unit + ".") or not eco_cones.SEQUENTIAL.match(master) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        if sources(netlist, [net]) == {clock}:
            space = Space({clock})
            if space.table(netlist, net, {}) == space.columns[clock]:
                return net
    fail(f"self-check: no flop of {unit} is clocked by {clock} alone")


def main():
    parser = argparse.ArgumentParser(description="Bind a patch of the routed top to its spare cells")
    parser.add_argument("--old", required=True, help="netlist of the routed top")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched source")
    parser.add_argument("--out", help="binding to write")
    parser.add_argument("--work", help="folder for the mapping runs")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, standard cells first")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for cell sizes and partition pins")
    parser.add_argument("--patch", help="source patch, refused if it changes the partition's RTL")
    parser.add_argument("--name", help="name of the patch in the binding")
    parser.add_argument("--map", default=os.environ.get("SPARE_MAP"), help="mapping command (default $SPARE_MAP)")
    parser.add_argument("--reach", type=float, default=200.0,
                        help="largest distance of a spare to the routed nets and pins that it connects to, um")
    parser.add_argument("--link-reach", type=float, default=0.0,
                        help="largest distance between two spares that a new net joins, um (0 for none)")
    parser.add_argument("--check", help="check this binding instead of making one")
    args = parser.parse_args()
    started = time.time()

    if args.patch:
        check_patch(args.patch)
    name = args.name or (os.path.splitext(os.path.basename(args.patch))[0] if args.patch else "patch")

    # Read the libraries and both netlists
    outputs = {}
    functions = {}
    storage = {}
    for liberty in args.lib:
        cell_outputs, cell_functions = eco_cones.read_cells(liberty)
        outputs.update(cell_outputs)
        functions.update(cell_functions)
        storage.update(read_storage(liberty))
    old = Netlist(args.old, outputs, functions)
    new = Netlist(args.new, outputs, functions)
    log(f"old netlist {len(old.instances)} instances, new {len(new.instances)}")
    context = {"args": args, "old": old, "new": new, "outputs": outputs, "functions": functions,
               "storage": storage, "name": name}

    if args.check:
        binding = json.load(open(args.check))
        self_check(context, binding)
        log(f"done in {time.time() - started:.0f} s")
        return

    if not args.out or not args.work:
        fail("give the binding to write (--out) and a folder for the mapping (--work)")
    if not args.map:
        fail("no mapping command: give --map or set SPARE_MAP")
    os.makedirs(args.work, exist_ok=True)
    placement = Placement(args.def_path, args.lef)
    context["placement"] = placement
    binding = make_binding(context)
    with open(args.out, "w") as handle:
        json.dump(binding, handle, indent=1)
    log(f"wrote {args.out}")
    self_check(context, binding)
    log(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
