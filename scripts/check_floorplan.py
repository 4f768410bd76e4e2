#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import pin_map

UTILIZATION_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
GRID_DBU = 5                      # manufacturing grid of 0.005 um at 1000 units an um
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOP_LAYER = "TopMetal1"
CHAINS = 8
LOGIC_IN_FRONT_UM = 100           # free core in front of every macro's pin edge
SPINE_WIDTH_UM = 200
SCAN_FLOPS = ("sg13g2_sdfrbp_", "sg13g2_sdfrbpq_", "sg13g2_sdfbbp_")
PLAIN_FLOPS = ("sg13g2_dfrbp_", "sg13g2_dfrbpq_")
BUFFERS = ("sg13g2_buf_",)
INVERTERS = ("sg13g2_inv_",)
FILL = ("sg13g2_fill_", "sg13g2_decap_")
DEF_ORIENT = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PINS_FACING = {"R0": "south", "MX": "north", "MY": "south", "R180": "north"}
SPARE_NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
SPARE_GROUP = {"inverter0": "sg13g2_inv_1", "inverter1": "sg13g2_inv_1", "nand0": "sg13g2_nand2_1",
               "nand1": "sg13g2_nand2_1", "nor0": "sg13g2_nor2_1", "nor1": "sg13g2_nor2_1",
               "aoi21": "sg13g2_a21oi_1", "aoi22": "sg13g2_a22oi_1", "mux": "sg13g2_mux2_1",
               "buffer0": "sg13g2_buf_2", "buffer1": "sg13g2_buf_4", "flop": "sg13g2_dfrbp_1"}
SPARE_TIE = re.compile(r"tie\d+$")
SPARE_TIE_CELL = ("sg13g2_tielo", "L_LO")
SPARE_PITCH_UM = 150
SPARE_REACH_UM = 300              # twice the pitch
SPARE_CHANGE = (20, 2)            # gates and flops that a fix must find within reach
SPARE_SAMPLE_UM = 10
PIN_SIDES = {"u_rep0": "south", "u_rep1": "south", "u_rep2": "north", "u_rep3": "north",
             "u_slot0": "north", "u_slot1": "south", "u_taps": "north", "u_decs": "south"}


