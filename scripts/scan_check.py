"""Scan shift through every chain of one level of the final netlists"""

import os
import random
import re
import subprocess
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(__file__))
import netlist

PATTERN_BITS = 96
TRANSPARENT = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")

# Sequential cells kept off the chains by design, and why
EXCLUDED = {
    "clock gates": "their latch holds the enable of a gated clock, and test_mode holds every gate open",
    "memories": "the SRAMs have their BIST inputs tied off and are tested through the register port",
}


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


def output_pins(liberty):
    """(cell, pin) pairs of every output in the kit's Liberty"""
    outputs = set()
    cell = pin = None
    for line in open(liberty):
        match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match:
            if match.group(1) == "cell":
                cell = match.group(2)
            else:
                pin = match.group(2)
        elif pin and re.match(r"\s*direction\s*:\s*output", line):
            outputs.add((cell, pin))
    return outputs


def sequential_cells(liberty):
    """Kind of each sequential cell in the kit's Liberty: flops, latches or clock gates"""
    kinds = {}
    cell = None
    for line in open(liberty):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
        elif cell and "clock_gating_integrated_cell" in line:
            kinds[cell] = "clock gates"
        elif cell and re.match(r"\s*ff\s*\(", line):
            kinds.setdefault(cell, "flops")
        elif cell and re.match(r"\s*latch\s*\(", line):
            kinds.setdefault(cell, "latches")
    if "flops" not in kinds.values():
        fail(f"no flop found in {liberty}")
    return kinds


def census(module, kinds, memory_libs, partitions):
    """Sequential instances of a module by kind: flops, latches, clock gates, memories or partitions"""
    found = {}
    for instance in module.instances:
        if instance.cell in partitions:
            kind = "partitions"
        elif instance.cell in kinds:
            kind = kinds[instance.cell]
        elif instance.cell.startswith("sg13g2_"):
            continue
        elif os.path.exists(os.path.join(memory_libs, f"{instance.cell}_typ_1p20V_25C.lib")):
            kind = "memories"
        else:
            fail(f"{instance.name} of {module.name} is a {instance.cell}, neither a kit cell, a memory nor a partition")
        found.setdefault(kind, []).append(instance)
    return found


def count(level, found, chained, passed, partitions):
    """Flops on the chains against every flop of a level, with what is left off by design.
    partitions gives each partition cell's count and its chains' heads."""
    flops = {instance.name for instance in found.get("flops", [])}
    total = len(flops)
    on_chains = len(flops & set(chained))
    excluded = {kind: Counter(instance.cell for instance in found.get(kind, [])) for kind in EXCLUDED}
    good = True

    # Add each partition, whose chains must all be passed once
    for instance in found.get("partitions", []):
        inner, heads = partitions[instance.cell]
        pins = sorted(pin for other, pin in passed if other is instance)
        if pins != sorted(heads):
            print(f"scan: {level}: the chains pass {instance.name} through {pins}, not {sorted(heads)}")
            good = False
        total += inner["total"]
        on_chains += inner["on_chains"] if pins == sorted(heads) else 0
        for kind in EXCLUDED:
            excluded[kind] += inner["excluded"][kind]

    # Name the flops that no chain reaches, and any latch, which no chain can take
    left = sorted(flops - set(chained))
    if left:
        print(f"scan: {level}: {len(left)} of its flops on no chain, as {', '.join(left[:5])}")
        good = False
    latches = found.get("latches", [])
    if latches:
        print(f"scan: {level}: {len(latches)} of its latches on no chain, as {latches[0].name} ({latches[0].cell})")
        total += len(latches)
        good = False
    for kind, reason in EXCLUDED.items():
        if excluded[kind]:
            cells = ", ".join(f"{number} {cell}" for cell, number in sorted(excluded[kind].items()))
            print(f"scan: {level} leaves {sum(excluded[kind].values())} {kind} off the chains ({cells}), since {reason}")
    inside = total - len(flops) - len(latches)
    within = f" ({len(flops)} of its own, {inside} in its partitions)" if inside else ""
    print(f"scan: {level} flops: {on_chains} on chains of {total}{within}, "
          f"{sum(sum(cells.values()) for cells in excluded.values())} other sequential cells excluded"
          + ("" if good else ": FAIL"))
    return good, {"total": total, "on_chains": on_chains, "excluded": excluded}


