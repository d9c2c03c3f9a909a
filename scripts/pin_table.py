#!/usr/bin/env python3
# Pin table of a released layout, and its start DEF

import hashlib
import os
import sys

DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF"}
SUPPLY_USES = {"POWER", "GROUND"}
STATUSES = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HEADER = ("design", "units", "die", "core", "site", "macros", "pins", "shapes")
PIN_FIELDS = 13
MACRO_FIELDS = 7


class TableError(Exception):
    pass


def fail(step, message):
    print(f"{step}: FAIL, {message}")
    sys.exit(1)


def number(text, where):
    try:
        return int(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a whole number of DEF units")


def statements(lines):
    """The statements of a DEF section, each a list of tokens up to its semicolon."""
    found = []
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                found.append(tokens)
                tokens = []
            elif token.endswith(";"):
                found.append(tokens + [token[:-1]])
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        raise TableError(f"statement without a semicolon: {' '.join(tokens[:8])}")
    return found


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or len(tokens) < index + 4 or tokens[index + 3] != ")":
        raise TableError(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return number(tokens[index + 1], where), number(tokens[index + 2], where)


def parse_pin(tokens):
    """A PINS statement as (name, direction, use, [(layer, box)], status, x, y, orientation)."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise TableError(f"pin statement does not start with '- NAME': {' '.join(tokens[:6])}")
    name = tokens[1]
    where = f"pin {name}"
    fields = {"special": False, "shapes": [], "ports": 0}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise TableError(f"{where}: unexpected '{tokens[index]}'")
        key = tokens[index + 1] if index + 1 < len(tokens) else ""
        if key == "NET":
            fields["net"] = tokens[index + 2]
            index += 3
        elif key == "SPECIAL":
            fields["special"] = True
            index += 2
        elif key in ("DIRECTION", "USE"):
            fields[key.lower()] = tokens[index + 2]
            index += 3
        elif key == "PORT":
            fields["ports"] += 1
            index += 2
        elif key == "LAYER":
            layer = tokens[index + 2]
            low = point(tokens, index + 3, where)
            high = point(tokens, index + 7, where)
            fields["shapes"].append((layer, low + high))
            index += 11
        elif key in STATUSES:
            fields["status"] = key
            fields["place"] = point(tokens, index + 2, where)
            fields["orientation"] = tokens[index + 6] if index + 6 < len(tokens) else ""
            index += 7
        else:
            raise TableError(f"{where}: '+ {key}' is not taken by the pin table")

    # Refuse what the table can't carry
    for key in ("net", "direction", "use", "status"):
        if key not in fields:
            raise TableError(f"{where}: no {key.upper()}")
    if fields["net"] != name:
        raise TableError(f"{where}: on net {fields['net']}, and the table needs the pin's own net")
    if fields["ports"] > 1:
        raise TableError(f"{where}: {fields['ports']} PORTs, and the table takes one")
    if not fields["shapes"]:
        raise TableError(f"{where}: no LAYER shape")
    if fields["special"] != (fields["use"] in SUPPLY_USES):
        raise TableError(f"{where}: SPECIAL on a {fields['use']} pin")
    pin = (name, fields["direction"], fields["use"], fields["shapes"], fields["status"],
           fields["place"][0], fields["place"][1], fields["orientation"])
    check_pin(pin)
    return pin


def check_pin(pin):
    name, direction, use, shapes, status, x, y, orientation = pin
    where = f"pin {name}"
    if direction not in DIRECTIONS:
        raise TableError(f"{where}: direction '{direction}'")
    if use not in USES:
        raise TableError(f"{where}: use '{use}'")
    if status not in STATUSES:
        raise TableError(f"{where}: placement '{status}'")
    if orientation not in ORIENTATIONS:
        raise TableError(f"{where}: orientation '{orientation}'")
    for layer, (xl, yl, xh, yh) in shapes:
        if xl >= xh or yl >= yh:
            raise TableError(f"{where}: empty shape on {layer}")


def placed_box(box, x, y, orientation):
    """A pin shape moved to its place, turned as DEF turns a pin about its origin."""
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    corners = [turns[orientation](u, v) for u in (box[0], box[2]) for v in (box[1], box[3])]
    xs = [x + u for u, _ in corners]
    ys = [y + v for _, v in corners]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path, masters):
    """Design, units, die, rows, macros and pins of a DEF, refusing what the table can't carry."""
    design = units = die = None
    rows = []
    pin_lines = []
    component_lines = []
    declared = None
    section = None
    complete = False
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    section = None
                    complete = True
                else:
                    pin_lines.append(line)
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                elif len(words) > 2 and words[2] in masters:
                    component_lines.append(line)
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = number(words[3], f"{path}:{number_of_line}")
            elif words[0] == "DIEAREA":
                tokens = words[1:-1] if words[-1] == ";" else None
                if tokens is None or len(tokens) != 8:
                    raise TableError(f"{path}:{number_of_line}: DIEAREA is not a rectangle")
                die = point(tokens, 0, "DIEAREA") + point(tokens, 4, "DIEAREA")
            elif words[0] == "ROW":
                rows.append(parse_row(words, f"{path}:{number_of_line}"))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "PINS":
                declared = number(words[1], f"{path}:{number_of_line}")
                section = "PINS"
    if not complete:
        raise TableError(f"{path}: no complete PINS section")
    for key, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die)):
        if value is None:
            raise TableError(f"{path}: no {key}")
    if not rows:
        raise TableError(f"{path}: no ROW, so the core can't be told from the die")
    try:
        pins = [parse_pin(tokens) for tokens in statements(pin_lines)]
    except IndexError:
        raise TableError(f"{path}: a pin statement ends early")
    if len(pins) != declared:
        raise TableError(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    names = [pin[0] for pin in pins]
    if len(set(names)) != len(names):
        raise TableError(f"{path}: a pin is named twice")
    macros = [parse_macro(tokens) for tokens in statements(component_lines)]
    for master in masters:
        if not any(macro[1] == master for macro in macros):
            raise TableError(f"{path}: no instance of the macro {master}")
    return design, units, die, rows, macros, pins


def parse_macro(tokens):
    """A COMPONENTS statement as (name, master, status, x, y, orientation)."""
    where = f"component {' '.join(tokens[1:3])}"
    for index, token in enumerate(tokens[:-5]):
        if token in STATUSES and tokens[index - 1] == "+":
            x, y = point(tokens, index + 1, where)
            macro = (tokens[1], tokens[2], token, x, y, tokens[index + 5])
            check_macro(macro)
            return macro
    raise TableError(f"{where}: not placed")


def check_macro(macro):
    name, _, status, _, _, orientation = macro
    if status not in STATUSES:
        raise TableError(f"macro {name}: placement '{status}'")
    if orientation not in ORIENTATIONS:
        raise TableError(f"macro {name}: orientation '{orientation}'")


def parse_row(words, where):
    # ROW name site x y orientation DO nx BY ny STEP sx sy ;
    if len(words) != 14 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP" or words[13] != ";":
        raise TableError(f"{where}: ROW not in the form 'ROW name site x y orient DO n BY 1 STEP dx 0 ;'")
    if words[9] != "1" or words[12] != "0":
        raise TableError(f"{where}: ROW of more than one line of sites")
    site = words[2]
    x, y, count, step = (number(words[index], where) for index in (3, 4, 7, 11))
    return site, x, y, words[5], count, step


def core_of(rows):
    """The core as the union of the rows, with the site and the orientation of the southern row."""
    sites = {(site, step) for site, _, _, _, _, step in rows}
    if len(sites) != 1:
        raise TableError(f"rows on more than one site or step: {sorted(sites)}")
    site, step = sites.pop()
    heights = sorted({y for _, _, y, _, _, _ in rows})
    if len(heights) < 2:
        raise TableError("a single line of rows gives no row height")
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    south = min(rows, key=lambda row: (row[2], row[1]))
    core = (min(row[1] for row in rows), heights[0],
            max(row[1] + row[4] * step for row in rows), heights[-1] + height)
    return core, (site, step, height, south[3])


def write_table(def_path, table_path, release, *masters):
    if not masters:
        raise TableError("no macro named")
    design, units, die, rows, macros, pins = read_def(def_path, set(masters))
    core, site = core_of(rows)
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    shapes = sum(len(pin[3]) for pin in pins)

    # Write the header, then the macros and one line a pin shape, in the DEF's order
    lines = [
        f"# Generated by scripts/pin_table.py from the final DEF of {design} at release {release}",
        f"# (SHA-256 {digest}); renew it with that script, not by hand",
        "# macro NAME MASTER PLACEMENT X Y ORIENTATION",
        "# pin NAME DIRECTION USE LAYER XL YL XH YH PLACEMENT X Y ORIENTATION, in DEF units",
        f"design {design}",
        f"units {units}",
        "die {} {} {} {}".format(*die),
        "core {} {} {} {}".format(*core),
        "site {} {} {} {}".format(*site),
        f"macros {len(macros)}",
        f"pins {len(pins)}",
        f"shapes {shapes}",
    ]
    lines += ["macro {} {} {} {} {} {}".format(*macro) for macro in macros]
    for name, direction, use, pin_shapes, status, x, y, orientation in pins:
        for layer, box in pin_shapes:
            lines.append(f"pin {name} {direction} {use} {layer} {box[0]} {box[1]} {box[2]} {box[3]} "
                         f"{status} {x} {y} {orientation}")
    with open(table_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pin table: {design}, die {die[2] - die[0]} x {die[3] - die[1]}, core {core[2] - core[0]} x "
          f"{core[3] - core[1]}, {len(macros)} macros, {len(pins)} pins with {shapes} shapes, from {len(rows)} rows")
    print(f"pin table: wrote {table_path}")


def read_table(path):
    """The table's header, macros and pins, refusing any line that does not parse."""
    header = {}
    macros = []
    pins = []
    with open(path) as handle:
        for number_of_line, line in enumerate(handle, 1):
            where = f"{path}:{number_of_line}"
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "pin":
                if len(words) != PIN_FIELDS:
                    raise TableError(f"{where}: a pin line has {PIN_FIELDS} fields, this one {len(words)}")
                box = tuple(number(text, where) for text in words[5:9])
                place = (number(words[10], where), number(words[11], where))
                name = words[1]
                pin = (name, words[2], words[3], [(words[4], box)], words[9]) + place + (words[12],)
                check_pin(pin)
                if pins and pins[-1][0] == name:
                    if pins[-1][1:3] != pin[1:3] or pins[-1][4:] != pin[4:]:
                        raise TableError(f"{where}: pin {name} differs from its line above in more than a shape")
                    pins[-1][3].append(pin[3][0])
                elif any(other[0] == name for other in pins):
                    raise TableError(f"{where}: pin {name} is split by other pins")
                else:
                    pins.append(pin)
            elif key == "macro":
                if len(words) != MACRO_FIELDS:
                    raise TableError(f"{where}: a macro line has {MACRO_FIELDS} fields, this one {len(words)}")
                macro = (words[1], words[2], words[3], number(words[4], where), number(words[5], where), words[6])
                check_macro(macro)
                macros.append(macro)
            elif key in HEADER:
                if key in header:
                    raise TableError(f"{where}: second '{key}' line")
                sizes = {"design": 1, "units": 1, "die": 4, "core": 4, "site": 4, "macros": 1, "pins": 1, "shapes": 1}
                if len(words) != sizes[key] + 1:
                    raise TableError(f"{where}: '{key}' takes {sizes[key]} values")
                values = words[1:]
                if key in ("units", "macros", "pins", "shapes", "die", "core"):
                    values = [number(text, where) for text in values]
                elif key == "site":
                    values = [values[0], number(values[1], where), number(values[2], where), values[3]]
                header[key] = values if len(values) > 1 else values[0]
            else:
                raise TableError(f"{where}: unknown line '{key}'")

    # Hold the table to its own counts and outline
    missing = [key for key in HEADER if key not in header]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)} line")
    if len(macros) != header["macros"]:
        raise TableError(f"{path}: {len(macros)} macros, and the header says {header['macros']}")
    if not macros:
        raise TableError(f"{path}: no macro, so the start would hold no cell")
    shapes = sum(len(pin[3]) for pin in pins)
    if len(pins) != header["pins"] or shapes != header["shapes"]:
        raise TableError(f"{path}: {len(pins)} pins with {shapes} shapes, and the header says "
                         f"{header['pins']} with {header['shapes']}")
    die, core = header["die"], header["core"]
    site, step, height, orientation = header["site"]
    if orientation not in ("N", "FS"):
        raise TableError(f"{path}: rows start in '{orientation}'")
    if not (die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]):
        raise TableError(f"{path}: the core is not inside the die")
    if step <= 0 or height <= 0 or (core[2] - core[0]) % step or (core[3] - core[1]) % height:
        raise TableError(f"{path}: the core is not a whole number of {site} sites")
    for name, _, _, pin_shapes, _, x, y, turn in pins:
        for layer, box in pin_shapes:
            placed = placed_box(box, x, y, turn)
            if not (die[0] <= placed[0] and placed[2] <= die[2] and die[1] <= placed[1] and placed[3] <= die[3]):
                raise TableError(f"{path}: pin {name} on {layer} lies outside the die")
    return header, macros, pins