class Failures:
    def __init__(self):
        self.items = []

    def check(self, ok, text):
        if not ok:
            self.items.append(text)
        return ok


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_lef_pins(paths):
    """Signal inputs and outputs of each cell."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            inputs, outputs = set(), set()
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.add(pin)
                elif direction and direction.group(1) == "OUTPUT":
                    outputs.add(pin)
            pins[macro] = (inputs, outputs)
    return pins


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [tuple(int(v) for v in row) for row in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": DEF_ORIENT.get(place.group(4), place.group(4)) if place else None,
        }

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layers = re.findall(r"\+ LAYER (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        pins[unescape(name)] = {"net": unescape(net), "layers": layers,
                               "direction": direction.group(1) if direction else None,
                               "x": int(place.group(1)) if place else None,
                               "y": int(place.group(2)) if place else None}

    special_layers = set()
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        special_layers = set(re.findall(r"(?:ROUTED|NEW|SHAPE \S+)\s+(\w+)", section.group(1)))
        special_layers |= set(re.findall(r"\+ (?:ROUTED|FIXED) (\w+)", section.group(1)))

    nets = {}
    wire_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        nets[unescape(name)] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
        wire_layers |= set(re.findall(r"(?:ROUTED|NEW) (\w+)", rest))
    regions = {}
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    for name, box in re.findall(r"-\s+(\S+)\s+((?:\( -?\d+ -?\d+ \)\s*)+)", section.group(1) if section else ""):
        regions[name] = [int(v) for v in re.findall(r"-?\d+", box)][:4]
    groups = {}
    section = re.search(r"^GROUPS \d+ ;(.*?)^END GROUPS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-":
            members = words[2:words.index("+")] if "+" in words else words[2:]
            groups[words[1]] = [unescape(word) for word in members]

    return {"units": units, "die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": special_layers, "nets": nets, "wire_layers": wire_layers,
            "regions": regions, "groups": groups}


def read_config(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def box_of(component, sizes, units):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width * units), y + round(height * units))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(failures, floorplan, plan, sizes):
    units = floorplan["units"]
    core = [round(v * units) for v in plan["core"]]
    die = [round(v * units) for v in plan["die"]]
    failures.check(floorplan["die"] == die, f"die {floorplan['die']} differs from the plan's {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    failures.check(abs(aspect - plan["aspect_target"]) <= ASPECT_TOLERANCE,
                   f"core aspect {aspect:.4f}, not {plan['aspect_target']}")

    area = 0.0
    for component in floorplan["components"].values():
        if component["master"].startswith(FILL):
            continue
        w, h = sizes[component["master"]]
        area += w * h
    utilization = area / (width * height / units ** 2)
    failures.check(abs(utilization - plan["utilization_target"]) <= UTILIZATION_TOLERANCE,
                   f"utilization at the floorplan {utilization:.4f}, not {plan['utilization_target']}")
    return core, utilization


def check_macros(failures, layout, plan, sizes, core):
    units = layout["units"]
    halo = round(plan["halo"] * units)
    macros = {}
    for place in plan["macros"]:
        found = [(name, c) for name, c in layout["components"].items()
                 if c["master"] == place["master"] and place["name"] in name.split(".")]
        if not failures.check(len(found) == 1, f"{place['name']}: {len(found)} instances of {place['master']}"):
            continue
        name, component = found[0]
        if not failures.check(component["status"] in ("FIXED", "FIRM"), f"{name} is {component['status']}, not fixed"):
            continue
        box = box_of(component, sizes, units)
        macros[name] = box
        failures.check(component["x"] % GRID_DBU == 0 and component["y"] % GRID_DBU == 0,
                       f"{name} is off the manufacturing grid")
        failures.check(component["orient"] == place["orient"],
                       f"{name} is {component['orient']}, not {place['orient']}")
        failures.check((component["x"], component["y"]) == (round(place["x"] * units), round(place["y"] * units)),
                       f"{name} at ({component['x']}, {component['y']}), not at the plan's place")
        failures.check(box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3],
                       f"{name} leaves the core")
        flush = box[0] == core[0] or box[2] == core[2]
        failures.check(flush, f"{name} is not flush with the west or east core edge")

        facing = PINS_FACING.get(component["orient"])
        wants = PIN_SIDES[place["name"]]
        failures.check(facing == wants, f"{name} pins face {facing}, not {wants}")

    # every pin edge faces enough core for its logic
    for name, box in macros.items():
        facing = PINS_FACING.get(layout["components"][name]["orient"])
        if facing not in ("north", "south"):
            continue
        ahead = [other for other_name, other in macros.items()
                 if other_name != name and other[0] < box[2] and box[0] < other[2]
                 and (other[1] >= box[3] if facing == "north" else other[3] <= box[1])]
        if facing == "north":
            limit = min([other[1] for other in ahead] + [core[3]])
            room = limit - box[3]
        else:
            limit = max([other[3] for other in ahead] + [core[1]])
            room = box[1] - limit
        failures.check(room >= LOGIC_IN_FRONT_UM * units,
                       f"{name} faces {room / units:.1f} um of core, less than {LOGIC_IN_FRONT_UM} um")

    names = sorted(macros)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            failures.check(not overlaps(macros[first], macros[second]), f"{first} overlaps {second}")

    # halos: no row within the halo of a macro, and no cell once the cells are legalized
    masters = {place["master"] for place in plan["macros"]}
    row_ys = {row[1] for row in layout["rows"]}
    legal = all(c["y"] in row_ys for c in layout["components"].values()
                if c["x"] is not None and c["master"] not in masters)
    for name, box in macros.items():
        ring = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        for x, y, count_x, count_y, step_x, step_y in layout["rows"]:
            row_box = (x, y, x + count_x * step_x, y + count_y * max(step_y, 1) + (3780 if step_y == 0 else 0))
            if overlaps(row_box, ring):
                failures.check(False, f"a row at ({x}, {y}) enters the halo of {name}")
                break
        for cell, component in layout["components"].items():
            if not legal or component["x"] is None or component["master"] in masters:
                continue
            w, h = sizes[component["master"]]
            cell_box = (component["x"], component["y"], component["x"] + round(w * units), component["y"] + round(h * units))
            if overlaps(cell_box, ring):
                failures.check(False, f"cell {cell} lies within the halo of {name}")
                break
    return macros


def check_pins(failures, layout, plan, macros, core):
    units = layout["units"]
    die = layout["die"]
    expected = {p["name"]: p for p in plan["pins"]}
    for name, pin in layout["pins"].items():
        if pin["net"] in ("VDD", "VSS") or name in ("VDD", "VSS"):
            continue
        if not failures.check(name in expected, f"pin {name} has no place in the plan"):
            continue
        if not failures.check(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        edge = expected[name]["edge"]
        on_edge = {"north": pin["y"] >= die[3] - 1000, "south": pin["y"] <= die[1] + 1000,
                   "west": pin["x"] <= die[0] + 1000, "east": pin["x"] >= die[2] - 1000}[edge]
        failures.check(on_edge, f"pin {name} is not on the {edge} edge")
        for layer in pin["layers"]:
            failures.check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_LAYER), f"pin {name} on {layer}")
        # no pin in front of a macro that stands against its edge
        for macro, box in macros.items():
            if edge in ("north", "south"):
                against = box[3] == core[3] if edge == "north" else box[1] == core[1]
                inside = box[0] <= pin["x"] <= box[2]
            else:
                against = box[0] == core[0] if edge == "west" else box[2] == core[2]
                inside = box[1] <= pin["y"] <= box[3]
            failures.check(not (against and inside), f"pin {name} stands in front of {macro}")
    for name in expected:
        failures.check(name in layout["pins"], f"pin {name} is missing")

    # through bus: bit order and the same x north and south
    previous = None
    for bit in list(range(128)) + ["valid"]:
        north = f"soft_in_data[{bit}]" if bit != "valid" else "soft_in_valid"
        south = f"soft_out_data[{bit}]" if bit != "valid" else "soft_out_valid"
        if north not in layout["pins"] or south not in layout["pins"]:
            continue
        x_in, x_out = layout["pins"][north]["x"], layout["pins"][south]["x"]
        if x_in is None or x_out is None:
            continue
        failures.check(abs(x_in - x_out) <= round(0.5 * units), f"{north} and {south} differ in x")
        failures.check(previous is None or x_in > previous, f"{north} is out of bit order")
        previous = x_in


def check_pin_map(failures, paths, reference, label):
    """The die and every pin shape exactly as the released block has them."""
    for stage, path in paths:
        for error in pin_map.compare_pins(reference, pin_map.read_def(path), label):
            failures.check(False, f"{stage}: {error}")


def check_regions(failures, layout, plan):
    """The through-bus stages: regions in the spine, and their registers inside them."""
    units = layout["units"]
    centre = (layout["die"][0] + layout["die"][2]) / 2
    for region in plan.get("regions", []):
        x0, y0, x1, y1 = [round(v * units) for v in region["box"]]
        failures.check(abs((x0 + x1) / 2 - centre) <= units and abs((x1 - x0) - SPINE_WIDTH_UM * units) <= units,
                       f"region {region['name']} is not the {SPINE_WIDTH_UM} um spine at the die centre")
        members = [name for name, c in layout["components"].items()
                   if fnmatch.fnmatchcase(name, region["pattern"]) and not fnmatch.fnmatchcase(name, region["exclude"])
                   and c["master"].startswith(SCAN_FLOPS + PLAIN_FLOPS)]
        failures.check(members, f"region {region['name']} holds no register")
        outside = [name for name in members
                   if not (x0 <= layout["components"][name]["x"] <= x1 and y0 <= layout["components"][name]["y"] <= y1)]
        failures.check(not outside, f"{len(outside)} registers outside region {region['name']}, such as {outside[:2]}")
    stages = [(r["box"][1] + r["box"][3]) / 2 for r in plan.get("regions", [])]
    failures.check(len(stages) == 2 and stages[0] > stages[1], "the through-bus regions are not stage 1 above stage 2")


def check_front_ends(failures, layout, plan, core):
    """Each stream's front end in a region on the core edge beside its pins, its cells inside it."""
    units = layout["units"]
    front_ends = plan.get("front_ends", [])
    failures.check(len(front_ends) == 3, f"{len(front_ends)} stream front ends in the plan, not 3")
    for front in front_ends:
        name = front["region"]
        box = layout["regions"].get(name)
        members = layout["groups"].get(name, [])
        if not failures.check(box and members, f"region {name} or its group is missing"):
            continue
        x0, y0, x1, y1 = box
        ports = [pin for pin in plan["pins"]
                 if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in front["inputs"] + front["outputs"])]
        edges = {pin["edge"] for pin in ports}
        if not failures.check(len(edges) == 1, f"the pins of {name} lie on {sorted(edges)}"):
            continue
        edge = edges.pop()
        if edge == "west":
            failures.check(x0 == core[0], f"region {name} does not stand on the west core edge")
            along = [round(pin["y"] * units) for pin in ports]
            low, high = y0, y1
        else:
            failures.check(edge == "north" and y1 == core[3], f"region {name} does not stand on the {edge} core edge")
            along = [round(pin["x"] * units) for pin in ports]
            low, high = x0, x1
        failures.check(low <= sum(along) / len(along) <= high, f"region {name} is not beside its pins")
        registers = [member for member in members if member.startswith(front["unit"] + ".")]
        failures.check(registers, f"region {name} holds no cell of {front['unit']}")
        outside = [member for member in members if member not in layout["components"]
                   or not (x0 <= layout["components"][member]["x"] < x1 and y0 <= layout["components"][member]["y"] < y1)]
        failures.check(not outside, f"{len(outside)} cells outside region {name}, such as {outside[:2]}")