def trace(module, readers, head, partitions, tails):
    """Flops, partition chains and inversions from a head net to a tail port, through buffers"""
    net = head
    flops = []
    passed = []
    inverted = False
    for _ in range(len(module.instances) + 1):
        if net in tails:
            return flops, passed, inverted, net
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            current, flipped = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in tails and current != net:
                found.append(("port", current, flipped))
            for instance, pin in readers.get(current, []):
                if pin == "SCD":
                    found.append(("flop", instance, flipped))
                elif instance.cell in partitions and pin.startswith("scan_in["):
                    found.append(("partition", (instance, pin), flipped))
                elif TRANSPARENT.match(instance.cell) and pin == "A":
                    output = instance.pins.get("Y" if "_inv_" in instance.cell else "X")
                    if output:
                        queue.append((output, flipped ^ ("_inv_" in instance.cell)))
        if len(found) != 1:
            fail(f"the chain from {head} splits or stops at net {net} ({len(found)} successors)")
        kind, where, flipped = found[0]
        inverted ^= flipped
        if kind == "port":
            return flops, passed, inverted, where
        if kind == "flop":
            flops.append(where.name)
            net = where.pins.get("Q")
            if net is None:
                fail(f"scan flop {where.name} drives nothing from Q")
        else:
            instance, pin = where
            passed.append(where)
            inverted ^= partitions[instance.cell][pin][1]
            net = instance.pins.get(pin.replace("scan_in", "scan_out"))
            if net is None:
                fail(f"{instance.name} {pin} has no scan output connected")
    fail(f"the chain from {head} loops")


def chains_of(module, outputs, partitions):
    """Length and inversion of each chain by scan input, with the flops and partition chains that they pass"""
    readers = netlist.loads(module, outputs)
    heads = netlist.port_bits(module, "scan_in")
    tails = set(netlist.port_bits(module, "scan_out"))
    chains = {}
    chained = []
    passed = []
    for head in heads:
        flops, through, inverted, tail = trace(module, readers, head, partitions, tails)
        if tail != head.replace("scan_in", "scan_out"):
            fail(f"the chain from {head} ends at {tail}")
        length = len(flops) + sum(partitions[instance.cell][pin][0] for instance, pin in through)
        chains[head] = (length, inverted)
        chained += flops
        passed += through
    if len(set(chained)) != len(chained):
        fail(f"a flop of {module.name} is on two chains")
    return chains, chained, passed


