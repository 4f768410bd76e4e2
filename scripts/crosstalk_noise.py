#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from noise_margin import read_subcircuits  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SUPPLY = {"fast": 1.32, "slow": 1.08}
THRESHOLD = 0.5        # share of a receiver's margin above which a net is listed
SIMULATED = 3000       # most nets simulated at one corner (c8: up to 1,580 over their margin by the bound)
COMPARED = 20          # nets under their margin simulated beside them
LISTED = 15
START_NS = 2.5         # aggressors switch after a register driver has taken its state
EDGE_NS = 0.3
TIE_CELLS = {"sg13g2_tielo", "sg13g2_tiehi"}
MEMORY_CONTROL = {"A_CLK", "A_MEN", "A_WEN", "A_REN"}


class Failure(Exception):
    pass


# LIBERTY
# A simple attribute ends at its semicolon or, as in the memory views, at the end of its line.
GROUP = re.compile(r"\s*(?:(\})|(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*([^;\n{}]*?)\s*(?:;|(?=\n)))", re.S)


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while True:
        found = GROUP.match(text, position)
        if not found:
            break
        position = found.end()
        close, kind, name, opener, attribute, value = found.groups()
        if close:
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced brace at character {position}")
            stack.pop()
        elif kind and opener == "{":
            group = {"kind": kind, "name": name.strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif kind:
            stack[-1]["attributes"][kind] = name
        else:
            stack[-1]["attributes"][attribute] = value.strip().strip('"')
    if text[position:].strip():
        raise Failure(f"{path}: unparsed text at character {position}: {text[position:position + 60]!r}")
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text.replace('"', " ").replace(",", " "))]


def table_slope(table, templates):
    # Delay slope against load at the smallest input slew, the largest over the load steps past the first
    # (ns/pF, that is kohm). The first step and the slower input slews mix the input ramp into the slope.
    template = templates.get(table["name"], {})
    values = table["attributes"].get("values")
    if values is None:
        return None
    index_1 = numbers(table["attributes"].get("index_1", template.get("index_1", "")))
    index_2 = numbers(table["attributes"].get("index_2", template.get("index_2", "")))
    data = numbers(values)
    if template.get("variable_1") == "total_output_net_capacitance":
        loads, slews = index_1, index_2
        row = [data[i * max(1, len(slews))] for i in range(len(loads))]
    else:
        slews, loads = index_1, index_2
        row = data[:len(loads)]
    if len(loads) < 3 or len(data) != len(loads) * max(1, len(slews)):
        return None
    return max((row[k + 1] - row[k]) / (loads[k + 1] - loads[k]) for k in range(1, len(loads) - 1))


def liberty_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        library = library["groups"][0]
        templates = {group["name"]: group["attributes"] for group in library["groups"]
                     if group["kind"] == "lu_table_template"}
        for cell in (group for group in library["groups"] if group["kind"] == "cell"):
            kinds = {group["kind"] for group in cell["groups"]}
            sequential = bool(kinds & {"ff", "latch", "memory", "statetable"}) or \
                "clock_gating_integrated_cell" in cell["attributes"] or cell["name"].startswith("RM_")
            entry = {"sequential": sequential, "pins": {}, "hold": {}, "functions": {}}
            pins = []
            for group in cell["groups"]:
                if group["kind"] == "pin":
                    pins.append(group)
                elif group["kind"] == "bus":
                    pins.append(group)
            for pin in pins:
                direction = pin["attributes"].get("direction")
                capacitance = float(pin["attributes"].get("capacitance", 0) or 0)
                entry["pins"][pin["name"]] = {"direction": direction, "capacitance": capacitance,
                                              "clock": pin["attributes"].get("clock") == "true"}
                for bit in (group for group in pin["groups"] if group["kind"] == "pin"):
                    entry["pins"][bit["name"]] = {
                        "direction": direction,
                        "capacitance": float(bit["attributes"].get("capacitance", capacitance) or capacitance),
                        "clock": False}
                if direction != "output":
                    continue
                if "function" in pin["attributes"]:
                    entry["functions"][pin["name"]] = pin["attributes"]["function"]
                timings = [group for group in pin["groups"] if group["kind"] == "timing"]
                for bit in (group for group in pin["groups"] if group["kind"] == "pin"):
                    timings += [group for group in bit["groups"] if group["kind"] == "timing"]
                for timing in timings:
                    for table in timing["groups"]:
                        side = {"cell_fall": "low", "cell_rise": "high"}.get(table["kind"])
                        slope = table_slope(table, templates) if side else None
                        if slope is not None and slope > 0:
                            resistance = slope / math.log(2) * 1000.0
                            entry["hold"].setdefault(pin["name"], {})
                            entry["hold"][pin["name"]][side] = max(entry["hold"][pin["name"]].get(side, 0.0),
                                                                  resistance)
            cells[cell["name"]] = entry
    return cells


# SPEF
class Net:
    __slots__ = ("name", "connections", "ground", "coupling", "resistors")

    def __init__(self, name):
        self.name = name
        self.connections = []   # (node, direction, master or None for a port)
        self.ground = {}        # node -> pF
        self.coupling = []      # (node, other node, pF)
        self.resistors = []     # (node, node, ohm)


