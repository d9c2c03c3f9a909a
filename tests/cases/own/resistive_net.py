"""Scale the resistance of the top's nets on one pin of every partition"""

import os
import re
import sys

netlist, source, target, port, factor = sys.argv[1:6]
factor = float(factor)
band_level = os.environ.get("BAND_LEVEL", "feq_band")

# Find the net on the port of each partition instance
nets = {}
for match in re.finditer(r"^ *%s +(\\\S+|\w+) *\(([^;]*)\);" % band_level, open(netlist).read(), flags=re.M):
    connection = re.search(r"\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)" % re.escape(port), match.group(2))
    if connection:
        nets[connection.group(1).strip().lstrip("\\")] = match.group(1).lstrip("\\")
if not nets:
    sys.exit(f"no partition pin {port} in {netlist}")

# Map the nets to their indices in the parasitics' name map
lines = open(source).read().split("\n")
indices = {}
for line in lines:
    mapped = re.match(r"^(\*\d+) (\S+)$", line)
    if mapped and mapped.group(2).replace("\\", "") in nets:
        indices[mapped.group(1)] = mapped.group(2).replace("\\", "")
missing = set(nets) - set(indices.values())
if missing:
    sys.exit(f"no parasitics of {' '.join(sorted(missing))} in {source}")

# Scale every resistor of those nets
scaled = {}
current = None
section = None
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["*D_NET"]:
        current = indices.get(words[1])
        section = None
    elif words[:1] in (["*CONN"], ["*CAP"], ["*RES"], ["*END"]):
        section = words[0]
    elif current and section == "*RES" and len(words) == 4:
        words[3] = f"{float(words[3]) * factor:.6g}"
        lines[number] = " ".join(words)
        scaled[current] = scaled.get(current, 0) + 1
if set(scaled) != set(nets):
    sys.exit(f"no resistors found for {' '.join(sorted(set(nets) - set(scaled)))} in {source}")
open(target, "w").write("\n".join(lines))
for net in sorted(scaled, key=nets.get):
    print(f"scaled {scaled[net]} resistors of {net}, on {nets[net]}/{port}, by {factor:g}")
