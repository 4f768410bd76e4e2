#!/usr/bin/env python3
"""Find the logic that a functional ECO must add to a frozen netlist.

Both netlists are simulated on the same random register states, many states at once as the bits of
Python integers. A register whose next state differs between them is changed. For each one, the cone
of its next state in the new netlist is cut at the nets nearest to it that the frozen netlist already
has (equal or inverted), and the truth table of the cone over those nets is written out.
"""
import argparse
import os
import itertools
import json
import random
import re
import subprocess
import sys
from collections import defaultdict

from eco_logic import minimize

OUTPUT_WORDS = ("X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


# LIBERTY
def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces in the Liberty file")


def parse_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.end() - 1:block_end(text, match.end() - 1) + 1]
        cell = {"inputs": [], "outputs": {}, "state": None}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end() - 1:block_end(body, pin.end() - 1) + 1]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if direction and direction.group(1) == "input":
                cell["inputs"].append(pin.group(1))
            elif direction and direction.group(1) == "output":
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        state = re.search(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', body)
        if state:
            state_body = body[state.end() - 1:block_end(body, state.end() - 1) + 1]
            next_state = re.search(r'(next_state|data_in)\s*:\s*"([^"]*)"', state_body)
            cell["state"] = {"kind": state.group(1), "names": (state.group(2), state.group(3)),
                             "next": next_state.group(2) if next_state else None}
        cells[match.group(1)] = cell
    return cells


def python_expression(function):
    # Constants become masks of every state.
    function = re.sub(r"\b1\b", "~0", re.sub(r"\b0\b", "(~0 & 0)", function))
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", expression)


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;]+?)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path, library):
    text = open(path).read()
    module = re.search(r"^\s*module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+?)\s*;", text, re.M):
        name = plain(match.group(3))
        if match.group(1) is None:
            inputs.add(name)
        else:
            high, low = int(match.group(1)), int(match.group(2))
            for bit in range(min(high, low), max(high, low) + 1):
                inputs.add(f"{name}[{bit}]")
    instances = {}
    memories = {}
    for match in INSTANCE.finditer(text):
        cell = match.group(1)
        if cell.startswith("RM_"):
            # Memory outputs, bit by bit, so that both netlists give them the same stimulus.
            for pin, nets in CONNECTION.findall(match.group(3)):
                if pin.endswith("DOUT"):
                    bits = [plain(net) for net in nets.strip().strip("{}").split(",")]
                    for position, net in enumerate(reversed(bits)):
                        memories[net] = f"{plain(match.group(2))}:{pin}[{position}]"
            continue
        if cell in ("module", "input", "output", "wire", "assign") or cell not in library:
            continue
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        instances[plain(match.group(2))] = (cell, pins)
    aliases = {plain(left): plain(right) for left, right in ASSIGN.findall(text)}
    if not module or not instances:
        sys.exit(f"error: no module or no cells read from {path}")
    return inputs, instances, aliases, memories


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.inputs, self.instances, self.aliases, self.memories = parse_netlist(path, library)
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            for pin in library[cell]["outputs"]:
                if pin in pins:
                    self.driver[pins[pin]] = (name, pin)
        self.registers = {name: (cell, pins) for name, (cell, pins) in self.instances.items()
                          if library[cell]["state"] and library[cell]["state"]["kind"] == "ff"}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


