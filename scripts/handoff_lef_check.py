#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import pin_map
from lef_tech import TechError, least_spacing, read_tech

# DEF orientations as maps of a pin shape's offset from its placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Failure(Exception):
    pass


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and design and die and section):
        raise Failure(f"{path}: no UNITS, DESIGN, rectangular DIEAREA or PINS")
    pins = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Failure(f"{path}: unread pin statement '{statement.strip()[:80]}'")
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = [[[], None]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "+" or word in ("SPECIAL",):
                index += 1
                continue
            if word == "PORT":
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
                    index += 2                      # MASK, SPACING or DESIGNRULEWIDTH and its value
                corners = [int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])]
                ports[-1][0].append((layer, corners))
                index += 8
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                index += 6
            else:
                raise Failure(f"{path}: pin {name}: unread keyword {word}")
        for shapes, place in ports:
            if shapes and place is None:
                raise Failure(f"{path}: pin {name} has a port without a place")
            for layer, (x1, y1, x2, y2) in shapes:
                x, y, orientation = place
                turn = ORIENTATIONS[orientation]
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                pin["shapes"].append((layer, min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y))
        pins[name] = pin
    origin = (int(die.group(1)), int(die.group(2)))
    size = (int(die.group(3)) - origin[0], int(die.group(4)) - origin[1])
    return {"units": int(units.group(1)), "design": design.group(1), "origin": origin, "size": size, "pins": pins}


# LEF
def read_lef(path, units):
    def dbu(value):
        return round(float(value) * units)

    lines = [line.split("#")[0].strip() for line in Path(path).read_text().splitlines()]
    macros = [line.split()[1] for line in lines if line.startswith("MACRO ")]
    if len(macros) != 1:
        raise Failure(f"{path}: {len(macros)} macros, expected one")
    macro = {"name": macros[0], "size": None, "origin": (0, 0), "pins": {}, "obs": []}
    pin = None
    layer = None
    in_obs = False
    for line in lines:
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and pin is None and not in_obs:
            macro["size"] = (dbu(words[1]), dbu(words[3]))
        elif key == "ORIGIN" and pin is None:
            macro["origin"] = (dbu(words[1]), dbu(words[2]))
        elif key == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif key == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif key == "OBS":
            in_obs = True
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) == 5:
                values = values[1:]
            x1, y1, x2, y2 = (dbu(value) for value in values)
            shape = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if in_obs:
                macro["obs"].append(shape)
            elif pin is not None:
                pin["shapes"].append(shape)
            else:
                raise Failure(f"{path}: a RECT outside a pin or the obstructions")
        elif key in ("POLYGON", "VIA") and (in_obs or pin is not None):
            raise Failure(f"{path}: {key} shapes are not read by this check")
    if macro["size"] is None:
        raise Failure(f"{path}: no SIZE")
    return macro


