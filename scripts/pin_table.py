#!/usr/bin/env python3
import argparse
import csv
import hashlib
import sys
from fractions import Fraction

COLUMNS = ("name", "direction", "use", "layer", "shape", "x", "y", "orient", "status", "edge", "order")
COMPARED = ("direction", "use", "layer", "shape", "position", "status", "edge", "order")
DEFAULT_SOURCE = "release 1.3, commit a0b6632"

# pin orientation applied to a port's shapes, about the pin's location
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}
# pin statements that hold no outline or pin geometry
IGNORED = ("NET", "SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN")


class DefError(Exception):
    pass


def points(tokens, start):
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"unclosed point at {' '.join(tokens[index:index + 4])}")
        x, y = tokens[index + 1], tokens[index + 2]
        # a '*' repeats the previous point's coordinate, as in DIEAREA polygons
        if x == "*" and found:
            x = found[-1][0]
        if y == "*" and found:
            y = found[-1][1]
        try:
            found.append((int(x), int(y)))
        except ValueError:
            raise DefError(f"no integer point in {' '.join(tokens[index:index + 4])}")
        index += 4
    return found, index


def parse_pin(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"not a pin: {text.strip()[:80]}")
    pin = {"name": tokens[1], "direction": "", "use": "", "ports": []}
    statements = []
    for token in tokens[2:]:
        if token == "+":
            statements.append([])
        elif not statements:
            raise DefError(f"pin {tokens[1]}: text before its first '+': {token}")
        else:
            statements[-1].append(token)

    port = None
    for statement in statements:
        if not statement:
            raise DefError(f"pin {pin['name']}: an empty statement")
        keyword = statement[0]
        if keyword in IGNORED or keyword.startswith("ANTENNA"):
            continue
        if keyword == "DIRECTION":
            pin["direction"] = statement[1] if len(statement) == 2 else ""
            if not pin["direction"]:
                raise DefError(f"pin {pin['name']}: bad DIRECTION {' '.join(statement)}")
            continue
        if keyword == "USE":
            pin["use"] = statement[1] if len(statement) == 2 else ""
            if not pin["use"]:
                raise DefError(f"pin {pin['name']}: bad USE {' '.join(statement)}")
            continue
        if keyword == "PORT":
            if len(statement) != 1:
                raise DefError(f"pin {pin['name']}: text after PORT: {' '.join(statement)}")
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            continue

        # a pin without PORT statements holds a single port of its own
        if port is None:
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)

        if keyword == "LAYER":
            if len(statement) < 2:
                raise DefError(f"pin {pin['name']}: LAYER without a name")
            index = 2
            options = []
            while index < len(statement) and statement[index] != "(":
                options.append(statement[index])
                index += 1
            corners, index = points(statement, index)
            if len(corners) != 2 or index != len(statement):
                raise DefError(f"pin {pin['name']}: unparsed LAYER statement {' '.join(statement)}")
            port["shapes"].append(("rect", statement[1], options, corners))
        elif keyword == "POLYGON":
            if len(statement) < 2:
                raise DefError(f"pin {pin['name']}: POLYGON without a layer")
            index = 2
            options = []
            while index < len(statement) and statement[index] != "(":
                options.append(statement[index])
                index += 1
            corners, index = points(statement, index)
            if len(corners) < 3 or index != len(statement):
                raise DefError(f"pin {pin['name']}: unparsed POLYGON statement {' '.join(statement)}")
            port["shapes"].append(("polygon", statement[1], options, corners))
        elif keyword == "VIA":
            corners, index = points(statement, 2) if len(statement) > 2 else ([], 2)
            if len(statement) < 2 or len(corners) != 1 or index != len(statement):
                raise DefError(f"pin {pin['name']}: unparsed VIA statement {' '.join(statement)}")
            port["shapes"].append(("via", statement[1], [], corners))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners, index = points(statement, 1)
            if len(corners) != 1 or index != len(statement) - 1 or statement[-1] not in ORIENTS:
                raise DefError(f"pin {pin['name']}: unparsed placement {' '.join(statement)}")
            if port["place"] is not None:
                raise DefError(f"pin {pin['name']}: a port placed twice")
            port["place"] = (keyword, corners[0], statement[-1])
        else:
            raise DefError(f"pin {pin['name']}: unknown statement {' '.join(statement)}")

    if not pin["ports"]:
        raise DefError(f"pin {pin['name']}: no port")
    for port in pin["ports"]:
        if not port["shapes"]:
            raise DefError(f"pin {pin['name']}: a port without geometry")
        if port["place"] is None:
            raise DefError(f"pin {pin['name']}: an unplaced port")
    return pin


