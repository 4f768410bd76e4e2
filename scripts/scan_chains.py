#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

PASS_CELLS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_CELLS = re.compile(r"sg13g2_sdf\w+$")
PLAIN_REGISTERS = re.compile(r"sg13g2_(dfrbp|dllr|dfbb)\w*$")
MUX_CELLS = re.compile(r"sg13g2_mux2_\d+$")
SPARE = re.compile(r"spare_\d+_\d+_\w+$")

INSTANCE = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule", "supply0", "supply1"}


class ChainError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin -> (net text, start, end) in the file
        self.span = span

    def net(self, pin):
        entry = self.pins.get(pin)
        return entry[0] if entry else None


def strip_comments(text):
    # Comments are blanked rather than cut, so that offsets into the file stay valid.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


class Netlist:
    def __init__(self, path, top="kingpost"):
        self.path = path
        self.text = open(path).read()
        clean = strip_comments(self.text)
        header = re.search(r"\bmodule\s+%s\b" % re.escape(top), clean)
        if not header:
            raise ChainError(f"{path}: no module {top}")
        end = clean.find("endmodule", header.end())
        if end < 0:
            raise ChainError(f"{path}: module {top} has no endmodule")
        self.instances = []
        self.alias = {}
        position = clean.find(";", header.end()) + 1
        while position < end:
            stop = clean.find(";", position)
            if stop < 0 or stop > end:
                break
            self._statement(clean, position, stop)
            position = stop + 1

    def _statement(self, clean, start, stop):
        statement = clean[start:stop]
        first = statement.split(None, 1)[0] if statement.strip() else ""
        if first in KEYWORDS:
            if first == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise ChainError(f"{self.path}: cannot read '{statement.strip()[:80]}'")
                self.alias[match.group(1)] = match.group(2)
            return
        match = INSTANCE.match(statement)
        if not match:
            if statement.strip():
                raise ChainError(f"{self.path}: cannot read '{statement.strip()[:80]}'")
            return
        body_start = start + match.start(3)
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), body_start + pin.start(2), body_start + pin.end(2))
        self.instances.append(Instance(match.group(1), match.group(2), pins, (start, stop)))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net


def trace(netlist, chains):
    loads = defaultdict(list)
    scan_flops = {}
    for inst in netlist.instances:
        for pin, (net, _, _) in inst.pins.items():
            if net:
                loads[netlist.resolve(net)].append((inst, pin))
        if SCAN_CELLS.match(inst.cell):
            scan_flops[inst.name] = inst
    if not scan_flops:
        raise ChainError("no scan flops in the netlist")

    ports = {netlist.resolve(f"scan_out[{i}]"): i for i in range(chains)}

    # The port that drives a net through buffers and inverters, with the parity on the way.
    drivers = {}
    for inst in netlist.instances:
        for pin in ("X", "Y"):
            net = inst.net(pin)
            if net:
                drivers[netlist.resolve(net)] = inst

    def source(net):
        net = netlist.resolve(net)
        parity = 0
        for _ in range(64):
            inst = drivers.get(net)
            if inst is None:
                return net, parity
            if PASS_CELLS.match(inst.cell):
                net = netlist.resolve(inst.net("A"))
            elif INVERT_CELLS.match(inst.cell):
                net = netlist.resolve(inst.net("A"))
                parity ^= 1
            else:
                return None, parity
        return None, parity

    # A plain register behind a multiplexer whose select is the scan enable, which passes its A1 input
    # in shift mode, is a scan stage too.
    enable = netlist.resolve("scan_en")

    def mux_stage(inst):
        if source(inst.net("S") or "") != (enable, 0):
            return None
        stages = [load for load, pin in loads[netlist.resolve(inst.net("X") or "")]
                  if pin == "D" and PLAIN_REGISTERS.match(load.cell)]
        return stages[0] if len(stages) == 1 else None

    # Scan inputs and ports reached from a net through buffers and inverters.
    def reach(net):
        found = []
        frontier = [(netlist.resolve(net), 0)]
        visited = set()
        while frontier:
            current, parity = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in ports:
                found.append(("port", ports[current], parity))
            for inst, pin in loads[current]:
                if pin == "SCD" and inst.name in scan_flops:
                    found.append(("flop", inst, parity))
                elif pin == "A1" and MUX_CELLS.match(inst.cell) and mux_stage(inst):
                    found.append(("flop", mux_stage(inst), parity))
                elif pin == "A" and PASS_CELLS.match(inst.cell):
                    frontier.append((netlist.resolve(inst.net("X")), parity))
                elif pin == "A" and INVERT_CELLS.match(inst.cell):
                    frontier.append((netlist.resolve(inst.net("Y")), parity ^ 1))
        return found

    result = []
    errors = []
    on_chain = {}
    for chain in range(chains):
        order = []
        parity = 0
        net = f"scan_in[{chain}]"
        where = f"scan_in[{chain}]"
        while True:
            found = reach(net)
            if len(found) != 1:
                if not found:
                    errors.append(f"chain {chain} breaks after {where} (position {len(order)})")
                else:
                    names = ", ".join(f"scan_out[{f[1]}]" if f[0] == "port" else f[1].name for f in found)
                    errors.append(f"chain {chain} forks after {where}: {names}")
                break
            kind, target, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain} ends at scan_out[{target}]")
                break
            if target.name in on_chain:
                errors.append(f"chain {chain} reaches {target.name} again, already on chain {on_chain[target.name]}")
                break
            on_chain[target.name] = chain
            order.append(target)
            where = target.name
            net = target.net("Q")
            if not net:
                errors.append(f"chain {chain}: {target.name} has no Q net")
                break
        result.append({"chain": chain, "length": len(order), "inverted": parity,
                       "flops": [inst.name for inst in order]})

    off_chain = sorted(set(scan_flops) - set(on_chain))
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")
    spare_scan = sorted(name for name in scan_flops if SPARE.match(name.lstrip("\\")))
    if spare_scan:
        errors.append(f"{len(spare_scan)} spare cells are scan flops, for example {', '.join(spare_scan[:3])}")
    registers = [inst for inst in netlist.instances if PLAIN_REGISTERS.match(inst.cell)]
    spares = sum(1 for inst in registers if SPARE.match(inst.name.lstrip("\\")))
    muxed = sum(1 for inst in registers if inst.name in on_chain)
    return result, errors, len(scan_flops), (len(registers) - spares - muxed, spares, muxed)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--json", help="chain list with the flops of every chain")
    parser.add_argument("--plusargs", help="chain lengths as plusargs for the scan testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        result, errors, flop_count, (plain, spares, muxed) = trace(netlist, args.chains)
    except (ChainError, OSError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    for entry in result:
        print(f"chain {entry['chain']}: {entry['length']} flops" + (", inverted" if entry["inverted"] else ""))
    print(f"{sum(e['length'] for e in result)} stages on {args.chains} chains ({flop_count} scan flops, {muxed} "
          f"behind a scan multiplexer), {plain} registers without scan, {spares} spare flops")
    for error in errors:
        print(f"error: {error}")
    if errors:
        print("SCAN CHAINS FAIL")
        return 1

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"netlist": args.netlist, "chains": result}, out, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as out:
            out.write(f"+scan_chains={args.chains}\n")
            for entry in result:
                out.write(f"+scan_length{entry['chain']}={entry['length']}\n")
                out.write(f"+scan_invert{entry['chain']}={entry['inverted']}\n")
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
