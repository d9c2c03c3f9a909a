#!/usr/bin/env python3
# Functional patch between two synthesized netlists
#
# Usage: eco_cones.py OLD.v NEW.v PATCH.json LIBERTY...
#
# Registers keep their names across synthesis runs, while gate and net names
# don't, and synthesis may build the same function from other gates. Every
# net is therefore named by its value in random simulation, from values that
# follow the names of registers, ports and partition pins. An input of a
# register, partition, clock gate or output port whose value differs from the
# one it had in the old netlist is a changed endpoint. Its new cone is copied
# down to the first nets whose values the old netlist already has, which the
# patch names by pins of the old netlist. Random values miss a change that
# shows only in a rare input, such as a full address decode, so every match of
# values is proved by a solver before it is used, and an endpoint counts as
# unchanged only once its old and new cones are proved equal.

import ast
import hashlib
import json
import re
import subprocess
import sys


def read_cells(liberty):
    # Find each cell's output pins and their functions
    outputs = {}
    functions = {}
    cell = None
    pin = None
    for line in open(liberty):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            outputs[cell] = set()
            continue
        match = re.match(r'\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
        if match:
            pin = re.sub(r"\[\d+\]$", "", match.group(1))
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and cell and pin and match.group(1) == "output":
            outputs[cell].add(pin)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = match.group(1)
    return outputs, functions


def split_nets(text):
    # Expand a connection into its bits, most significant first
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current.strip())
                current = ""
                continue
            if char == "{":
                depth += 1
            if char == "}":
                depth -= 1
            current += char
        if current.strip():
            parts.append(current.strip())
        return [bit for part in parts for bit in split_nets(part)]
    return [text]


def read_netlist(path):
    # Read ports, instances and their connections bit by bit
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    widths = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w]+)\s*;", text, re.M):
        direction, _, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
            widths[name] = None
        else:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
            widths[name] = (int(high), int(low))
    for match in re.finditer(r"^\s*wire\s+(\[(\d+):(\d+)\]\s+)([\w]+)\s*;", text, re.M):
        widths[match.group(4)] = (int(match.group(2)), int(match.group(3)))
    instances = {}
    instance_pattern = re.compile(r"^\s*([\w]+)\s+(\\\S+|[\w]+)\s*\((.*?)\);", re.M | re.S)
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            pin, net = pin_match.groups()
            bits = [normalize(bit, widths) for bit in split_nets(net)]
            bits = [bit for bit in bits for bit in bit]
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        instances[name] = (master, pins)
    return ports, instances


def normalize(net, widths):
    # Name one bit of a net, or every bit of a whole bus
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    match = re.match(r"^(\d+)'b([01]+)$", net)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    match = re.match(r"^([\w\.\[\]$]+?)\s*\[(\d+)\]$", net)
    if match and match.group(1) in widths and widths[match.group(1)]:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if net in widths and widths[net]:
        high, low = widths[net]
        return [f"{net}[{bit}]" for bit in range(high, low - 1, -1)]
    return [net]


SEQUENTIAL = re.compile(r"^sg13g2_(df|sdf|dl[hl]|slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def register_name(name):
    # Drop the register suffix that synthesis adds
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def random_value(label):
    # Give a source a value that follows its name, with biased bits too
    words = []
    for round_number in range(WIDTH // 256):
        digest = hashlib.sha256(f"{label}/{round_number}".encode()).digest()
        words.append(int.from_bytes(digest, "little"))
    value = 0
    for index, word in enumerate(words):
        value |= word << (256 * index)
    ones = value & (value >> 1) & (value >> 2)
    zeros = value | (value >> 1) | (value >> 2)
    third = WIDTH // 3
    return (value & ((1 << third) - 1)) | (ones & (((1 << third) - 1) << third)) | (zeros & (MASK ^ ((1 << (2 * third)) - 1)))


def evaluate(function, values, mask=MASK):
    # Evaluate a Liberty function on whole words of patterns
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"values['{m.group(1)}']", expression)
    return eval(expression) & mask


def smt_expression(function, inputs):
    # Write a Liberty function as an SMT term over the input nets
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    tree = ast.parse(expression, mode="eval").body

    def term(node):
        if isinstance(node, ast.Name):
            return inputs[node.id]
        if isinstance(node, ast.Constant):
            return "true" if node.value else "false"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.BinOp):
            operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
            return f"({operator} {term(node.left)} {term(node.right)})"
        raise SystemExit(f"eco: FAIL, can't read the function {function}")

    return term(tree)


