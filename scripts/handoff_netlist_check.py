#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise Failure(f"{path}: no COMPONENTS or NETS")
    masters = {unescape(name): master
               for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)}
    connected = set()
    for statement in re.split(r";\s*$", nets.group(1), flags=re.M):
        head = statement.split("+", 1)[0]
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                connected.add(unescape(instance))
    unknown = connected - set(masters)
    if unknown:
        raise Failure(f"{path}: nets name {len(unknown)} instances that are no component, e.g. {sorted(unknown)[0]}")
    return masters, connected


def read_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules, expected one flat module")
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        name = unescape(match.group(2))
        if name in instances:
            raise Failure(f"{path}: instance {name} twice")
        instances[name] = match.group(1)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off netlist against the final DEF's connected components.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--diode-cell", required=True)
    args = parser.parse_args()

    try:
        masters, connected = read_def(args.def_file)
        instances = read_verilog(args.netlist)
    except (Failure, OSError) as error:
        print(f"error: {error}")
        print("NETLIST CHECK FAIL")
        return 1

    unconnected = Counter(masters[name] for name in set(masters) - connected)
    def_diodes = sum(1 for name in connected if masters[name] == args.diode_cell)
    net_diodes = sum(1 for master in instances.values() if master == args.diode_cell)
    print(f"def: {len(masters)} components, {len(connected)} with a signal connection, {def_diodes} of them {args.diode_cell}")
    print("def: without a signal connection: " + ", ".join(f"{count} {master}" for master, count in unconnected.most_common()))
    print(f"netlist: {len(instances)} instances, {net_diodes} of them {args.diode_cell}")

    errors = []
    if len(instances) != len(connected):
        errors.append(f"instances: the netlist has {len(instances)}, the DEF {len(connected)} with a signal connection")
    if net_diodes != def_diodes:
        errors.append(f"diodes: the netlist has {net_diodes} {args.diode_cell}, the DEF {def_diodes} with a signal connection")
    missing = sorted(connected - set(instances))
    if missing:
        kinds = Counter(masters[name] for name in missing)
        errors.append(f"{len(missing)} connected DEF components are not in the netlist ("
                      + ", ".join(f"{count} {master}" for master, count in kinds.most_common(4)) + f"), e.g. {missing[0]}")
    extra = sorted(set(instances) - connected)
    if extra:
        errors.append(f"{len(extra)} netlist instances are no connected DEF component, e.g. {extra[0]}")
    changed = sorted(name for name in set(instances) & connected if instances[name] != masters[name])
    if changed:
        errors.append(f"{len(changed)} instances have another cell than in the DEF, e.g. {changed[0]}: "
                      f"{instances[changed[0]]} against {masters[changed[0]]}")

    for line in errors:
        print(f"error: {line}")
    print("NETLIST CHECK " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
