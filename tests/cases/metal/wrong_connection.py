#!/usr/bin/env python3
# Wrong connection in a changed top
#
# Usage: wrong_connection.py FINAL.def
#
# Deliberate test bug: the input pins of the two first bound spare gates swap nets in the DEF's net list, while
# their wires stay, so the equivalence with the patched synthesis must fail.

import re
import sys


def main():
    path = sys.argv[1]
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]

    # Find the nets of each spare gate input that sits on a logic net
    statements = re.split(r"(?<=;)", body)
    pins = []
    for index, statement in enumerate(statements):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match or match.group(1).startswith("spare_"):
            continue
        for pin in re.finditer(r"\(\s*(spare_\d+_(?:inv|nand|nor|xor|mux|aoi|buf)\d+)\s+(A|B|A1|A2|B1|A0|S)\s*\)", statement):
            pins.append((pin.group(1), pin.group(2), index, match.group(1)))
    gates = []
    for inst, pin, index, net in sorted(pins):
        if inst not in [gate[0] for gate in gates]:
            gates.append((inst, pin, index, net))
    others = [gate for gate in gates[1:] if gate[3] != gates[0][3]] if gates else []
    if not others:
        sys.exit("wrong connection: FAIL, no two bound spare gates on different nets")
    first, second = gates[0], others[0]

    # Swap the two pins between their nets
    first_pin = f"( {first[0]} {first[1]} )"
    second_pin = f"( {second[0]} {second[1]} )"
    statements[first[2]] = statements[first[2]].replace(first_pin, second_pin, 1)
    statements[second[2]] = statements[second[2]].replace(second_pin, first_pin, 1)
    print(f"wrong connection: {first[0]}/{first[1]} moved to {second[3]}, {second[0]}/{second[1]} to {first[3]}")
    open(path, "w").write(text[:start] + "".join(statements) + text[end:])


if __name__ == "__main__":
    main()