def write_def(table_path, def_path):
    header, macros, pins = read_table(table_path)
    die, core = header["die"], header["core"]
    site, step, height, orientation = header["site"]
    columns = (core[2] - core[0]) // step
    count = (core[3] - core[1]) // height

    # Write the outline, then rows across the core, since the sign-off reads the core from the rows
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {header['design']} ;",
        f"UNITS DISTANCE MICRONS {header['units']} ;",
        "DIEAREA ( {} {} ) ( {} {} ) ;".format(*die),
    ]
    flipped = orientation == "FS"
    for row in range(count):
        turn = "FS" if (row % 2 == 0) == flipped else "N"
        lines.append(f"ROW ROW_{row} {site} {core[0]} {core[1] + row * height} {turn} "
                     f"DO {columns} BY 1 STEP {step} 0 ;")

    # Place the macros, since the sign-off's frozen check refuses a start whose netlist holds no cell
    lines.append(f"COMPONENTS {len(macros)} ;")
    lines += ["    - {} {} + {} ( {} {} ) {} ;".format(*macro) for macro in macros]
    lines.append("END COMPONENTS")

    # Write the pins with their shapes and places
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, use, pin_shapes, status, x, y, turn in pins:
        special = " + SPECIAL" if use in SUPPLY_USES else ""
        lines.append(f"    - {name} + NET {name}{special} + DIRECTION {direction} + USE {use}")
        lines.append("      + PORT")
        for layer, box in pin_shapes:
            lines.append("        + LAYER {} ( {} {} ) ( {} {} )".format(layer, *box))
        lines.append(f"        + {status} ( {x} {y} ) {turn} ;")
    lines += ["END PINS", "END DESIGN"]

    # Write beside the target and move it in, so that an interrupted run leaves no part of a DEF
    os.makedirs(os.path.dirname(def_path) or ".", exist_ok=True)
    with open(def_path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(def_path + ".new", def_path)
    print(f"start def: {header['design']}, {count} rows, {len(macros)} macros, {len(pins)} pins with "
          f"{header['shapes']} shapes, from {table_path}")
    print(f"start def: wrote {def_path}")


if __name__ == "__main__":
    mode = sys.argv[1] if len(sys.argv) > 1 else ""
    if mode == "table" and len(sys.argv) >= 5:
        try:
            write_table(*sys.argv[2:])
        except (OSError, TableError) as error:
            fail("pin table", error)
    elif mode == "def" and len(sys.argv) == 4:
        # Remove the last start DEF first, so that no run can take it after a broken table
        if os.path.exists(sys.argv[3]):
            os.remove(sys.argv[3])
        try:
            write_def(*sys.argv[2:])
        except (OSError, TableError) as error:
            fail("start def", error)
    else:
        print("usage: pin_table.py table DEF TABLE RELEASE MACRO... | pin_table.py def TABLE DEF")
        sys.exit(2)
