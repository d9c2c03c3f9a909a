"""Nearest functional clock leaf of each spare island"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import SPARE, SWAPPED, read_def, read_lef

FANOUT = 8
GATE = "sg13g2_slgcp_1"
TIE_LOW = "sg13g2_tielo"
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")


def fail(message):
    print(f"spare leaves: FAIL, {message}")
    sys.exit(1)


def centres(layout, cells):
    result = {}
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None or master not in cells:
            continue
        width, height = cells[master]["size"]
        if orientation in SWAPPED:
            width, height = height, width
        result[name] = (x / layout.units + width / 2, y / layout.units + height / 2)
    return result


def output_pin(cells, master):
    outputs = [pin for pin, info in cells[master]["pins"].items() if info["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        fail(f"{master} has {len(outputs)} outputs")
    return outputs[0]


# Follow clk from its port through buffers and clock gates, the spare gate's branch apart

def clock_networks(layout, cells, port):
    pins = defaultdict(dict)
    for (instance, pin), net in layout.net_of.items():
        pins[instance][pin] = net
    start = layout.net_of.get(("PIN", port))
    if start is None:
        fail(f"{layout.path}: no net on port {port}")

    spare_gates = []
    for name, (master, *_) in layout.components.items():
        if master != GATE:
            continue
        drivers = [layout.components[instance][0] for pin in ("GATE", "SCE")
                   for instance, _ in layout.members.get(pins[name].get(pin), []) if instance not in ("PIN", name)]
        if TIE_LOW in drivers:
            spare_gates.append(name)
    if len(spare_gates) != 1:
        fail(f"{layout.path}: {len(spare_gates)} clock gates with a tied input, not one")
    spare_gate = spare_gates[0]

    # Each functional net keeps the clock gates between the port and it, the nearest first
    functional, spare = {}, {}
    queue = [(start, functional, ())]
    while queue:
        net, network, gates = queue.pop()
        if net in functional or net in spare:
            continue
        network[net] = gates
        for instance, pin in layout.members[net]:
            if instance == "PIN":
                continue
            master = layout.components[instance][0]
            behind = gates
            if pin == "A" and BUFFER.match(master):
                follow = pins[instance].get(output_pin(cells, master))
            elif pin == "CLK" and master == GATE:
                follow = pins[instance].get("GCLK")
                behind = (instance,) + gates
            else:
                continue
            if follow:
                queue.append((follow, spare if instance == spare_gate else network, behind))
    return spare_gate, functional, spare, pins


def is_output(layout, cells, instance, pin):
    master = layout.components[instance][0]
    return master in cells and cells[master]["pins"][pin]["direction"] == "OUTPUT"


def driver_of(layout, cells, net):
    for instance, pin in layout.members[net]:
        if instance == "PIN":
            return pin
        if is_output(layout, cells, instance, pin):
            return instance
    return None


def main():
    parser = argparse.ArgumentParser(description="Nearest functional clock leaf of each spare island")
    parser.add_argument("--table", required=True, help="reStructuredText table to write")
    parser.add_argument("--clock", default="clk", help="clock port")
    parser.add_argument("files", nargs="+", help="kit LEFs, then the level's final DEF")
    arguments = parser.parse_args()
    lefs = [path for path in arguments.files if path.endswith(".lef")]
    defs = [path for path in arguments.files if path.endswith(".def")]
    if not lefs or len(defs) != 1 or len(lefs) + 1 != len(arguments.files):
        fail("give the kit's LEFs and one DEF")
    for path in arguments.files:
        if not os.path.exists(path):
            fail(f"no file {path}")

    # Read the kit and the layout
    cells = {}
    for path in lefs:
        read_lef(path, cells)
    layout = read_def(defs[0])
    print(f"spare leaves: {layout.design}, {len(layout.components)} components, {len(layout.members)} nets")
    where = centres(layout, cells)

    # Sort the clock nets
    spare_gate, functional, spare, pins = clock_networks(layout, cells, arguments.clock)
    leaves = {}
    for net in functional:
        loads = [(instance, pin) for instance, pin in layout.members[net]
                 if instance != "PIN" and not is_output(layout, cells, instance, pin)]
        registers = [instance for instance, pin in loads
                     if pin == "CLK" and layout.components[instance][0] != GATE]
        if registers:
            leaves[net] = (driver_of(layout, cells, net), len(loads),
                           [where[instance] for instance, _ in layout.members[net] if instance in where],
                           functional[net])
    print(f"spare leaves: spare gate {spare_gate}, {len(spare)} nets behind it, "
          f"{len(functional)} functional clock nets, {len(leaves)} of them leaves")
    if not leaves:
        fail("no functional clock leaf")

    # Group the spare flops by island and check that the spare branch clocks each
    islands = defaultdict(list)
    for name, (master, *_) in layout.components.items():
        match = SPARE.match(name)
        if match and match.group(2) == "flop":
            net = pins[name].get("CLK")
            if net not in spare:
                fail(f"spare flop {name} is clocked from {net or 'no net'}, not from behind {spare_gate}")
            islands[int(match.group(1))].append(name)
    if not islands:
        fail("no spare flop")

    # Take the nearest leaf with room for all of the island's flops within the kit's fanout limit, and the
    # nearest such leaf that no clock gate stops
    free_leaves = [net for net, leaf in leaves.items() if not leaf[3]]
    print(f"spare leaves: {len(free_leaves)} leaves behind no clock gate")
    if not free_leaves:
        fail("no functional clock leaf behind no clock gate")

    def nearest(flops, nets):
        best = None
        for net in nets:
            driver, loads, points, gates = leaves[net]
            if loads + len(flops) > FANOUT:
                continue
            distance = max(min(abs(x - where[flop][0]) + abs(y - where[flop][1]) for x, y in points) for flop in flops)
            if best is None or distance < best[0]:
                best = (distance, net, driver, loads, gates)
        return best

    rows = []
    worst = worst_free = 0.0
    for island in sorted(islands):
        flops = sorted(islands[island])
        best = nearest(flops, leaves)
        free = nearest(flops, free_leaves)
        if best is None or free is None:
            fail(f"no leaf has room for the {len(flops)} flops of island {island:02d}")
        worst = max(worst, best[0])
        worst_free = max(worst_free, free[0])
        rows.append((island, flops, best, free))
    print(f"spare leaves: {sum(len(flops) for flops in islands.values())} spare flops in {len(islands)} islands, "
          f"the farthest {worst:.1f} um from its leaf and {worst_free:.1f} um from a leaf behind no clock gate")

    # Write the table
    lines = [f".. Generated by scripts/spare_leaves.py from {layout.path}. Run make spare-leaves-35b to renew it.", "",
             f".. list-table:: Nearest functional clock leaf of each spare island of {layout.design}, "
             "generated by scripts/spare_leaves.py",
             "   :header-rows: 1", "",
             "   * - Island", "     - Spare flops", "     - Leaf net", "     - Driver", "     - Loads",
             "     - Distance (um)", "     - Clock gates above the leaf, nearest first",
             "     - Nearest leaf behind no clock gate", "     - Its distance (um)"]
    for island, flops, (distance, net, driver, loads, gates), free in rows:
        lines += [f"   * - spare_{island:02d}", f"     - {', '.join(f'``{flop}``' for flop in flops)}",
                  f"     - ``{net}``", f"     - ``{driver}``", f"     - {loads}", f"     - {distance:.1f}",
                  f"     - {', '.join(f'``{gate}``' for gate in gates) if gates else 'none'}",
                  f"     - ``{free[1]}``", f"     - {free[0]:.1f}"]
    os.makedirs(os.path.dirname(arguments.table) or ".", exist_ok=True)
    with open(arguments.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare leaves: wrote {len(rows)} islands to {arguments.table}")


if __name__ == "__main__":
    main()
