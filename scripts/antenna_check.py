"""Flat antenna check of the nets across a block's edge"""

import os
import re
import sys
from collections import defaultdict

# Share of each limit that a ratio may take
# The rest is kept for a later change of the metal alone, which may lengthen a wire without another diode.
MARGIN = 0.9

# DEF orientations the check can place, as (mirror x, mirror y)
ORIENTATIONS = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(1)


def lef_statements(path):
    """Statements of a LEF file as lists of words; an END line stands alone"""
    words = []
    for line in open(path):
        line = line.split("#")[0]
        if not words and line.split()[:1] == ["END"]:
            yield line.split()
            continue
        for word in line.replace(";", " ; ").split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


# Kit LEF: layers with their rules, vias, and the cells' pins

class Layer:
    def __init__(self, name, kind, index):
        self.name = name
        self.kind = kind
        self.index = index
        self.width = 0.0
        self.rules = {}


RULES = ("ANTENNAAREARATIO", "ANTENNADIFFAREARATIO", "ANTENNACUMAREARATIO", "ANTENNACUMDIFFAREARATIO")


def numbers(words):
    return [float(word) for word in words if re.match(r"^-?[0-9.]+$", word)]


def read_lef(path, layers, vias, cells):
    """Add a LEF's routing and cut layers, fixed vias and cells"""
    layer = via = macro = pin = None
    shape_layer = None
    for words in lef_statements(path):
        head = words[0].upper()
        if head == "END":
            name = words[1] if len(words) > 1 else None
            if layer and name == layer.name:
                layer = None
            elif via and name == via:
                via = None
            elif pin and name == pin:
                pin = None
            elif macro and name == macro:
                macro = None
            continue
        if head == "PORT":
            words = words[1:]
            head = words[0].upper() if words else ""
        if not macro and not via and not layer and head == "LAYER" and len(words) >= 4 and words[2] == "TYPE":
            layer = Layer(words[1], words[3], len(layers))
            layers[layer.name] = layer
        elif not macro and not layer and head == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif head == "MACRO":
            macro = words[1]
            cells[macro] = {"size": None, "pins": {}}
        elif layer:
            if head == "WIDTH" and len(words) == 2:
                layer.width = float(words[1])
            elif head in RULES:
                layer.rules[head] = numbers(words[1:])
            elif head.startswith("ANTENNA") and head != "ANTENNAMODEL":
                fail(f"{path}: {head} on {layer.name} is a rule the check doesn't apply")
        elif via:
            if head == "LAYER":
                shape_layer = words[1]
            elif head == "RECT":
                vias[via].append((shape_layer, tuple(numbers(words[1:5]))))
        elif macro:
            cell = cells[macro]
            if head == "SIZE":
                cell["size"] = (float(words[1]), float(words[3]))
            elif head == "ORIGIN" and numbers(words[1:]) != [0.0, 0.0]:
                fail(f"{path}: {macro} has its origin off 0 0")
            elif head == "PIN":
                pin = words[1]
                cell["pins"][pin] = {"gate": 0.0, "diffusion": 0.0, "shapes": []}
                shape_layer = None
            elif head == "OBS":
                pin = None
            elif pin:
                record = cell["pins"][pin]
                if head == "ANTENNAGATEAREA":
                    record["gate"] = max(record["gate"], float(words[1]))
                elif head == "ANTENNADIFFAREA":
                    record["diffusion"] = max(record["diffusion"], float(words[1]))
                elif head == "LAYER":
                    shape_layer = words[1]
                elif head in ("RECT", "POLYGON"):
                    values = numbers(words[1:])
                    xs, ys = values[0::2], values[1::2]
                    record["shapes"].append((shape_layer, (min(xs), min(ys), max(xs), max(ys))))


# DEF: placements, pins and the routing of chosen nets

