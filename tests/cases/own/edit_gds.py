# Layout with one shape added or one instance taken out

import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

try:
    import pya
except ImportError:
    import klayout.db as pya

parser = argparse.ArgumentParser(description="Copy a GDS with one shape added or one instance taken out")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--add", metavar="LAYER", help="kit layer name, as Activ.drawing, of a 1 um square at the cell's centre")
parser.add_argument("--cell", help="cell that takes the square, the top cell unless named")
parser.add_argument("--drop", metavar="PREFIX", help="take out the top cell's first instance of a cell so named")
arguments = parser.parse_args()

layout = pya.Layout()
layout.read(arguments.source)
top = layout.top_cell()
print(f"edit gds: read {arguments.source}")

# Add the square on the layer that the kit's layer properties name
if arguments.add:
    source = None
    for entry in ElementTree.parse(os.environ["LAYER_PROPERTIES"]).getroot().iter("properties"):
        if (entry.findtext("name") or "").strip() == arguments.add:
            source = entry.findtext("source").split("@")[0].strip()
    if source is None:
        print(f"edit gds: FAIL, no layer {arguments.add} in {os.environ['LAYER_PROPERTIES']}")
        sys.exit(1)
    number, datatype = (int(part) for part in source.split("/"))
    cell = layout.cell(arguments.cell) if arguments.cell else top
    if cell is None:
        print(f"edit gds: FAIL, no cell {arguments.cell}")
        sys.exit(1)
    centre = cell.bbox().center()
    half = int(0.5 / layout.dbu)
    cell.shapes(layout.layer(number, datatype)).insert(
        pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    print(f"edit gds: added a 1 um square on {arguments.add} ({source}) at the centre of {cell.name}")

# Take out one instance
if arguments.drop:
    for instance in top.each_inst():
        if instance.cell.name.startswith(arguments.drop):
            print(f"edit gds: took out an instance of {instance.cell.name} at {instance.trans}")
            instance.delete()
            break
    else:
        print(f"edit gds: FAIL, {top.name} holds no instance of a cell named {arguments.drop}*")
        sys.exit(1)

layout.write(arguments.target)
print(f"edit gds: wrote {arguments.target}")
