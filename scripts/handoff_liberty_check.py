#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.005
LOAD_TOLERANCE_PF = 0.0005            # the load axis against the port's own net, whose rise and fall caps differ
KINDS = {                                   # session figure: Liberty timing type, with an sdf_cond or not
    "setup": ("setup_rising", None),
    "hold": ("hold_rising", None),
    "late": ("rising_edge", False),
    "early": ("rising_edge", True),
}
TABLES = {
    ("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
    ("late", "rise"): "cell_rise", ("late", "fall"): "cell_fall",
    ("early", "rise"): "cell_rise", ("early", "fall"): "cell_fall",
}


class Failure(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            end = tokens.index(";", index)
            stack[-1].attributes[token] = " ".join(tokens[index + 2:end]).strip('"')
            index = end + 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            args = [word.strip('"') for word in tokens[index + 2:end] if word != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                stack[-1].groups.append(Group(token, args))
                index = end + 1
            continue
        raise Failure(f"cannot parse the Liberty file near '{' '.join(tokens[index:index + 8])}'")
    if len(stack) != 1:
        raise Failure("the Liberty file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def first_point(table, template, pin_capacitance, label):
    # The model's tables run over the clock and data slews and the output load; the session's figures
    # are at ideal slews and at the port's own net, which is each table's first point.
    for axis in ("1", "2", "3"):
        variable = template.attributes.get(f"variable_{axis}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
        if index is None:
            raise Failure(f"{label}: table {table.args[0]} has no index_{axis}")
        start = numbers(" ".join(index))[0]
        if variable.endswith("_transition") and start != 0.0:
            raise Failure(f"{label}: {variable} starts at {start}, not at an ideal slew")
        if variable == "total_output_net_capacitance" and abs(start - pin_capacitance) > LOAD_TOLERANCE_PF:
            raise Failure(f"{label}: the load axis starts at {start} pF, not at the port's own {pin_capacitance} pF")
    values = table.attributes.get("values")
    if not values:
        raise Failure(f"{label}: table without values")
    return numbers(values[0])[0]


def model_arcs(path):
    root = parse_liberty(Path(path).read_text())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} libraries, expected one")
    library = libraries[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, expected one")
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins += bus.children("pin")

    arcs = {}
    clock = {}
    for pin in pins:
        name = pin.args[0]
        capacitance = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.children("timing"):
            kind_of = timing.attributes.get("timing_type")
            if kind_of in ("min_clock_tree_path", "max_clock_tree_path"):
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        clock[(kind_of, table.kind)] = first_point(table, templates[table.args[0]], capacitance, name)
                continue
            for kind, (liberty_type, conditioned) in KINDS.items():
                if kind_of != liberty_type:
                    continue
                if conditioned is not None and conditioned != ("sdf_cond" in timing.attributes):
                    continue
                if timing.attributes.get("related_pin") != "clk":
                    raise Failure(f"{name}: {kind_of} arc related to {timing.attributes.get('related_pin')}")
                for edge in ("rise", "fall"):
                    for table in timing.children(TABLES[(kind, edge)]):
                        label = f"{name} {kind} {edge}"
                        if (kind, name, edge) in arcs:
                            raise Failure(f"{label}: two arcs in the model")
                        arcs[(kind, name, edge)] = first_point(table, templates[table.args[0]], capacitance, label)
    if not arcs:
        raise Failure(f"{path}: no port arcs")
    return arcs, clock


# SESSION
def session_figures(path):
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("period\t"):
        raise Failure(f"{path}: no period line, the timing session did not finish")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in KINDS or fields[2] not in ("rise", "fall"):
            raise Failure(f"{path}: unread line '{line}'")
        figures[(fields[0], fields[1], fields[2])] = float(fields[3])
    return figures


def excepted_ports(sdc):
    found = []
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"set_max_delay\s.*-ignore_clock_latency.*-from\s+\[get_ports\s+\{?([^}\]]+)", line)
        if match:
            found += match.group(1).split()
    return found


def main():
    parser = argparse.ArgumentParser(description="Compares a block timing model's port arcs with the port timing of the "
                                                 "session that wrote it.")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--ports", required=True, help="the session's port figures")
    parser.add_argument("--sdc", required=True, help="the constraints that the session read")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    args = parser.parse_args()

    try:
        arcs, clock = model_arcs(args.liberty)
        figures = session_figures(args.ports)
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("LIBERTY CHECK FAIL")
        return 1

    errors = []
    for key in sorted(set(figures) - set(arcs)):
        errors.append(f"{key[1]} {key[0]} {key[2]}: the session times it, the model has no arc")
    for key in sorted(set(arcs) - set(figures)):
        errors.append(f"{key[1]} {key[0]} {key[2]}: the model has an arc of {arcs[key]:.4f} ns, the session no path")
    worst = 0.0
    differing = {kind: [] for kind in KINDS}
    for key in sorted(set(arcs) & set(figures)):
        difference = arcs[key] - figures[key]
        worst = max(worst, abs(difference))
        if abs(difference) > args.tolerance:
            differing[key[0]].append((abs(difference), key))
    # The largest differences of each kind, then the count.
    for kind, found in differing.items():
        for _, key in sorted(found, reverse=True)[:5]:
            errors.append(f"{key[1]} {kind} {key[2]}: model {arcs[key]:.4f} ns, session {figures[key]:.4f} ns, "
                          f"{1e3 * (arcs[key] - figures[key]):+.1f} ps")
        if len(found) > 5:
            errors.append(f"{len(found) - 5} more {kind} arcs differ by over {1e3 * args.tolerance:.0f} ps")

    arcs_of = {kind: sum(1 for key in arcs if key[0] == kind) for kind in KINDS}
    ports_of = {kind: len({key[1] for key in arcs if key[0] == kind}) for kind in KINDS}
    print(f"{args.corner}: " + ", ".join(f"{kind} {arcs_of[kind]} arcs on {ports_of[kind]} ports" for kind in KINDS)
          + f"; worst difference from the session {1e3 * worst:.2f} ps")
    for kind in KINDS:
        values = [value for key, value in arcs.items() if key[0] == kind]
        if values:
            print(f"{args.corner}: {kind} from {min(values):.3f} to {max(values):.3f} ns")
    if clock:
        print(f"{args.corner}: clock tree from {min(clock.values()):.3f} to {max(clock.values()):.3f} ns at an ideal slew")
    for port in excepted_ports(args.sdc):
        print(f"note: {port} is bounded by a max delay without clock latency, which no Liberty arc holds; "
              f"its setup arc is the plain clock check")
    for line in errors[:40]:
        print(f"error: {line}")
    if len(errors) > 40:
        print(f"error: {len(errors) - 40} more")
    print("LIBERTY CHECK " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