class Netlist:
    def __init__(self, path, outputs, functions):
        self.ports, self.instances = read_netlist(path)
        self.outputs = outputs
        self.functions = functions
        self.index()
        self.values = {}

    def index(self):
        # Find the driver and the loads of every net
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(port, []).append(("", port))

    def is_output(self, master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        return base in self.outputs.get(master, set())

    def is_kept(self, master):
        return bool(SEQUENTIAL.match(master)) or not master.startswith("sg13g2_")

    def source(self, net):
        # Name the register, partition pin, port or constant that starts a net
        if net.startswith("1'b"):
            return ("const", net[3])
        if net in self.ports and self.ports[net] == "input":
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if self.is_kept(master):
            label = register_name(name) if master.startswith("sg13g2_") else name
            return ("kept", label, pin)
        if master.startswith("sg13g2_tie"):
            return ("const", "1" if "hi" in master else "0")
        return None

    def value(self, net):
        # Simulate the cone of a net on random values
        return self.simulate(net, self.values, lambda start: random_value("/".join(start[1:])), MASK)

    def simulate(self, net, values, start_value, mask):
        # Simulate the cone of a net, with the values of its sources given by a function of their names
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            start = self.source(current)
            if start is not None:
                if start[0] == "const":
                    values[current] = mask if start[1] == "1" else 0
                else:
                    values[current] = start_value(start)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.instances[name]
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions[(master, pin)]
            values[current] = evaluate(function, {p: values[n] for p, n in inputs.items()}, mask)
            stack.pop()
        return values[net]


    def smt(self, net, prefix, lines, done):
        # Define a net and its cone for the solver
        stack = [net]
        while stack:
            current = stack[-1]
            if current in done:
                stack.pop()
                continue
            start = self.source(current)
            name = f"|{prefix}{current}|"
            if start is not None:
                if start[0] == "const":
                    lines.append(f"(define-fun {name} () Bool {'true' if start[1] == '1' else 'false'})")
                else:
                    label = "|s:" + "/".join(start[1:]) + "|"
                    if label not in done:
                        lines.append(f"(declare-const {label} Bool)")
                        done.add(label)
                    lines.append(f"(define-fun {name} () Bool {label})")
                done.add(current)
                stack.pop()
                continue
            driver, pin = self.driver[current]
            master, pins = self.instances[driver]
            inputs = {p: n for p, n in pins.items() if not self.is_output(master, p)}
            missing = [n for n in inputs.values() if n not in done]
            if missing:
                stack.extend(missing)
                continue
            terms = {p: f"|{prefix}{n}|" for p, n in inputs.items()}
            lines.append(f"(define-fun {name} () Bool {smt_expression(self.functions[(master, pin)], terms)})")
            done.add(current)
            stack.pop()


def prove(old, new, pairs):
    # Prove pairs of old and new nets equal, one solver call for all of them
    if not pairs:
        return {}
    lines = []
    declared = set()
    old_done = set()
    new_done = set()
    for old_net, new_net in pairs:
        old_lines = []
        new_lines = []
        old.smt(old_net, "o:", old_lines, old_done)
        new.smt(new_net, "n:", new_lines, new_done)
        for line in old_lines + new_lines:
            if line.startswith("(declare-const"):
                if line in declared:
                    continue
                declared.add(line)
            lines.append(line)
    for old_net, new_net in pairs:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= |o:{old_net}| |n:{new_net}|)))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True, timeout=1800)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat") for a in answers):
        raise SystemExit(f"eco: FAIL, the solver gave {len(answers)} answers for {len(pairs)} questions: "
                         f"{result.stderr.strip()[:300]} {result.stdout.strip()[:300]}")
    return {pair: answer == "unsat" for pair, answer in zip(pairs, answers)}


def endpoints(netlist):
    # List every input of a kept cell and every output port
    result = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_kept(master):
            continue
        label = register_name(name) if master.startswith("sg13g2_") else name
        for pin, net in pins.items():
            if not netlist.is_output(master, pin):
                result[(label, pin)] = (name, net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("", port)] = ("", port)
    return result


def value_index(old):
    # Index the old nets by value, leaving out constant-like ones
    old_nets = {}
    for net in sorted(set(old.driver) | {p for p, d in old.ports.items() if d == "input"}):
        value = old.value(net)
        if value in (0, MASK):
            continue
        old_nets.setdefault(value, []).append(net)
    return old_nets


def compare_endpoints(old, new, tag):
    # Find changed endpoints, each unchanged one proved by the solver
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    changed = []
    questions = []
    for end, (instance, net) in sorted(new_ends.items()):
        if end in old_ends and old.value(old_ends[end][1]) == new.value(net):
            questions.append((end, (old_ends[end][1], net)))
            continue
        changed.append(end)
    answers = prove(old, new, [pair for _, pair in questions])
    for end, pair in questions:
        if not answers[pair]:
            changed.append(end)
    changed.sort()
    print(f"{tag}: {len(questions)} endpoints proved or refused by the solver, "
          f"{sum(1 for _, pair in questions if not answers[pair])} changed that random values missed")
    removed = sorted(set(old_ends) - set(new_ends))
    new_kept = {end[0] for end in new_ends} - {end[0] for end in old_ends}
    print(f"{tag}: {len(changed)} changed endpoints, {len(removed)} endpoints gone, "
          f"{len(new_kept)} new registers")
    return old_ends, new_ends, changed, removed, new_kept