def read_def(path, edge_only=False):
    """Design name, units, components, pins, rule widths, vias and nets (with edge_only, those at its pins)"""
    words = open(path).read().split()
    design = {"name": None, "units": 1000, "components": {}, "pins": {}, "rules": {}, "vias": {}, "nets": {}}
    position = 0
    section = None
    while position < len(words):
        word = words[position]
        if word == "DESIGN" and section is None and words[position - 1] != "END":
            design["name"] = words[position + 1]
        elif word == "UNITS" and section is None:
            design["units"] = int(words[position + 3])
        elif word == "END" and position + 1 < len(words) and words[position + 1] == section:
            section = None
            position += 2
            continue
        elif section is None and word in ("COMPONENTS", "PINS", "NETS", "NONDEFAULTRULES", "VIAS", "SPECIALNETS"):
            section = word
            edge_nets = {net for net, _ in design["pins"].values()}
            position += 3
            continue
        elif section and word == "-":
            end = words.index(";", position)
            entry = words[position + 1:end]
            position = end + 1
            if section == "COMPONENTS":
                place = [index for index, token in enumerate(entry) if token in ("PLACED", "FIXED")]
                if place:
                    at = place[0]
                    design["components"][entry[0]] = (entry[1], int(entry[at + 2]), int(entry[at + 3]), entry[at + 5])
                else:
                    design["components"][entry[0]] = (entry[1], None, None, None)
            elif section == "PINS":
                read_def_pin(design, entry)
            elif section == "NONDEFAULTRULES":
                widths = {}
                for index, token in enumerate(entry):
                    if token == "LAYER":
                        widths[entry[index + 1]] = int(entry[index + 3])
                design["rules"][entry[0]] = widths
            elif section == "VIAS":
                design["vias"][entry[0]] = entry[1:]
            elif section == "NETS" and (not edge_only or entry[0] in edge_nets):
                design["nets"][entry[0]] = entry[1:]
            continue
        position += 1
    return design


def read_def_pin(design, entry):
    net = entry[entry.index("NET") + 1] if "NET" in entry else entry[0]
    shapes = []
    place = None
    for index, token in enumerate(entry):
        if token == "LAYER":
            values = [int(value) for value in entry[index + 2:index + 12] if re.match(r"^-?\d+$", value)][:4]
            shapes.append((entry[index + 1], values))
        elif token in ("PLACED", "FIXED"):
            place = (int(entry[index + 2]), int(entry[index + 3]), entry[index + 5])
    if place is None:
        return
    if place[2] != "N":
        fail(f"pin {entry[0]} faces {place[2]}, which the check doesn't place")
    boxes = [(layer, (place[0] + x1, place[1] + y1, place[0] + x2, place[1] + y2)) for layer, (x1, y1, x2, y2) in shapes]
    design["pins"][entry[0]] = (net, boxes)


def place_box(box, size, x, y, orientation):
    """A cell's box, in the cell's microns, moved to its place in database units"""
    if orientation not in ORIENTATIONS:
        fail(f"a cell faces {orientation}, which the check doesn't place")
    mirror_x, mirror_y = ORIENTATIONS[orientation]
    x1, y1, x2, y2 = box
    width, height = size
    if mirror_x:
        x1, x2 = width - x2, width - x1
    if mirror_y:
        y1, y2 = height - y2, height - y1
    return (x + x1, y + y1, x + x2, y + y2)


def def_via_boxes(name, definition):
    """Boxes of a via generated by a DEF via rule, around its origin"""
    keys = {}
    index = 0
    while index < len(definition):
        if definition[index] == "+":
            keys[definition[index + 1]] = definition[index + 2:]
        index += 1
    for key in keys:
        if key not in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
            fail(f"via {name} has + {key}, which the check doesn't read")
    cut_x, cut_y = int(keys["CUTSIZE"][0]), int(keys["CUTSIZE"][1])
    space_x, space_y = int(keys["CUTSPACING"][0]), int(keys["CUTSPACING"][1])
    rows, columns = (int(keys["ROWCOL"][0]), int(keys["ROWCOL"][1])) if "ROWCOL" in keys else (1, 1)
    bottom, cut, top = keys["LAYERS"][:3]
    enclosure = [int(value) for value in keys["ENCLOSURE"][:4]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    boxes = [(bottom, (-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])),
             (top, (-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]))]
    for row in range(rows):
        for column in range(columns):
            x = -half_x + column * (cut_x + space_x)
            y = -half_y + row * (cut_y + space_y)
            boxes.append((cut, (x, y, x + cut_x, y + cut_y)))
    return boxes


