#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

EDGES = ("west", "east", "south", "north")

# Columns of each row kind of a digest, after the kind itself.
COLUMNS = {
    "design": ("name",),
    "die": ("points",),
    "pin": ("name", "direction", "use", "edge"),
    "port": ("name", "port", "status", "x", "y", "orient"),
    "shape": ("name", "port", "index", "layer", "geometry", "coordinates"),
    "order": ("edge", "position", "name"),
    "lef_macro": ("name", "class", "origin", "size"),
    "lef_pin": ("name", "direction", "use"),
    "lef_rect": ("name", "index", "layer", "geometry", "coordinates"),
}
KEYS = {"design": 0, "die": 0, "pin": 1, "port": 2, "shape": 3, "order": 2,
        "lef_macro": 1, "lef_pin": 1, "lef_rect": 2}
DEF_KINDS = ("design", "die", "pin", "port", "shape", "order")
LEF_KINDS = ("lef_macro", "lef_pin", "lef_rect")

# DEF sections other than PINS are skipped up to their END line.
SKIPPED_SECTIONS = {"COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                    "BLOCKAGES", "FILLS", "SLOTS", "STYLES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                    "PINPROPERTIES", "COMPONENTMASKSHIFT", "EXTENSIONS"}


class Unreadable(Exception):
    pass


def microns(value, units):
    return f"{Decimal(value) / units:.4f}".rstrip("0").rstrip(".")


def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


# DEF
def statements(path, lines):
    tokens, start = [], None
    for number, line in lines:
        words = line.split("#", 1)[0].split()
        if words[:1] == ["END"]:
            if tokens:
                raise Unreadable(f"{path}:{start}: statement without its ';'")
            yield number, words
            continue
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, tokens
                tokens, start = [], None
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield start, tokens
                tokens, start = [], None
            else:
                tokens.append(word)
    if tokens:
        raise Unreadable(f"{path}:{start}: statement without its ';'")


def integer(path, number, token):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"{path}:{number}: {token!r} is not a DEF coordinate") from None


def points(path, number, tokens, start, count=None):
    found, index = [], start
    while index < len(tokens) and tokens[index] == "(" and (count is None or len(found) < count):
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise Unreadable(f"{path}:{number}: unclosed point in {' '.join(tokens[:4])} ...")
        x = found[-1][0] if tokens[index + 1] == "*" and found else integer(path, number, tokens[index + 1])
        y = found[-1][1] if tokens[index + 2] == "*" and found else integer(path, number, tokens[index + 2])
        found.append((x, y))
        index += 4
    if count is not None and len(found) != count:
        raise Unreadable(f"{path}:{number}: {count} point(s) wanted in {' '.join(tokens[:6])} ...")
    return found, index