# SIMULATION
class Simulator:
    def __init__(self, netlist, sources, width, constants):
        self.netlist = netlist
        self.mask = (1 << width) - 1
        self.values = dict(sources)
        self.constants = constants
        self.busy = set()

    def value(self, net):
        net = self.netlist.net(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return self.mask
        if net in self.constants:
            self.values[net] = self.mask if self.constants[net] else 0
            return self.values[net]
        if net not in self.netlist.driver:
            raise KeyError(f"{net} has no driver and no stimulus in {self.netlist.path}")
        if net in self.busy:
            raise ValueError(f"combinational loop through {net}")
        self.busy.add(net)
        name, pin = self.netlist.driver[net]
        cell, pins = self.netlist.instances[name]
        function = self.netlist.library[cell]["outputs"][pin]
        if function is None or "IQ" in function or "int_" in function:
            raise KeyError(f"{net} is driven by the state of {name} ({cell}) and has no stimulus")
        inputs = {input_pin: self.value(pins[input_pin]) for input_pin in re.findall(r"[A-Za-z_]\w*", function)}
        result = eval(python_expression(function), {}, {"pins": inputs}) & self.mask
        self.busy.discard(net)
        self.values[net] = result
        return result

    def next_state(self, register):
        cell, pins = self.netlist.registers[register]
        function = self.netlist.library[cell]["state"]["next"]
        inputs = {pin: self.value(pins[pin]) for pin in re.findall(r"[A-Za-z_]\w*", function)}
        result = eval(python_expression(function), {}, {"pins": inputs}) & self.mask
        enable = self.clock_enable(pins["CLK"])
        if enable is not None:
            held = self.value(self.state_net(register))
            result = (enable & result) | (~enable & held & self.mask)
        return result

    def clock_enable(self, net):
        # Through the tree's buffers and inverters to a clock gate, whose enable then holds the register.
        for _ in range(64):
            net = self.netlist.net(net)
            if net not in self.netlist.driver:
                return None
            name, pin = self.netlist.driver[net]
            cell, pins = self.netlist.instances[name]
            if "gcp" in cell:
                enable = self.value(pins["GATE"])
                if "SCE" in pins:
                    enable |= self.value(pins["SCE"])
                return enable
            if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
                return None
            net = pins["A"]
        raise ValueError(f"clock path too deep at {net}")

    def state_net(self, register):
        cell, pins = self.netlist.registers[register]
        if "Q" in pins:
            return pins["Q"]
        raise KeyError(f"{register} has no Q output")


def register_key(name):
    return re.sub(r"\$_\w+$", "", name)


def bus_key(name):
    return re.sub(r"\[\d+\]$", "", name)


def stimulus(netlists, width, seed):
    """Random register states, a bus at a time: each state takes a random length and sign, so that
    range and compare conditions are true and false about as often."""
    generator = random.Random(seed)
    bits = defaultdict(set)
    for netlist in netlists:
        for name in netlist.registers:
            bits[bus_key(register_key(name))].add(register_key(name))
        for name in netlist.inputs:
            bits[bus_key(name)].add(name)
    values = {}
    for bus, members in sorted(bits.items()):
        ordered = sorted(members, key=lambda member: int(re.search(r"\[(\d+)\]$", member).group(1))
                         if re.search(r"\[(\d+)\]$", member) else 0)
        words = [0] * len(ordered)
        for state in range(width):
            length = generator.randint(0, len(ordered))
            value = generator.getrandbits(length) if length else 0
            if generator.random() < 0.5:
                value |= ((1 << len(ordered)) - 1) ^ ((1 << length) - 1)
            for index in range(len(ordered)):
                if value >> index & 1:
                    words[index] |= 1 << state
        for member, word in zip(ordered, words):
            values[member] = word
    return values


def sources_for(netlist, values, macro_seed, width, extra=()):
    """Sources of the simulation: registers and ports from values, memory and latch outputs random
    by instance and pin. The states in extra (counterexamples of the proofs) follow the random ones."""
    sources = {}
    for net, key in netlist.memories.items():
        sources[net] = random.Random(f"{macro_seed}:{key}").getrandbits(width)
        for index, state in enumerate(extra):
            if state.get("mem:" + key):
                sources[net] |= 1 << (width - len(extra) + index)
            else:
                sources[net] &= ~(1 << (width - len(extra) + index))
    for name in netlist.inputs:
        sources[name] = values[name]
    for name, (cell, pins) in netlist.instances.items():
        library_cell = netlist.library[cell]
        for pin, function in library_cell["outputs"].items():
            if pin not in pins:
                continue
            if name in netlist.registers:
                state = values[register_key(name)]
                sources[pins[pin]] = state if pin == "Q" else ~state & ((1 << width) - 1)
            elif function is None or "IQ" in function:
                # Memory outputs and latches: random, the same in both netlists by instance and pin.
                sources[pins[pin]] = random.Random(f"{macro_seed}:{name}:{pin}").getrandbits(width)
    return sources


def with_states(values, extra, width):
    """The random values with the last len(extra) states replaced by the given ones."""
    result = dict(values)
    for index, state in enumerate(extra):
        bit = 1 << (width - len(extra) + index)
        for key, value in state.items():
            if key.startswith("mem:"):
                continue
            name = key[4:] if key.startswith("reg:") else key
            if name in result:
                result[name] = (result[name] | bit) if value else (result[name] & ~bit)
    return result


# CONE
def inputs_of(netlist, net):
    """The input nets of the gate that drives a net, or None at a register, port or memory."""
    net = netlist.net(net)
    driver = netlist.driver.get(net)
    if not driver or driver[0] in netlist.registers:
        return None
    cell, pins = netlist.instances[driver[0]]
    function = netlist.library[cell]["outputs"][driver[1]]
    if function is None or "IQ" in function or "int_" in function:
        return None
    return [pins[pin] for pin in re.findall(r"[A-Za-z_]\w*", function)]


def decides(signatures, target, mask):
    """True if the target is a function of the signatures on every simulated state."""
    rows = [mask]
    for signature in signatures:
        rows = [row & signature for row in rows] + [row & ~signature & mask for row in rows]
        rows = [row for row in rows if row]
    return all(not (row & target) or not (row & ~target & mask) for row in rows)


class Cutter:
    """Cuts a cone of the new netlist at nets of the frozen one. A net that the frozen netlist has is
    a leaf; else the fewest frozen nets near it that decide it (those its subcone matches, and their
    fanout in the frozen netlist); else the inputs of its gate, each cut in turn."""

    def __init__(self, new, new_sim, frozen, frozen_sim, new_registers, mask, largest):
        self.new, self.new_sim, self.frozen, self.frozen_sim = new, new_sim, frozen, frozen_sim
        self.new_registers = new_registers
        self.mask, self.largest = mask, largest
        self.index = {}
        self.fanout = defaultdict(list)
        for net in sorted(frozen.driver):
            try:
                signature = frozen_sim.value(net)
            except KeyError:
                continue
            if signature not in (0, mask):
                self.index.setdefault(signature, net)
            for source in inputs_of(frozen, net) or []:
                self.fanout[frozen.net(source)].append(net)
        self.signatures = {}
        self.gates = 0

    def match(self, net):
        signature = self.new_sim.value(net)
        driver = self.new.driver.get(self.new.net(net))
        if driver and driver[0] in self.new_registers:
            return f"new:{register_key(driver[0])}", signature
        if signature in (0, self.mask):
            return ("1" if signature else "0"), signature
        if signature in self.index:
            return self.index[signature], signature
        if (~signature & self.mask) in self.index:
            return "!" + self.index[~signature & self.mask], signature
        return None, signature

    def leaf(self, name, signature):
        self.signatures[name] = signature
        return {name}

    def near(self, net, limit=24):
        """Frozen nets matched in the subcone of a new net, and the fanout of those two levels on."""
        found, queue, seen = [], [net], set()
        while queue and len(seen) < 200:
            current = self.new.net(queue.pop(0))
            if current in seen:
                continue
            seen.add(current)
            name, _ = self.match(current)
            if name and current != net and not name.startswith("new:") and name not in ("0", "1"):
                found.append(name.lstrip("!"))
                continue
            queue.extend(inputs_of(self.new, current) or [])
        candidates = list(dict.fromkeys(found))[:limit]
        for level in range(2):
            for name in list(candidates):
                candidates.extend(self.fanout.get(name, []))
            candidates = list(dict.fromkeys(candidates))
        return candidates[:120]

    def cut(self, net, depth=0):
        name, signature = self.match(net)
        if name:
            return self.leaf(name, signature)
        candidates = {}
        for candidate in self.near(net):
            try:
                candidates[candidate] = self.frozen_sim.value(candidate)
            except KeyError:
                continue
        for size in range(1, self.largest + 1):
            for combination in itertools.combinations(candidates, size):
                if decides([candidates[name] for name in combination], signature, self.mask):
                    for name in combination:
                        self.signatures[name] = candidates[name]
                    return set(combination)
        inputs = inputs_of(self.new, net)
        if inputs is None or depth > 12:
            raise ValueError(f"{net} of the new netlist has no counterpart in the frozen netlist")
        self.gates += 1
        leaves = set()
        for source in inputs:
            leaves |= self.cut(source, depth + 1)
        return leaves


def enable_inputs(netlist, net):
    for _ in range(64):
        net = netlist.net(net)
        if net not in netlist.driver:
            return []
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if "gcp" in cell:
            return [pins[pin] for pin in ("GATE", "SCE") if pin in pins]
        if not re.match(r"sg13g2_(buf|inv)_\d+$", cell):
            return []
        net = pins["A"]
    return []


# PROOF
def verilog_expression(function, pins, name_of):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")

    def token(match):
        if match.group(0) in ("0", "1"):
            return "1'b" + match.group(0)
        return name_of(pins[match.group(0)])
    return re.sub(r"\b[A-Za-z_]\w*\b|\b[01]\b", token, expression)


class ConeWriter:
    """Flat Verilog of cones of both netlists, over shared inputs: register outputs by register name,
    memory outputs by instance and bit, and ports."""

    def __init__(self, constants):
        self.constants = constants
        self.inputs = {}
        self.lines = []
        self.declarations = []
        self.done = {}

    def source(self, key):
        if key not in self.inputs:
            self.inputs[key] = f"i_{len(self.inputs)}"
        return self.inputs[key]

    def net(self, netlist, prefix, net):
        net = netlist.net(net)
        key = (prefix, net)
        if key in self.done:
            return self.done[key]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return net
        if net in self.constants:
            return "1'b1" if self.constants[net] else "1'b0"
        if net in netlist.memories:
            return self.source("mem:" + netlist.memories[net])
        if net in netlist.inputs:
            return self.source("port:" + net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise KeyError(f"{net} has no driver in {netlist.path}")
        name, pin = driver
        cell, pins = netlist.instances[name]
        if name in netlist.registers:
            value = self.source("reg:" + register_key(name))
            return value if pin == "Q" else f"(~{value})"
        function = netlist.library[cell]["outputs"][pin]
        if function is None or "IQ" in function or "int_" in function:
            return self.source(f"cell:{name}:{pin}")
        wire = f"{prefix}_{len(self.done)}"
        self.done[key] = wire
        expression = verilog_expression(function, pins, lambda other: self.net(netlist, prefix, other))
        self.lines.append(f"    assign {wire} = {expression};")
        self.declarations.append(f"    wire {wire};")
        return wire


def prove(new, frozen, constants, register, frozen_name, cut, cover, workdir):
    """Proves by SAT that the register's new next state is the cover over the cut nets in every
    register state (where its clock gate lets it load). Returns None, or a counterexample state."""
    writer = ConeWriter(constants)
    cell, pins = new.registers[register]
    sys.setrecursionlimit(100000)
    target = writer.net(new, "n", pins["D"])
    enable = "1'b1"
    gate = enable_inputs(new, pins["CLK"])
    if gate:
        enable = "(" + " | ".join(writer.net(new, "n", net) for net in gate) + ")"
    columns = []
    for name in cut:
        if name.startswith("new:"):
            columns.append(writer.source("reg:" + name[4:]))
        elif name.startswith("old:"):
            columns.append(writer.net(frozen, "f", name[4:]))
        elif name.startswith("!"):
            columns.append(f"(~{writer.net(frozen, 'f', name[1:])})")
        else:
            columns.append(writer.net(frozen, "f", name))
    products = []
    for term in cover:
        literals = [column if bit == "1" else f"(~{column})" for bit, column in zip(term, columns) if bit != "-"]
        products.append("(" + (" & ".join(literals) or "1'b1") + ")")
    formula = " | ".join(products) or "1'b0"
    ports = ", ".join(f"input {name}" for name in writer.inputs.values())
    text = [f"module miter({ports}{', ' if ports else ''}output ok);"]
    text += writer.declarations + writer.lines
    text.append(f"    assign ok = ~{enable} | ({target} == ({formula}));")
    text.append("endmodule")
    path = f"{workdir}/miter_{re.sub(r'[^A-Za-z0-9_]', '_', register_key(register))}.v"
    open(path, "w").write("\n".join(text) + "\n")
    log = subprocess.run(["yosys", "-p", f"read_verilog {path}; hierarchy -top miter; proc; flatten; opt_clean; "
                          "sat -prove ok 1 -show-inputs"], capture_output=True, text=True)
    if "SUCCESS" in log.stdout or "QED" in log.stdout:
        return None
    if "FAIL" not in log.stdout:
        raise RuntimeError(f"the proof of {register} ended without a verdict:\n{log.stdout[-2000:]}{log.stderr[-2000:]}")
    names = {wire: key for key, wire in writer.inputs.items()}
    state = {}
    for line in log.stdout.splitlines():
        match = re.match(r"\s*\\(i_\d+)\s+(\d+)\s+\S+\s+([01]+)\s*$", line)
        if match:
            state[names[match.group(1)]] = int(match.group(3)[-1])
    if not state and writer.inputs:
        raise RuntimeError(f"no counterexample read from the proof of {register}")
    return state


def truth_table(signatures, target, care, width):
    rows = {}
    names = list(signatures)
    for state in range(width):
        if not care >> state & 1:
            continue
        row = tuple(signatures[name] >> state & 1 for name in names)
        bit = target >> state & 1
        if rows.setdefault(row, bit) != bit:
            raise ValueError(f"the cut {names} does not decide the next state (row {row})")
    return names, rows


def cut_round(args, frozen, new, constants, extra, workdir):
    """Simulates both netlists, finds the changed registers, cuts their cones, minimizes their
    tables and proves them. Returns the report and, for each changed register, None or a
    counterexample state."""
    width = args.width + len(extra)
    mask = (1 << width) - 1
    values = with_states(stimulus([frozen, new], width, args.seed), extra, width)
    for port, value in constants.items():
        values[port] = mask if value else 0
    frozen_sim = Simulator(frozen, sources_for(frozen, values, args.seed, width, extra), width, constants)
    new_sim = Simulator(new, sources_for(new, values, args.seed, width, extra), width, constants)

    # CHANGED REGISTERS
    frozen_by_key = {register_key(name): name for name in frozen.registers}
    changed = []
    for name in sorted(new.registers):
        key = register_key(name)
        if key not in frozen_by_key:
            changed.append((name, None))
        elif new_sim.next_state(name) != frozen_sim.next_state(frozen_by_key[key]):
            changed.append((name, frozen_by_key[key]))
    removed = sorted(set(frozen_by_key) - {register_key(name) for name in new.registers})
    print(f"registers: {len(new.registers)} new, {len(frozen.registers)} frozen, "
          f"{len(changed)} changed or added, {len(removed)} removed ({width} states)")

    report = {"changed": [], "removed": removed, "width": args.width, "seed": args.seed}
    proofs = {}
    new_registers = {name for name, frozen_name in changed if frozen_name is None}
    cutter = Cutter(new, new_sim, frozen, frozen_sim, new_registers, mask, args.largest_cut)
    for name, frozen_name in changed:
        cell, pins = new.registers[name]
        target = new_sim.next_state(name)
        care = mask
        old = {}
        if frozen_name:
            # The change may rewire the data input of an existing register, never its clock gate.
            frozen_cell, frozen_pins = frozen.registers[frozen_name]
            new_enable = new_sim.clock_enable(pins["CLK"])
            frozen_enable = frozen_sim.clock_enable(frozen_pins["CLK"])
            if (new_enable is None) != (frozen_enable is None) or (new_enable is not None and new_enable != frozen_enable):
                sys.exit(f"error: the clock enable of {name} changed; the ECO rewires data inputs only")
            care = mask if new_enable is None else new_enable
            old = {"old:" + frozen_pins["D"]: frozen_sim.value(frozen_pins["D"])}
            target = new_sim.value(pins["D"])
        elif new_sim.clock_enable(pins["CLK"]) is not None:
            sys.exit(f"error: {name} is new and behind a clock gate; the ECO puts new registers on the free clock")
        cut = None
        if old:
            # An existing register keeps its old data input where a few nets of the new cone decide the rest.
            candidates = {}
            for leaf in cutter.cut(pins["D"]):
                candidates[leaf] = cutter.signatures[leaf]
            for size in range(0, 4):
                for combination in itertools.combinations(candidates, size):
                    signatures = [signature & care for signature in list(old.values()) + [candidates[leaf] for leaf in combination]]
                    if decides(signatures, target & care, care):
                        cut = dict(old, **{leaf: candidates[leaf] for leaf in combination})
                        break
                if cut is not None:
                    break
        if cut is None:
            leaves = set()
            for net in [pins["D"]] + enable_inputs(new, pins["CLK"]):
                leaves |= cutter.cut(net)
            cut = {leaf: cutter.signatures[leaf] for leaf in sorted(leaves)}
            cut.update(old)
        names, rows = truth_table(cut, target, care, width)
        seen = {int("".join(map(str, row)), 2): bit for row, bit in rows.items()}
        ones = {row for row, bit in seen.items() if bit}
        free = set(range(2 ** len(names))) - set(seen)
        cover = minimize(len(names), ones, free)
        proofs[name] = prove(new, frozen, constants, name, frozen_name, names, cover, workdir)
        entry = {"register": register_key(name), "instance": name, "frozen": frozen_name, "pin": "D", "cut": names,
                 "rows": [[list(row), bit] for row, bit in sorted(rows.items())], "cover": cover,
                 "proved": proofs[name] is None}
        report["changed"].append(entry)
        print(f"{register_key(name)}: cut at {names}, {len(rows)} of {2 ** len(names)} rows seen, "
              f"{len(cover)} products, {'proved' if proofs[name] is None else 'not proved'}")
    return report, proofs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--largest-cut", type=int, default=3, help="most frozen nets that stand for one new net")
    parser.add_argument("--rounds", type=int, default=40, help="most rounds of cuts and proofs")
    parser.add_argument("--out", required=True, help="JSON with the changed registers and their cones")
    args = parser.parse_args()

    library = parse_liberty(args.liberty)
    frozen = Netlist(args.frozen, library)
    new = Netlist(args.new, library)
    constants = {}
    for hold in args.hold:
        port, value = hold.split("=")
        constants[port] = int(value)
    workdir = os.path.dirname(os.path.abspath(args.out))

    # Each round's cuts and tables are proved; a counterexample joins the states of the next round.
    extra = []
    for round_number in range(1, args.rounds + 1):
        report, proofs = cut_round(args, frozen, new, constants, extra, workdir)
        failed = [(register, state) for register, state in proofs.items() if state is not None]
        print(f"round {round_number}: {len(proofs) - len(failed)} of {len(proofs)} cones proved")
        if not failed:
            break
        for register, state in failed:
            print(f"  {register_key(register)}: counterexample added")
            extra.append(state)
    else:
        sys.exit(f"error: the cones are not proved after {args.rounds} rounds")
    report["counterexamples"] = len(extra)
    json.dump(report, open(args.out, "w"), indent=1)


if __name__ == "__main__":
    main()
