#!/usr/bin/env python3
# Wrong connection in a changed top
#
# Usage: wrong_connection.py FINAL.def
#
# Deliberate test bug: two pins of one bound spare gate that are not alike (A1 and B1 of an AOI21, S and A0 of a
# MUX2) swap nets in the DEF's net list, while the wires stay, so the equivalence with the patched synthesis must fail.
# Two inputs of different gates could carry copies of one signal through repair buffers, and swap to no effect.

import re
import sys

UNLIKE = {"aoi": ("A1", "B1"), "mux": ("S", "A0")}


def main():
    path = sys.argv[1]
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = re.split(r"(?<=;)", text[start:end])

    # Find the net of each spare gate pin that a change may bind
    places = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        for pin in re.finditer(r"\(\s*(spare_\d+_(aoi|mux)\d+)\s+(\w+)\s*\)", statement):
            places[(pin.group(1), pin.group(3))] = (index, match.group(1))

    # Take the first bound gate whose two unlike pins sit on different nets, one of them a logic net
    chosen = None
    for inst in sorted({inst for inst, _ in places}):
        kind = re.match(r"spare_\d+_([a-z]+)\d+$", inst).group(1)
        first, second = (places.get((inst, pin)) for pin in UNLIKE[kind])
        if not first or not second or first[1] == second[1]:
            continue
        if all(re.match(r"spare_\d+_tie", net) for _, net in (first, second)):
            continue
        chosen = (inst, UNLIKE[kind], first, second)
        break
    if chosen is None:
        sys.exit("wrong connection: FAIL, no bound AOI21 or MUX2 spare with two unlike pins on different nets")

    # Swap the two pins between their nets
    inst, (first_pin, second_pin), first, second = chosen
    first_text = f"( {inst} {first_pin} )"
    second_text = f"( {inst} {second_pin} )"
    statements[first[0]] = statements[first[0]].replace(first_text, second_text, 1)
    statements[second[0]] = statements[second[0]].replace(second_text, first_text, 1)
    print(f"wrong connection: {inst}/{first_pin} moved to {second[1]}, {inst}/{second_pin} to {first[1]}")
    open(path, "w").write(text[:start] + "".join(statements) + text[end:])


if __name__ == "__main__":
    main()
