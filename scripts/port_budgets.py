"""Port groups of a partition and their budgets, read from the budget table of its document"""

import re
import sys

# Groups by port prefix; a prefix with ports both ways gets a group for each direction
GROUPS = {"tone": "tone", "eq": "equalized", "acc": "access", "err": "report"}


def fail(message):
    print(f"port budgets: FAIL, {message}")
    sys.exit(1)


def tables(lines):
    """Rows of every list-table, each row a list of its cells' text"""
    found = []
    rows = None
    for line in lines:
        if line.startswith(".. list-table::"):
            rows = []
            found.append(rows)
            continue
        if rows is None:
            continue
        row = re.match(r"^   \* - ?(.*)$", line)
        cell = re.match(r"^     - ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif line.strip() and not line.startswith("   "):
            rows = None
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: port_budgets.py DOCUMENT TABLE")
        sys.exit(2)
    document, output = sys.argv[1:]
    try:
        lines = open(document).read().split("\n")
    except OSError as error:
        fail(f"no budget document ({error})")

    # Take the table whose header names the port groups and both budgets
    chosen = None
    for rows in tables(lines):
        header = [cell.lower() for cell in rows[0]] if rows else []
        if header and header[0] == "port group" and "budget in (ns)" in header and "budget out (ns)" in header:
            if chosen is not None:
                fail(f"{document} holds more than one budget table")
            chosen = rows
            columns = {"in": header.index("budget in (ns)"), "out": header.index("budget out (ns)")}
    if chosen is None:
        fail(f"{document} holds no table with the columns Port group, Budget in (ns) and Budget out (ns)")

    # Sort each row's ports by prefix and direction
    entries = []
    for row in chosen[1:]:
        ports = re.findall(r"``([A-Za-z_][A-Za-z0-9_]*)``", row[0])
        if not ports or len(row) < len(chosen[0]):
            fail(f"can't read the row '{row[0]}' of {document}")
        for port in ports:
            prefix = port.split("_")[0]
            if prefix not in GROUPS:
                print(f"port budgets: {port} is no data port and has no group")
                continue
            given = [direction for direction in ("in", "out") if row[columns[direction]]]
            if len(given) != 1:
                fail(f"{port} has {len(given)} budgets in {document}, not one")
            direction = given[0]
            try:
                budget = float(row[columns[direction]])
            except ValueError:
                fail(f"the {direction} budget of {port} in {document} is no number: '{row[columns[direction]]}'")
            entries.append((direction, prefix, budget, port))

    # Name the groups, inputs ahead of outputs
    both = {prefix for _, prefix, _, _ in entries if {d for d, p, _, _ in entries if p == prefix} == {"in", "out"}}
    groups = {}
    for direction in ("in", "out"):
        for entry_direction, prefix, budget, port in entries:
            if entry_direction != direction:
                continue
            name = GROUPS[prefix] + (f"_{direction}" if prefix in both else "")
            group = groups.setdefault(name, {"direction": direction, "budget": budget, "ports": []})
            if group["budget"] != budget:
                fail(f"the ports of {name} have budgets of {group['budget']} and {budget} ns in {document}")
            group["ports"].append(port)
    if not groups:
        fail(f"{document} gives no budget of a data port")

    with open(output, "w") as handle:
        handle.write("group\tdirection\tbudget_ns\tports\n")
        for name, group in groups.items():
            handle.write(f"{name}\t{group['direction']}\t{group['budget']:.1f}\t{' '.join(group['ports'])}\n")
            print(f"port budgets: {name} {group['direction']} {group['budget']:.1f} ns, {len(group['ports'])} ports")
    print(f"port budgets: {len(groups)} groups of {document} written to {output}")


if __name__ == "__main__":
    main()