def read_def(path):
    design = units = die = None
    declared = None
    section = None
    blocks = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if section is not None:
                if words[:2] == ["END", "PINS"]:
                    if section.strip():
                        raise DefError(f"text after the last pin: {section.strip()[:80]}")
                    section = None
                    break
                section += line
                while ";" in section:
                    block, section = section.split(";", 1)
                    blocks.append(block)
                continue
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2 and design is None:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                if len(words) < 4 or not words[3].isdigit():
                    raise DefError(f"unparsed UNITS: {line.strip()}")
                units = int(words[3])
            elif words[0] == "DIEAREA":
                tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                die, index = points(tokens, 1)
                if len(die) < 2 or tokens[index:] != [";"]:
                    raise DefError(f"unparsed DIEAREA: {line.strip()}")
            elif words[0] == "PINS":
                if len(words) < 2 or not words[1].isdigit():
                    raise DefError(f"unparsed PINS: {line.strip()}")
                declared = int(words[1])
                section = ""
    if section is not None:
        raise DefError("no END PINS")
    for name, value in (("DESIGN", design), ("UNITS DISTANCE MICRONS", units), ("DIEAREA", die),
                        ("PINS", declared)):
        if value is None:
            raise DefError(f"no {name} statement")
    if len(die) == 2:
        (xlo, ylo), (xhi, yhi) = die
        die = [(xlo, ylo), (xhi, ylo), (xhi, yhi), (xlo, yhi)]

    pins = [parse_pin(block) for block in blocks]
    if len(pins) != declared:
        raise DefError(f"PINS declares {declared} pins, {len(pins)} parsed")
    names = [pin["name"] for pin in pins]
    if len(set(names)) != len(names):
        raise DefError("a pin name appears twice")
    return design, units, die, pins


def box(pin):
    xs, ys = [], []
    for port in pin["ports"]:
        _, (px, py), orient = port["place"]
        for _, _, _, corners in port["shapes"]:
            for x, y in corners:
                dx, dy = ORIENTS[orient](x, y)
                xs.append(px + dx)
                ys.append(py + dy)
    return min(xs), min(ys), max(xs), max(ys)


def rows_of(design, units, die, pins):
    xlo = min(x for x, _ in die)
    ylo = min(y for _, y in die)
    xhi = max(x for x, _ in die)
    yhi = max(y for _, y in die)

    # edge of each pin, from where its geometry meets the die
    edges = {}
    for pin in pins:
        left, bottom, right, top = box(pin)
        touching = [edge for edge, hit in (("left", left <= xlo), ("right", right >= xhi),
                                            ("bottom", bottom <= ylo), ("top", top >= yhi)) if hit]
        edges[pin["name"]] = "/".join(touching) if touching else "inside"

    # rank along the edge from its lower or left end
    orders = {}
    for edge in set(edges.values()):
        if edge not in ("left", "right", "bottom", "top"):
            continue
        axis = (1, 3) if edge in ("left", "right") else (0, 2)
        members = []
        for pin in pins:
            if edges[pin["name"]] == edge:
                corners = box(pin)
                members.append((corners[axis[0]] + corners[axis[1]], pin["name"]))
        for rank, (_, name) in enumerate(sorted(members), 1):
            orders[name] = str(rank)

    rows = []
    for pin in sorted(pins, key=lambda item: item["name"]):
        layers = []
        shapes = []
        places = []
        for port in pin["ports"]:
            for kind, layer, options, corners in port["shapes"]:
                if kind != "via" and layer not in layers:
                    layers.append(layer)
                text = " ".join([kind, layer] + options + [f"{x} {y}" for x, y in corners])
                shapes.append(text)
            places.append(port["place"])
        rows.append({
            "name": pin["name"],
            "direction": pin["direction"],
            "use": pin["use"],
            "layer": " ".join(layers),
            "shape": " | ".join(shapes),
            "x": " | ".join(str(place[1][0]) for place in places),
            "y": " | ".join(str(place[1][1]) for place in places),
            "orient": " | ".join(place[2] for place in places),
            "status": " | ".join(place[0] for place in places),
            "edge": edges[pin["name"]],
            "order": orders.get(pin["name"], ""),
        })
    return rows


def scale_def(units, target, die, pins):
    factor = Fraction(target, units)

    def scaled(value):
        result = value * factor
        if result.denominator != 1:
            raise DefError(f"{value} at {units} units a micron is off the table's {target} grid")
        return int(result)

    if factor == 1:
        return die, pins
    die = [(scaled(x), scaled(y)) for x, y in die]
    for pin in pins:
        for port in pin["ports"]:
            status, (x, y), orient = port["place"]
            port["place"] = (status, (scaled(x), scaled(y)), orient)
            port["shapes"] = [(kind, layer, options, [(scaled(x), scaled(y)) for x, y in corners])
                              for kind, layer, options, corners in port["shapes"]]
    return die, pins


