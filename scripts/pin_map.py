#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

EDGES = ("north", "east", "south", "west")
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


# PIN MAP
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
    parser = argparse.ArgumentParser(description="Pin and supply strap tables of a DEF, as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--test", action="store_true", help="check the script on this DEF and on a copy without PINS")
    args = parser.parse_args()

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