def bench(module, chains, patterns):
    """A bench that shifts each pattern through its chain with scan enabled"""
    count = len(chains)
    lines = [f"// Scan shift bench of {module.name}, written by scripts/scan_check.py", "",
             "module scan_shift_bench;", ""]
    lengths = ", ".join(str(length) for length, _ in chains)
    inverted = ", ".join(str(int(flag)) for _, flag in chains)
    words = ", ".join(f"{PATTERN_BITS}'h{value:0{PATTERN_BITS // 4}x}" for value in patterns)
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int BITS = {PATTERN_BITS};",
              f"  localparam int LENGTHS [CHAINS] = '{{{lengths}}};",
              f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};",
              f"  localparam logic [BITS-1:0] PATTERNS [CHAINS] = '{{{words}}};", ""]
    for port in module.ports:
        width = module.widths[port]
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if module.directions[port] == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += ["", f"  {module.name} dut (", connections, "  );", ""]
    clocks = [port for port in ("clk", "hclk") if port in module.ports]
    resets = [port for port in ("rst_n", "hresetn") if port in module.ports]
    inputs = [port for port in module.ports if module.directions[port] == "input"]
    lines += ["  int errors [CHAINS];", "  int unknowns [CHAINS];", "  int first [CHAINS];", "  int longest;", "",
              "  initial begin",
              "    // Hold every input, then enter the shift mode with the resets released"]
    lines += [f"    {port} = '0;" for port in inputs]
    lines += [f"    {port} = 1'b1;" for port in resets + ["test_mode", "scan_en"]]
    lines += ["    longest = 0;",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      errors[chain] = 0;",
              "      unknowns[chain] = 0;",
              "      first[chain] = -1;",
              "      longest = (LENGTHS[chain] > longest) ? LENGTHS[chain] : longest;",
              "    end",
              "",
              "    // Shift at 40 ns, driving between edges and sampling after them",
              "    for (int step = 0; step < longest + BITS; step++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        scan_in[chain] = (step < BITS) ? PATTERNS[chain][step] : 1'b0;",
              "      end",
              "      #20;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      #20;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        int bit_index;",
              "        bit_index = step + 1 - LENGTHS[chain];",
              "        if (bit_index >= 0 && bit_index < BITS) begin",
              "          if ($isunknown(scan_out[chain])) begin",
              "            unknowns[chain]++;",
              "          end else if (scan_out[chain] !== (PATTERNS[chain][bit_index] ^ INVERTED[chain])) begin",
              "            errors[chain]++;",
              "            first[chain] = (first[chain] < 0) ? bit_index : first[chain];",
              "          end",
              "        end",
              "      end",
              "      if (step % 500 == 0) begin",
              "        $display(\"SHIFT step %0d of %0d\", step, longest + BITS);",
              "      end",
              "    end",
              "",
              "    for (int chain = 0; chain < CHAINS; chain++) begin",
              "      $display(\"SHIFT chain %0d length %0d bits %0d mismatches %0d unknown %0d first %0d\",",
              "               chain, LENGTHS[chain], BITS, errors[chain], unknowns[chain], first[chain]);",
              "    end",
              "    $display(\"SHIFT done\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    level = sys.argv[1]
    band_level = os.environ.get("BAND_LEVEL", "feq_band")
    top_level = os.environ.get("TOP_LEVEL", "kowmung_feq")
    if level not in (band_level, top_level):
        fail(f"{level} is neither the partition {band_level} nor the top {top_level}")
    out_dir = os.environ.get("OUT_DIR", os.path.join(os.environ.get("OWN_OUT", "build/own"), "scan", level))
    band_netlist = os.path.join(os.environ["BAND_DIR"], "layout", "final.v")
    top_netlist = os.path.join(os.environ["TOP_DIR"], "layout", "final.v")
    liberty = os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    memory_libs = os.path.join(os.environ["SRAM_DIR"], "lib")
    simulator = os.environ.get("SIMULATION", "").split()
    if not simulator:
        fail("no simulator given (SIMULATION)")
    netlists = [band_netlist] if level == band_level else [band_netlist, top_netlist]
    for path in netlists + [liberty]:
        if not os.path.exists(path):
            fail(f"no file {path}")
    os.makedirs(out_dir, exist_ok=True)

    # Trace the chains of the partition, then those of the top through it
    outputs = output_pins(liberty)
    modules = netlist.read(band_netlist)
    if band_level not in modules:
        fail(f"no module {band_level} in {band_netlist}")
    band = modules[band_level]
    outputs |= {(band_level, port) for port in band.ports if band.directions[port] == "output"}
    band_chains, band_chained, _ = chains_of(band, outputs, {})
    module, chains, chained, passed = band, band_chains, band_chained, []
    if level == top_level:
        top_modules = netlist.read(top_netlist)
        if top_level not in top_modules:
            fail(f"no module {top_level} in {top_netlist}")
        module = top_modules[top_level]
        chains, chained, passed = chains_of(module, outputs, {band_level: band_chains})
    for head, (length, inverted) in chains.items():
        print(f"scan: {level} chain {head} -> {head.replace('scan_in', 'scan_out')}: {length} flops"
              + (", inverted" if inverted else ""))

    # Count every flop of the level against the chains, the partition's first
    kinds = sequential_cells(liberty)
    counted, band_count = count(band_level, census(band, kinds, memory_libs, {}), band_chained, [], {})
    if level == top_level:
        partitions = {band_level: (band_count, list(band_chains))}
        top_counted, _ = count(level, census(module, kinds, memory_libs, partitions), chained, passed, partitions)
        counted = counted and top_counted

    # Shift a random pattern through every chain at once
    ordered = [chains[f"scan_in[{index}]"] for index in range(len(chains))]
    generator = random.Random(len(ordered))
    patterns = [generator.getrandbits(PATTERN_BITS) for _ in ordered]
    bench_file = os.path.join(out_dir, "scan_shift_bench.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(module, ordered, patterns))
    file_list = os.path.join(out_dir, "netlist.f")
    if subprocess.run(["sh", "scripts/sim_files.sh", file_list] + netlists).returncode != 0:
        fail("no file list")
    with open(file_list, "a") as handle:
        handle.write(bench_file + "\n")
    print(f"scan: shifting {PATTERN_BITS} bits through {len(ordered)} chains of {level}")
    log = os.path.join(out_dir, "shift.log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(simulator + [file_list, "scan_shift_bench"],
                                 stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        fail(f"the simulation timed out, see {log}")
    text = open(log).read()
    results = re.findall(r"^SHIFT chain (\d+) length (\d+) bits (\d+) mismatches (\d+) unknown (\d+) first (-?\d+)$",
                         text, re.M)
    if run.returncode != 0 or "SHIFT done" not in text or len(results) != len(ordered):
        fail(f"the simulation did not finish (exit {run.returncode}), see {log}")

    # Judge every chain
    failed = False
    print(f"{'chain':>6} {'length':>7} {'mismatches':>11} {'unknown':>8}")
    for chain, length, bits, mismatches, unknown, first in results:
        print(f"{chain:>6} {length:>7} {mismatches:>11} {unknown:>8}")
        if int(mismatches) or int(unknown):
            where = f", first wrong bit {first}" if int(first) >= 0 else ""
            print(f"scan: chain {chain} did not return its pattern after {length} cycles{where}")
            failed = True
    if not counted:
        failed = True
    print(f"scan: {level}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