def read_pin(path, number, tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"{path}:{number}: a pin must start with '- NAME': {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "direction": "-", "use": "-", "ports": []}
    port = None
    index = 2

    def current_port():
        nonlocal port
        if port is None:
            port = {"status": "-", "x": 0, "y": 0, "orient": "-", "shapes": []}
            pin["ports"].append(port)
        return port

    while index < len(tokens):
        if tokens[index] != "+":
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: '+' wanted before {tokens[index]!r}")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword == "NET":
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "PORT":
            port = None
            current_port()
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[index]
            index += 1
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            corners, index = points(path, number, tokens, index, 2 if keyword == "LAYER" else None)
            if keyword == "POLYGON" and len(corners) < 3:
                raise Unreadable(f"{path}:{number}: pin {pin['name']}: polygon of {len(corners)} point(s)")
            current_port()["shapes"].append((layer, "rect" if keyword == "LAYER" else "polygon", corners))
        elif keyword == "VIA":
            via = tokens[index]
            index += 1
            if index < len(tokens) and tokens[index] == "MASK":
                index += 2
            corners, index = points(path, number, tokens, index, 1)
            current_port()["shapes"].append((via, "via", corners))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            corners, index = points(path, number, tokens, index, 1)
            if index >= len(tokens) or tokens[index] not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                raise Unreadable(f"{path}:{number}: pin {pin['name']}: no orientation after {keyword}")
            placed = current_port()
            placed.update(status=keyword, x=corners[0][0], y=corners[0][1], orient=tokens[index])
            index += 1
        else:
            raise Unreadable(f"{path}:{number}: pin {pin['name']}: unknown item '+ {keyword}'")
    if not pin["ports"] or not any(port["shapes"] for port in pin["ports"]):
        raise Unreadable(f"{path}:{number}: pin {pin['name']} has no shape")
    return pin


def read_def(path):
    design, units, die, pins, declared = None, None, None, None, None
    ended = False
    with open(path) as stream:
        lines = enumerate(stream, 1)
        for number, line in lines:
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] in SKIPPED_SECTIONS:
                for number, line in lines:
                    if line.split()[:2] == ["END", words[0]]:
                        break
                else:
                    raise Unreadable(f"{path}: section {words[0]} has no END")
                continue
            if words[0] == "PINS":
                if len(words) < 2 or not words[1].isdigit():
                    raise Unreadable(f"{path}:{number}: PINS without a count")
                declared, pins = int(words[1]), []
                for start, tokens in statements(path, lines):
                    if tokens == ["END", "PINS"]:
                        break
                    if tokens and tokens[0] == "END":
                        raise Unreadable(f"{path}:{start}: {' '.join(tokens)} inside PINS")
                    pins.append(read_pin(path, start, tokens))
                else:
                    raise Unreadable(f"{path}: PINS has no END PINS")
                continue
            if words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            while not words[-1].endswith(";"):
                number, more = next(lines, (number, None))
                if more is None:
                    raise Unreadable(f"{path}:{number}: statement without its ';'")
                words += more.split("#", 1)[0].split()
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = integer(path, number, words[3])
            elif words[0] == "DIEAREA":
                die, _ = points(path, number, [word for word in words[1:] if word != ";"], 0)
                if len(die) < 2:
                    raise Unreadable(f"{path}:{number}: DIEAREA of {len(die)} point(s)")
    missing = [name for name, value in (("DESIGN", design), ("UNITS", units), ("DIEAREA", die), ("PINS", pins))
               if value is None]
    if missing or not ended:
        raise Unreadable(f"{path}: no {', '.join(missing + ([] if ended else ['END DESIGN']))}")
    if len(pins) != declared:
        raise Unreadable(f"{path}: PINS declares {declared} pins and holds {len(pins)}")
    return design, units, die, pins


# The sides of the die that a pin's shapes reach, and its place along them.
def pin_edge(pin, die):
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    right, top = max(x for x, _ in die), max(y for _, y in die)
    xs, ys = [], []
    for port in pin["ports"]:
        for _, _, corners in port["shapes"]:
            for x, y in corners:
                x, y = transform(x, y, port["orient"] if port["orient"] != "-" else "N")
                xs.append(x + port["x"])
                ys.append(y + port["y"])
    touched = [edge for edge, reached in zip(EDGES, (min(xs) <= left, max(xs) >= right, min(ys) <= bottom, max(ys) >= top))
               if reached]
    edge = "+".join(touched) if touched else "inside"
    along = (min(ys) + max(ys)) / 2 if edge in ("west", "east") else (min(xs) + max(xs)) / 2
    return edge, along