def read_spef(path, threshold_ff=0.0, wire_scale=1.0):
    names = {}
    scale_c, scale_r = None, None
    nets = []
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if not line.strip():
                continue
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale_c = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
                continue
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                scale_r = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
                continue
            if line.startswith("*D_NET"):
                current = Net(line.split()[1])
                nets.append(current)
                section = None
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                current, section = None, None
                continue
            if current is None:
                if line.startswith("*") and section is None and re.match(r"^\*\d+\s", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                continue
            fields = line.split()
            if section == "conn":
                if fields[0] == "*I":
                    master = fields[fields.index("*D") + 1] if "*D" in fields else None
                    current.connections.append((fields[1], fields[2], master))
                elif fields[0] == "*P":
                    current.connections.append((fields[1], fields[2], None))
            elif section == "cap":
                if len(fields) == 3:
                    current.ground[fields[1]] = current.ground.get(fields[1], 0.0) + float(fields[2])
                elif len(fields) == 4:
                    own, other = fields[1], fields[2]
                    if not owned(current, own):
                        own, other = other, own
                    if not owned(current, own):
                        raise Failure(f"{path}: net {current.name}: coupling {line.strip()!r} has no node of its own")
                    current.coupling.append((own, other, float(fields[3])))
                else:
                    raise Failure(f"{path}: net {current.name}: unparsed capacitor line {line.strip()!r}")
            elif section == "res":
                if len(fields) != 4:
                    raise Failure(f"{path}: net {current.name}: unparsed resistor line {line.strip()!r}")
                current.resistors.append((fields[1], fields[2], float(fields[3])))
    if scale_c is None or scale_r is None:
        raise Failure(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise Failure(f"{path}: no nets")
    folded = {"entries": 0, "moved": 0.0, "left": 0}
    for net in nets:
        entries, moved = fold_threshold(net, threshold_ff / 1000.0)
        folded["entries"] += entries
        folded["moved"] += moved * scale_c
        folded["left"] += sum(1 for _, _, value in net.coupling if value == 0.0)
        net.ground = {node: value * scale_c for node, value in net.ground.items()}
        net.coupling = [(node, other, value * scale_c) for node, other, value in net.coupling]
        net.resistors = [(first, second, value * scale_r * wire_scale) for first, second, value in net.resistors]
    return names, nets, folded


def owned(net, node):
    return node.split(":")[0] == net.name or any(node == own for own, _, _ in net.connections)


def fold_threshold(net, limit):
    # The extraction writes a coupling under its threshold as 0 and adds it to its own node's ground. Each
    # such entry is taken back as a coupling at the threshold, out of that node's ground, and where the
    # ground is smaller they share what there is.
    zeros, moved = {}, 0.0
    for number, (node, _, value) in enumerate(net.coupling):
        if value == 0.0:
            zeros.setdefault(node, []).append(number)
    for node, numbers in zeros.items():
        ground = net.ground.get(node, 0.0)
        taken = min(ground, limit * len(numbers))
        if node in net.ground:
            net.ground[node] = ground - taken
        for number in numbers:
            own, other, _ = net.coupling[number]
            net.coupling[number] = (own, other, taken / len(numbers))
        moved += taken
    return sum(len(numbers) for numbers in zeros.values()), moved


# NETLIST AND LAYOUT
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(?:sg13g2_\w+|RM_\w+)\s+\S+\s*\((.*?)\);", re.M | re.S)
BINDING = re.compile(r"\.\w+\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)
REFERENCE = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?")


def netlist_nets(path):
    # Every net of the netlist with the number of pins and ports on it. An assign joins its two names
    # into one net, which the extraction writes under the right-hand name.
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    buses, pins = {}, {}
    for kind, high, low, name in DECLARATION.findall(text):
        name = name[1:] if name.startswith("\\") else name
        bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
            if high else [name]
        if high:
            buses[name] = bits
        for bit in bits:
            pins[bit] = pins.get(bit, 0) + (0 if kind == "wire" else 1)
    if not pins:
        raise Failure(f"{path}: no net declarations")

    def references(expression):
        expression = re.sub(r"\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+", "", expression)
        found = []
        for escaped, name, bit in REFERENCE.findall(expression):
            if escaped:
                found.append(escaped)
            elif bit:
                found.append(f"{name}[{bit}]")
            else:
                found += buses.get(name, [name])
        for name in found:
            if name not in pins:
                raise Failure(f"{path}: {name} is connected but never declared")
        return found

    for body in INSTANCE.findall(text):
        for expression in BINDING.findall(body):
            for name in references(expression):
                pins[name] += 1
    for left, right in ASSIGN.findall(text):
        targets, sources = references(left), references(right)
        if len(targets) != 1 or len(sources) != 1:
            raise Failure(f"{path}: unparsed assign {left} = {right}")
        pins[sources[0]] += pins.pop(targets[0])
    return pins


def check_link(args, names, nets):
    # The extraction must belong to the netlist and layout that the check signs: every net of the netlist
    # with two or more pins is in it, it has no other net, and it is no older than the final DEF.
    problems = []
    pins = netlist_nets(args.netlist)
    routed = {name for name, count in pins.items() if count >= 2}
    extracted = {readable(names, net.name) for net in nets}
    missing = sorted(routed - extracted)
    foreign = sorted(extracted - set(pins))
    print(f"{args.run}: netlist {len(pins)} nets, {len(routed)} with two or more pins; extraction {len(extracted)} nets")
    if missing or foreign or len(routed) != len(extracted):
        problems.append(f"link: {args.spef} does not match {args.netlist}: {len(missing)} of its {len(routed)} "
                        f"routed nets are missing (first {', '.join(missing[:3]) or '-'}), {len(foreign)} nets are "
                        f"not in the netlist (first {', '.join(foreign[:3]) or '-'})")
    with open(args.def_file) as layout:
        design = next((line.split()[1] for line in itertools.islice(layout, 200) if line.startswith("DESIGN ")), None)
    spef_design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', Path(args.spef).read_text(errors="replace")[:2000], re.M)
    if design is None or spef_design is None or design != spef_design.group(1):
        problems.append(f"link: {args.def_file} and {args.spef} do not name the same design")
    layout_time, extraction_time = os.path.getmtime(args.def_file), os.path.getmtime(args.spef)
    if extraction_time < layout_time:
        stamp = "%Y-%m-%d %H:%M:%S"
        problems.append(f"link: {args.spef} ({time.strftime(stamp, time.gmtime(extraction_time))}) is older than "
                        f"the final DEF {args.def_file} ({time.strftime(stamp, time.gmtime(layout_time))})")
    if problems:
        raise Failure("\n".join(problems))


def extraction_threshold(path):
    found = re.search(r"Coupling thresh+old is ([0-9.]+) fF", Path(path).read_text())
    if not found:
        raise Failure(f"{path}: no coupling threshold line")
    return float(found.group(1))


def bus(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def pin_capacitance_of(liberty, master, pin):
    pins = liberty.get(master, {"pins": {}})["pins"]
    found = pins.get(pin) or pins.get(bus(pin))
    if found is None:
        raise Failure(f"{master} {pin}: not in the cell views")
    return found["capacitance"]


def readable(names, node):
    head, _, tail = node.partition(":")
    head = names.get(head, head)
    return f"{head}/{tail}" if tail else head


# BOUNDS
def read_margins(path, corner):
    margins = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("corner\t"):
            continue
        fields = line.split("\t")
        if fields[0] == corner:
            margins[(fields[1], fields[2])] = {"low": float(fields[4]), "high": float(fields[5])}
    if not margins:
        raise Failure(f"{path}: no margins for the {corner} corner")
    return margins


def read_slews(path):
    slews = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "rise_ns", "fall_ns"]:
        raise Failure(f"{path}: no header pin rise_ns fall_ns")
    for line in lines[1:]:
        pin, rise, fall = line.split("\t")
        slews[pin] = {"high": float(rise), "low": float(fall)}
    return slews


def read_ties(path, corner):
    ties = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if fields[0] == corner:
            ties[fields[1]] = {fields[2]: float(fields[3])}
    if set(ties) != TIE_CELLS:
        raise Failure(f"{path}: no tie cell resistances for the {corner} corner")
    return ties


def receiver_class(cell, pin, liberty):
    if cell.startswith("RM_"):
        return "memory control" if re.sub(r"\[\d+\]$", "", pin) in MEMORY_CONTROL else "memory input"
    if liberty[cell]["sequential"]:
        return "register clock" if liberty[cell]["pins"].get(pin, {}).get("clock") else "register input"
    return "logic"


def analyse(args, corner):
    supply = SUPPLY[corner]
    liberty = liberty_cells(args.liberty)
    margins = read_margins(args.margins, corner)
    slews = read_slews(args.slews)
    ties = read_ties(args.ties, corner)
    port_driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+(\S+)", Path(args.sdc).read_text())
    if not port_driver:
        raise Failure(f"{args.sdc}: no set_driving_cell")
    port_hold = liberty[port_driver.group(1)]["hold"][port_driver.group(2)]
    names, nets, folded = read_spef(args.spef, args.threshold_ff, args.wire_scale)
    check_link(args, names, nets)
    print(f"{args.run}: {folded['entries']} couplings written as 0 taken at the extraction's threshold of "
          f"{args.threshold_ff:g} fF, {1000 * folded['moved']:.0f} fF out of ground, {folded['left']} left at 0 "
          f"on nodes without ground; wire resistance x{args.wire_scale:g}")

    owner = {}
    for index, net in enumerate(nets):
        for node, _, _ in net.connections:
            owner[node] = index
        for node in net.ground:
            owner[node] = index
        for first, second, _ in net.resistors:
            owner[first] = index
            owner[second] = index

    # Every net's driver, holding resistance and fastest edges
    fastest = min(value for pin in slews.values() for value in pin.values() if value > 0)
    drivers = []
    quiet = set()
    assumed = 0
    for index, net in enumerate(nets):
        found = [(node, master) for node, direction, master in net.connections
                 if (master is None and direction == "I") or (master is not None and direction == "O")]
        if len(found) != 1:
            drivers.append(None)
            continue
        node, master = found[0]
        pin = readable(names, node)
        if master is None:
            hold = port_hold
        elif master in TIE_CELLS:
            hold = ties[master]
            quiet.add(index)
        else:
            cell = liberty.get(master)
            name = pin.split("/")[-1]
            name = name if cell and name in cell["hold"] else bus(name)
            if cell is None or name not in cell["hold"] or set(cell["hold"][name]) != {"low", "high"}:
                raise Failure(f"{corner}: driver {pin} ({master}) has no delay table in the cell views")
            hold = cell["hold"][name]
        edges = slews.get(pin)
        if edges is None:
            raise Failure(f"{corner}: driver {pin} has no slew in {args.slews}")
        if min(edges.values()) <= 0 and index not in quiet:
            # A driver that the timer leaves without an edge is taken at the corner's fastest edge.
            edges = {"low": fastest, "high": fastest}
            assumed += 1
        drivers.append({"node": node, "pin": pin, "master": master or "port", "hold": hold, "slews": edges})
    print(f"{args.run}: {len(nets)} nets, {sum(1 for d in drivers if d)} driven; {len(quiet)} tie nets never switch; "
          f"{assumed} drivers without a timed edge taken at the fastest edge, {1000 * fastest:.1f} ps")

    rows = []
    for index, net in enumerate(nets):
        driver = drivers[index]
        receivers = []
        for node, direction, master in net.connections:
            if master is None and direction == "O":
                receivers.append((node, "port", readable(names, node), None))
            elif master is not None and direction == "I":
                pin = readable(names, node)
                pin_name = pin.split("/")[-1]
                if master.startswith("sg13g2_antenna"):
                    continue
                key = (master, re.sub(r"\[\d+\]$", "", pin_name))
                if key not in margins:
                    raise Failure(f"{corner}: receiver {pin} ({master}) has no noise margin")
                receivers.append((node, master, pin, key))
        coupled = [(node, other, value) for node, other, value in net.coupling if value > 0]
        if driver is None:
            if receivers and coupled:
                raise Failure(f"{corner}: net {readable(names, net.name)} has receivers and coupling but no single driver")
            continue
        if not receivers:
            continue
        total_coupling = sum(value for _, _, value in coupled)
        pin_capacitance = 0.0
        for node, master, pin, key in receivers:
            if key:
                pin_capacitance += pin_capacitance_of(liberty, master, pin.split("/")[-1])
        ground = sum(net.ground.values()) + pin_capacitance
        for side in ("low", "high"):
            # A tie cell holds one level only.
            if side not in driver["hold"]:
                continue
            if not coupled:
                peaks = {node: 0.0 for node, *_ in receivers}
            else:
                peaks = devgan(net, driver, coupled, side, supply, nets, owner, drivers, quiet, names)
                sharing = supply * total_coupling / (total_coupling + ground)
                peaks = {node: min(value, sharing) for node, value in peaks.items()}
            worst = None
            for node, master, pin, key in receivers:
                peak = peaks[node]
                margin = margins[key][side] if key else None
                ratio = peak / margin if margin else 0.0
                kind = receiver_class(master, pin.split("/")[-1], liberty) if key else "port"
                if worst is None or ratio > worst["ratio"]:
                    worst = {"net": index, "name": readable(names, net.name), "side": side, "driver": driver["pin"],
                             "master": driver["master"], "hold": driver["hold"][side], "coupling": total_coupling,
                             "ground": ground, "peak": peak, "receiver": pin, "receiver_node": node,
                             "kind": kind, "margin": margin, "ratio": ratio}
                if key and ratio >= THRESHOLD:
                    rows.append({"net": index, "name": readable(names, net.name), "side": side, "driver": driver["pin"],
                                 "master": driver["master"], "hold": driver["hold"][side], "coupling": total_coupling,
                                 "ground": ground, "peak": peak, "receiver": pin, "receiver_node": node,
                                 "kind": kind, "margin": margin, "ratio": ratio, "listed": True})
            worst["listed"] = False
            rows.append(worst)
    return rows, nets, names, drivers, owner, quiet, liberty


def aggressor_slew(other, side, owner, drivers, quiet):
    # The aggressor's edge at its driver, the fastest anywhere on it. A victim held low sees rising
    # aggressors, one held high falling ones.
    index = owner.get(other)
    if index is None or drivers[index] is None:
        return None
    if index in quiet:
        return math.inf
    return drivers[index]["slews"]["high" if side == "low" else "low"]


def devgan(net, driver, coupled, side, supply, nets, owner, drivers, quiet, names):
    # Each coupling injects Cc * Vdd / slew into the victim's resistor network, which the driver holds through
    # its holding resistance; the DC solution bounds every node's peak.
    nodes = {driver["node"]: 0}
    for first, second, _ in net.resistors:
        for node in (first, second):
            nodes.setdefault(node, len(nodes))
    for node, *_ in net.connections:
        nodes.setdefault(node, len(nodes))
    for node, _, _ in coupled:
        nodes.setdefault(node, len(nodes))
    size = len(nodes)
    conductance = numpy.zeros((size, size))
    conductance[0, 0] += 1.0 / driver["hold"][side]
    for first, second, ohm in net.resistors:
        a, b = nodes[first], nodes[second]
        g = 1.0 / max(ohm, 1e-3)
        conductance[a, a] += g
        conductance[b, b] += g
        conductance[a, b] -= g
        conductance[b, a] -= g
    # Nodes with no resistor path to the driver sit at the driver's node, as an unresolved lump would.
    reached = {0}
    adjacency = {}
    for first, second, _ in net.resistors:
        adjacency.setdefault(nodes[first], []).append(nodes[second])
        adjacency.setdefault(nodes[second], []).append(nodes[first])
    stack = [0]
    while stack:
        for near in adjacency.get(stack.pop(), []):
            if near not in reached:
                reached.add(near)
                stack.append(near)
    merged = {node: (number if number in reached else 0) for node, number in nodes.items()}
    current = numpy.zeros(size)
    for node, other, value in coupled:
        slew = aggressor_slew(other, side, owner, drivers, quiet)
        if slew is None:
            raise Failure(f"net {readable(names, net.name)}: coupled node {other} belongs to no driven net")
        if math.isinf(slew):
            continue
        current[merged[node]] += value * 1e-12 * supply / (slew * 1e-9)
    for number in range(size):
        if number not in reached:
            conductance[number, number] = 1.0
    voltages = numpy.linalg.solve(conductance, current)
    return {node: float(voltages[merged[node]]) for node, *_ in net.connections}


# SIMULATION
MODELS = {"fast": ("mos_ff", -40), "slow": ("mos_ss", 125)}
RESET = {"RESET_B": 0, "CLK": 0, "D": 0, "SCD": 0, "SCE": 0}
LOADED = {"RESET_B": 1, "CLK": "edge", "D": 1, "SCD": 1, "SCE": 0}
REGISTER_STATES = {
    "sg13g2_sdfrbpq": {"Q": {"low": RESET, "high": LOADED}},
    "sg13g2_dfrbp": {"Q": {"low": RESET, "high": LOADED}, "Q_N": {"low": LOADED, "high": RESET}},
    "sg13g2_slgcp": {"GCLK": {"low": {"CLK": 0, "GATE": 0, "SCE": 0}, "high": {"CLK": "edge", "GATE": 1, "SCE": 0}}},
}


def holding_states(master, pin, side, liberty, cell_pins):
    # Every level of the driver's inputs that gives the held level; none for a register, clock gate or memory
    # output, which a resistor stands for.
    function = liberty.get(master, {}).get("functions", {}).get(pin)
    if not function or master not in cell_pins:
        return None
    inputs = [name for name in cell_pins[master] if name not in ("VDD", "VSS", pin)]
    words = set(re.findall(r"[A-Za-z_]\w*", function))
    if not words <= set(inputs):
        return None
    expression = function.replace("!", "1-").replace("*", "&").replace("+", "|")
    states = []
    for levels in itertools.product((0, 1), repeat=len(inputs)):
        setting = dict(zip(inputs, levels))
        value = eval(re.sub(r"[A-Za-z_]\w*", lambda word: str(setting[word.group(0)]), expression)) & 1
        if value == (1 if side == "high" else 0):
            states.append(setting)
    return states


def simulation_deck(args, corner, row, nets, names, drivers, owner, quiet, liberty, cell_pins):
    supply = SUPPLY[corner]
    net = nets[row["net"]]
    driver = drivers[row["net"]]
    side = row["side"]
    pin = driver["pin"].split("/")[-1]
    master = driver["master"]
    if master in TIE_CELLS:
        states = [{}]
    elif master in cell_pins and pin in REGISTER_STATES.get(re.sub(r"_\d+$", "", master), {}):
        # A register takes its level from a reset or a clock edge ahead of the aggressors.
        states = [REGISTER_STATES[re.sub(r"_\d+$", "", master)][pin][side]]
    else:
        states = holding_states(master, pin, side, liberty, cell_pins)
    section, temperature = MODELS[corner]
    lines = [f"* crosstalk on {row['name']}, held {side}, {corner} corner", f"vdd vdd 0 {supply}"]
    if states:
        lines += [f".lib {args.models}/cornerMOSlv.lib {section}", f".include {args.cells_spice}",
                  f".temp {temperature}"]
    else:
        states = [None]

    lines.append(f"vedge edge 0 pwl(0 0 {EDGE_NS}n 0 {EDGE_NS + 0.05}n {supply})")

    # Aggressors: ideal ramps at their drivers' edges, all together, against the held level. Aggressors with
    # the same edge share one source.
    sources = []
    ramps = {}
    slowest, fastest = 0.0, math.inf
    begin, end = (0.0, supply) if side == "low" else (supply, 0.0)
    for node, other, value in net.coupling:
        if value <= 0:
            continue
        slew = aggressor_slew(other, side, owner, drivers, quiet)
        if slew is None or math.isinf(slew):
            sources.append((node, value, None))
            continue
        if slew not in ramps:
            ramps[slew] = f"a{len(ramps)}"
            lines.append(f"v{ramps[slew]} {ramps[slew]} 0 pwl(0 {begin} {START_NS}n {begin} {START_NS + slew:.5f}n {end})")
        sources.append((node, value, ramps[slew]))
        slowest, fastest = max(slowest, slew), min(fastest, slew)

    # One copy of the victim for every holding state of its driver
    measured = []
    for copy, state in enumerate(states):
        numbering = {}

        def node_name(node):
            return numbering.setdefault(node, f"c{copy}n{len(numbering) + 1}")

        top = node_name(driver["node"])
        if state is None:
            rail = "0" if side == "low" else "vdd"
            lines.append(f"rhold{copy} {top} {rail} {driver['hold'][side]:.3f}")
        else:
            connections = []
            for name in cell_pins[master]:
                if name == pin:
                    connections.append(top)
                elif name == "VDD":
                    connections.append("vdd")
                elif name == "VSS":
                    connections.append("0")
                elif name not in state:
                    connections.append(f"c{copy}_{name}")
                elif state[name] == "edge":
                    connections.append("edge")
                else:
                    connections.append("vdd" if state[name] else "0")
            lines.append(f"xdriver{copy} {' '.join(connections)} {master}")
        for number, (first, second, ohm) in enumerate(net.resistors):
            lines.append(f"r{copy}_{number} {node_name(first)} {node_name(second)} {max(ohm, 1e-3):.4f}")
        for number, (node, direction, receiver) in enumerate(net.connections):
            node_name(node)
            if receiver is not None and direction == "I":
                receiver_pin = readable(names, node).split("/")[-1]
                capacitance = pin_capacitance_of(liberty, receiver, receiver_pin)
                lines.append(f"cpin{copy}_{number} {node_name(node)} 0 {capacitance:.6g}p")
                if not receiver.startswith("sg13g2_antenna"):
                    measured.append((copy, node, node_name(node)))
        for number, (node, value) in enumerate(net.ground.items()):
            lines.append(f"cg{copy}_{number} {node_name(node)} 0 {value:.6g}p")
        for number, (node, value, source) in enumerate(sources):
            lines.append(f"cc{copy}_{number} {node_name(node)} {source or 0} {value:.6g}p")
        # Nodes that the extraction leaves without a resistor path get 1 Mohm to the driver's, so that the
        # solver sees no floating node.
        lines += [f"rtie{copy}_{number} {name} {top} 1e6" for number, name in enumerate(numbering.values())
                  if name != top]

    total = sum(net.ground.values()) + sum(value for _, _, value in net.coupling)
    settle = max(driver["hold"][side] * total * 1e-3, 0.05)
    stop = START_NS + slowest + 10 * settle
    step = min(fastest / 20, 0.005)
    lines += [f".tran {step:.5f}n {stop:.4f}n", ".control", "run"]
    kind = "max" if side == "low" else "min"
    for number, (_, _, name) in enumerate(measured):
        lines.append(f"meas tran peak{number} {kind} v({name}) from={START_NS - 0.05}n")
    # Each copy's driver must hold its level before the aggressors move.
    for copy in range(len(states)):
        lines.append(f"meas tran level{copy} find v(c{copy}n1) at={START_NS - 0.05}n")
    lines += ["quit", ".endc", ".end"]
    return "\n".join(lines) + "\n", measured, len(states) if states != [None] else 0


def simulate(folder, label, text, measured, side, supply, copies):
    path = folder / f"{label}.sp"
    path.write_text(text)
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", path.name], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    log = result.stdout + result.stderr
    (folder / f"{label}.log").write_text(log)
    errors = [line.strip() for line in log.splitlines() if re.match(r"\s*error", line, re.I)]
    if result.returncode != 0 or errors:
        raise Failure(f"{label}: ngspice exit {result.returncode}: " + "; ".join(errors[:2]))
    for copy in range(max(copies, 1)):
        found = re.search(rf"^level{copy}\s*=\s*([-+0-9.eE]+)", log, re.M)
        quiet = 0.0 if side == "low" else supply
        if not found or abs(float(found.group(1)) - quiet) > 0.1 * supply:
            raise Failure(f"{label}: the driver of copy {copy} does not hold the {side} level before the aggressors move")
    peaks = {}
    for number, (_, node, _) in enumerate(measured):
        found = re.search(rf"^peak{number}\s*=\s*([-+0-9.eE]+)", log, re.M)
        if not found:
            raise Failure(f"{label}: no peak{number} in {folder / (label + '.log')}")
        value = float(found.group(1))
        peak = value if side == "low" else supply - value
        peaks[node] = max(peaks.get(node, -math.inf), peak)
    return peaks


# REPORT
BUCKETS = [0.1, 0.2, 0.3, 0.5, 1.0]


def margin_text(margin):
    return "-" if margin is None else f"{1000 * margin:.0f}"


def check(args):
    folder = Path(args.work)
    folder.mkdir(parents=True, exist_ok=True)
    problems = []
    corner, run = args.corner, args.run
    supply = SUPPLY[corner]
    args.threshold_ff = extraction_threshold(args.extraction_log)
    rows, nets, names, drivers, owner, quiet, liberty = analyse(args, corner)
    worst_rows = [row for row in rows if not row["listed"]]
    listed = sorted((row for row in rows if row["listed"]), key=lambda row: -row["ratio"])

    with open(folder / f"{run}_bounds.tsv", "w") as table:
        table.write("net\tside\tdriver\tdriver_cell\thold_ohm\tcoupling_ff\tground_ff\tbound_mv\treceiver\tclass\t"
                    "margin_mv\tratio\n")
        for row in sorted(worst_rows, key=lambda row: -row["ratio"]):
            table.write(f"{row['name']}\t{row['side']}\t{row['driver']}\t{row['master']}\t{row['hold']:.0f}\t"
                        f"{1000 * row['coupling']:.3f}\t{1000 * row['ground']:.3f}\t{1000 * row['peak']:.1f}\t"
                        f"{row['receiver']}\t{row['kind']}\t{margin_text(row['margin'])}\t{row['ratio']:.4f}\n")

    print(f"{run}: bound against the receivers' smallest margin, nets by the worst receiver")
    for side in ("low", "high"):
        ratios = [row["ratio"] for row in worst_rows if row["side"] == side and row["margin"]]
        counts = []
        lower = 0.0
        for upper in BUCKETS:
            counts.append(f"{int(100 * lower)}-{int(100 * upper)}%: {sum(1 for r in ratios if lower <= r < upper)}")
            lower = upper
        counts.append(f">=100%: {sum(1 for r in ratios if r >= 1.0)}")
        peaks = sorted(row["peak"] for row in worst_rows if row["side"] == side and row["margin"])
        print(f"  held {side}: {len(ratios)} nets; " + ", ".join(counts) +
              f"; bound median {1000 * peaks[len(peaks) // 2]:.0f} mV, 99th percentile "
              f"{1000 * peaks[int(0.99 * (len(peaks) - 1))]:.0f} mV, largest {1000 * peaks[-1]:.0f} mV")
    for kind in ("register input", "register clock", "memory control", "memory input", "logic"):
        of_kind = [row for row in worst_rows if row["kind"] == kind]
        if of_kind:
            top = max(of_kind, key=lambda row: row["ratio"])
            print(f"  worst {kind} net: {top['name']} held {top['side']}, bound {1000 * top['peak']:.0f} mV at "
                  f"{top['receiver']} against {1000 * top['margin']:.0f} mV ({100 * top['ratio']:.1f}%)")

    # Nets over the threshold: each net and side once, the worst first
    chosen = []
    seen = set()
    for row in listed:
        key = (row["net"], row["side"])
        if key not in seen:
            seen.add(key)
            chosen.append(row)
    with open(folder / f"{run}_over_threshold.tsv", "w") as table:
        table.write("net\tside\treceiver\tclass\tbound_mv\tmargin_mv\tratio\n")
        for row in chosen:
            table.write(f"{row['name']}\t{row['side']}\t{row['receiver']}\t{row['kind']}\t{1000 * row['peak']:.0f}\t"
                        f"{1000 * row['margin']:.0f}\t{row['ratio']:.3f}\n")
    over_margin = [row for row in chosen if row["ratio"] >= 1.0]
    print(f"{run}: {len(chosen)} net sides over {THRESHOLD:.0%} of a receiver's margin, "
          f"{len(over_margin)} over the margin itself")
    # Every net over its margin is simulated, and the worst of the rest, and of the rest that reach a register
    # or a memory, for comparison with the bound.
    under = [row for row in chosen if row["ratio"] < 1.0]
    sensitive = [row for row in under if row["kind"] != "logic"][:COMPARED]
    selected = over_margin + under[:COMPARED] + [row for row in sensitive if row not in under[:COMPARED]]
    if len(over_margin) > SIMULATED:
        problems.append(f"{run}: {len(over_margin)} nets over their margin, more than the {SIMULATED} that "
                        f"are simulated; the rest are undecided")
        selected = over_margin[:SIMULATED]
    simulation_folder = folder / f"{run}_spice"
    simulation_folder.mkdir(exist_ok=True)
    for stale in list(simulation_folder.glob("*.sp")) + list(simulation_folder.glob("*.log")):
        stale.unlink()
    spiceinit = simulation_folder / ".spiceinit"
    spiceinit.write_text(Path(args.spiceinit).read_text() + "set num_threads=1\n")
    cell_pins = {name: subcircuit.pins for name, subcircuit in read_subcircuits(args.cells_spice).items()}
    margins = read_margins(args.margins, corner)
    tasks = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row in selected:
            text, measured, copies = simulation_deck(args, corner, row, nets, names, drivers, owner, quiet,
                                                     liberty, cell_pins)
            row["copies"] = copies
            label = f"{run}_{row['net']}_{row['side']}"
            tasks[pool.submit(simulate, simulation_folder, label, text, measured, row["side"], supply, copies)] = row
        results = []
        for future in concurrent.futures.as_completed(tasks):
            row = tasks[future]
            peaks = future.result()
            for node, peak in peaks.items():
                pin = readable(names, node)
                master = next(master for n, _, master in nets[row["net"]].connections if n == node)
                margin = margins[(master, bus(pin.split("/")[-1]))][row["side"]]
                results.append((peak / margin, row, pin, receiver_class(master, pin.split("/")[-1], liberty),
                                peak, margin))
    results.sort(key=lambda item: -item[0])
    with open(folder / f"{run}_simulated.tsv", "w") as table:
        table.write("net\tside\tdriver\tdriver_cell\tdriver_model\treceiver\tclass\tbound_mv\tsimulated_mv\t"
                    "margin_mv\tratio\n")
        for ratio, row, pin, kind, peak, margin in results:
            model = f"kit netlist, {row['copies']} input states" if row["copies"] else f"{row['hold']:.0f} ohm"
            table.write(f"{row['name']}\t{row['side']}\t{row['driver']}\t{row['master']}\t{model}\t{pin}\t{kind}\t"
                        f"{1000 * row['peak']:.0f}\t{1000 * peak:.0f}\t{1000 * margin:.0f}\t{ratio:.3f}\n")
    worst = {}
    for ratio, row, pin, kind, peak, margin in results:
        worst.setdefault((row["net"], row["side"]), (ratio, row, pin, kind, peak, margin))
    print(f"{run}: {len(worst)} net sides simulated ({len(over_margin)} over the margin by the bound)")
    ranked = sorted(worst.values(), key=lambda item: -item[0])
    shown = ranked[:LISTED] + [item for item in ranked[LISTED:] if item[3] != "logic"][:LISTED // 3]
    for ratio, row, pin, kind, peak, margin in shown:
        model = f"kit netlist, {row['copies']} input states" if row["copies"] else f"{row['hold']:.0f} ohm"
        print(f"  {row['name']} held {row['side']} by {row['driver']} ({row['master']}, {model}): {pin} ({kind}) "
              f"bound {1000 * row['peak']:.0f} mV, simulated {1000 * peak:.0f} mV, margin {1000 * margin:.0f} mV")
    for kind in ("register input", "register clock", "memory control", "memory input", "logic", "port"):
        found = next((item for item in results if item[3] == kind), None)
        if found:
            ratio, row, pin, _, peak, margin = found
            print(f"  worst simulated {kind}: {row['name']} held {row['side']} by {row['driver']} ({row['master']}) "
                  f"at {pin}, {1000 * peak:.0f} mV against {1000 * margin:.0f} mV")
    for ratio, row, pin, kind, peak, margin in results:
        if ratio >= 1.0:
            problems.append(f"{run}: {row['name']} held {row['side']} by {row['driver']} ({row['master']}): "
                            f"{pin} ({kind}) simulated {1000 * peak:.0f} mV reaches its margin of {1000 * margin:.0f} mV")
    return problems


def inject(args):
    # A bad extraction: one register data net coupled to a clock net driven by a strong buffer.
    names, nets, _ = read_spef(args.spef)
    victim = aggressor = None
    for net in nets:
        masters = {master for _, direction, master in net.connections if direction == "O"}
        if aggressor is None and masters == {"sg13g2_buf_16"}:
            aggressor = net
    for net in nets:
        found = [node for node, direction, master in net.connections
                 if direction == "I" and master == "sg13g2_sdfrbpq_1" and node.endswith(":D")]
        if found and net is not aggressor:
            victim, victim_node = net, found[0]
            break
    if victim is None or aggressor is None:
        raise Failure(f"{args.spef}: no register data net or clock net found")
    aggressor_node = next(node for node, direction, _ in aggressor.connections if direction == "O")
    scale = None
    lines = Path(args.spef).read_text().splitlines()
    output = []
    current = None
    added = 0
    for line in lines:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        if line.startswith("*D_NET"):
            current = line.split()[1]
        if line.startswith(("*RES", "*END")) and current in (victim.name, aggressor.name):
            value = args.cap_ff * 1e-3 / scale
            if current == victim.name:
                output.append(f"0 {victim_node} {aggressor_node} {value:.6g}")
            else:
                output.append(f"0 {aggressor_node} {victim_node} {value:.6g}")
            current = None
            added += 1
        output.append(line)
    if added != 2:
        raise Failure(f"{args.spef}: the coupling went into {added} nets, not 2")
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"injected {args.cap_ff:.0f} fF between {readable(names, victim_node)} on {readable(names, victim.name)} "
          f"and {readable(names, aggressor_node)} on {readable(names, aggressor.name)}")


def inject_folded(args):
    # A bad extraction: couplings written as 0 onto a register data net, each of which the extraction would
    # have added to the net's ground. The victim is the register data net whose driver has the slowest edge, the
    # weakest holder for its load, among those whose ground can give up the threshold for at least the entries
    # asked for, then the one with the fewest pins; the aggressor is the net whose driver has the fastest edges. Taking the fewest
    # pins first chose a data net of a hold buffer on the release 2.3 layout, which held it under its margin.
    limit = extraction_threshold(args.extraction_log) / 1000.0
    names, nets, _ = read_spef(args.spef)
    lines = Path(args.spef).read_text().splitlines()
    scale = next(float(line.split()[1]) * {"PF": 1.0, "FF": 1e-3}[line.split()[2].upper()]
                 for line in lines if line.startswith("*C_UNIT"))
    slews = read_slews(args.slews)
    aggressor, best = None, math.inf
    for net in nets:
        found = [node for node, direction, master in net.connections
                 if direction == "O" and master and master not in TIE_CELLS]
        edges = slews.get(readable(names, found[0])) if len(found) == 1 else None
        if edges and min(edges.values()) > 0 and max(edges.values()) < best:
            aggressor, aggressor_node, best = net, found[0], max(edges.values())
    def driver_edge(net):
        found = [node for node, direction, master in net.connections
                 if direction == "O" and master and master not in TIE_CELLS]
        edges = slews.get(readable(names, found[0])) if len(found) == 1 else None
        return max(edges.values()) if edges else 0.0

    victim, victim_room = None, None
    for net in sorted(nets, key=lambda net: (-driver_edge(net), len(net.connections), sum(net.ground.values()))):
        data = [node for node, direction, master in net.connections
                if direction == "I" and master and master.startswith("sg13g2_sdfrbpq") and node.endswith(":D")]
        room = {node: int(value / scale / limit + 1e-6) for node, value in net.ground.items()}
        if data and net is not aggressor and driver_edge(net) > 0 and sum(room.values()) >= args.zeros:
            victim, victim_room = net, room
            break
    room = victim_room or {}
    if victim is None or aggressor is None:
        raise Failure(f"{args.spef}: no register data net with the ground for {args.zeros} couplings")
    # Every threshold's worth of the victim's ground goes into the entries, at least the number asked for, so that
    # the victim's ground is nearly all coupling once the check takes them back.
    placed = []
    for node, count in sorted(room.items(), key=lambda item: -item[1]):
        placed += [node] * count
    output, current = [], None
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
        if line.startswith(("*RES", "*END")) and current in (victim.name, aggressor.name):
            for node in placed:
                pair = (node, aggressor_node) if current == victim.name else (aggressor_node, node)
                output.append(f"0 {pair[0]} {pair[1]} 0")
            current = None
        output.append(line)
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"wrote {len(placed)} couplings at 0 on {len(set(placed))} nodes of {readable(names, victim.name)} "
          f"({1000 * sum(victim.ground.values()):.2f} fF to ground, driver edge {1000 * driver_edge(victim):.1f} ps) to {readable(names, aggressor_node)} "
          f"on {readable(names, aggressor.name)} ({1000 * best:.1f} ps edges)")


def main():
    parser = argparse.ArgumentParser(description="Crosstalk peak-noise bound on every net of the extraction, "
                                                 "against the receivers' DC noise margins; nets near their margin "
                                                 "are simulated in ngspice.")
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("check")
    run.add_argument("--corner", required=True, choices=list(SUPPLY), help="devices, views and margins")
    run.add_argument("--run", help="name of the run in the report, the corner by default")
    run.add_argument("--spef", required=True)
    run.add_argument("--wire-scale", type=float, default=1.0, help="factor on every wire resistance")
    run.add_argument("--extraction-log", required=True, help="the extraction's log, for its coupling threshold")
    run.add_argument("--netlist", required=True)
    run.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    run.add_argument("--liberty", nargs="+", required=True)
    run.add_argument("--slews", required=True, help="driver slews from the timer at the same corner")
    run.add_argument("--margins", required=True)
    run.add_argument("--ties", required=True)
    run.add_argument("--sdc", required=True, help="constraints, for the ports' driving cell")
    run.add_argument("--work", required=True)
    run.add_argument("--jobs", type=int, default=2)
    run.add_argument("--models", type=Path, default=KIT / "libs.tech/ngspice/models")
    run.add_argument("--cells-spice", type=Path,
                     default=KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    run.add_argument("--spiceinit", type=Path, default=KIT / "libs.tech/ngspice/.spiceinit")
    bad = sub.add_parser("inject")
    bad.add_argument("--spef", required=True)
    bad.add_argument("--out", required=True)
    bad.add_argument("--cap-ff", type=float, default=80.0)
    bad.add_argument("--zeros", type=int, default=0, help="couplings written as 0 onto a register data net instead")
    bad.add_argument("--extraction-log")
    bad.add_argument("--slews")
    args = parser.parse_args()
    if args.command == "check" and not args.run:
        args.run = args.corner
    if args.command == "inject":
        try:
            if args.zeros:
                inject_folded(args)
            else:
                inject(args)
        except (Failure, OSError, ValueError, StopIteration) as error:
            print(f"error: {error}")
            return 1
        return 0
    try:
        problems = check(args)
    except (Failure, OSError, ValueError, KeyError, subprocess.TimeoutExpired, numpy.linalg.LinAlgError) as error:
        for line in str(error).splitlines():
            print(f"error: {line}")
        print(f"{args.run} corner: fail")
        return 1
    for line in problems:
        print(f"error: {line}")
    print(f"{args.run} corner: {'fail' if problems else 'pass'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
