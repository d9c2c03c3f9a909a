"""A DEF with one spare island taken out"""

import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts"))
import spare_check


def pick(layout, cells):
    """The island whose loss leaves a logic cell farthest from the other islands"""
    spares, logic = spare_check.sort_cells(layout, cells)
    islands = spare_check.islands_of(spares)
    boxes = spare_check.boxes_of(islands)
    worst = defaultdict(float)
    for x, y in logic.values():
        _, island = spare_check.nearest(islands, boxes, x, y)
        distance, _ = spare_check.nearest(islands, boxes, x, y, skip=island)
        worst[island] = max(worst[island], distance)
    island = max(worst, key=worst.get)
    if worst[island] <= spare_check.LIMIT:
        sys.exit(f"drop island: every island can go, the worst loss leaves {worst[island]:.1f} um")
    print(f"drop island: taking out island {island:02d}, which leaves a logic cell {worst[island]:.1f} um "
          f"from the other islands")
    return island, {name for name, record in spares.items() if record[0] == island}


def pins(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])


def main():
    lefs = [path for path in sys.argv[1:-2] if path.endswith(".lef")]
    source, target = sys.argv[-2:]
    cells = {}
    for path in lefs:
        spare_check.read_lef(path, cells)
    layout = spare_check.read_def(source)
    island, removed = pick(layout, cells)
    prefix = f"spare_{island:02d}_"

    # Gather the entries of the components and nets
    lines = open(source).read().split("\n")
    output = []
    section = None
    entry = []
    nets = []
    for line in lines:
        words = line.split()
        if section is None and words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            output.append(line)
            header = len(output) - 1
            continue
        if section and words[:2] == ["END", section]:
            if section == "COMPONENTS":
                count = sum(1 for kept in output[header + 1:] if kept.lstrip().startswith("- "))
            else:
                output += mend(nets, removed, prefix)
                count = sum(1 for kept in output[header + 1:] if kept.lstrip().startswith("- "))
            output[header] = f"{section} {count} ;"
            output.append(line)
            section = None
            continue
        if section:
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "\n".join(entry)
                entry = []
                if section == "COMPONENTS":
                    if text.split()[1].replace("\\", "") not in removed:
                        output.append(text)
                else:
                    nets.append(text)
            continue
        output.append(line)
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    print(f"drop island: wrote {target} without the {len(removed)} cells of island {island:02d}")


def mend(nets, removed, prefix):
    """Nets without the island's pins, the chain closed from each flop's scan input to its output's loads"""
    kept = []
    remaining = {}
    scan_input = {}
    scan_output = {}
    for text in nets:
        name = text.split()[1]
        members = pins(text)
        if not any(instance.replace("\\", "") in removed for instance, _ in members):
            kept.append(text)
            continue
        for instance, pin in members:
            if instance.startswith(prefix) and pin == "SCD":
                scan_input[instance] = name
            elif instance.startswith(prefix) and pin == "Q":
                scan_output[instance] = name
        remaining[name] = [(instance, pin) for instance, pin in members if instance.replace("\\", "") not in removed]

    # Join the nets on either side of each flop
    owner = {}

    def root(net):
        while net in owner:
            net = owner[net]
        return net

    for flop in sorted(scan_input):
        if flop not in scan_output:
            sys.exit(f"drop island: {flop} drives nothing from Q")
        source, output = root(scan_input[flop]), root(scan_output[flop])
        if source != output:
            remaining[source] += remaining[output]
            remaining[output] = []
            owner[output] = source
    for name, members in remaining.items():
        if members:
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in members)
            kept.append(f"    - {name} {connections} + USE SIGNAL ;")
    return kept


if __name__ == "__main__":
    main()