def check_layers(failures, layout, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    failures.check(top == TOP_LAYER, f"MAX_ROUTING_LAYER is {top!r}, not {TOP_LAYER}")
    bottom = config.get("MIN_ROUTING_LAYER", "")
    failures.check(bottom in LAYER_ORDER, f"MIN_ROUTING_LAYER is {bottom!r}")
    above = [layer for layer in layout["special_layers"] | layout["wire_layers"]
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_LAYER)]
    failures.check(not above, f"wires on {sorted(above)}")
    failures.check(TOP_LAYER in layout["special_layers"], f"no supply straps on {TOP_LAYER}")


def check_scan(failures, layout):
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    for net, pins in nets.items():
        for component, pin in pins:
            net_of[(component, pin)] = net
    scan = [name for name, c in components.items() if c["master"].startswith(SCAN_FLOPS)]
    plain = [name for name, c in components.items()
             if c["master"].startswith(PLAIN_FLOPS) and not SPARE_NAME.match(name)]
    failures.check(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    spare_scan = [name for name in scan if SPARE_NAME.match(name)]
    failures.check(not spare_scan, f"{len(spare_scan)} spare cells are scan flops, such as {spare_scan[:3]}")
    if not failures.check(scan, "no scan flops"):
        return []

    outputs = {pin for pin in layout["pins"] if layout["pins"][pin].get("direction") == "OUTPUT"}

    def repeater_output(component):
        master = components.get(component, {}).get("master", "")
        if master.startswith(BUFFERS):
            return "X"
        if master.startswith(INVERTERS):
            return "Y"
        return None

    def forward(net, depth=0):
        """Scan-data pins and output ports that a net reaches, through buffers and inverters."""
        found = []
        for component, pin in nets.get(net, []):
            if component == "PIN":
                if pin in outputs and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
            elif pin == "A" and repeater_output(component) and depth < 64:
                found += forward(net_of.get((component, repeater_output(component)), ""), depth + 1)
            elif pin == "SCD":
                found.append((component, pin))
        return found

    def root(net, depth=0, inverted=False):
        """The port at the head of a tree of buffers and inverters, with the tree's polarity."""
        for component, pin in nets.get(net, []):
            if component == "PIN":
                return pin, inverted
            output = repeater_output(component)
            if output and pin == output and depth < 64:
                return root(net_of.get((component, "A"), ""), depth + 1,
                            inverted ^ components[component]["master"].startswith(INVERTERS))
        return None, inverted

    for name in scan + [n for n, c in components.items() if c["master"] == "sg13g2_slgcp_1"]:
        enable = net_of.get((name, "SCE"))
        failures.check(enable is not None and root(enable) == ("scan_en", False), f"{name}: SCE is not on scan_en")

    chains = []
    seen = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = layout["pins"].get(port, {}).get("net")
        order = []
        while net is not None:
            sinks = forward(net)
            flops = [component for component, pin in sinks if component != "PIN"]
            ends = [pin for component, pin in sinks if component == "PIN"]
            if ends:
                failures.check(ends == [f"scan_out[{chain}]"] and not flops, f"chain {chain} ends at {ends}")
                break
            if not failures.check(len(flops) == 1, f"chain {chain} forks or stops after {len(order)} flops"):
                break
            flop = flops[0]
            if not failures.check(flop not in seen, f"chain {chain} meets {flop} twice"):
                break
            seen.add(flop)
            order.append(flop)
            net = net_of.get((flop, "Q"))
        chains.append(order)
        if order:
            failures.check("reset_sync" not in order[-1] or "first" not in order[-1],
                           f"chain {chain} ends on the synchronizer's first stage {order[-1]}")
    missing = set(scan) - seen
    failures.check(not missing, f"{len(missing)} scan flops in no chain, such as {sorted(missing)[:3]}")
    lengths = [len(order) for order in chains]
    failures.check(lengths and max(lengths) - min(lengths) <= max(2, max(lengths) // 10),
                   f"chain lengths {lengths} are uneven")
    return lengths


def check_spares(failures, layout, sizes, pins):
    """Spare groups: whole, tied low within the group, on rows, and enough of them within reach of all logic."""
    units = layout["units"]
    components = layout["components"]
    nets = layout["nets"]
    net_of = {}
    for net, members in nets.items():
        for component, pin in members:
            net_of[(component, pin)] = net

    groups = defaultdict(dict)
    for name in components:
        match = SPARE_NAME.match(name)
        if match:
            groups[(int(match.group(1)), int(match.group(2)))][match.group(3)] = name
    if not failures.check(groups, "no spare cells"):
        return None

    row_spans = defaultdict(list)
    for x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        row_spans[y].append((x, x + count_x * step_x))

    centres = []
    area = 0.0
    for key, members in sorted(groups.items()):
        label = "spare_%02d_%02d" % key
        before = len(failures.items)
        names = set(members.values())
        ties = [name for cell, name in members.items() if SPARE_TIE.match(cell)]
        others = [cell for cell in members if cell not in SPARE_GROUP and not SPARE_TIE.match(cell)]
        failures.check(not others, f"{label} holds cells of no spare kind: {others}")
        for tie in ties:
            failures.check(components[tie]["master"] == SPARE_TIE_CELL[0],
                           f"{tie} is {components[tie]['master']}, not {SPARE_TIE_CELL[0]}")

        for cell, master in SPARE_GROUP.items():
            name = members.get(cell)
            if not failures.check(name is not None, f"{label} has no {cell}"):
                continue
            if not failures.check(components[name]["master"] == master,
                                  f"{name} is {components[name]['master']}, not {master}"):
                continue
            inputs, outputs = pins[master]
            for pin in sorted(inputs):
                net = net_of.get((name, pin))
                members_on_net = nets.get(net, [])
                tied = any((tie, SPARE_TIE_CELL[1]) in members_on_net for tie in ties)
                inside = all(component in names for component, _ in members_on_net)
                failures.check(tied and inside, f"{name} {pin} is not tied low within its group"
                               + (f" (net {net})" if net else ""))
            for pin in sorted(outputs):
                net = net_of.get((name, pin))
                failures.check(net is None or len(nets[net]) == 1, f"{name} {pin} drives net {net}")

        for name in names:
            component = components[name]
            if not failures.check(component["x"] is not None, f"{name} is not placed"):
                continue
            width = round(sizes[component["master"]][0] * units)
            on_row = any(x0 <= component["x"] and component["x"] + width <= x1
                         for x0, x1 in row_spans.get(component["y"], []))
            failures.check(on_row, f"{name} at ({component['x'] / units:.2f}, {component['y'] / units:.2f}) "
                           "is on no row")
            area += sizes[component["master"]][0] * sizes[component["master"]][1]
        if len(failures.items) == before:
            centres.append((sum(components[name]["x"] for name in names) / len(names),
                            sum(components[name]["y"] for name in names) / len(names)))

    # COUNT
    row_height = round(sizes[SPARE_GROUP["flop"]][1] * units)
    logic_area = sum(count_x * step_x * row_height * count_y for _, _, count_x, count_y, step_x, _ in layout["rows"])
    needed = int(logic_area / (SPARE_PITCH_UM * units) ** 2)
    failures.check(len(centres) >= needed,
                   f"{len(centres)} whole spare groups, fewer than one for each {SPARE_PITCH_UM} um square "
                   f"of the {logic_area / units ** 2 / 1e6:.3f} mm2 of logic ({needed})")

    # SPREAD
    gates = len(SPARE_GROUP) - 1
    reach = SPARE_REACH_UM * units
    step = SPARE_SAMPLE_UM * units
    worst = None
    for x0, y0, count_x, count_y, step_x, _ in layout["rows"]:
        y = y0 + row_height // 2
        x = x0
        while x <= x0 + count_x * step_x:
            near = sum(1 for cx, cy in centres if abs(cx - x) + abs(cy - y) <= reach)
            if worst is None or near < worst[0]:
                worst = (near, x, y)
            x += step
    if worst is not None:
        near, x, y = worst
        failures.check(near * gates >= SPARE_CHANGE[0] and near >= SPARE_CHANGE[1],
                       f"logic at ({x / units:.1f}, {y / units:.1f}) has {near * gates} spare gates and "
                       f"{near} spare flops within {SPARE_REACH_UM} um, fewer than {SPARE_CHANGE[0]} and "
                       f"{SPARE_CHANGE[1]}")
    return {"groups": len(groups), "whole": len(centres), "needed": needed, "area": area,
            "cells": sum(len(members) for members in groups.values()), "worst": worst}


def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin-map", required=True, help="the released block's outline and pins")
    args = parser.parse_args()

    failures = Failures()
    try:
        sizes = read_lef(args.lef)
        pins = read_lef_pins(args.lef)
        plan = json.loads(Path(args.plan).read_text())
        config = read_config(args.config)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)
        reference = pin_map.read_map(args.pin_map)
    except (OSError, ValueError, AttributeError, pin_map.Failure) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot read the inputs: {error}")
        return 1

    try:
        core, utilization = check_outline(failures, floorplan, plan, sizes)
        macros = check_macros(failures, placed, plan, sizes, core)
        check_macros(failures, floorplan, plan, sizes, core)
        check_pins(failures, placed, plan, macros, core)
        check_pin_map(failures, [("floorplan", args.floorplan_def), ("placed", args.placed_def)], reference,
                      Path(args.pin_map).name)
        check_regions(failures, placed, plan)
        check_front_ends(failures, placed, plan, core)
        check_layers(failures, placed, config)
        lengths = check_scan(failures, placed)
        spares = check_spares(failures, placed, sizes, pins)
    except KeyError as error:
        print(f"FLOORPLAN CHECK FAIL: unknown cell or field {error}")
        return 1
    except pin_map.Failure as error:
        print(f"FLOORPLAN CHECK FAIL: cannot read the pins: {error}")
        return 1

    units = floorplan["units"]
    print(f"core {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
          f"utilization at the floorplan {utilization:.4f}, {len(macros)} macros, scan chains {lengths}")
    die = reference["die"]
    print(f"pins: {len(reference['pins'])} pins and the die {die[2] / 1000:.2f} x {die[3] / 1000:.2f} um held to "
          f"{Path(args.pin_map).name}")
    if spares:
        near, x, y = spares["worst"] or (0, 0, 0)
        print(f"spares: {spares['whole']} whole groups of {spares['groups']} (at least {spares['needed']}), "
              f"{spares['cells']} cells, {spares['area']:.0f} um2; fewest within {SPARE_REACH_UM} um: {near} groups, "
              f"at ({x / units:.1f}, {y / units:.1f})")
    for item in failures.items:
        print(f"fail: {item}")
    if failures.items:
        print(f"FLOORPLAN CHECK FAIL: {len(failures.items)} findings")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