def covered_area(rectangles):
    # Area of the union, one strip between neighbouring x edges at a time.
    edges = sorted({x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rectangles if x1 <= left and x2 >= right)
        length = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                length += high - low
                top = high
            elif high > top:
                length += high - top
                top = high
        area += length * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off LEF abstract against the final DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--tech-lef", required=True, help="the spacing that each pin's opening holds")
    parser.add_argument("--obs-layers", nargs="+", required=True,
                        help="layers that must be obstructed over the die but for the pin openings")
    parser.add_argument("--forbidden-layers", nargs="+", required=True, help="layers that must hold no shape")
    parser.add_argument("--pin-map", required=True, help="the released block's outline and pins, which the LEF keeps")
    args = parser.parse_args()

    errors = []
    try:
        design = read_def(args.def_file)
        macro = read_lef(args.lef, design["units"])
        tech = read_tech(args.tech_lef)
        reference = pin_map.read_map(args.pin_map)
    except (Failure, TechError, pin_map.Failure, OSError, ValueError, IndexError, KeyError) as error:
        print(f"error: {error}")
        print("LEF CHECK FAIL")
        return 1
    units = design["units"]

    def um(value):
        return f"{value / units:.3f}"

    # OUTLINE
    print(f"lef: macro {macro['name']} {um(macro['size'][0])} x {um(macro['size'][1])} um; "
          f"DEF {design['design']} die {um(design['size'][0])} x {um(design['size'][1])} um")
    if macro["name"] != design["design"]:
        errors.append(f"macro {macro['name']} is not the DEF's design {design['design']}")
    if macro["size"] != design["size"]:
        errors.append(f"size {um(macro['size'][0])} x {um(macro['size'][1])} differs from the die "
                      f"{um(design['size'][0])} x {um(design['size'][1])}")
    if macro["origin"] != (0, 0) or design["origin"] != (0, 0):
        errors.append(f"origins differ from 0 0: LEF {macro['origin']}, DEF {design['origin']}")

    # PINS
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        errors.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        errors.append(f"pin {name} is in the LEF, not in the DEF")
    layers = Counter()
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        ours, theirs = macro["pins"][name], design["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                errors.append(f"pin {name}: {field} {ours[field]} in the LEF, {theirs[field]} in the DEF")
        lef_shapes, def_shapes = Counter(ours["shapes"]), Counter(theirs["shapes"])
        if lef_shapes != def_shapes:
            extra = sorted((lef_shapes - def_shapes).elements())
            missing = sorted((def_shapes - lef_shapes).elements())
            shown = lambda shapes: "; ".join(f"{s[0]} ({' '.join(um(v) for v in s[1:])})" for s in shapes[:2]) or "none"
            errors.append(f"pin {name}: shapes differ from the DEF: LEF only {shown(extra)}, DEF only {shown(missing)}")
        if ours["use"] in ("POWER", "GROUND"):
            wrong = sorted({shape[0] for shape in ours["shapes"]} - {args.supply_layer})
            if wrong or not ours["shapes"]:
                errors.append(f"supply pin {name} is not on {args.supply_layer} alone: {', '.join(wrong) or 'no shape'}")
        else:
            layers.update(shape[0] for shape in ours["shapes"])
    # RELEASED PINS
    label = Path(args.pin_map).name
    abstract = {"units": units, "die": (0, 0) + macro["size"],
                "pins": [dict(pin, name=name) for name, pin in macro["pins"].items()]}
    try:
        errors += [f"pin map: {error}" for error in pin_map.compare_pins(reference, abstract, label)]
    except pin_map.Failure as error:
        errors.append(f"pin map: {error}")
    print(f"lef: {len(reference['pins'])} pins and the die held to {label}")

    supplies = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not any(pin["use"] == "POWER" for pin in supplies.values()) or not any(
            pin["use"] == "GROUND" for pin in supplies.values()):
        errors.append("the LEF lacks a power or a ground pin")
    print(f"lef: {len(macro['pins'])} pins, {len(macro['pins']) - len(supplies)} of them signal pins with shapes on "
          + ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())))
    print("lef: supply pins " + ", ".join(f"{name} {pin['use'].lower()} ({len(pin['shapes'])} shapes)"
                                          for name, pin in sorted(supplies.items())))

    # OBSTRUCTIONS
    # Each used layer is blocked over the whole die except for an opening around each pin, as wide as the
    # layer's spacing, which a top-level wire or via enters from outside the die or from above.
    die_area = macro["size"][0] * macro["size"][1]
    obstructed = sorted({shape[0] for shape in macro["obs"]})
    openings = {}
    try:
        for name, pin in sorted(macro["pins"].items()):
            for layer, x1, y1, x2, y2 in pin["shapes"]:
                spacing = round(least_spacing(tech, layer, min(x2 - x1, y2 - y1) / units) * units)
                openings.setdefault(layer, []).append((name, spacing, (x1, y1, x2, y2)))
                if pin["use"] not in ("POWER", "GROUND") and not (x1 == 0 or y1 == 0 or x2 == macro["size"][0]
                                                                  or y2 == macro["size"][1]):
                    errors.append(f"pin {name}: not on the die edge")
    except TechError as error:
        errors.append(str(error))
    blocked_pins = set()
    for layer in obstructed:
        shapes = [shape[1:] for shape in macro["obs"] if shape[0] == layer]
        for name, spacing, (x1, y1, x2, y2) in openings.get(layer, []):
            for ox1, oy1, ox2, oy2 in shapes:
                dx = max(0, ox1 - x2, x1 - ox2)
                dy = max(0, oy1 - y2, y1 - oy2)
                if (dx == 0 and dy == 0) or dx * dx + dy * dy < spacing * spacing:
                    if name not in blocked_pins:
                        errors.append(f"pin {name}: an obstruction on {layer} within {um(spacing)} um")
                    blocked_pins.add(name)
                    break
    for layer in args.obs_layers:
        holes = [(x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
                 for _, spacing, (x1, y1, x2, y2) in openings.get(layer, [])]
        inside = [tuple(max(0, min(edge, limit)) for edge, limit in zip(shape, macro["size"] * 2))
                  for shape in [shape[1:] for shape in macro["obs"] if shape[0] == layer] + holes]
        share = covered_area(inside) / die_area
        if share < 0.999999:
            errors.append(f"obstructions and pin openings on {layer} cover {100 * share:.4f}% of the die, not all of it")
    print(f"lef: obstructions on {', '.join(obstructed) or 'no layer'}, with "
          + ", ".join(f"{len(openings.get(layer, []))} pin openings on {layer}" for layer in obstructed
                      if openings.get(layer)))
    if blocked_pins:
        print(f"lef: {len(blocked_pins)} pins lie under an obstruction or within the spacing of one")
    for layer in args.forbidden_layers:
        count = sum(1 for shape in macro["obs"] if shape[0] == layer)
        count += sum(1 for pin in macro["pins"].values() for shape in pin["shapes"] if shape[0] == layer)
        if count:
            errors.append(f"{count} shapes on {layer}, which belongs to the top level")

    for line in errors[:30]:
        print(f"error: {line}")
    if len(errors) > 30:
        print(f"error: {len(errors) - 30} more")
    print("LEF CHECK " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
