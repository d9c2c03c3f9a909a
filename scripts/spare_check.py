"""Spare cell islands of one level"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LIMIT = 200.0
SPARE = re.compile(r"spare_(\d{2,})_([a-z]+)(\d+)$")
KINDS = ("inv", "buf", "nand", "nor", "and", "or", "xor", "mux", "aoi", "oai", "flop", "tielo", "tiehi")
LOGIC_CLASSES = {("CORE",), ("CORE", "TIEHIGH"), ("CORE", "TIELOW")}
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
SCAN_IN = re.compile(r"scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")
SWAPPED = {"E", "W", "FE", "FW"}
TIES = ("tielo", "tiehi")
CHAIN_PINS = {"CLK", "SCD", "SCE"}


def fail(message):
    print(f"spares: FAIL, {message}")
    sys.exit(1)


# Kit LEF: class and size of every cell

def read_lef(path, cells):
    macro = pin = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            cells[macro] = {"class": None, "size": None, "pins": {}}
        elif macro and words[0] == "END" and words[1:] == [macro]:
            if cells[macro]["class"] is None or cells[macro]["size"] is None:
                fail(f"{path}:{number}: {macro} has no class or size")
            macro = None
        elif macro and words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL", "gate": False, "diffusion": False}
        elif pin and words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif pin and words[0] in ("DIRECTION", "USE") and len(words) > 1:
            cells[macro]["pins"][pin][words[0].lower()] = words[1]
        elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            cells[macro]["pins"][pin]["gate" if words[0] == "ANTENNAGATEAREA" else "diffusion"] = True
        elif macro and words[0] == "CLASS" and cells[macro]["class"] is None:
            cells[macro]["class"] = tuple(words[1:])
        elif macro and words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                fail(f"{path}:{number}: can't read the size of {macro}")
            cells[macro]["size"] = (float(words[1]), float(words[3]))


# DEF: placed components and the pins of every net

class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.units = None
        self.components = {}
        self.members = defaultdict(list)
        self.net_of = {}


def read_def(path):
    layout = Layout(path)
    words = open(path).read().split()
    position = 0
    section = None
    while position < len(words):
        word = words[position]
        if section is None and word == "DESIGN" and position + 1 < len(words):
            layout.design = words[position + 1]
        elif section is None and word == "UNITS" and words[position + 1:position + 3] == ["DISTANCE", "MICRONS"]:
            layout.units = int(words[position + 3])
        elif section is None and word in ("COMPONENTS", "NETS"):
            section = word
            position += 3
            continue
        elif section and word == "END" and words[position + 1] == section:
            section = None
            position += 2
            continue
        elif section and word == "-":
            try:
                end = words.index(";", position)
            except ValueError:
                fail(f"{path}: the {section} entry {words[position + 1]} has no end")
            entry = words[position + 1:end]
            position = end + 1
            if section == "COMPONENTS":
                read_component(layout, entry)
            else:
                read_net(layout, entry)
            continue
        elif section:
            fail(f"{path}: can't read '{word}' in {section}")
        position += 1
    if layout.design is None or layout.units is None or not layout.components or not layout.members:
        fail(f"{path}: no design name, units, components or nets")
    return layout


def unescape(name):
    return name.replace("\\", "")


def read_component(layout, entry):
    name, master = unescape(entry[0]), entry[1]
    place = [index for index, word in enumerate(entry) if word in ("PLACED", "FIXED")]
    if place and entry[place[0] + 1] == "(" and entry[place[0] + 4] == ")":
        at = place[0]
        layout.components[name] = (master, int(entry[at + 2]), int(entry[at + 3]), entry[at + 5])
    else:
        layout.components[name] = (master, None, None, None)


def read_net(layout, entry):
    name = unescape(entry[0])
    layout.members.setdefault(name, [])
    position = 1
    while position < len(entry) and entry[position] != "+":
        if entry[position] != "(" or position + 3 >= len(entry) or entry[position + 3] != ")":
            fail(f"{layout.path}: can't read the pins of net {name}")
        member = (unescape(entry[position + 1]), unescape(entry[position + 2]))
        layout.members[name].append(member)
        layout.net_of[member] = name
        position += 4


# Sort the components into spares, logic and the rest

def sort_cells(layout, cells):
    spares = {}
    logic = {}
    unplaced = []
    for name, (master, x, y, orientation) in layout.components.items():
        match = SPARE.match(name)
        if name.startswith("spare_") and not match:
            fail(f"{layout.path}: can't read the spare cell name {name}")
        if match and match.group(2) not in KINDS:
            fail(f"{layout.path}: {name} is of no known spare kind")
        if master not in cells:
            if match or master.startswith("sg13g2_"):
                fail(f"{layout.path}: {name} is a {master}, which the kit's LEF does not hold")
            continue
        if cells[master]["class"] not in LOGIC_CLASSES:
            continue
        if x is None:
            unplaced.append(name)
            continue
        width, height = cells[master]["size"]
        if orientation in SWAPPED:
            width, height = height, width
        centre = (x / layout.units + width / 2, y / layout.units + height / 2)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), master, centre)
        else:
            logic[name] = centre
    if unplaced:
        fail(f"{layout.path}: {len(unplaced)} standard cells not placed, as {', '.join(sorted(unplaced)[:3])}")
    return spares, logic


def describe(counts):
    return ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts.get(kind))


# Trace every chain from its head, through scan flops and buffers, to a scan output

def trace(layout, head, partitions, problems):
    net = layout.net_of.get(head)
    label = "/".join(part for part in head if part != "PIN")
    if net is None:
        problems.append(f"the chain head {label} is on no net")
        return [], None
    flops = []
    for _ in range(len(layout.components) + 1):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in layout.members[current]:
                master = layout.components.get(instance, ("",))[0]
                if instance == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append(("port", pin))
                elif pin == "SCD":
                    found.append(("flop", instance))
                elif instance in partitions and SCAN_IN.match(pin):
                    found.append(("partition", f"{instance}/{pin}"))
                elif pin == "A" and TRANSPARENT.match(master):
                    output = layout.net_of.get((instance, "Y" if "_inv_" in master else "X"))
                    if output:
                        queue.append(output)
        if len(found) != 1:
            problems.append(f"the chain from {label} splits or stops at net {net} ({len(found)} successors)")
            return flops, None
        kind, where = found[0]
        if kind != "flop":
            return flops, where
        flops.append(where)
        net = layout.net_of.get((where, "Q"))
        if net is None:
            problems.append(f"scan flop {where} drives nothing from Q")
            return flops, None
    problems.append(f"the chain from {label} loops")
    return flops, None


def chains(layout, cells, spares, problems):
    partitions = {name for name, (master, *_) in layout.components.items() if master not in cells}
    heads = sorted(member for member in layout.net_of
                   if (member[0] == "PIN" and SCAN_IN.match(member[1]))
                   or (member[0] in partitions and SCAN_OUT.match(member[1])))
    if not heads:
        problems.append("no chain head (scan_in port or partition scan_out pin)")
    chained = Counter()
    for head in heads:
        flops, tail = trace(layout, head, partitions, problems)
        chained.update(flops)
        if tail:
            on_chain = sum(1 for flop in flops if flop in spares)
            label = "/".join(part for part in head if part != "PIN")
            print(f"spares: chain {label} -> {tail}: {len(flops)} scan flops, {on_chain} of them spare")
    twice = sorted(flop for flop, number in chained.items() if number > 1)
    if twice:
        problems.append(f"{len(twice)} flops on two chains, as {twice[0]}")
    spare_flops = sorted(name for name, (_, kind, _, _) in spares.items() if kind == "flop")
    off = [name for name in spare_flops if name not in chained]
    print(f"spares: {len(spare_flops) - len(off)} of {len(spare_flops)} spare flops on chains")
    if off:
        problems.append(f"{len(off)} spare flops on no chain, as {', '.join(off[:3])}")


# Largest distance from a logic cell to the nearest spare cell

def islands_of(spares):
    islands = defaultdict(list)
    for island, _, _, centre in spares.values():
        islands[island].append(centre)
    return islands


def nearest(islands, boxes, x, y, skip=None):
    """Distance and island of the nearest spare cell, taking the islands in order of their box's distance"""
    order = sorted((max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3]), island)
                   for island, box in boxes.items() if island != skip)
    best, where = float("inf"), None
    for bound, island in order:
        if bound >= best:
            break
        for spare_x, spare_y in islands[island]:
            distance = abs(spare_x - x) + abs(spare_y - y)
            if distance < best:
                best, where = distance, island
    return best, where