def die_text(die):
    xs = sorted(set(x for x, _ in die))
    ys = sorted(set(y for _, y in die))
    if len(die) == 4 and len(xs) == 2 and len(ys) == 2:
        return f"{xs[0]} {ys[0]} {xs[1]} {ys[1]}"
    return " ".join(f"{x} {y}" for x, y in die)


def write(args):
    try:
        design, units, die, pins = read_def(args.def_file)
    except DefError as error:
        sys.exit(f"pin_table: {args.def_file}: {error}")
    digest = hashlib.sha256()
    with open(args.def_file, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)

    rows = rows_of(design, units, die, pins)
    with open(args.table, "w", newline="") as handle:
        handle.write(f"# generated by scripts/pin_table.py from the final DEF of {design} (build/{design}/final.def) "
                     f"of {args.source}, sha256 {digest.hexdigest()}. Regenerate it, never edit it by hand.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["design", design])
        writer.writerow(["units", units])
        writer.writerow(["die", die_text(die)])
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow([row[column] for column in COLUMNS])
    edges = {}
    for row in rows:
        edges[row["edge"]] = edges.get(row["edge"], 0) + 1
    spread = ", ".join(f"{count} {edge}" for edge, count in sorted(edges.items()))
    print(f"pin_table: wrote {args.table}: {design}, die {die_text(die)} at {units} units a micron, "
          f"{len(rows)} pins ({spread})")


def read_table(path):
    with open(path, newline="") as handle:
        first = handle.readline()
        if not first.startswith("# generated by scripts/pin_table.py"):
            raise DefError("no generator line")
        lines = list(csv.reader(handle))
    if len(lines) < 4:
        raise DefError("no header rows")
    heads = {}
    for line, key in zip(lines[:3], ("design", "units", "die")):
        if len(line) != 2 or line[0] != key:
            raise DefError(f"row {key} missing, found {line}")
        heads[key] = line[1]
    if tuple(lines[3]) != COLUMNS:
        raise DefError(f"column row is {lines[3]}")
    rows = {}
    for line in lines[4:]:
        if len(line) != len(COLUMNS):
            raise DefError(f"row of {len(line)} cells: {line}")
        row = dict(zip(COLUMNS, line))
        if row["name"] in rows:
            raise DefError(f"pin {row['name']} twice")
        rows[row["name"]] = row
    try:
        heads["units"] = int(heads["units"])
    except ValueError:
        raise DefError(f"units are {heads['units']}")
    return heads, rows


def check(args):
    try:
        heads, table = read_table(args.table)
    except (OSError, DefError) as error:
        sys.exit(f"pin_table: {args.table}: {error}")
    try:
        design, units, die, pins = read_def(args.def_file)
        die, pins = scale_def(units, heads["units"], die, pins)
    except DefError as error:
        sys.exit(f"pin_table: {args.def_file}: {error}")
    found = {row["name"]: row for row in rows_of(design, heads["units"], die, pins)}

    differences = []
    if design != heads["design"]:
        differences.append(f"design: table {heads['design']}, DEF {design}")
    if die_text(die) != heads["die"]:
        differences.append(f"die area: table {heads['die']}, DEF {die_text(die)}")
    for name in sorted(set(table) - set(found)):
        differences.append(f"{name}: missing from the DEF")
    for name in sorted(set(found) - set(table)):
        differences.append(f"{name}: not in the table")
    for name in sorted(set(table) & set(found)):
        old, new = table[name], found[name]
        for field in COMPARED:
            if field == "position":
                before = f"{old['x']} {old['y']} {old['orient']}"
                after = f"{new['x']} {new['y']} {new['orient']}"
            else:
                before, after = old[field], new[field]
            if before == after:
                continue
            note = ""
            if field == "position" and "|" not in before + after:
                try:
                    dx = int(new["x"]) - int(old["x"])
                    dy = int(new["y"]) - int(old["y"])
                    note = f" (moved {dx / heads['units']:+.3f} {dy / heads['units']:+.3f} um)"
                except ValueError:
                    pass
            differences.append(f"{name}: {field} {before or '-'} in the table, {after or '-'} in the DEF{note}")

    if differences:
        for difference in differences:
            print(f"pin_table: {difference}")
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"pin_table: FAIL, {count} between {args.table} and {args.def_file}")
        sys.exit(1)
    print(f"pin_table: PASS, {design} die area and {len(table)} pins of {args.table} held by {args.def_file} "
          f"({units} units a micron)")


def main():
    parser = argparse.ArgumentParser(description="Write or check a level's outline and pin table.")
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write", help="write the table of a DEF")
    writing.add_argument("def_file", metavar="DEF")
    writing.add_argument("table", metavar="TABLE")
    writing.add_argument("--source", default=DEFAULT_SOURCE, help=f"release of the DEF (default: {DEFAULT_SOURCE})")
    checking = commands.add_parser("check", help="compare a DEF with the table")
    checking.add_argument("table", metavar="TABLE")
    checking.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()
    if args.command == "write":
        write(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
