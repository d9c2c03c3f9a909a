"""Main reset crossings into hclk"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import deque

REGISTERS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$sdff", "$sdffe", "$sdffce"}
ASYNC_PINS = {"ARST", "SET", "CLR", "AL", "AD"}
DATA_PINS = {"D", "EN", "SRST"}
CLOCK_GATE = "sg13g2_slgcp_1"
GATE_PINS = {"GATE", "SCE"}
BANDS = {"feq_band", "feq_band_35b"}
TIED_PORTS = ("test_mode", "scan_en")

# Kit cells of the top's RTL: the clock gate as a black box and the tie cells as constants
KIT_CELLS = f"""(* blackbox *) module {CLOCK_GATE} (input CLK, input GATE, input SCE, output GCLK); endmodule
module sg13g2_tielo (output L_LO); assign L_LO = 1'b0; endmodule
module sg13g2_tiehi (output L_HI); assign L_HI = 1'b1; endmodule
"""

# Latches and memories would hide a path from this walk, so any that the memory pass leaves stops the check
UNHANDLED = re.compile(r"mem|latch|^\$_|^\$(sr|ff|anyinit)$")


def fail(top, message):
    print(f"reset crossing {top}: FAILED, {message}")
    sys.exit(1)


def read_netlist(args):
    """Flat netlist of the top in functional mode, from Yosys"""
    if not shutil.which("yosys"):
        fail(args.top, "yosys is not installed")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    stub = os.path.join(out, "kit_cells.v")
    with open(stub, "w") as file:
        file.write(KIT_CELLS)
    netlist = os.path.join(out, "netlist.json")
    if os.path.exists(netlist):
        os.remove(netlist)

    # Mark the modules' ports before flatten, to name registers after their own wires
    commands = [
        f"read_verilog -lib {args.blackbox}",
        f"read_verilog -sv -noautowire {stub} {' '.join(args.rtl)}",
        f"hierarchy -check -top {args.top}",
        "setattr -set module_port 1 */x:*",
        "proc", "flatten", "memory", "check -assert",
        *(f"connect -set {port} 1'b0" for port in TIED_PORTS),
        "opt -full", "opt_clean",
        f"write_json {netlist}",
    ]
    log = os.path.join(out, "yosys.log")
    environment = dict(os.environ, TMPDIR="/tmp", TERM="xterm")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", "; ".join(commands)], cwd=args.source, env=environment,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print((result.stdout + result.stderr).strip()[-2000:])
        fail(args.top, f"yosys stopped, see {log}")
    with open(netlist) as file:
        modules = json.load(file)["modules"]
    if args.top not in modules:
        fail(args.top, f"no module {args.top} in {netlist}")
    return modules[args.top]


def source_file(item):
    """File of a cell's or wire's source attribute"""
    return item["attributes"].get("src", "").partition(":")[0]


def pins(cell, direction):
    """Pins of a cell in one direction, with their bits"""
    return [(pin, bits) for pin, bits in cell["connections"].items() if cell["port_directions"][pin] == direction]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", default=".")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blackbox", required=True)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    top = args.top

    # Read the RTL
    print(f"reset crossing {top}: reading {len(args.rtl)} files, the partition and clock gate cell as black boxes",
          flush=True)
    module = read_netlist(args)
    cells, ports = module["cells"], module["ports"]

    # Check the ports and the functional-mode ties
    for port in ("clk", "rst_n", "hclk", "hresetn") + TIED_PORTS:
        if port not in ports:
            fail(top, f"no port {port}")
    for port in TIED_PORTS:
        if module["netnames"][port]["bits"] != ["0"]:
            fail(top, f"{port} was not tied to 0")

    # Index drivers and readers of each bit
    drivers, readers = {}, {}
    for name, cell in cells.items():
        kind = cell["type"]
        if UNHANDLED.search(kind) or not (kind.startswith("$") or kind in BANDS or kind == CLOCK_GATE):
            fail(top, f"cell {name} of type {kind} is not handled")
        for direction in ("input", "output"):
            for pin, bits in pins(cell, direction):
                for bit in bits:
                    if direction == "output":
                        drivers[bit] = name
                    else:
                        readers.setdefault(bit, []).append((name, pin))
    port_of = {bit: name for name, port in ports.items() for bit in port["bits"]}
    outputs = {bit for port in ports.values() if port["direction"] == "output" for bit in port["bits"]}

    def logic(name):
        return cells[name]["type"].startswith("$") and cells[name]["type"] not in REGISTERS

    # Name bits after their wires, preferring wires of the register's own source file and wires that are not ports
    wires = {}
    for wire, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if not net["hide_name"]:
                choice = (wire if len(net["bits"]) == 1 else f"{wire}[{index}]", source_file(net), wire)
                wires.setdefault(bit, []).append((choice, "module_port" in net["attributes"]))

    def bit_name(bit, where):
        choices = wires.get(bit, [((f"net {bit}", where, ""), False)])
        return min(choices, key=lambda c: (c[0][1] != where, c[1], c[0][2]))[0][0]

    def register_name(name):
        names = [bit_name(bit, source_file(cells[name])) for bit in cells[name]["connections"]["Q"]]
        bases = {re.sub(r"\[\d+\]$", "", text) for text in names}
        return bases.pop() if len(names) > 1 and len(bases) == 1 else ", ".join(names)

    # Trace clocks back to ports, through clock gates and logic
    roots = {}

    def clock_roots(bit):
        if bit not in roots:
            roots[bit] = set()
            name = drivers.get(bit)
            if bit in port_of:
                roots[bit] = {port_of[bit]}
            elif name and cells[name]["type"] == CLOCK_GATE:
                roots[bit] = clock_roots(cells[name]["connections"]["CLK"][0])
            elif name and logic(name):
                roots[bit] = set().union(*(clock_roots(b) for _, bits in pins(cells[name], "input") for b in bits))
        return roots[bit]

    # Find the hclk registers and clock gates
    registers = [name for name, cell in cells.items() if cell["type"] in REGISTERS]
    hclk_registers = {name for name in registers if "hclk" in clock_roots(cells[name]["connections"]["CLK"][0])}
    hclk_gates = {name for name, cell in cells.items()
                  if cell["type"] == CLOCK_GATE and "hclk" in clock_roots(cell["connections"]["CLK"][0])}
    flops = sum(len(cells[name]["connections"]["Q"]) for name in hclk_registers)
    print(f"reset crossing {top}: {len(registers)} registers, {flops} hclk flops, {len(hclk_gates)} hclk clock gates",
          flush=True)
    if not hclk_registers:
        fail(top, "no hclk register found")

    # Spread the main reset forward through logic and through the registers that it clears
    # The partitions' outputs count as cleared by it, since rst_band_n clears their registers.
    origin, direct, queue = {}, set(), deque()

    def reach(bit, source, is_source=False):
        if isinstance(bit, int) and bit not in origin:
            origin[bit] = source
            queue.append(bit)
            if is_source:
                direct.add(bit)

    for bit in ports["rst_n"]["bits"]:
        reach(bit, "rst_n", True)
    for name, cell in cells.items():
        for pin, bits in pins(cell, "output") if cell["type"] in BANDS else []:
            for bit in bits:
                reach(bit, f"{name}.{pin}", True)

    cleared, fed = {}, {}
    while queue:
        bit = queue.popleft()
        for name, pin in readers.get(bit, []):
            cell = cells[name]
            if cell["type"] in REGISTERS and pin in ASYNC_PINS and name not in cleared:
                cleared[name] = origin[bit]
                for q in cell["connections"]["Q"]:
                    reach(q, bit_name(q, source_file(cell)), True)
            elif (cell["type"] in REGISTERS and pin in DATA_PINS) or (cell["type"] == CLOCK_GATE and pin in GATE_PINS):
                fed.setdefault(name, []).append((pin, bit))
            elif logic(name):
                for _, bits in pins(cell, "output"):
                    for out_bit in bits:
                        reach(out_bit, origin[bit])
    if not cleared:
        fail(top, "no register is cleared by rst_n")

    # Pass a first synchronizer stage: D straight from the source, Q into one hclk D alone
    def first_stage(name, pin, bit):
        if pin != "D" or bit not in direct:
            return False
        connections = cells[name]["connections"]
        for d, q in zip(connections["D"], connections["Q"]):
            loads = readers.get(q, [])
            if d == bit and (q in outputs or len(loads) != 1 or loads[0][1] != "D" or loads[0][0] not in hclk_registers):
                return False
        return True

    # List the offending registers and gates
    findings = {}
    for name in sorted(hclk_registers | hclk_gates, key=lambda name: register_name(name) if name in registers else name):
        reasons = [f"cleared by {cleared[name]}"] if name in cleared else []
        reasons += sorted({f"{pin} from {origin[bit]}" for pin, bit in fed.get(name, []) if not first_stage(name, pin, bit)})
        if reasons:
            label = f"register {register_name(name)}" if name in registers else f"clock gate {name}"
            findings[name] = f"hclk {label}: {', '.join(reasons)}"

    # Report
    count = sum(len(cells[name]["connections"]["Q"]) if name in registers else 1 for name in findings)
    for message in findings.values():
        print(f"reset crossing {top}: {message}")
    print(f"reset crossing {top}: {flops} hclk flops and {len(hclk_gates)} hclk clock gates, "
          f"{count} reached by the main reset: {'FAILED' if findings else 'passed'}")
    sys.exit(1 if findings else 0)


if __name__ == "__main__":
    main()
