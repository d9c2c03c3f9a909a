"""Pin activity of time windows, from a dump of the nets of both levels"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
import netlist

SCOPE = ("workload_probe", "tb", "dut")
UNITS = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}


def fail(message):
    print(f"activity: FAIL, {message}")
    sys.exit(1)


def escaped(name):
    """A name as SAIF writes it"""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_header(dump):
    """Time step in ps, and for each code the (scope, net) bits of every variable that shares it, most significant first"""
    signals = {}
    scope = []
    step = None
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            while "$end" not in words:
                words += dump.readline().split()
            text = "".join(words[1:words.index("$end")])
            match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", text)
            if not match:
                fail(f"unknown time scale {text}")
            step = int(match.group(1)) * UNITS[match.group(2)] / 1e-12
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            width, code, name = int(words[2]), words[3], netlist.clean(words[4])
            place = tuple(scope)
            if len(words) > 6 and words[5].startswith("["):
                high, low = (int(value) for value in words[5][1:-1].split(":"))
                step_sign = -1 if high >= low else 1
                bits = [(place, f"{name}[{index}]") for index in range(high, low + step_sign, step_sign)]
            else:
                bits = [(place, name)] if width == 1 else [(place, f"{name}[{index}]") for index in range(width - 1, -1, -1)]
            signals.setdefault(code, []).append(bits)
        elif words[0] == "$enddefinitions":
            break
    if step is None:
        fail("the dump has no time scale")
    return step, signals


def main():
    dump_path, band_netlist, top_netlist, out_dir = sys.argv[1:5]
    windows = {}
    for text in sys.argv[5:]:
        name, begin, end = text.split(":")
        windows[name] = (int(begin) * 1000, int(end) * 1000)

    # Map every net of each level to the cell pins on it
    top_level = os.environ.get("TOP_LEVEL", "kowmung_feq")
    band_level = os.environ.get("BAND_LEVEL", "feq_band")
    top = netlist.read(top_netlist)[top_level]
    band = netlist.read(band_netlist)[band_level]
    partitions = [instance.name for instance in top.instances if instance.cell == band_level]
    pins = {}
    for scope, module in [(SCOPE, top)] + [(SCOPE + (name,), band) for name in partitions]:
        for instance in module.instances:
            if instance.cell == band_level:
                continue
            for pin, net in instance.pins.items():
                pins.setdefault((scope, net), []).append((instance.name, pin))
    for port in top.ports:
        for bit in netlist.port_bits(top, port):
            pins.setdefault((SCOPE, bit), []).append((None, bit))
    print(f"activity: {len(pins)} nets of {1 + len(partitions)} scopes mapped to cell pins and ports")

    # Give every dumped bit that reaches a cell pin a slot
    with open(dump_path) as dump:
        step, signals = read_header(dump)
        slots = {}
        members = []
        for code, variables in signals.items():
            for bits in variables:
                if any(bit in pins for bit in bits):
                    slots.setdefault(code, []).append(list(range(len(members), len(members) + len(bits))))
                    members.extend(bits)
        count = len(members)
        print(f"activity: {count} dumped bits reach cell pins")

        # Count each window's time at 0, 1 and unknown and its toggles, settling every bit at the window's edges
        value = ["x"] * count
        since = [0.0] * count
        spent = {name: ([0.0] * count, [0.0] * count, [0.0] * count, [0] * count) for name in windows}
        edges = sorted({time for window in windows.values() for time in window})
        current = None
        now = 0.0

        def window_at(time):
            for name, (begin, end) in windows.items():
                if begin <= time < end:
                    return name
            return None

        def settle_all(time):
            if current is not None:
                zero, one, unknown, _ = spent[current]
                for slot in range(count):
                    bucket = zero if value[slot] == "0" else one if value[slot] == "1" else unknown
                    bucket[slot] += time - since[slot]
            for slot in range(count):
                since[slot] = time

        def change(code, text):
            variables = slots.get(code)
            if variables is None:
                return
            text = text.lower()
            for targets in variables:
                if len(text) < len(targets):
                    text = text.rjust(len(targets), text[0] if text[0] in "xz" else "0")
                for slot, new in zip(targets, text[-len(targets):]):
                    old = value[slot]
                    if new == old:
                        continue
                    if current is not None:
                        zero, one, unknown, toggles = spent[current]
                        bucket = zero if old == "0" else one if old == "1" else unknown
                        bucket[slot] += now - since[slot]
                        if old in "01" and new in "01":
                            toggles[slot] += 1
                    since[slot] = now
                    value[slot] = new

        # Take single bits of one variable, most of the dump, without the general path
        single = {code: variables[0][0] for code, variables in slots.items()
                  if len(variables) == 1 and len(variables[0]) == 1}
        zero = one = unknown = toggles = None
        lines = 0
        for line in dump:
            lines += 1
            first = line[0]
            if first == "#":
                time = int(line[1:]) * step
                while edges and edges[0] <= time:
                    settle_all(edges[0])
                    now = edges.pop(0)
                    current = window_at(now)
                    zero, one, unknown, toggles = spent[current] if current else (None, None, None, None)
                now = time
            elif first in "01":
                slot = single.get(line[1:-1])
                if slot is None:
                    change(line[1:].strip(), first)
                    continue
                old = value[slot]
                if first == old:
                    continue
                if zero is not None:
                    if old == "0":
                        zero[slot] += now - since[slot]
                        toggles[slot] += 1
                    elif old == "1":
                        one[slot] += now - since[slot]
                        toggles[slot] += 1
                    else:
                        unknown[slot] += now - since[slot]
                since[slot] = now
                value[slot] = first
            elif first in "xXzZ":
                change(line[1:].strip(), first)
            elif first in "bB":
                text, code = line[1:].split()
                change(code, text)
            if lines % 20000000 == 0:
                print(f"activity: {lines // 1000000} million lines read, at {now / 1e3:.0f} ns")
        last_time = now
        while edges:
            settle_all(edges[0])
            now = max(now, edges.pop(0))
            current = window_at(now)
    print(f"activity: {lines} lines read, dump ends at {last_time / 1e3:.0f} ns")

    # Write one SAIF file a window, an entry for each cell pin
    for name, (begin, end) in windows.items():
        if last_time < end:
            fail(f"the dump ends at {last_time / 1e3:.0f} ns, before the end of the {name} window")
        duration = end - begin
        by_instance = {}
        covered = 0
        zero, one, unknown, toggles = spent[name]
        for slot, member in enumerate(members):
            for instance, pin in pins.get(member, []):
                by_instance.setdefault((member[0], instance), []).append(
                    f"({escaped(pin)} (T0 {round(zero[slot])}) (T1 {round(one[slot])}) (TX {round(unknown[slot])}) "
                    f"(TC {toggles[slot]}))")
                covered += 1
        path = os.path.join(out_dir, f"{name}.saif")
        with open(path, "w") as saif:
            saif.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n(DIVIDER / )\n'
                       f"(TIMESCALE 1 ps)\n(DURATION {round(duration)})\n")
            for part in SCOPE:
                saif.write(f"(INSTANCE {part}\n")
            ports = by_instance.pop((SCOPE, None), [])
            if ports:
                saif.write("(NET\n" + "\n".join(ports) + "\n)\n")
            for scope in [SCOPE] + [SCOPE + (partition,) for partition in partitions]:
                if scope != SCOPE:
                    saif.write(f"(INSTANCE {escaped(scope[-1])}\n")
                for (owner, instance), entries in by_instance.items():
                    if owner == scope:
                        saif.write(f"(INSTANCE {escaped(instance)}\n(NET\n" + "\n".join(entries) + "\n)\n)\n")
                if scope != SCOPE:
                    saif.write(")\n")
            saif.write(")\n" * len(SCOPE) + ")\n")
        print(f"activity: {name} window, {duration / 1e3:.0f} ns, {covered} pins written to {path}")


if __name__ == "__main__":
    main()
