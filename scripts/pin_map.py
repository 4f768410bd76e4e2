#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import tempfile
from pathlib import Path

EDGES = ("north", "east", "south", "west")
INSIDE = "inside"                 # a supply strap over the die, on no edge
MAP_UNITS = 1000                  # database units an um in a pin map
MAP_COLUMNS = ["kind", "name", "direction", "side", "layer", "x1", "y1", "x2", "y2"]
# DEF orientations as maps of a pin shape's offset from its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# DEF
def pin_statement(path, statement):
    words = statement.split()
    if len(words) < 2 or words[0] != "-":
        raise Failure(f"{path}: unread pin statement '{statement.strip()[:80]}'")
    name = words[1].replace("\\", "")
    pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[[], None]]
    index = 2
    while index < len(words):
        word = words[index]
        if word in ("+", "SPECIAL"):
            index += 1
        elif word == "PORT":
            if ports[-1][0]:
                ports.append([[], None])
            index += 1
        elif word in ("NET", "DIRECTION", "USE"):
            if word != "NET":
                pin[word.lower()] = words[index + 1]
            index += 2
        elif word == "LAYER":
            layer = words[index + 1]
            index += 2
            while words[index] != "(":
                index += 2                          # MASK, SPACING or DESIGNRULEWIDTH and its value
            box = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
            ports[-1][0].append((layer, box))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            index += 6
        else:
            raise Failure(f"{path}: pin {name}: unread keyword {word}")
    for shapes, place in ports:
        if shapes and place is None:
            raise Failure(f"{path}: pin {name} is not placed")
        for layer, (x1, y1, x2, y2) in shapes:
            x, y, orientation = place
            turn = ORIENTATIONS[orientation]
            (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
            pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
    if not pin["shapes"]:
        raise Failure(f"{path}: pin {name} has no shape")
    return pin


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^\s*PINS (\d+) ;(.*?)^\s*END PINS", text, re.S | re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or rectangular DIEAREA")
    if not section:
        raise Failure(f"{path}: no PINS section")
    pins = [pin_statement(path, statement) for statement in section.group(2).split(";") if statement.strip()]
    if len(pins) != int(section.group(1)):
        raise Failure(f"{path}: PINS gives {section.group(1)} pins, the section holds {len(pins)}")
    return {"units": int(units.group(1)), "die": tuple(int(value) for value in die.groups()), "pins": pins}


# LEF
def read_lef(path):
    """The one macro of a block's abstract: its size and its pins' shapes, in the LEF's database units."""
    text = Path(path).read_text()
    units = re.search(r"^\s*DATABASE MICRONS (\d+)", text, re.M)
    units = int(units.group(1)) if units else MAP_UNITS
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} macros, expected one")
    size = origin = None
    pins = []
    pin = layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None and not in_obs:
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif key == "ORIGIN" and pin is None:
            origin = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            pins.append(pin)
        elif key == "END" and pin is not None and words[1:] == [pin["name"]]:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key in ("DIRECTION", "USE") and pin is not None:
            pin[key.lower()] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT" and pin is not None:
            values = [word for word in words[1:] if word != "MASK"]
            x1, y1, x2, y2 = (round(float(value) * units) for value in values[-4:])
            pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key in ("POLYGON", "VIA") and pin is not None:
            raise Failure(f"{path}: pin {pin['name']}: {key} shapes are not read")
    if size is None:
        raise Failure(f"{path}: no SIZE")
    if origin not in (None, (0, 0)):
        raise Failure(f"{path}: origin {origin}, not 0 0")
    for entry in pins:
        if not entry["shapes"]:
            raise Failure(f"{path}: pin {entry['name']} has no shape")
    return {"units": units, "die": (0, 0) + size, "pins": pins}


