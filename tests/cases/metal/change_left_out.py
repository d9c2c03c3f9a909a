#!/usr/bin/env python3
# Change left out of a changed top
#
# Usage: change_left_out.py BINDING.json FINAL.def
#
# Deliberate test bug: the first pin that the binding moves goes back onto the net that it had in the release, in
# the DEF's net list, while the wires stay, so the equivalence with the patched synthesis must fail.

import json
import re
import sys


def main():
    binding_path, path = sys.argv[1:3]
    loads = json.load(open(binding_path))["loads"]
    if not loads:
        sys.exit("change left out: FAIL, the binding moves no pin")
    load = loads[0]
    pin = f"( {load['instance']} {load['pin']} )"
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    statements = re.split(r"(?<=;)", text[start:end])

    # Take the pin off its new net and put it back on the old one
    names = {}
    for index, statement in enumerate(statements):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if match:
            names[match.group(1)] = index
    for name in (load["to"]["net"], load["from"]):
        if name not in names:
            sys.exit(f"change left out: FAIL, no net {name} in {path}")
    new = names[load["to"]["net"]]
    old = names[load["from"]]
    if pin not in statements[new]:
        sys.exit(f"change left out: FAIL, {pin} is not on {load['to']['net']}")
    statements[new] = statements[new].replace(" " + pin, "", 1)
    statements[old] = re.sub(r"^(\s*-\s+\S+)", lambda m: f"{m.group(1)} {pin}", statements[old], count=1)
    print(f"change left out: {load['instance']}/{load['pin']} back on {load['from']}, off {load['to']['net']}")
    open(path, "w").write(text[:start] + "".join(statements) + text[end:])


if __name__ == "__main__":
    main()
