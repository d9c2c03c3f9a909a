"""Stage power: pin activity from the simulator's net activity, and the table by group and unit"""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(__file__))
import netlist

UNITS = {
    "feq_band_35b": ["u_datapath", "u_store", "u_registers", "u_schedule", "u_reset"],
    "kowmung_feq_35b": ["u_distributor", "u_merge", "u_report", "u_hub", "u_ahb_slave", "u_reset"],
}
GROUPS = ["flops", "clock tree", "clock gates", "SRAMs", "other"]
ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    print(f"stage power: FAIL, {message}")
    sys.exit(1)


def escaped(name):
    """A name as SAIF writes it, with the dots and dollars of flattened names left bare, which both timers read"""
    return re.sub(r"([^A-Za-z0-9_.$])", r"\\\1", name)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_levels(paths, top_level):
    """The top module and every module it instantiates from the netlists"""
    modules = {}
    for path in paths:
        modules.update(netlist.read(path))
    if top_level not in modules:
        fail(f"no module {top_level} in {' '.join(paths)}")
    return modules


def cell_pins(modules, module, prefix=()):
    """Map of (scope, net) to the leaf cell pins on it, with the scope of each partition instance below"""
    pins = {}
    for instance in module.instances:
        if instance.cell in modules:
            pins.update(cell_pins(modules, modules[instance.cell], prefix + (instance.name,)))
            continue
        for pin, net in instance.pins.items():
            pins.setdefault((prefix, net), []).append((instance.name, pin))
    for port in module.ports:
        for bit in netlist.port_bits(module, port):
            pins.setdefault((prefix, bit), [])
    return pins