def digest_def(path):
    design, units, die, pins = read_def(path)
    rows = [("design", design), ("die", " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in die))]
    repeated = sorted(name for name, count in Counter(pin["name"] for pin in pins).items() if count > 1)
    if repeated:
        raise Unreadable(f"{path}: pin(s) {', '.join(repeated[:5])} listed twice")
    edges = {edge: [] for edge in EDGES}
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        edge, along = pin_edge(pin, die)
        rows.append(("pin", pin["name"], pin["direction"], pin["use"], edge))
        for number, port in enumerate(pin["ports"]):
            rows.append(("port", pin["name"], str(number), port["status"], microns(port["x"], units),
                         microns(port["y"], units), port["orient"]))
            for index, (layer, geometry, corners) in enumerate(port["shapes"]):
                rows.append(("shape", pin["name"], str(number), str(index), layer, geometry,
                             " ".join(f"{microns(x, units)} {microns(y, units)}" for x, y in corners)))
        if edge in edges:
            edges[edge].append((along, pin["name"]))
    for edge in EDGES:
        for position, (_, name) in enumerate(sorted(edges[edge]), 1):
            rows.append(("order", edge, str(position), name))
    return design, units, die, rows


# LEF
def lef_tokens(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield number, word


def lef_statement(path, tokens):
    words = []
    for number, word in tokens:
        if word == ";":
            return number, words
        words.append(word)
    raise Unreadable(f"{path}: the file ends inside a statement")


def lef_number(path, number, token, units=1):
    try:
        value = Decimal(token) * units
    except InvalidOperation:
        raise Unreadable(f"{path}:{number}: {token!r} is not a LEF number") from None
    if units != 1 and value != value.to_integral_value():
        raise Unreadable(f"{path}:{number}: {token} is off the {units} per micron grid")
    return int(value) if units != 1 else value


def lef_skip_block(path, tokens, name):
    for number, word in tokens:
        if word == "END":
            if name is not None:
                number, closing = next(tokens, (number, None))
                if closing != name:
                    raise Unreadable(f"{path}:{number}: {name} closed by END {closing}")
            return
        lef_statement(path, tokens)
    raise Unreadable(f"{path}: block {name or 'OBS'} has no END")


def read_lef_pin(path, tokens, name, units):
    pin = {"name": name, "direction": "-", "use": "-", "shapes": []}
    for number, word in tokens:
        if word == "END":
            number, closing = next(tokens, (number, None))
            if closing != name:
                raise Unreadable(f"{path}:{number}: PIN {name} closed by END {closing}")
            return pin
        if word == "PORT":
            layer = None
            for number, word in tokens:
                if word == "END":
                    break
                number, words = lef_statement(path, tokens)
                if word == "LAYER":
                    layer = words[0]
                elif word in ("RECT", "POLYGON"):
                    if layer is None:
                        raise Unreadable(f"{path}:{number}: {word} before any LAYER in PIN {name}")
                    if words[:1] == ["MASK"]:
                        words = words[2:]
                    values = [lef_number(path, number, token, units) for token in words]
                    if (word == "RECT" and len(values) != 4) or len(values) % 2 or len(values) < 4:
                        raise Unreadable(f"{path}:{number}: {word} with {len(values)} numbers in PIN {name}")
                    pin["shapes"].append((layer, word.lower(), values))
                elif word not in ("CLASS", "WIDTH"):
                    raise Unreadable(f"{path}:{number}: unknown item {word} in a PORT of PIN {name}")
            else:
                raise Unreadable(f"{path}: PORT of PIN {name} has no END")
            continue
        number, words = lef_statement(path, tokens)
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = words[0] if words else "-"
        elif not (word.startswith("ANTENNA") or word in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY",
                                                           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY")):
            raise Unreadable(f"{path}:{number}: unknown item {word} in PIN {name}")
    raise Unreadable(f"{path}: PIN {name} has no END")


def digest_lef(path, design):
    tokens = lef_tokens(path)
    units, macro = None, None
    for number, word in tokens:
        if word == "UNITS":
            for number, word in tokens:
                if word == "END":
                    next(tokens, None)
                    break
                number, words = lef_statement(path, tokens)
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    units = int(lef_number(path, number, words[1]))
        elif word == "PROPERTYDEFINITIONS":
            lef_skip_block(path, tokens, word)
        elif word == "MACRO":
            number, name = next(tokens, (number, None))
            if name != design:
                raise Unreadable(f"{path}:{number}: MACRO {name}, not {design}")
            if units is None:
                raise Unreadable(f"{path}:{number}: no DATABASE MICRONS ahead of MACRO")
            macro = {"class": "-", "origin": "0 0", "size": None, "pins": []}
            for number, word in tokens:
                if word == "END":
                    number, closing = next(tokens, (number, None))
                    if closing != name:
                        raise Unreadable(f"{path}:{number}: MACRO {name} closed by END {closing}")
                    break
                if word == "PIN":
                    number, pin = next(tokens, (number, None))
                    macro["pins"].append(read_lef_pin(path, tokens, pin, units))
                elif word in ("OBS", "DENSITY"):
                    lef_skip_block(path, tokens, None)
                else:
                    number, words = lef_statement(path, tokens)
                    if word == "CLASS":
                        macro["class"] = " ".join(words)
                    elif word == "ORIGIN":
                        macro["origin"] = " ".join(str(lef_number(path, number, value).normalize()) for value in words)
                    elif word == "SIZE":
                        if len(words) != 3 or words[1] != "BY":
                            raise Unreadable(f"{path}:{number}: SIZE {' '.join(words)}")
                        macro["size"] = [lef_number(path, number, words[0], units),
                                         lef_number(path, number, words[2], units)]
                    elif word not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                        raise Unreadable(f"{path}:{number}: unknown item {word} in MACRO {name}")
            else:
                raise Unreadable(f"{path}: MACRO {name} has no END")
        elif word == "END":
            number, closing = next(tokens, (number, None))
            if closing != "LIBRARY":
                raise Unreadable(f"{path}:{number}: END {closing} at the top level")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            lef_statement(path, tokens)
        else:
            raise Unreadable(f"{path}:{number}: unknown statement {word}")
    if macro is None or macro["size"] is None:
        raise Unreadable(f"{path}: no MACRO {design} with a SIZE")
    rows = [("lef_macro", design, macro["class"], macro["origin"], " ".join(microns(value, units) for value in macro["size"]))]
    repeated = sorted(name for name, count in Counter(pin["name"] for pin in macro["pins"]).items() if count > 1)
    if repeated:
        raise Unreadable(f"{path}: PIN {', '.join(repeated[:5])} listed twice")
    for pin in sorted(macro["pins"], key=lambda pin: pin["name"]):
        if not pin["shapes"]:
            raise Unreadable(f"{path}: PIN {pin['name']} has no shape")
        rows.append(("lef_pin", pin["name"], pin["direction"], pin["use"]))
        for index, (layer, geometry, values) in enumerate(pin["shapes"]):
            rows.append(("lef_rect", pin["name"], str(index), layer, geometry,
                         " ".join(microns(value, units) for value in values)))
    return rows, units, macro["size"]


# The abstract must belong to the layout: same name, and a SIZE that
# equals the DEF outline.
def digest_layout(def_path, lef_path=None):
    design, units, die, rows = digest_def(def_path)
    if lef_path:
        lef_rows, lef_units, size = digest_lef(lef_path, design)
        outline = [(max(x for x, _ in die) - min(x for x, _ in die)) * lef_units,
                   (max(y for _, y in die) - min(y for _, y in die)) * lef_units]
        if [value * units for value in size] != outline:
            raise Unreadable(f"{lef_path}: SIZE {' '.join(microns(value, lef_units) for value in size)} differs from "
                             f"the outline of {def_path}")
        rows += lef_rows
    return rows


# DIGEST FILES
def write_digest(rows, path):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        for row in rows:
            stream.write("\t".join(row) + "\n")


def read_digest(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in COLUMNS:
                raise Unreadable(f"{path}:{number}: unknown row kind {fields[0]!r}")
            if len(fields) != len(COLUMNS[fields[0]]) + 1 or not all(fields):
                raise Unreadable(f"{path}:{number}: {fields[0]} wants {len(COLUMNS[fields[0]])} fields, "
                                 f"has {len(fields) - 1}")
            rows.append(tuple(fields))
    return rows


def tabulate(rows, label):
    tables = {kind: {} for kind in COLUMNS}
    for row in rows:
        kind, fields = row[0], row[1:]
        key = fields[:KEYS[kind]]
        if key in tables[kind]:
            raise Unreadable(f"{label}: {kind} {' '.join(key)} listed twice")
        tables[kind][key] = fields[KEYS[kind]:]
    absent = [kind for kind in DEF_KINDS if not tables[kind]]
    if any(tables[kind] for kind in LEF_KINDS):
        absent += [kind for kind in LEF_KINDS if not tables[kind]]
    if absent:
        raise Unreadable(f"{label}: no {', '.join(absent)} rows")
    return tables


# COMPARISON
def differences(reference, current):
    found = []
    for kind, columns in COLUMNS.items():
        old, new = reference[kind], current[kind]
        if bool(old) != bool(new):
            found.append(f"{kind}: {'no rows' if not new else 'rows that the reference lacks'}")
            continue
        key_columns, value_columns = columns[:KEYS[kind]], columns[KEYS[kind]:]
        for key in sorted(set(old) | set(new)):
            label = f"{kind} {' '.join(key)}".rstrip()
            if key not in new:
                found.append(f"{label}: missing, reference {' | '.join(old[key])}")
            elif key not in old:
                found.append(f"{label}: new, {' | '.join(new[key])}")
            elif old[key] != new[key]:
                changed = [f"{column} {before} -> {after}"
                           for column, before, after in zip(value_columns, old[key], new[key]) if before != after]
                found.append(f"{label}: {', '.join(changed)}")
    return found


def summary(tables):
    edges = {}
    for edge, _ in tables["order"]:
        edges[edge] = edges.get(edge, 0) + 1
    die = " ".join(next(iter(tables["die"].values()), ["-"]))
    text = f"{len(tables['pin'])} pins ({', '.join(f'{edges.get(edge, 0)} {edge}' for edge in EDGES)}), die {die}"
    if tables["lef_pin"]:
        text += f", LEF {len(tables['lef_pin'])} pins, SIZE {next(iter(tables['lef_macro'].values()))[2]}"
    return text


def main():
    parser = argparse.ArgumentParser(description="Footprint of a level's layout: outline, pins and pin order.")
    commands = parser.add_subparsers(dest="command", required=True)
    digest = commands.add_parser("digest", help="write the footprint of a layout as TSV")
    digest.add_argument("--def", dest="def_path", required=True)
    digest.add_argument("--lef")
    digest.add_argument("--out", required=True)
    compare = commands.add_parser("compare", help="compare a footprint with a reference footprint")
    compare.add_argument("--reference", required=True, help="TSV written by digest")
    source = compare.add_mutually_exclusive_group(required=True)
    source.add_argument("--digest", help="TSV written by digest")
    source.add_argument("--def", dest="def_path")
    compare.add_argument("--lef")
    compare.add_argument("--out", help="write the layout's footprint here too")
    args = parser.parse_args()

    try:
        if args.command == "digest":
            rows = digest_layout(args.def_path, args.lef)
            tables = tabulate(rows, args.def_path)
            write_digest(rows, args.out)
            print(f"FOOTPRINT DIGEST: {summary(tables)} in {args.out}")
            return 0
        reference = tabulate(read_digest(args.reference), args.reference)
        if args.digest:
            if args.lef:
                raise Unreadable("--lef goes with --def, not with --digest")
            rows, label = read_digest(args.digest), args.digest
        else:
            rows, label = digest_layout(args.def_path, args.lef), args.def_path
            if args.out:
                write_digest(rows, args.out)
        current = tabulate(rows, label)
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        print(f"FOOTPRINT FAIL: {error}")
        return 1
    except (IndexError, ValueError) as error:
        print(f"FOOTPRINT FAIL: an input ends inside a statement or holds a bad value ({error!r})")
        return 1

    found = differences(reference, current)
    print(f"reference {args.reference}: {summary(reference)}")
    print(f"current   {label}: {summary(current)}")
    for line in found:
        print(f"  {line}")
    if found:
        counts = {}
        for line in found:
            kind = line.split(" ", 1)[0].rstrip(":")
            counts[kind] = counts.get(kind, 0) + 1
        print(f"FOOTPRINT FAIL: {len(found)} difference(s) ({', '.join(f'{count} {kind}' for kind, count in counts.items())})")
        return 1
    print(f"FOOTPRINT PASS: {summary(current)}, as the reference")
    return 0


if __name__ == "__main__":
    sys.exit(main())
