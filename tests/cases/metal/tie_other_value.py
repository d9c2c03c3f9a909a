#!/usr/bin/env python3
# Binding with a tied pin on the other value
#
# Usage: tie_other_value.py BINDING.json ROUTED.v OUT.json
#
# Deliberate test bug: the first pin that the binding ties moves to a spare tie net of the other value, so the
# binding's self-check must find endpoints that differ from the patched synthesis.

import json
import re
import sys


def main():
    binding_path, netlist_path, out_path = sys.argv[1:4]
    binding = json.load(open(binding_path))
    tied = [load for load in binding["loads"] if "tie" in load["to"]]
    if not tied:
        sys.exit("tie other value: FAIL, the binding ties no pin")
    load = tied[0]
    other = 1 - int(load["to"]["tie"])
    kind = "tiehi" if other else "tielo"
    match = re.search(rf"sg13g2_{kind} spare_\d+_{kind}\d+ \(\.L_(?:HI|LO)\((\S+)\)\);", open(netlist_path).read())
    if not match:
        sys.exit(f"tie other value: FAIL, no spare {kind} net in {netlist_path}")
    load["to"] = {"net": match.group(1), "tie": other}
    print(f"tie other value: {load['instance']}/{load['pin']} on {match.group(1)}")
    with open(out_path, "w") as handle:
        json.dump(binding, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