def boxes_of(islands):
    return {island: (min(x for x, _ in centres), min(y for _, y in centres),
                     max(x for x, _ in centres), max(y for _, y in centres))
            for island, centres in islands.items()}


def farthest(logic, spares, problems):
    islands = islands_of(spares)
    boxes = boxes_of(islands)
    over = []
    worst = (-1.0, None, None)
    for name, (x, y) in logic.items():
        distance, island = nearest(islands, boxes, x, y)
        if distance > worst[0]:
            worst = (distance, name, island)
        if distance > LIMIT:
            over.append(name)
    distance, name, island = worst
    x, y = logic[name]
    print(f"spares: farthest logic cell {name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um from island "
          f"{island:02d} (limit {LIMIT:.0f} um)")
    if over:
        problems.append(f"{len(over)} logic cells lie farther than {LIMIT:.0f} um from the nearest spare cell, "
                        f"the worst {name} at {distance:.1f} um")


# Spares taken into use, from the nets on their pins

def signal_pins(cells, master):
    """Inputs and outputs of a cell, by the LEF's direction, else by its antenna figures"""
    inputs, outputs = [], []
    for pin, info in cells[master]["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        direction = info["direction"]
        if direction is None and info["gate"] != info["diffusion"]:
            direction = "INPUT" if info["gate"] else "OUTPUT"
        if direction == "INPUT":
            inputs.append(pin)
        elif direction == "OUTPUT":
            outputs.append(pin)
        else:
            fail(f"can't tell whether pin {pin} of {master} is an input or an output")
    return inputs, outputs


def chain_only(layout, net, driver, partitions, spares, seen):
    """Whether a net reaches scan inputs and scan outputs alone, through buffers that are not spares"""
    if net in seen:
        return True
    seen.add(net)
    for instance, pin in layout.members[net]:
        master = layout.components.get(instance, ("",))[0]
        if (instance, pin) == driver or pin == "SCD":
            continue
        if instance == "PIN" and SCAN_OUT.match(pin):
            continue
        if instance in partitions and SCAN_IN.match(pin):
            continue
        if pin == "A" and TRANSPARENT.match(master) and instance not in spares:
            output = (instance, "Y" if "_inv_" in master else "X")
            if output in layout.net_of and chain_only(layout, layout.net_of[output], output, partitions, spares, seen):
                continue
        return False
    return True


def pins_by_instance(layout):
    pins = defaultdict(dict)
    for (instance, pin), net in layout.net_of.items():
        pins[instance][pin] = net
    return pins


def spare_use(layout, cells, spares, base, problems):
    """Used spares with the nets on their pins, a pin that moved from its net in the base marked"""
    partitions = {name for name, (master, *_) in layout.components.items() if master not in cells}
    pins = pins_by_instance(layout)
    base_pins = pins_by_instance(base) if base else None
    ties = defaultdict(set)
    for name, (island, kind, _, _) in spares.items():
        if kind in TIES:
            ties[island].update(pins[name].values())

    used = {}
    for name, (island, kind, master, _) in sorted(spares.items()):
        inputs, outputs = signal_pins(cells, master)
        nets = pins[name]
        taken = False

        # Inputs off the island's tie nets, except the clock and chain of a flop
        for pin in inputs:
            if pin not in nets:
                problems.append(f"{name} {pin} is on no net")
            elif not (kind == "flop" and pin in CHAIN_PINS) and nets[pin] not in ties[island]:
                taken = True

        # Outputs that drive a load, a flop's beyond its chain and a tie cell's beyond its island
        for pin in outputs:
            net = nets.get(pin)
            if net is None:
                continue
            if kind == "flop":
                taken |= not chain_only(layout, net, (name, pin), partitions, spares, set())
            elif kind in TIES:
                taken |= any(spares.get(instance, (None,))[0] != island for instance, _ in layout.members[net])
            else:
                taken |= any(member != (name, pin) for member in layout.members[net])

        # Compare with the base, where a flop moved to another clock leaf is in use and one moved on its chain is wrong
        moved = {}
        if base_pins is not None:
            before = base_pins.get(name, {})
            moved = {pin: before.get(pin) for pin in set(nets) | set(before) if nets.get(pin) != before.get(pin)}
            for pin in sorted(moved):
                if kind == "flop" and pin in ("SCD", "SCE"):
                    problems.append(f"{name} {pin} moved from {moved[pin]} to {nets.get(pin)}, off its place on the chain")
            taken |= kind == "flop" and "CLK" in moved

        if taken:
            listed = []
            for pin in inputs + outputs:
                entry = f"{pin} {nets.get(pin, '-')}"
                if pin in moved:
                    entry += f" (was {moved[pin] or '-'})"
                listed.append(entry)
            used[name] = (island, kind, ", ".join(listed))
    return used


def report_use(used, mixes):
    """Print the used spares by island, with what each island has left"""
    taken = defaultdict(Counter)
    for island, kind, _ in used.values():
        taken[island][kind] += 1
    for name, (island, kind, pins) in sorted(used.items()):
        print(f"spares: used {name}, island {island:02d}, {kind}: {pins}")
    for island in sorted(taken):
        left = Counter({kind: count - taken[island][kind] for kind, count in mixes[island].items() if kind not in TIES})
        print(f"spares: island {island:02d}: used {describe(taken[island])}; left {describe(left) or 'none'}")
    logic = sum(count for mix in mixes.values() for kind, count in mix.items() if kind not in TIES)
    kinds = [kind for _, kind, _ in used.values() if kind not in TIES]
    ties = len(used) - len(kinds)
    tied = f"; {ties} tie {'cell drives' if ties == 1 else 'cells drive'} pins beyond its island" if ties else ""
    if kinds:
        print(f"spares: {len(kinds)} of {logic} spare gates and flops used ({describe(Counter(kinds))}) "
              f"on {len({island for island, kind, _ in used.values() if kind not in TIES})} of {len(mixes)} islands{tied}")
    else:
        print(f"spares: none of the {logic} spare gates and flops used{tied}")
    return taken


def compare_base(layout, spares, base, base_spares, problems):
    """Every spare of the base keeps its master and place, and none is added"""
    added = sorted(set(spares) - set(base_spares))
    if added:
        problems.append(f"{len(added)} spare cells are not in the base {base.path}, as {', '.join(added[:3])}")
    changed = 0
    for name in sorted(set(spares) & set(base_spares)):
        master, x, y, orientation = layout.components[name]
        base_master, base_x, base_y, base_orientation = base.components[name]
        if master != base_master:
            problems.append(f"{name} is a {master}, a {base_master} in the base, which is no change of the metal alone")
            changed += 1
        elif (x, y, orientation) != (base_x, base_y, base_orientation):
            problems.append(f"{name} is placed at ({x / layout.units:.2f}, {y / layout.units:.2f}) {orientation}, "
                            f"at ({base_x / base.units:.2f}, {base_y / base.units:.2f}) {base_orientation} in the base, "
                            f"which is no change of the metal alone")
            changed += 1
    if not changed and not added:
        print(f"spares: every spare cell keeps its master and place of the base {base.path}")


# Judge one layout of the level

def judge(layout, cells, reference, base, problems):
    spares, logic = sort_cells(layout, cells)
    print(f"spares: {layout.path}: {layout.design}, {len(logic)} logic cells, {len(spares)} spare cells")
    if not spares:
        problems.append("no spare cell")
        return spares, {}, {}
    if not logic:
        problems.append("no logic cell")
        return spares, {}, {}

    # Count the islands and their kinds
    mixes = defaultdict(Counter)
    for island, kind, _, _ in spares.values():
        mixes[island][kind] += 1
    numbers = sorted(mixes)
    print(f"spares: {len(numbers)} islands, {describe(Counter(kind for _, kind, _, _ in spares.values()))}")
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    if gaps:
        problems.append(f"spare cells missing, no island {', '.join(f'{number:02d}' for number in gaps)}")
    common, count = Counter(tuple(sorted(mix.items())) for mix in mixes.values()).most_common(1)[0]
    print(f"spares: {count} of {len(numbers)} islands hold {describe(dict(common))}")
    for island in numbers:
        if tuple(sorted(mixes[island].items())) != common:
            problems.append(f"island {island:02d} holds {describe(mixes[island])}, unlike the others")

    # Add up the placed area
    areas = Counter()
    for _, kind, master, _ in spares.values():
        width, height = cells[master]["size"]
        areas[kind] += width * height
    logic_area = sum(cells[layout.components[name][0]]["size"][0] * cells[layout.components[name][0]]["size"][1]
                     for name in logic)
    total = sum(areas.values())
    print(f"spares: area {total:,.1f} um2, {100 * total / logic_area:.2f}% of the logic's {logic_area:,.1f} um2 "
          f"({', '.join(f'{kind} {areas[kind]:,.1f}' for kind in KINDS if kind in areas)})")

    # Compare with the earlier layout
    if reference is not None:
        missing = sorted(set(reference) - set(spares))
        if missing:
            problems.append(f"spare cells missing, {len(missing)} of the {len(reference)} of the earlier layout "
                            f"are gone, as {', '.join(missing[:3])}")
        else:
            print("spares: every spare cell of the earlier layout is still there")

    chains(layout, cells, spares, problems)
    farthest(logic, spares, problems)

    # Hold the spares to the base, and find those in use
    if base is not None:
        compare_base(layout, spares, base[0], base[1], problems)
    used = spare_use(layout, cells, spares, base[0] if base else None, problems)
    report_use(used, mixes)
    return spares, used, mixes


# Island table for the integration notes

def write_table(path, layout, spares):
    islands = defaultdict(list)
    for island, kind, _, centre in spares.values():
        islands[island].append((kind, centre))
    lines = [f".. Generated by scripts/spare_check.py from {layout.path}. Run make own-spares to renew it.", "",
             f".. list-table:: Spare islands of {layout.design}, generated by scripts/spare_check.py",
             "   :header-rows: 1", "",
             "   * - Island", "     - x (um)", "     - y (um)", "     - Contents"]
    for island in sorted(islands):
        members = islands[island]
        x = sum(centre[0] for _, centre in members) / len(members)
        y = sum(centre[1] for _, centre in members) / len(members)
        lines += [f"   * - spare_{island:02d}", f"     - {x:.1f}", f"     - {y:.1f}",
                  f"     - {describe(Counter(kind for kind, _ in members))}"]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spares: wrote the table of {len(islands)} islands to {path}")


# Island table of a change, with the spares it uses and those left

def write_use_table(path, layout, spares, used, mixes, base_path):
    taken = defaultdict(Counter)
    for island, kind, _ in used.values():
        taken[island][kind] += 1
    against = f" against {base_path}" if base_path else ""
    lines = [f".. Generated by scripts/spare_check.py from {layout.path}{against}. Run make own-spares to renew it.", "",
             f".. list-table:: Spares of {layout.design} used and left, generated by scripts/spare_check.py",
             "   :header-rows: 1", "",
             "   * - Island", "     - x (um)", "     - y (um)", "     - Used", "     - Left"]
    for island in sorted(mixes):
        centres = [centre for number, _, _, centre in spares.values() if number == island]
        x = sum(centre[0] for centre in centres) / len(centres)
        y = sum(centre[1] for centre in centres) / len(centres)
        left = Counter({kind: count - taken[island][kind] for kind, count in mixes[island].items() if kind not in TIES})
        lines += [f"   * - spare_{island:02d}", f"     - {x:.1f}", f"     - {y:.1f}",
                  f"     - {describe(taken[island]) or 'none'}", f"     - {describe(left) or 'none'}"]
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spares: wrote the use of {len(mixes)} islands, {len(used)} spares used, to {path}")


def main():
    parser = argparse.ArgumentParser(description="Spare islands of one level, on each of its DEFs in flow order")
    parser.add_argument("--table", help="reStructuredText table of the last DEF's islands")
    parser.add_argument("--base", help="DEF of the released layout that a change of the metal alone starts from")
    parser.add_argument("--use-table", help="reStructuredText table of the spares that the last DEF uses and leaves")
    parser.add_argument("files", nargs="+", help="kit LEFs, then the level's DEFs")
    arguments = parser.parse_args()
    lefs = [path for path in arguments.files if path.endswith(".lef")]
    defs = [path for path in arguments.files if path.endswith(".def")]
    if not lefs or not defs or len(lefs) + len(defs) != len(arguments.files):
        fail("give the kit's LEFs and at least one DEF")
    if arguments.base and not arguments.base.endswith(".def"):
        fail(f"the base {arguments.base} is no DEF")
    for path in arguments.files + ([arguments.base] if arguments.base else []):
        if not os.path.exists(path):
            fail(f"no file {path}")

    # Read the cells of the kit
    cells = {}
    for path in lefs:
        read_lef(path, cells)
    if not any(cell["class"] in LOGIC_CLASSES for cell in cells.values()):
        fail("no standard cell in the LEFs")
    print(f"spares: {len(cells)} cells in {', '.join(os.path.basename(path) for path in lefs)}")

    # Read the base, whose spares the first layout is held to
    base = None
    reference = None
    design = None
    if arguments.base:
        print(f"spares: reading the base {arguments.base}")
        base_layout = read_def(arguments.base)
        base = (base_layout, sort_cells(base_layout, cells)[0])
        design, reference = base_layout.design, base[1]
        print(f"spares: base {base_layout.design}, {len(reference)} spare cells")

    # Judge each layout, each against the one before it
    failed = False
    for path in defs:
        print(f"spares: reading {path}")
        layout = read_def(path)
        if design and layout.design != design:
            fail(f"{path} holds {layout.design}, not {design}")
        design = layout.design
        problems = []
        spares, used, mixes = judge(layout, cells, reference, base, problems)
        for problem in problems:
            print(f"spares: FAIL, {layout.design} {os.path.basename(path)}: {problem}")
        failed = failed or bool(problems)
        reference = spares

    if arguments.table:
        write_table(arguments.table, layout, spares)
    if arguments.use_table:
        write_use_table(arguments.use_table, layout, spares, used, mixes, arguments.base)
    print(f"spares: {design}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