def convert(arguments):
    """Write a SAIF file of cell pins from the simulator's SAIF file of nets"""
    modules = read_levels(arguments.netlists, arguments.level)
    pins = cell_pins(modules, modules[arguments.level])
    header = []
    stack = []
    root = None
    entries = {}
    in_net = False
    found = set()
    with open(arguments.nets) as source:
        for line in source:
            line = line.strip()
            if line.startswith("(INSTANCE "):
                stack.append(unescape(line[len("(INSTANCE "):]))
                continue
            if not stack:
                if line.startswith(("(TIMESCALE", "(DURATION")):
                    header.append(line)
                continue
            match = ENTRY.match(line)
            if not match:
                if line == "(NET":
                    in_net = True
                elif line == ")" and in_net:
                    in_net = False
                elif line == ")":
                    stack.pop()
                else:
                    fail(f"unparsed line in {arguments.nets}: {line}")
                continue
            if root is None:
                root = tuple(stack)
            scope = tuple(stack[len(root):])
            key = (scope, unescape(match.group(1)))
            if key not in pins:
                continue
            found.add(key)
            counts = " ".join(f"(T{state} {value})" for state, value in zip("01X", match.groups()[1:4]))
            for instance, pin in pins[key]:
                entries.setdefault((scope, instance), []).append(
                    f"({escaped(pin)} {counts} (TC {match.group(5)}))")
    if root is None or len(header) != 2:
        fail(f"no activity in {arguments.nets}")
    wired = sum(1 for key, value in pins.items() if value)
    print(f"stage power: {len(found)} of {wired} nets with cell pins found in {arguments.nets}")

    # Nest the cell instances below their partition scopes
    with open(arguments.output, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n')
        saif.write("\n".join(header) + "\n")
        for part in root:
            saif.write(f"(INSTANCE {escaped(part)}\n")
        scopes = sorted({scope for scope, _ in entries})
        for scope in scopes:
            for part in scope:
                saif.write(f"(INSTANCE {escaped(part)}\n")
            for (owner, instance), lines in entries.items():
                if owner == scope:
                    saif.write(f"(INSTANCE {escaped(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
            saif.write(")\n" * len(scope))
        saif.write(")\n" * len(root) + ")\n")
    print(f"stage power: {sum(len(lines) for lines in entries.values())} pins written to {arguments.output}")
    print(f"stage power: scope {'/'.join(root)}")


def read_outputs(liberty_files):
    """(cell, pin) pairs that drive, from the Liberty files"""
    outputs = set()
    for path in liberty_files:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                outputs.add((cell, pin))
    return outputs


def group_of(cell, tree):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if "lgcp" in cell:
        return "clock gates"
    if re.match(r"sg13g2_(s?df|dl[lh])", cell):
        return "flops"
    if tree:
        return "clock tree"
    return "other"


def read_power(path):
    """Power of each cell instance in W, the pin counts and the timer's own groups"""
    power = {}
    groups = {}
    pins = None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if line.startswith("# pins "):
            pins = [int(value) for value in line.split()[2:4]]
        elif line.startswith("# group "):
            _, _, name, total = line.split()
            groups[name] = float(total)
        elif len(words) == 6:
            power[words[0].replace("\\", "")] = (words[1], float(words[5]))
        else:
            fail(f"unparsed line in {path}: {line.strip()}")
    if pins is None:
        fail(f"no pin count in {path}")
    return power, groups, pins


def report(arguments):
    """Table of one stage's power by group and unit"""
    modules = read_levels(arguments.netlists, arguments.level)
    top = modules[arguments.level]
    outputs = read_outputs(arguments.liberty)
    if not outputs:
        fail("no output pins found in the Liberty files")

    # Flatten the levels into cells, each with its unit, and trace the clock sinks back through buffers and gates
    cells = {}
    drivers = {}
    readers = {}

    def add(module, prefix, unit):
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                add(modules[instance.cell], name + "/", instance.name)
                continue
            for pin, net in instance.pins.items():
                full_net = prefix + net
                if (instance.cell, pin.split("[")[0]) in outputs or (instance.cell, pin) in outputs:
                    drivers[full_net] = name
                else:
                    readers.setdefault(full_net, []).append((name, pin))
            cells[name] = (instance.cell, unit, {pin: prefix + net for pin, net in instance.pins.items()})

    add(top, "", None)
    partitions = sorted({unit for _, unit, _ in cells.values() if unit})
    tree = set()
    queue = deque()
    for name, (cell, _, pins) in cells.items():
        clock_pins = [pin for pin in pins if pin in ("CLK", "A_CLK") or (cell in modules and pin == "clk")]
        if group_of(cell, False) in ("flops", "clock gates", "SRAMs"):
            queue.extend(pins[pin] for pin in clock_pins)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        driver = drivers[net]
        cell, _, pins = cells[driver]
        if re.match(r"sg13g2_(buf|inv)_", cell):
            tree.add(driver)
            queue.extend(net for pin, net in pins.items() if pin == "A")
        elif "lgcp" in cell:
            queue.append(pins.get("CLK"))

    # Give each unnamed cell the unit of the nearest named cell that it feeds
    units = UNITS[arguments.level]
    unit_of = {}
    for name, (cell, partition, _) in cells.items():
        local = name.split("/")[-1]
        first = local.split(".")[0]
        if partition:
            unit_of[name] = partition
        elif name in tree:
            unit_of[name] = "clock tree"
        elif first in units:
            unit_of[name] = first
        elif re.fullmatch(r"u_\w+_gate", first):
            unit_of[name] = "gates"
        elif local.startswith("spare_"):
            unit_of[name] = "spares"
    queue = deque(name for name, unit in unit_of.items() if unit in units)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][2].items():
            driver = drivers.get(net)
            if driver and driver not in unit_of and (cells[driver][0], pin) not in outputs:
                unit_of[driver] = unit_of[name]
                queue.append(driver)

    # Sum every window's power by group and unit, the partitions as a group of their own at the top
    windows = {}
    for window in ("whole", "idle", "active"):
        power, groups, pins = read_power(os.path.join(arguments.folder, f"{window}.tsv"))
        missing = [name for name in cells if name not in power]
        if missing:
            fail(f"{len(missing)} cells of the netlists have no power in the {window} window, as {missing[0]}")
        by_group = {group: 0.0 for group in GROUPS}
        by_unit = {unit: 0.0 for unit in units + ["gates", "spares", "clock tree", "other"] + partitions}
        for name, (cell, partition, _) in cells.items():
            value = power[name][1]
            group = "partitions" if partition else group_of(cell, name in tree)
            by_group[group] = by_group.get(group, 0.0) + value
            by_unit[unit_of.get(name, "other")] += value
        standard = sum(power[name][1] for name, (cell, _, _) in cells.items() if group_of(cell, False) != "SRAMs")
        windows[window] = (by_group, by_unit, groups, pins, standard)
    by_group, by_unit, groups, pins, _ = windows["whole"]
    # The top holds its memories in the partitions alone, and no level has a clock tree before the clock stage
    expected = GROUPS if not partitions else [group for group in GROUPS if group != "SRAMs"] + ["partitions"]
    if arguments.stage == "place":
        expected = [group for group in expected if group != "clock tree"]
    for group in expected:
        count = sum(1 for name, (cell, partition, _) in cells.items()
                    if (partition and group == "partitions")
                    or (not partition and group_of(cell, name in tree) == group))
        if count == 0:
            fail(f"no cell in the {group} group")

    idle, active = (windows[window][4] for window in ("idle", "active"))
    if active <= 0:
        fail("no standard-cell power in the active window")
    total = sum(by_group.values())
    lines = [
        f"level       {arguments.level}",
        f"stage       {arguments.stage}",
        f"corner      typ",
        f"parasitics  {arguments.parasitics}",
        f"clocks      {'ideal' if arguments.stage == 'place' else 'propagated'}",
    ]
    lines += [f"netlist     {path}" for path in arguments.netlists]
    lines += [
        f"activity    {pins[0]} of {pins[1]} pins ({100.0 * pins[0] / pins[1]:.2f} %), whole workload",
        "",
        f"{'row':<28} {'whole_mW':>10} {'idle_mW':>10} {'active_mW':>10}",
    ]

    def row(kind, name, index):
        values = [windows[window][index][name] * 1e3 for window in ("whole", "idle", "active")]
        return f"{kind + ' ' + name:<28} " + " ".join(f"{value:>10.3f}" for value in values)

    lines += [row("group", group, 0) for group in by_group]
    lines.append(f"{'group total':<28} " + " ".join(
        f"{sum(windows[window][0].values()) * 1e3:>10.3f}" for window in ("whole", "idle", "active")))
    lines += [row("unit", unit, 1) for unit in by_unit]
    lines.append(f"{'unit total':<28} " + " ".join(
        f"{sum(windows[window][1].values()) * 1e3:>10.3f}" for window in ("whole", "idle", "active")))
    timer = groups.get("Total", 0.0)
    lines += [
        "",
        f"timer total {timer * 1e3:.3f} mW, table total {total * 1e3:.3f} mW",
        f"idle ratio  {100.0 * idle / active:.2f} % (standard cells {idle * 1e3:.3f} over {active * 1e3:.3f} mW)",
    ]
    if abs(timer - total) > 1e-3 * max(timer, 1e-9) + 1e-9:
        lines.append(f"stage power: FAIL, the table's total differs from the timer's {timer * 1e3:.3f} mW")
        print("\n".join(lines))
        open(arguments.output, "w").write("\n".join(lines) + "\n")
        sys.exit(1)
    lines.append("stage power: PASS")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("--level", required=True)
    activity.add_argument("--nets", required=True)
    activity.add_argument("--output", required=True)
    activity.add_argument("--netlist", dest="netlists", action="append", required=True)
    table = commands.add_parser("report")
    table.add_argument("--level", required=True)
    table.add_argument("--stage", required=True)
    table.add_argument("--folder", required=True)
    table.add_argument("--parasitics", required=True)
    table.add_argument("--output", required=True)
    table.add_argument("--liberty", action="append", required=True)
    table.add_argument("--netlist", dest="netlists", action="append", required=True)
    arguments = parser.parse_args()
    convert(arguments) if arguments.command == "activity" else report(arguments)


if __name__ == "__main__":
    main()