# RELEASE PIN MAP
# Every pin shape and the die of a released block, in database units at 1000 an um, for the checks that
# hold a later layout or abstract to the same outline and pins.
def side_of(pin, die):
    left, bottom, right, top = die
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    touched = [edge for edge, hit in zip(EDGES, (y2 >= top, x2 >= right, y1 <= bottom, x1 <= left)) if hit]
    if len(touched) > 1:
        raise Failure(f"pin {pin['name']} touches {', '.join(touched)} of the die")
    return touched[0] if touched else INSIDE


def to_map_units(value, units):
    scaled = value * MAP_UNITS
    if scaled % units:
        raise Failure(f"{value} at {units} units an um is off the pin map's grid")
    return scaled // units


def map_of(design):
    """Outline and pin rows of a read DEF or LEF, in the map's units."""
    units = design["units"]
    die = tuple(to_map_units(value, units) for value in design["die"])
    pins = {}
    for pin in design["pins"]:
        shapes = [(shape[0],) + tuple(to_map_units(value, units) for value in shape[1:]) for shape in pin["shapes"]]
        entry = dict(pin, shapes=shapes)
        pins[pin["name"]] = {"direction": pin["direction"], "side": side_of(entry, die), "shapes": sorted(shapes)}
    return {"die": die, "pins": pins}


def write_map(design, source, out, described=None):
    found = map_of(design)
    digest = hashlib.sha256(Path(source).read_bytes()).hexdigest()[:16]
    rows = []
    for name, pin in found["pins"].items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            rows.append([name, pin["direction"], pin["side"], layer, x1, y1, x2, y2])

    def order(row):
        side = row[2]
        along = row[4] if side in ("north", "south", INSIDE) else row[5]
        return ((EDGES + (INSIDE,)).index(side), along, row[0])

    lines = [f"# Generated by scripts/pin_map.py (make pin-map) from {described or Path(source).name} "
             f"(SHA-256 {digest}); do not edit",
             f"# database units, {MAP_UNITS} an um",
             "\t".join(MAP_COLUMNS),
             "\t".join(["outline", "die", "-", "-", "-"] + [str(value) for value in found["die"]])]
    lines += ["\t".join(["pin"] + [str(value) for value in row]) for row in sorted(rows, key=order)]
    Path(out).write_text("\n".join(lines) + "\n")
    return len(found["pins"]), len(rows)


