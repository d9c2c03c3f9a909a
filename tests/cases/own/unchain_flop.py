"""Take one flop of a netlist off its scan chain"""

import re
import sys

source, target, pattern = sys.argv[1:4]
text = open(source).read()

# Instances are "CELL NAME (...);" with no parenthesis inside a connection
statements = list(re.finditer(r"^ *(sg13g2_\w+) +(\\\S+|\w+) *\(([^;]*)\);", text, flags=re.M))


def connection(statement, pin):
    found = re.search(r"\.%s\(([^()]*)\)" % pin, statement.group(3))
    return found.group(1).strip() if found else None


# Pick the first matching flop whose output feeds exactly one scan input, that of the next flop
readers = {}
for statement in statements:
    scan_in = connection(statement, "SCD")
    if scan_in:
        readers.setdefault(scan_in, []).append(statement)
for removed in statements:
    name = removed.group(2).lstrip("\\")
    if re.search(pattern, name) and connection(removed, "SCD") and len(readers.get(connection(removed, "Q"), [])) == 1:
        following = readers[connection(removed, "Q")][0]
        break
else:
    sys.exit(f"no flop matching {pattern} in {source} feeds the next flop of its chain directly")

# Close the chain around the flop, and tie its own scan data and enable low
# An escaped net name ends at white space, so the name is written with a space after it.
previous = connection(removed, "SCD")
edits = {
    following.start(): re.sub(r"\.SCD\([^()]*\)", lambda _: f".SCD({previous} )", following.group(0)),
    removed.start(): re.sub(r"\.(SCD|SCE)\([^()]*\)", r".\1(1'b0)", removed.group(0)),
}
out = []
position = 0
for statement in sorted((removed, following), key=lambda match: match.start()):
    out.append(text[position:statement.start()])
    out.append(edits[statement.start()])
    position = statement.end()
out.append(text[position:])
open(target, "w").write("".join(out))
print(f"took {name} off its chain: {following.group(2).lstrip(chr(92))} now reads {previous} on SCD")
