"""Spare pins bound to a logic net"""

import argparse
import re
import sys


def fail(message):
    print(f"bind spares: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Copy a DEF with spare pins moved onto a logic net in its NETS section")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("net", help="logic net as the DEF writes it")
parser.add_argument("pins", nargs="+", help="spare pins as INSTANCE/PIN")
parser.add_argument("--move", metavar="SPARE", help="also place this spare one site to the east")
parser.add_argument("--resize", nargs=2, metavar=("SPARE", "MASTER"), help="also give this spare another master")
arguments = parser.parse_args()

text = open(arguments.source).read()
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"{arguments.source} has no NETS section")
head, nets, tail = text[:start], text[start:end], text[end:]

# Take each pin off its net and put it on the logic net
for item in arguments.pins:
    instance, _, pin = item.partition("/")
    member = re.compile(rf" \( {re.escape(instance)} {re.escape(pin)} \)")
    found = member.findall(nets)
    if len(found) != 1:
        fail(f"{item} is on {len(found)} nets")
    nets = member.sub("", nets)
    entry = f"\n    - {arguments.net} "
    if nets.count(entry) != 1:
        fail(f"no net {arguments.net}")
    nets = nets.replace(entry, f"{entry}( {instance} {pin} ) ")
    print(f"bind spares: {item} moved onto {arguments.net}")

# Move or resize a spare where asked, which no change of the metal alone may do
def component(name):
    line = re.compile(rf"^(    - {re.escape(name)} )(\S+)( \+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$", re.M)
    if len(line.findall(head)) != 1:
        fail(f"no placed component {name}")
    return line


if arguments.move:
    head = component(arguments.move).sub(lambda match: f"{match[1]}{match[2]}{match[3]}{int(match[4]) + 480} "
                                         f"{match[5]}{match[6]}", head)
    print(f"bind spares: {arguments.move} placed one site to the east")
if arguments.resize:
    name, master = arguments.resize
    head = component(name).sub(lambda match: f"{match[1]}{master}{match[3]}{match[4]} {match[5]}{match[6]}", head)
    print(f"bind spares: {name} made a {master}")

with open(arguments.target, "w") as handle:
    handle.write(head + nets + tail)
print(f"bind spares: wrote {arguments.target}")