def read_map(path):
    lines = Path(path).read_text().splitlines()
    if len(lines) < 4 or not lines[0].startswith("# Generated by ") \
            or lines[1] != f"# database units, {MAP_UNITS} an um" or lines[2].split("\t") != MAP_COLUMNS:
        raise Failure(f"{path}: not a pin map of scripts/pin_map.py")
    die = None
    pins = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split("\t")
        if len(fields) != len(MAP_COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields")
        kind, name, direction, side, layer = fields[:5]
        box = tuple(int(value) for value in fields[5:])
        if kind == "outline":
            die = box
        elif kind == "pin":
            pin = pins.setdefault(name, {"direction": direction, "side": side, "shapes": []})
            if (pin["direction"], pin["side"]) != (direction, side):
                raise Failure(f"{path}:{number}: pin {name} with two directions or sides")
            pin["shapes"].append((layer,) + box)
        else:
            raise Failure(f"{path}:{number}: row kind {kind}")
    if die is None or not pins:
        raise Failure(f"{path}: no outline or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return {"die": die, "pins": pins}


def compare_pins(reference, design, label):
    """Every difference of a read DEF or LEF from a pin map, one line each; exact in database units."""
    found = map_of(design)
    box = lambda shapes: "; ".join(f"{s[0]} ({s[1]} {s[2]} {s[3]} {s[4]})" for s in shapes[:2]) \
        + (f" and {len(shapes) - 2} more" if len(shapes) > 2 else "")
    errors = []
    if found["die"] != reference["die"]:
        errors.append(f"die ({' '.join(map(str, found['die']))}), {label} has ({' '.join(map(str, reference['die']))})")
    for name in sorted(set(reference["pins"]) - set(found["pins"])):
        errors.append(f"pin {name} is missing, {label} has it")
    for name in sorted(set(found["pins"]) - set(reference["pins"])):
        errors.append(f"pin {name} is not in {label}")
    for name in sorted(set(found["pins"]) & set(reference["pins"])):
        ours, theirs = found["pins"][name], reference["pins"][name]
        if ours["direction"] != theirs["direction"]:
            errors.append(f"pin {name}: direction {ours['direction']}, {label} has {theirs['direction']}")
        if ours["side"] != theirs["side"]:
            errors.append(f"pin {name}: side {ours['side']}, {label} has {theirs['side']}")
        layers = sorted({shape[0] for shape in ours["shapes"]})
        wanted = sorted({shape[0] for shape in theirs["shapes"]})
        if layers != wanted:
            errors.append(f"pin {name}: on {'/'.join(layers)}, {label} has it on {'/'.join(wanted)}")
        elif ours["shapes"] != theirs["shapes"]:
            moved = [shape for shape in ours["shapes"] if shape not in theirs["shapes"]]
            before = [shape for shape in theirs["shapes"] if shape not in ours["shapes"]]
            errors.append(f"pin {name}: moved to {box(moved) or 'repeated shapes'}, {label} has {box(before) or 'fewer'}")
    return errors


# PIN TABLES
def edge_of(pin, die):
    left, bottom, right, top = die
    x1 = min(shape[1] for shape in pin["shapes"])
    y1 = min(shape[2] for shape in pin["shapes"])
    x2 = max(shape[3] for shape in pin["shapes"])
    y2 = max(shape[4] for shape in pin["shapes"])
    touched = [edge for edge, hit in zip(EDGES, (y2 >= top, x2 >= right, y1 <= bottom, x1 <= left)) if hit]
    if len(touched) != 1:
        where = ", ".join(touched) if touched else "no edge"
        raise Failure(f"pin {pin['name']} touches {where} of the die, not one edge")
    edge = touched[0]
    position = (x1 + x2) / 2 if edge in ("north", "south") else (y1 + y2) / 2
    return edge, position


def signal_rows(design):
    units = design["units"]
    ports = {}
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        edge, position = edge_of(pin, design["die"])
        layers = sorted({shape[0] for shape in pin["shapes"]})
        ports.setdefault(base, []).append((bit, edge, position, "/".join(layers), pin["direction"]))
    if not ports:
        raise Failure("no signal pins in the PINS section")

    rows = []
    for base, bits in ports.items():
        bits.sort(key=lambda entry: -1 if entry[0] is None else entry[0])
        indices = [entry[0] for entry in bits]
        if None in indices and len(bits) > 1:
            raise Failure(f"{base} is both a bus and a single pin")
        if None not in indices and indices != list(range(len(bits))):
            raise Failure(f"{base}: bits {indices[0]} to {indices[-1]} with gaps ({len(bits)} pins)")
        for field, label in ((1, "edges"), (3, "layers"), (4, "directions")):
            found = {entry[field] for entry in bits}
            if len(found) != 1:
                raise Failure(f"{base}: bits on several {label} ({', '.join(sorted(map(str, found)))})")
        _, edge, _, layer, direction = bits[0]
        positions = [entry[2] / units for entry in bits]
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitch = f"{abs(steps.pop()):.2f}" if len(steps) == 1 else ("" if not steps else "uneven")
        name = f"{base}[{len(bits) - 1}:0]" if indices[0] is not None else base
        rows.append({"name": name, "edge": edge, "layer": layer, "direction": (direction or "").lower(),
                     "width": len(bits), "first": positions[0], "last": positions[-1], "pitch": pitch})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), min(row["first"], row["last"])))
    return rows


