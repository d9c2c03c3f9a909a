# Layers that differ between two layouts of the top

import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

try:
    import pya
except ImportError:
    import klayout.db as pya

METAL = re.compile(r"(Top)?(Metal|Via)\d+$")


def fail(message):
    print(f"masks: FAIL, {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"no {name} given")
    return value


base_file = setting("MASK_BASE")
change_file = setting("MASK_CHANGE")
properties_file = setting("LAYER_PROPERTIES")
table_file = os.environ.get("MASK_TABLE", "")
for path in (base_file, change_file, properties_file):
    if not os.path.exists(path):
        fail(f"no file {path}")

# Read the kit's layer names from its layer properties
names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    source = (entry.findtext("source") or "").split("@")[0].strip()
    match = re.fullmatch(r"(\d+)/(\d+)", source)
    if match and entry.findtext("name"):
        names[(int(match[1]), int(match[2]))] = entry.findtext("name").strip()
if not names:
    fail(f"no layer names in {properties_file}")
print(f"masks: {len(names)} layer names from {properties_file}")


def layer_name(key):
    return names.get(key, f"unnamed {key[0]}/{key[1]}")


def is_metal(key):
    return key in names and bool(METAL.match(names[key].split(".")[0]))


# Read both layouts
layouts = []
for path in (base_file, change_file):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    print(f"masks: read {path}, top cell {tops[0].name}, {layout.cells()} cells")
    layouts.append(layout)
base, change = layouts
if base.top_cell().name != change.top_cell().name:
    fail(f"the top cells differ, {base.top_cell().name} and {change.top_cell().name}")
if abs(base.dbu - change.dbu) > 1e-12:
    fail(f"the database units differ, {base.dbu} and {change.dbu}")
dbu = base.dbu

# Give every layer of either layout an index in both
keys = sorted({(info.layer, info.datatype) for layout in layouts
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
indexes = {key: tuple(layout.layer(key[0], key[1]) for layout in layouts) for key in keys}


def instance_key(instance):
    array = instance.cell_inst
    return (instance.cell.name, str(array.trans if not array.is_complex() else array.cplx_trans),
            str(array.a), str(array.b), array.na, array.nb)


def cells_in(layout):
    top = layout.top_cell()
    return {layout.cell(index).name: layout.cell(index) for index in list(top.called_cells()) + [top.cell_index()]}


# Compare each cell with its namesake, by its own shapes and texts on each layer and by its instances
windows = {key: pya.Region() for key in keys}
local = {}
texts = Counter()
base_cells, change_cells = cells_in(base), cells_in(change)
common = sorted(set(base_cells) & set(change_cells))
print(f"masks: comparing {len(common)} cells in both layouts")
for name in common:
    cells = (base_cells[name], change_cells[name])
    for key in keys:
        own = [pya.Region(cell.shapes(index)) for cell, index in zip(cells, indexes[key])]
        difference = own[0] ^ own[1]
        if not difference.is_empty():
            local.setdefault(name, {})[key] = difference
        labels = [Counter((shape.text_string, str(shape.text_trans)) for shape in cell.shapes(index).each()
                          if shape.is_text()) for cell, index in zip(cells, indexes[key])]
        texts[key] += sum(((labels[0] - labels[1]) + (labels[1] - labels[0])).values())

    # Take each instance found in one layout alone as a window on every layer that its cell draws
    placed = [Counter(instance_key(instance) for instance in cell.each_inst()) for cell in cells]
    if placed[0] == placed[1]:
        continue
    for side, (cell, layout) in enumerate(zip(cells, layouts)):
        extra = placed[side] - placed[1 - side]
        for instance in cell.each_inst():
            if extra[instance_key(instance)] <= 0:
                continue
            for key in keys:
                box = instance.bbox(indexes[key][side])
                if not box.empty():
                    local.setdefault(name, {}).setdefault(key, pya.Region()).insert(box)
        if extra:
            print(f"masks: {name} in {(base_file, change_file)[side]} has {sum(extra.values())} instances "
                  f"that the other lacks, as one of {next(iter(extra))[0]}")

# Bring each cell's windows to the top through every placement of the cell
top_name = base.top_cell().name
for name, layers in local.items():
    if name == top_name:
        for key, region in layers.items():
            windows[key] += region
        continue
    placements = 0
    for layout in layouts:
        iterator = pya.RecursiveInstanceIterator(layout, layout.top_cell())
        iterator.targets = [layout.cell(name).cell_index()]
        for item in iterator.each():
            transformation = item.trans() * item.current_inst_element().specific_cplx_trans()
            for key, region in layers.items():
                windows[key] += region.transformed(transformation)
            placements += 1
    print(f"masks: cell {name} differs on {len(layers)} layers, placed {placements} times in the two layouts")

# Take the flat difference of each layer within its windows
results = []
for key in keys:
    region = windows[key].merged()
    if region.is_empty() and not texts[key]:
        continue
    flat = []
    for layout, index in zip(layouts, indexes[key]):
        shapes = pya.Region(pya.RecursiveShapeIterator(layout, layout.top_cell(), index, region, False))
        flat.append(shapes & region)
    difference = (flat[0] ^ flat[1]).merged()
    if difference.is_empty() and not texts[key]:
        continue
    results.append((key, difference.count(), difference.area() * dbu * dbu, texts[key]))

# Judge the list, where any layer but a metal or a via fails
failed = []
for key, shapes, area, labels in results:
    kind = "metal" if is_metal(key) else "base"
    label = f", {labels} texts" if labels else ""
    print(f"masks: {layer_name(key):<20} {key[0]}/{key[1]:<4} {kind:<5} {shapes:>7} shapes {area:>12.3f} um2 differ{label}")
    if kind != "metal":
        failed.append(key)
for key in failed:
    print(f"masks: FAIL, {layer_name(key)} ({key[0]}/{key[1]}) differs, which a change of the metal alone must "
          f"leave as it is")

# Write the table for the hand-off
if table_file:
    lines = [f".. Generated by scripts/mask_layers.py from {base_file} and {change_file}. "
             f"Run make own-masks to renew it.", "",
             f".. list-table:: Layers of {top_name} that differ, generated by scripts/mask_layers.py",
             "   :header-rows: 1", "",
             "   * - Layer", "     - GDS", "     - Shapes differing", "     - Area differing (um2)"]
    for key, shapes, area, labels in results:
        lines += [f"   * - {layer_name(key)}", f"     - {key[0]}/{key[1]}", f"     - {shapes}", f"     - {area:.3f}"]
    if not results:
        lines += ["   * - none", "     -", "     - 0", "     - 0"]
    os.makedirs(os.path.dirname(table_file) or ".", exist_ok=True)
    with open(table_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"masks: wrote the list of {len(results)} layers to {table_file}")

if failed:
    print(f"masks: FAIL, {len(failed)} of the {len(results)} layers that differ are below the metal")
    sys.exit(1)
print(f"masks: PASS, {len(results)} layers differ, every one a metal or a via"
      if results else "masks: PASS, no layer differs")