def net_shapes(entry, design, layers, lef_vias, offset):
    """Boxes of a net's routing, by layer, in database units, moved by offset"""
    units = design["units"]
    rule = None
    if "NONDEFAULTRULE" in entry:
        rule = design["rules"][entry[entry.index("NONDEFAULTRULE") + 1]]
    shapes = []
    position = 0
    while position < len(entry) and entry[position] not in ("ROUTED", "FIXED", "COVER"):
        position += 1
    layer = last = None
    taper = False
    while position < len(entry):
        token = entry[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = entry[position + 1]
            last = None
            taper = False
            position += 2
            continue
        if token == "TAPER":
            taper = True
        elif token == "(":
            end = entry.index(")", position)
            values = entry[position + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if layer not in layers:
                fail(f"routing on {layer}, a layer the kit's LEF doesn't define")
            width = layers[layer].width * units
            if rule and not taper and layer in rule:
                width = rule[layer]
            extension = int(values[2]) if len(values) > 2 else width / 2
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                grow_x = extension if x1 != x2 else width / 2
                grow_y = extension if y1 != y2 else width / 2
                shapes.append((layer, (x1 - grow_x, y1 - grow_y, x2 + grow_x, y2 + grow_y)))
            last = (x, y)
            position = end + 1
            continue
        elif token == "RECT":
            x1, y1, x2, y2 = (int(value) for value in entry[position + 2:position + 6])
            shapes.append((layer, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            position += 7
            continue
        elif token in lef_vias or token in design["vias"]:
            if token in lef_vias:
                boxes = [(name, tuple(value * units for value in box)) for name, box in lef_vias[token]]
            else:
                boxes = def_via_boxes(token, design["vias"][token])
            for name, (x1, y1, x2, y2) in boxes:
                shapes.append((name, (last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2)))
            metals = [name for name, _ in boxes if layers[name].kind == "ROUTING" and name != layer]
            layer = metals[0] if metals else layer
        elif token == "+":
            while position + 1 < len(entry) and entry[position + 1] not in ("ROUTED", "FIXED", "COVER"):
                position += 1
        else:
            fail(f"a route holds '{token}', which the check doesn't read")
        position += 1
    return [(name, (x1 + offset[0], y1 + offset[1], x2 + offset[0], y2 + offset[1])) for name, (x1, y1, x2, y2) in shapes]


def connections(entry):
    """(component, pin) pairs of a DEF net, with its ports as (PIN, name)"""
    pairs = []
    position = 0
    while position < len(entry) and entry[position] == "(":
        pairs.append((entry[position + 1], entry[position + 2]))
        position += 4
    return pairs


# Geometry

def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def union_area(boxes):
    """Area of the union of boxes, in the boxes' units squared"""
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def pwl(points, value):
    """A piecewise-linear ratio at a diffusion area, held at its end values"""
    pairs = list(zip(points[0::2], points[1::2]))
    if value <= pairs[0][0]:
        return pairs[0][1]
    for (x1, y1), (x2, y2) in zip(pairs, pairs[1:]):
        if value <= x2:
            return y1 + (y2 - y1) * (value - x1) / (x2 - x1)
    return pairs[-1][1]


def limit(layer, cumulative, diffusion):
    plain = "ANTENNACUMAREARATIO" if cumulative else "ANTENNAAREARATIO"
    with_diffusion = "ANTENNACUMDIFFAREARATIO" if cumulative else "ANTENNADIFFAREARATIO"
    if diffusion > 0 and with_diffusion in layer.rules:
        return pwl(layer.rules[with_diffusion], diffusion) if len(layer.rules[with_diffusion]) > 1 else layer.rules[with_diffusion][0]
    return layer.rules.get(plain, [None])[0]


# The flat net: its shapes, and the gates and diffusions on its pins

def ratios(name, shapes, origins, terminals, layers, units):
    """Worst (share of the limit, ratio, limit, layer, gate) of a flat net, and its ratios over the margin

    terminals holds (pin name, gate area, diffusion area, indices of the pin's shapes), and origins
    names the level of each shape ("top" or a partition instance). Each metal layer is taken as it
    is made: its shapes join those below through the cut under it, and the gates and diffusions that
    reach a piece then share its metal. The cut above a layer is judged on the pieces of that layer."""
    parent = list(range(len(shapes)))

    def root(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[root(first)] = root(second)

    by_layer = defaultdict(list)
    for index, (layer, _) in enumerate(shapes):
        by_layer[layer].append(index)
    for _, _, _, indices in terminals:
        for index in indices[1:]:
            join(index, indices[0])
    ordered = sorted(layers.values(), key=lambda layer: layer.index)
    cumulative = defaultdict(float)
    steps = defaultdict(list)
    worst = (0.0, 0.0, 0.0, "", "")
    over = []

    def judge(layer, piece_boxes, piece_gates, piece_diffusions, piece_names, is_metal):
        nonlocal worst
        for piece, boxes in piece_boxes.items():
            if piece_gates[piece] == 0:
                continue
            area = union_area([box for _, box in boxes]) / units / units
            ratio = area / piece_gates[piece]
            checks = [(ratio, limit(layer, False, piece_diffusions[piece]), piece_names[piece], "")]
            if is_metal:
                for gate in piece_names[piece]:
                    cumulative[gate] += ratio
                    steps[gate].append(f"{layer.name} {ratio:.1f}")
                    checks.append((cumulative[gate], limit(layer, True, piece_diffusions[piece]), [gate], "cumulative "))
            for value, ceiling, gates, kind in checks:
                if not ceiling:
                    continue
                if value / ceiling > worst[0]:
                    worst = (value / ceiling, value, ceiling, layer.name, gates[0])
                if value > MARGIN * ceiling:
                    by_origin = defaultdict(list)
                    for origin, box in boxes:
                        by_origin[origin].append(box)
                    metal = ", ".join(f"{origin} {union_area(parts) / units / units:.2f}" for origin, parts in sorted(by_origin.items()))
                    detail = (f"{kind}ratio {value:.2f} of {ceiling:.0f}, piece of {area:.2f} um2 ({metal}), "
                              f"gates {piece_gates[piece]:.4f} um2 ({', '.join(piece_names[piece])}), "
                              f"diffusion {piece_diffusions[piece]:.4f} um2")
                    if kind:
                        detail += f", by layer {', '.join(steps[gates[0]])}"
                    over.append((value / ceiling, value, ceiling, f"{name}: {', '.join(gates)} on {layer.name}", detail))

    for position, layer in enumerate(ordered):
        if layer.kind != "ROUTING":
            continue
        members = by_layer[layer.name]
        below = ordered[position - 1] if position > 0 else None
        under = [other for other in ordered[:position - 1] if other.kind == "ROUTING"][-1:]

        # Join the layer's own shapes, then the cut below to the metals on both sides
        for first_position, first in enumerate(members):
            for second in members[first_position + 1:]:
                if touch(shapes[first][1], shapes[second][1]):
                    join(first, second)
        if below is not None and below.kind == "CUT":
            sides = members + (by_layer[under[0].name] if under else [])
            for cut in by_layer[below.name]:
                for other in sides:
                    if touch(shapes[cut][1], shapes[other][1]):
                        join(cut, other)

        # Gates, diffusions and metal of each piece
        gates = defaultdict(float)
        diffusions = defaultdict(float)
        names = defaultdict(list)
        for pin, gate, diffusion, indices in terminals:
            piece = root(indices[0])
            gates[piece] += gate
            diffusions[piece] += diffusion
            if gate > 0:
                names[piece].append(pin)
        boxes = defaultdict(list)
        for index in members:
            boxes[root(index)].append((origins[index], shapes[index][1]))
        judge(layer, boxes, gates, diffusions, names, True)

        # The cut above, made while this layer's pieces stand
        above = ordered[position + 1] if position + 1 < len(ordered) else None
        if above is not None and above.kind == "CUT":
            cut_boxes = defaultdict(list)
            for cut in by_layer[above.name]:
                for other in members:
                    if touch(shapes[cut][1], shapes[other][1]):
                        cut_boxes[root(other)].append((origins[cut], shapes[cut][1]))
                        break
            judge(above, cut_boxes, gates, diffusions, names, False)
    return worst, over


def main():
    arguments = sys.argv[1:]
    listing = "--list" in arguments
    arguments = [argument for argument in arguments if argument != "--list"]
    if len(arguments) != 4:
        fail("usage: antenna_check.py [--list] TECH_LEF CELL_LEF TOP_DEF BLOCK_DEF")
    tech, cell_lef, top_path, block_path = arguments
    for path in arguments:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    layers, lef_vias, cells = {}, {}, {}
    for path in (tech, cell_lef):
        read_lef(path, layers, lef_vias, cells)
    if not any(layer.rules for layer in layers.values()):
        fail(f"{tech} has no antenna rules")
    print(f"antenna: {len(layers)} layers and {len(cells)} cells read")

    # Nets of the block that reach its pins, and the top's nets on the block's instances
    block = read_def(block_path, edge_only=True)
    edge_nets = {net for net, _ in block["pins"].values()}
    top = read_def(top_path)
    if block["units"] != top["units"]:
        fail("the two DEFs use different units")
    instances = {name: place for name, place in top["components"].items() if place[0] == block["name"]}
    if not instances:
        fail(f"the top places no {block['name']}")
    for name, (_, _, _, orientation) in instances.items():
        if orientation != "N":
            fail(f"{name} faces {orientation}, which the check doesn't place")
    print(f"antenna: {len(instances)} instances of {block['name']} with {len(edge_nets)} nets at its pins")

    # Join each top net with the block's nets at its pins into one flat net
    flat = {}
    for net, entry in top["nets"].items():
        reached = [(component, pin) for component, pin in connections(entry) if component in instances]
        if reached:
            flat[net] = reached
    units = top["units"]
    worst = (0.0, 0.0, 0.0, "", "", "")
    over = []
    gate_count = 0
    for net, reached in sorted(flat.items()):
        shapes = net_shapes(top["nets"][net], top, layers, lef_vias, (0, 0))
        origins = ["top"] * len(shapes)
        terminals = []
        parts = [(top, top["nets"][net], (0, 0), "")]
        for component, pin in reached:
            _, x, y, _ = instances[component]
            block_net, pin_boxes = block["pins"][pin]
            shapes.extend((layer, (x + x1, y + y1, x + x2, y + y2)) for layer, (x1, y1, x2, y2) in pin_boxes)
            if block_net not in block["nets"]:
                fail(f"pin {pin} of {block['name']} is on net {block_net}, which its DEF doesn't route")
            entry = block["nets"][block_net]
            if sum(component == "PIN" for component, _ in connections(entry)) > 1:
                fail(f"net {block_net} of {block['name']} runs between two of its pins, which the check doesn't follow")
            shapes.extend(net_shapes(entry, block, layers, lef_vias, (x, y)))
            origins.extend([component] * (len(shapes) - len(origins)))
            parts.append((block, entry, (x, y), component + "/"))
        for design, entry, (x, y), prefix in parts:
            for component, pin in connections(entry):
                if component in instances:
                    continue
                if component == "PIN":
                    if prefix == "":
                        shapes.extend(top["pins"][pin][1])
                        origins.extend(["top"] * len(top["pins"][pin][1]))
                    continue
                master, cx, cy, orientation = design["components"][component]
                if master not in cells:
                    fail(f"{prefix}{component} ({master}) is on a net across the block's edge, and the check has no view of it")
                record = cells[master]["pins"].get(pin)
                if record is None or not record["shapes"]:
                    fail(f"{master} has no pin {pin} in the cell LEF")
                size = tuple(value * units for value in cells[master]["size"])
                indices = []
                for layer, box in record["shapes"]:
                    shapes.append((layer, place_box(tuple(value * units for value in box), size, cx + x, cy + y, orientation)))
                    origins.append(prefix.rstrip("/") or "top")
                    indices.append(len(shapes) - 1)
                terminals.append((f"{prefix}{component}/{pin}", record["gate"], record["diffusion"], indices))
                gate_count += record["gate"] > 0
        net_worst, net_over = ratios(net, shapes, origins, terminals, layers, units)
        over.extend(net_over)
        if net_worst[0] > worst[0]:
            worst = net_worst + (net,)

    print(f"antenna: {len(flat)} nets across the edges, {gate_count} gates")
    if worst[0] > 0:
        print(f"antenna: worst ratio {worst[1]:.2f} of {worst[2]:.0f} on {worst[3]}, gate {worst[4]} of {worst[5]}")
    over.sort(key=lambda item: -item[0])
    for _, value, ceiling, where, detail in over:
        verdict = "over the kit's limit" if value > ceiling else f"over the margin of {MARGIN * ceiling:.0f}"
        print(f"antenna: FAIL {where}, ratio {value:.2f} {verdict}")
        if listing:
            print(f"antenna:   {detail}")
    worst_text = f"worst ratio {worst[1]:.2f} of {worst[2]:.0f}"
    violations = sum(value > ceiling for _, value, ceiling, _, _ in over)
    if violations:
        fail(f"{worst_text}, {violations} ratios over the kit's limits and {len(over) - violations} more over {MARGIN:.0%} of them")
    if over:
        fail(f"{worst_text}, {len(over)} ratios over {MARGIN:.0%} of their limits, the margin kept for a later change of the metal alone")
    print(f"antenna: PASS, {worst_text}, every ratio within {MARGIN:.0%} of its limit")

if __name__ == "__main__":
    main()