def supply_rows(design):
    units = design["units"]
    rows = []
    for pin in design["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer in sorted({shape[0] for shape in pin["shapes"]}):
            shapes = [shape for shape in pin["shapes"] if shape[0] == layer]
            vertical = all(shape[4] - shape[2] > shape[3] - shape[1] for shape in shapes)
            across = (1, 3) if vertical else (2, 4)
            centres = sorted((shape[across[0]] + shape[across[1]]) / 2 / units for shape in shapes)
            widths = {(shape[across[1]] - shape[across[0]]) / units for shape in shapes}
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            rows.append({"net": pin["name"], "layer": layer, "count": len(shapes),
                         "direction": "north-south" if vertical else "east-west",
                         "width": "/".join(f"{width:.2f}" for width in sorted(widths)),
                         "pitch": f"{steps.pop():.2f}" if len(steps) == 1 else ("" if not steps else "uneven"),
                         "first": centres[0], "last": centres[-1]})
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render(design):
    lines = table(["Port", "Dir", "Width", "Edge", "Layer", "Position (um)", "Top bit (um)", "Pitch (um)"],
                  [[f"``{row['name']}``", row["direction"], str(row["width"]), row["edge"], row["layer"],
                    f"{row['first']:.2f}", f"{row['last']:.2f}" if row["width"] > 1 else "", row["pitch"]]
                   for row in signal_rows(design)])
    supplies = supply_rows(design)
    if supplies:
        lines += [""] + table(["Net", "Layer", "Straps", "Run", "Width (um)", "Pitch (um)", "First (um)", "Last (um)"],
                              [[f"``{row['net']}``", row["layer"], str(row["count"]), row["direction"], row["width"],
                                row["pitch"], f"{row['first']:.2f}", f"{row['last']:.2f}"] for row in supplies])
    return "\n".join(lines)


# SELF TEST
# The good DEF must give a table, and a copy of it without its PINS section must fail.
def self_test(path):
    good = subprocess.run([sys.executable, __file__, "--def", path], capture_output=True, text=True)
    if good.returncode != 0 or not good.stdout.startswith("="):
        print(f"error: {path} gave no table: {good.stdout.strip()[-200:]}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "no_pins.def"
        text = Path(path).read_text()
        stripped = re.sub(r"^\s*PINS \d+ ;.*?^\s*END PINS\s*\n", "", text, count=1, flags=re.S | re.M)
        if stripped == text:
            print(f"error: {path} has no PINS section to take out")
            return 1
        bad.write_text(stripped)
        result = subprocess.run([sys.executable, __file__, "--def", str(bad)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(f"good DEF: {len(good.stdout.splitlines())} lines of tables")
    print(f"DEF without PINS: exit status {result.returncode}: {output.strip()}")
    if result.returncode == 0 or "no PINS section" not in output:
        print("PIN MAP TEST FAIL")
        return 1
    print("PIN MAP TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin and supply strap tables of a DEF, as reStructuredText, "
                                                 "or the pin map of a released block's LEF.")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--test", action="store_true", help="check the script on this DEF and on a copy without PINS")
    parser.add_argument("--lef", help="a released block's abstract, whose pin map --map writes")
    parser.add_argument("--map", help="the pin map to write")
    parser.add_argument("--source", help="what the LEF is, for the map's first line")
    args = parser.parse_args()

    if args.lef or args.map:
        if not (args.lef and args.map):
            parser.error("--lef and --map go together")
        try:
            pins, rows = write_map(read_lef(args.lef), args.lef, args.map, args.source)
        except (Failure, OSError, ValueError, IndexError) as error:
            print(f"error: {error}")
            print("PIN MAP FAIL")
            return 1
        print(f"{args.map}: {pins} pins in {rows} shapes from {args.lef}")
        return 0
    if not args.def_file:
        parser.error("--def or --lef is needed")
    if args.test:
        return self_test(args.def_file)
    try:
        text = render(read_def(args.def_file))
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("PIN MAP FAIL")
        return 1
    print(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
