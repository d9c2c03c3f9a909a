"""A copy of a spare binding with the connections of two gate inputs swapped"""

import json
import sys

# Outputs of the kit's spare gates
OUTPUTS = ("X", "Y")

source, target = sys.argv[1:3]
binding = json.load(open(source))

# Swap the first input of the first two gates whose first inputs differ
firsts = []
for gate in binding["gates"]:
    inputs = sorted(pin for pin, connection in gate["pins"].items() if "tie" not in connection and pin not in OUTPUTS)
    if inputs:
        firsts.append((gate, inputs[0]))
pair = None
for first, second in zip(firsts, firsts[1:]):
    if first[0]["pins"][first[1]] != second[0]["pins"][second[1]]:
        pair = (first, second)
        break
if pair is None:
    sys.exit(f"no two gate inputs of {source} on different nets")
(one, one_pin), (two, two_pin) = pair
one["pins"][one_pin], two["pins"][two_pin] = two["pins"][two_pin], one["pins"][one_pin]
json.dump(binding, open(target, "w"), indent=1)
print(f"swapped {one['spare']}/{one_pin} and {two['spare']}/{two_pin}")