def cone_nets(netlist, nets):
    # Collect the nets of the cones of some nets, down to their sources
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        if netlist.source(net) is None:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            stack.extend(n for p, n in pins.items() if not netlist.is_output(master, p))
    return cone


def prove_matches(old, new, old_nets, nets):
    # Prove the old nets of equal random value equal to each new net, at most four a net
    candidates = {}
    for net in sorted(nets):
        found = old_nets.get(new.value(net), [])
        candidates[net] = ([n for n in found if n == net] + [n for n in found if n != net])[:4]
    answers = prove(old, new, [(o, n) for n, found in candidates.items() for o in found])
    return {n: [o for o in found if answers[(o, n)]] for n, found in candidates.items()}


def main():
    old_path, new_path, patch_path = sys.argv[1:4]
    outputs = {}
    functions = {}
    for liberty in sys.argv[4:]:
        cell_outputs, cell_functions = read_cells(liberty)
        outputs.update(cell_outputs)
        functions.update(cell_functions)
    old = Netlist(old_path, outputs, functions)
    new = Netlist(new_path, outputs, functions)
    print(f"eco: old netlist {len(old.instances)} instances, new {len(new.instances)}")

    old_nets = value_index(old)
    old_ends, new_ends, changed, removed, new_kept = compare_endpoints(old, new, "eco")

    # Prove the value matches of every net in the changed cones
    cone = cone_nets(new, [new_ends[end][1] for end in changed])
    proved = prove_matches(old, new, old_nets, cone)
    print(f"eco: {len(cone)} nets in the changed cones, "
          f"{sum(1 for n in proved if proved[n])} with an old net proved equal")

    cells = {}
    nets = {}

    def reference(old_net):
        # Name an old net by its driver, then by its loads
        refs = []
        if old_net in old.driver:
            name, pin = old.driver[old_net]
            refs.append({"instance": name, "pin": pin})
        elif old_net in old.ports:
            refs.append({"port": old_net})
        for name, pin in old.loads.get(old_net, []):
            if name:
                refs.append({"instance": name, "pin": pin, "load": True})
        return refs

    def build(net):
        # Give a new net a source: an old net of equal value, or a copied gate
        if net in nets:
            return nets[net]
        start = new.source(net)
        value = new.value(net)
        if start is not None and start[0] == "const":
            nets[net] = {"const": start[1]}
            return nets[net]
        if start is not None and start[0] == "kept" and start[1] in new_kept:
            nets[net] = {"new": f"eco_{start[1]}"}
            return nets[net]
        if proved.get(net):
            nets[net] = {"old": [ref for n in proved[net] for ref in reference(n)]}
            return nets[net]
        if start is not None:
            raise SystemExit(f"eco: FAIL, source {start} of net {net} is not in the old netlist")
        name, pin = new.driver[net]
        master, pins = new.instances[name]
        if BUFFER.match(master):
            inputs = [n for p, n in pins.items() if not new.is_output(master, p)]
            nets[net] = build(inputs[0])
            return nets[net]
        new_net = f"eco_net_{len(cells)}"
        nets[net] = {"new": new_net}
        connections = {}
        cells[name] = {"master": master, "pins": connections}
        for p, n in sorted(pins.items()):
            if new.is_output(master, p):
                connections[p] = {"new": new_net}
            else:
                connections[p] = build(n)
        return nets[net]

    # Copy each changed cone, and the inputs of new registers
    patch_ends = []
    new_registers = {}
    for end in changed:
        instance, net = new_ends[end]
        if end[0] == "":
            patch_ends.append({"port": end[1], "net": build(net)})
            continue
        if end[0] in new_kept:
            master, pins = new.instances[instance]
            register = new_registers.setdefault(end[0], {"instance": instance, "master": master, "pins": {}})
            register["pins"][end[1]] = build(net)
            for p, n in pins.items():
                if new.is_output(master, p):
                    register["pins"][p] = {"new": f"eco_{end[0]}"}
            continue
        patch_ends.append({"register": end[0], "old_instance": old_ends[end][0], "pin": end[1], "net": build(net)})

    patch = {
        "changed_endpoints": patch_ends,
        "removed_endpoints": [list(end) for end in removed],
        "cells": cells,
        "new_registers": new_registers,
    }
    with open(patch_path, "w") as handle:
        json.dump(patch, handle, indent=1, sort_keys=True)
    masters = {}
    for cell in cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco: {len(cells)} new gates, {len(new_registers)} new registers, "
          f"{len(patch_ends)} endpoints to reconnect")
    print("eco: gates " + " ".join(f"{m.replace('sg13g2_', '')} {c}" for m, c in sorted(masters.items())))
    for end in changed:
        print(f"eco: changed {end[0] or 'port'} {end[1]}")


if __name__ == "__main__":
    main()
