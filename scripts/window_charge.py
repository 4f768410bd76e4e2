#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import select
import subprocess
import sys
from concurrent.futures import ProcessPoolExecutor
from multiprocessing import get_context
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import (ANNOTATED_MIN, Failure, check_period, read_netlist, read_saif,  # noqa: E402
                          saif_name, window_of)

TOLERANCE = 0.01                  # window energies against the whole slot's
AHEAD_PS = 1000                   # the runs' stretch starts this far ahead of the bench's window start
DUT_SCOPE = ("kingpost_tb", "dut")
CHUNK_BYTES = 64 << 20
TAIL_BYTES = 8 << 20
TIMER_TIMEOUT_S = 900
CODE_BASE = 95
STATES = ("IDLE", "LOAD", "LOAD_WAIT", "RUN_CONV", "RUN_CORR", "GAP", "DRAIN", "FINISH", "EMPTY", "HOLD")
BUSY_STATES = ("RUN_CONV", "RUN_CORR")
WATCH = {"clk": ["clk"],
         "state": [f"u_seq.state[{bit}]" for bit in range(4)],
         "stage": [f"u_seq.stage[{bit}]" for bit in range(2)],
         "cell": [f"u_seq.phase_cell[{bit}]" for bit in range(2)]}

GROUPS = ("clock tree", "clock gates", "flops", "lanes", "replica sum", "chip generator", "normalizer",
          "sequencer", "memories", "stream front ends", "tap writer", "through bus", "other")
UNITS = (("g_lane[", "lanes"), ("u_repsum.", "replica sum"), ("u_chipgen", "chip generator"),
         ("u_chip_line.", "chip generator"), ("u_norm.", "normalizer"), ("u_seq.", "sequencer"),
         ("u_smp_in.", "stream front ends"), ("u_dec_in.", "stream front ends"), ("u_tap_out.", "tap writer"),
         ("u_thru.", "through bus"))
LOGIC = GROUPS[3:8] + GROUPS[9:12] + ("other",)
CLOCK_GATES = ("sg13g2_slgcp_",)
CLOCK_PASSING = ("sg13g2_buf_", "sg13g2_inv_")
SPARE_PREFIX = "spare_"

VALUE_TABLE = np.full(256, -1, np.int8)
for _char, _value in (("0", 0), ("1", 1), ("x", 2), ("X", 2), ("z", 3), ("Z", 3)):
    VALUE_TABLE[ord(_char)] = _value


def need_file(path, what="activity file"):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path}: missing or empty {what}")
    return path


def check_log(log, period, start_ps, end_ps):
    # The stretch ends the run, so the bench's own verdict never comes: no failure may show before it.
    need_file(log, "run log")
    check_period(log, period)
    text = Path(log).read_text()
    if "BENCH FAIL" in text or "CHARGE FAIL" in text:
        raise Failure(f"{log}: the run failed")
    for word, value in (("FROM", start_ps), ("TO", end_ps)):
        if f"CHARGE {word} {value} ps" not in text.splitlines():
            raise Failure(f"{log}: no line CHARGE {word} {value} ps")


# LIBERTY AND NETLIST
def read_cells(paths):
    # Pin directions, and the cells with a state (flip-flops, latches and the memories).
    directions, sequential, voltage = {}, set(), None
    for path in paths:
        text = need_file(path, "Liberty file").read_text()
        if voltage is None:
            found = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
            voltage = float(found.group(1)) if found else None
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            pins = directions.setdefault(cell, {})
            for name, direction in re.findall(
                    r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[name.split("[")[0]] = direction
            if re.search(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|memory)\s*\(", body, re.M):
                sequential.add(cell)
    if voltage is None:
        raise Failure("no nom_voltage in the first Liberty file")
    return directions, sequential, voltage


def netlist_nets(netlist):
    nets = set(netlist["ports"])
    for instance in netlist["instances"].values():
        for net in instance["pins"].values():
            if not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                nets.add(net)
    return sorted(nets)


# DUMP HEADER
def code_key(code):
    key = 0
    for place, char in enumerate(code.encode()):
        if not 33 <= char <= 126:
            raise Failure(f"dump identifier {code!r} outside the printable range")
        key += (char - 32) * CODE_BASE ** place
    return key


def read_header(path):
    variables, scope, timescale, tokens, longest = [], [], None, [], 1
    with open(path, "rb") as handle:
        for raw in handle:
            tokens += raw.decode(errors="replace").split()
            while "$end" in tokens:
                end = tokens.index("$end")
                command, words, tokens = tokens[0], tokens[1:end], tokens[end + 1:]
                if command == "$scope":
                    scope.append(words[1])
                elif command == "$upscope":
                    scope.pop()
                elif command == "$timescale":
                    timescale = "".join(words)
                elif command == "$var":
                    longest = max(longest, len(words[2]) if len(words) > 2 else 1)
                    if tuple(scope) == DUT_SCOPE:
                        variables.append(words)
                elif command == "$enddefinitions":
                    if timescale != "1ps":
                        raise Failure(f"{path}: time scale {timescale}, not 1 ps")
                    return variables, longest, handle.tell()
                elif command not in ("$date", "$version", "$comment"):
                    raise Failure(f"{path}: unparsed header command {command}")
    raise Failure(f"{path}: no end of definitions")


class DumpMap:
    def __init__(self, variables, longest, index):
        scalars, vectors = [], []
        for words in variables:
            if len(words) < 4:
                raise Failure(f"unparsed variable {' '.join(words)}")
            width, code, name = int(words[1]), words[2], words[3]
            name = name[1:] if name.startswith("\\") else name
            bits = [name]
            if len(words) > 4:
                found = re.fullmatch(r"\[(\d+):(\d+)\]", words[4])
                if not found:
                    raise Failure(f"unparsed variable range {words[4]}")
                high, low = int(found.group(1)), int(found.group(2))
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if len(bits) != width:
                raise Failure(f"variable {name} of width {width} has {len(bits)} bits")
            (scalars if width == 1 else vectors).append((code, [index.get(bit, -1) for bit in bits]))
        if longest > 4:
            raise Failure(f"dump identifiers of {longest} characters")
        self.longest = longest
        size = CODE_BASE ** longest
        self.scalar = np.full(size, -1, np.int32)
        self.vector = np.full(size, -1, np.int32)
        self.aliases = []
        seen = {}
        for code, (net,) in scalars:
            if net < 0:
                continue
            key = code_key(code)
            if key in seen:
                self.aliases.append((seen[key], net))
            else:
                seen[key] = net
                self.scalar[key] = net
        self.vector_bits = []
        for code, nets in vectors:
            self.vector[code_key(code)] = len(self.vector_bits)
            self.vector_bits.append(np.array(nets, np.int64))
        self.mapped = set(seen.values()) | {net for _, net in self.aliases}
        for nets in self.vector_bits:
            self.mapped |= set(int(net) for net in nets if net >= 0)


def dump_end(path):
    # The last time of the dump, read from its tail, so that a window beyond it fails at once.
    with open(path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        size = handle.tell()
        handle.seek(max(0, size - TAIL_BYTES))
        tail = handle.read()
    times = re.findall(rb"^#(\d+)\s*$", tail, re.M)
    if not times:
        raise Failure(f"{path}: no time in its last {TAIL_BYTES >> 20} MB")
    return int(times[-1])


# WINDOWS
UNSET = 4                         # a net that has not changed yet in a piece of the dump


class Windows:
    def __init__(self, bounds, nets):
        self.bounds = np.asarray(bounds, np.int64)
        count = len(self.bounds) - 1
        self.nets = nets
        self.toggles = np.zeros((count, nets), np.int32)
        self.high = np.zeros((count, nets), np.int64)
        self.unknown = np.zeros((count, nets), np.int64)
        self.last = np.full((count, nets), -1, np.int8)

    def add(self, part):
        span = slice(part["first"], part["first"] + len(part["toggles"]))
        self.toggles[span] += part["toggles"]
        self.high[span] += part["high"]
        self.unknown[span] += part["unknown"]
        self.last[span] = np.where(part["last"] >= 0, part["last"], self.last[span])

    def finish(self, start_values, aliases):
        # Each window starts from the value that ended the one before it.
        durations = np.diff(self.bounds)
        starts = np.empty_like(self.last)
        starts[0] = start_values
        for window in range(1, len(starts)):
            starts[window] = np.where(self.last[window - 1] >= 0, self.last[window - 1], starts[window - 1])
        self.high += (starts == 1) * durations[:, None]
        self.unknown += (starts >= 2) * durations[:, None]
        self.starts = starts
        for source, alias in aliases:
            for array in (self.toggles, self.high, self.unknown, self.starts):
                array[:, alias] = array[:, source]
        if (self.high < 0).any() or (self.unknown < 0).any() or \
                ((self.high + self.unknown) > durations[:, None]).any():
            raise Failure("time at 1 or at X outside its window")


def contributions(bounds, nets, net, time, value, previous):
    # Changes sorted by net, then in dump order. A change adds the rest of its window to the time at 1 when
    # it enters 1 and takes it away when it leaves; the same for X.
    window = np.searchsorted(bounds, time, "right") - 1
    rest = (bounds[window + 1] - time).astype(np.float64)
    changed = previous != value
    toggled = changed & (previous <= 1) & (value <= 1)
    high = (changed & (value == 1)).astype(np.float64) - (changed & (previous == 1))
    unknown = (changed & (value >= 2) & (previous <= 1)).astype(np.float64) \
        - (changed & (previous >= 2) & (previous != UNSET) & (value <= 1))
    first, final = int(window.min()), int(window.max())
    flat = (window - first) * nets + net
    size = (final - first + 1) * nets
    shape = (final - first + 1, nets)
    last = np.full(shape, -1, np.int8)
    ends = np.r_[(net[1:] != net[:-1]) | (window[1:] != window[:-1]), True]
    last[window[ends] - first, net[ends]] = value[ends]
    return {"first": first, "last": last,
            "toggles": np.bincount(flat[toggled], minlength=size).reshape(shape).astype(np.int32),
            "high": np.rint(np.bincount(flat, weights=rest * high, minlength=size)).astype(np.int64).reshape(shape),
            "unknown": np.rint(np.bincount(flat, weights=rest * unknown,
                                           minlength=size)).astype(np.int64).reshape(shape)}


def merge_parts(parts, nets):
    first = min(part["first"] for part in parts)
    count = max(part["first"] + len(part["toggles"]) for part in parts) - first
    total = {"first": first, "toggles": np.zeros((count, nets), np.int32),
             "high": np.zeros((count, nets), np.int64), "unknown": np.zeros((count, nets), np.int64),
             "last": np.full((count, nets), -1, np.int8)}
    for part in parts:
        span = slice(part["first"] - first, part["first"] - first + len(part["toggles"]))
        for kind in ("toggles", "high", "unknown"):
            total[kind][span] += part[kind]
        total["last"][span] = np.where(part["last"] >= 0, part["last"], total["last"][span])
    return total


def by_net(net):
    # Net numbers fit 16 bits, for which the stable sort is a radix sort.
    return np.argsort(net.astype(np.uint16) if net.max(initial=0) < 1 << 16 else net, kind="stable")


def scan_piece(task):
    # One stretch of the dump, from a time line to another, without the values before it: the first change of
    # each net is kept aside until the pieces before have given its previous value.
    path, begin, stop, dump, bounds_sets, watch_nets, nets = task
    start, end = int(bounds_sets[0][0]), int(bounds_sets[0][-1])
    coarse = bounds_sets[0]
    local = np.full(nets, UNSET, np.int8)
    before = np.full(nets, UNSET, np.int8)
    parts = [[] for _ in bounds_sets]
    firsts, watched, events, offsets = [[], [], []], [[], [], []], [], {}
    times_seen, now, reached, boundary = [], None, False, 0
    with open(path, "rb") as handle:
        handle.seek(begin)
        base, rest = begin, b""
        while not reached:
            remaining = stop - base - len(rest)
            data = handle.read(min(CHUNK_BYTES, remaining)) if remaining > 0 else b""
            if not data and not rest:
                break
            buffer = rest + data
            if not data and not buffer.endswith(b"\n"):
                buffer += b"\n"
            cut = buffer.rfind(b"\n") + 1
            buffer, rest = buffer[:cut], buffer[cut:]
            if not buffer:
                continue
            array = np.frombuffer(buffer, np.uint8)
            ends = np.flatnonzero(array == 10)
            starts = np.empty_like(ends)
            starts[0] = 0
            starts[1:] = ends[:-1] + 1
            lengths = ends - starts
            first = array[starts]
            codes = VALUE_TABLE[first]
            is_time = first == ord("#")
            is_scalar = (codes >= 0) & (lengths >= 2) & (lengths <= dump.longest + 1)
            is_vector = (first == ord("b")) | (first == ord("B"))
            is_keyword = first == ord("$")
            odd = ~(is_time | is_scalar | is_vector | is_keyword | (first == ord("r")) | (first == ord("R"))
                    | (lengths == 0))
            if odd.any():
                row = int(np.flatnonzero(odd)[0])
                text = buffer[starts[row]:ends[row]].decode(errors="replace")
                raise Failure(f"{path}: unparsed line {text[:60]!r} at byte {base + int(starts[row])}")

            # Times and dump switches
            carried = now
            time_rows, times = [], []
            limit = len(starts)
            for row in np.flatnonzero(is_time | is_keyword).tolist():
                text = buffer[starts[row]:ends[row]]
                if text[:1] == b"#":
                    if not text[1:].isdigit():
                        raise Failure(f"{path}: unparsed time {text[:40]!r} at byte {base + int(starts[row])}")
                    value = int(text[1:])
                    if now is not None and value < now:
                        raise Failure(f"{path}: time {value} ps after {now} ps")
                    if value >= end:
                        limit, reached = row, True
                        break
                    while boundary < len(coarse) - 1 and coarse[boundary] <= value:
                        offsets[boundary] = base + int(starts[row])
                        boundary += 1
                    now = value
                    time_rows.append(row)
                    times.append(value)
                    continue
                word = text.split()[0].decode(errors="replace")
                if word not in ("$dumpoff", "$dumpon", "$dumpvars", "$dumpall", "$end"):
                    raise Failure(f"{path}: unparsed line {word!r} at byte {base + int(starts[row])}")
                events.append((now, word))
            if times:
                times_seen += [times[0], times[-1]]

            # Scalar changes of the block's nets
            rows = np.flatnonzero(is_scalar[:limit])
            at = starts[rows]
            size = lengths[rows]
            key = (array[at + 1].astype(np.int64) - 32)
            for place in range(1, dump.longest):
                chars = array[np.minimum(at + 1 + place, len(array) - 1)].astype(np.int64) - 32
                key += np.where(size >= place + 2, chars * CODE_BASE ** place, 0)
            net = dump.scalar[key]
            keep = net >= 0
            change_rows, change_nets, change_values = [rows[keep]], [net[keep].astype(np.int64)], [codes[rows[keep]]]

            # Vector changes of the ports
            vector_rows = np.flatnonzero(is_vector[:limit])
            if len(vector_rows):
                line_ends = ends[vector_rows]
                space = np.full(len(vector_rows), -1, np.int64)
                for back in range(dump.longest, 0, -1):
                    here = array[line_ends - back - 1] == 32
                    space[here] = line_ends[here] - back - 1
                if (space < 0).any():
                    row = int(vector_rows[np.flatnonzero(space < 0)[0]])
                    raise Failure(f"{path}: unparsed vector change at byte {base + int(starts[row])}")
                key = np.zeros(len(vector_rows), np.int64)
                for place in range(dump.longest):
                    inside = space + 1 + place < line_ends
                    chars = array[np.minimum(space + 1 + place, line_ends - 1)].astype(np.int64)
                    key += np.where(inside, (chars - 32) * CODE_BASE ** place, 0)
                vector = dump.vector[key]
                mine = vector >= 0
                for row, number, space_at in zip(vector_rows[mine].tolist(), vector[mine].tolist(),
                                                 space[mine].tolist()):
                    bits = dump.vector_bits[number]
                    digits = VALUE_TABLE[np.frombuffer(buffer, np.uint8, space_at - starts[row] - 1,
                                                       int(starts[row]) + 1)]
                    if len(digits) == 0 or (digits < 0).any() or len(digits) > len(bits):
                        raise Failure(f"{path}: unparsed vector value at byte {base + int(starts[row])}")
                    if len(digits) < len(bits):
                        fill = digits[0] if digits[0] >= 2 else 0
                        digits = np.concatenate((np.full(len(bits) - len(digits), fill, np.int8), digits))
                    used = bits >= 0
                    change_rows.append(np.full(int(used.sum()), row, np.int64))
                    change_nets.append(bits[used])
                    change_values.append(digits[used])
                rows = np.concatenate(change_rows)
                order = np.argsort(rows, kind="stable")
                net = np.concatenate(change_nets)[order]
                value = np.concatenate(change_values)[order].astype(np.int8)
                rows = rows[order]
            else:
                rows, net, value = change_rows[0], change_nets[0], change_values[0].astype(np.int8)
            if not len(rows):
                base += len(buffer)
                continue
            placed = np.searchsorted(np.asarray(time_rows, np.int64), rows, "right") - 1
            if (placed < 0).any() and carried is None:
                raise Failure(f"{path}: value change before the first time at byte {base}")
            time = np.full(len(rows), -1 if carried is None else carried, np.int64)
            if times:
                time[placed >= 0] = np.asarray(times, np.int64)[placed[placed >= 0]]

            # Values before the slot, then the slot's changes
            early = time < start
            if early.any():
                order = by_net(net[early])
                early_net, early_value = net[early][order], value[early][order]
                closing = np.r_[early_net[1:] != early_net[:-1], True]
                before[early_net[closing]] = early_value[closing]
                local[early_net[closing]] = early_value[closing]
                net, value, time = net[~early], value[~early], time[~early]
            if len(net):
                seen = np.isin(net, watch_nets)
                for part, array_part in zip(watched, (time[seen], net[seen], value[seen])):
                    part.append(array_part)
                order = by_net(net)
                net, value, time = net[order], value[order], time[order]
                opening = np.r_[True, net[1:] != net[:-1]]
                previous = np.empty_like(value)
                previous[1:] = value[:-1]
                previous[opening] = local[net[opening]]
                unset = previous == UNSET
                if unset.any():
                    for part, array_part in zip(firsts, (net[unset], time[unset], value[unset])):
                        part.append(array_part)
                    previous[unset] = value[unset]
                for number, bounds in enumerate(bounds_sets):
                    parts[number].append(contributions(bounds, nets, net, time, value, previous))
                closing = np.r_[net[1:] != net[:-1], True]
                local[net[closing]] = value[closing]
            base += len(buffer)
    joined = lambda part: np.concatenate(part) if part else np.zeros(0, np.int64)  # noqa: E731
    return {"parts": [merge_parts(part, nets) if part else None for part in parts],
            "before": before, "final": local, "firsts": tuple(joined(part) for part in firsts),
            "watched": tuple(joined(part) for part in watched), "events": events, "offsets": offsets,
            "times": (times_seen[0], times_seen[-1]) if times_seen else None, "reached": reached}


def pieces_of(path, begin, count):
    # Cuts of the dump at time lines, about equal in size.
    size = os.path.getsize(path)
    cuts = [begin]
    with open(path, "rb") as handle:
        for number in range(1, count):
            handle.seek(begin + (size - begin) * number // count)
            data = handle.read(1 << 20)
            found = data.find(b"\n#")
            if found >= 0 and handle.tell() - len(data) + found + 1 > cuts[-1]:
                cuts.append(handle.tell() - len(data) + found + 1)
    cuts.append(size)
    return list(zip(cuts[:-1], cuts[1:]))


def scan(path, pieces, dump, bounds_sets, state, watch_nets, dump_on, jobs):
    # The pieces run side by side and are joined in order, each from the values that the last one left.
    nets = len(state)
    tasks = [(path, begin, stop, dump, [np.asarray(bounds, np.int64) for bounds in bounds_sets],
              np.asarray(watch_nets, np.int64), nets) for begin, stop in pieces]
    if len(tasks) > 1:
        with ProcessPoolExecutor(max_workers=min(jobs, len(tasks)), mp_context=get_context("fork")) as pool:
            results = list(pool.map(scan_piece, tasks))
    else:
        results = [scan_piece(tasks[0])]
    start, end = int(bounds_sets[0][0]), int(bounds_sets[0][-1])
    windows = [Windows(bounds, nets) for bounds in bounds_sets]
    coarse = windows[0].bounds
    offsets = np.full(len(coarse) - 1, -1, np.int64)
    snapshot, previous_time, reached = None, None, False
    watched = [[], [], []]
    for result in results:
        if result["times"] is not None:
            if previous_time is not None and result["times"][0] < previous_time:
                raise Failure(f"{path}: time {result['times'][0]} ps after {previous_time} ps")
            previous_time = result["times"][1]
        for time, word in result["events"]:
            if time is not None and time >= start and word == "$dumpoff":
                raise Failure(f"the dump goes off at {time} ps, inside the slot")
            if word == "$dumpoff":
                dump_on = False
            elif word in ("$dumpon", "$dumpvars"):
                if time is not None and time >= start:
                    raise Failure(f"window 0 starts at {start} ps, where the dump is off")
                dump_on = True
        for boundary, offset in result["offsets"].items():
            if offsets[boundary] < 0:
                offsets[boundary] = offset
        if snapshot is None and (result["reached"] or len(result["firsts"][0])
                                 or (result["times"] is not None and result["times"][1] >= start)):
            if not dump_on:
                raise Failure(f"window 0 starts at {start} ps, where the dump is off")
            snapshot = np.where(result["before"] != UNSET, result["before"], state)
        net, time, value = result["firsts"]
        if len(net):
            previous = state[net] if snapshot is None else np.where(result["before"][net] != UNSET,
                                                                      result["before"][net], state[net])
            for number, bounds in enumerate(bounds_sets):
                windows[number].add(contributions(np.asarray(bounds, np.int64), nets, net, time,
                                                  value.astype(np.int8), previous))
        for number, part in enumerate(result["parts"]):
            if part is not None:
                windows[number].add(part)
        state = np.where(result["final"] != UNSET, result["final"], state)
        for part, array_part in zip(watched, result["watched"]):
            part.append(array_part)
        reached = reached or result["reached"]
        if reached:
            break
    if not reached:
        raise Failure(f"the last window ends at {end} ps, beyond the dump, which ends at {previous_time} ps")
    if snapshot is None:
        raise Failure(f"window 0 starts at {start} ps, beyond the dump")
    for each in windows:
        each.finish(snapshot, dump.aliases)
    order = None
    changes = tuple(np.concatenate(part) for part in watched)
    if len(changes[0]):
        order = np.argsort(changes[0], kind="stable")
        changes = tuple(part[order] for part in changes)
    return windows, snapshot, changes, offsets


def cycle_values(changes, snapshot, index, names, bounds):
    # Value of each watched bit at the end of every cycle, which is what a register held through it.
    times, nets, values = changes
    result = np.zeros(len(bounds) - 1, np.int64)
    for bit, name in enumerate(names):
        net = index[name]
        mine = nets == net
        when, what = times[mine], values[mine]
        at = np.searchsorted(when, bounds[1:], "left") - 1
        held = np.where(at >= 0, what[np.maximum(at, 0)] if len(what) else snapshot[net], snapshot[net])
        if (held > 1).any():
            raise Failure(f"{name} is unknown in {int((held > 1).sum())} cycles of the slot")
        result |= held.astype(np.int64) << bit
    return result


def check_clock(changes, index, bounds, period_ps):
    times, nets, values = changes
    mine = nets == index["clk"]
    rises = times[mine][values[mine] == 1]
    falls = times[mine][values[mine] == 0]
    cycles = len(bounds) - 1
    if len(rises) != cycles or len(falls) != cycles:
        raise Failure(f"clk rises {len(rises)} and falls {len(falls)} times in {cycles} cycles")
    offset = rises - bounds[:-1]
    if (offset != offset[0]).any() or not 0 <= offset[0] < period_ps:
        raise Failure("clk does not rise at one offset from every cycle boundary")
    return int(offset[0])


# MEMORY CLOCK EDGES
# The timer weighs a memory's read and write energy on its clock pin by the product of its enables' times
# at 1, as if they were independent. They are not (a read every other cycle has both the enable and the
# read enable high in the same cycles), which over a window of 64 cycles halved the memories' charge. That
# energy is therefore counted edge by edge from the enables' values before each clock edge, and the timer
# reads a copy of the memories' Liberty without it.
def group_body(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise Failure("unbalanced Liberty group")


def when_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!&*|+()]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        if position[0] >= len(tokens):
            raise Failure(f"unparsed when {text!r}")
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        left = both()
        while peek() in ("|", "+"):
            take()
            right, before = both(), left
            left = lambda values, a=before, b=right: a(values) | b(values)  # noqa: E731
        return left

    def both():
        left = single()
        while peek() in ("&", "*"):
            take()
            right, before = single(), left
            left = lambda values, a=before, b=right: a(values) & b(values)  # noqa: E731
        return left

    def single():
        token = take() if peek() is not None else None
        if token == "!":
            inner = single()
            return lambda values: ~inner(values)
        if token == "(":
            inner = either()
            if take() != ")":
                raise Failure(f"unparsed when {text!r}")
            return inner
        if token is None or not re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            raise Failure(f"unparsed when {text!r}")
        return lambda values: values[token]

    function = either()
    if peek() is not None:
        raise Failure(f"unparsed when {text!r}")
    return function, sorted(set(re.findall(r"[A-Za-z_][\w\[\]]*", text)))


def clock_pin_energies(paths, cell, pin):
    # Energy of each edge of a memory's clock pin, by condition: (when, pins, rise J, fall J).
    for path in paths:
        text = Path(path).read_text()
        found = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text, re.M)
        if not found:
            continue
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volt = re.search(r"voltage_unit\s*:\s*\"?([\d.]+)\s*(\w*)V\"?", text)
        scales = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9, "": 1.0, "m": 1e-3}
        if not load or not volt or load.group(2).lower() not in scales or volt.group(2) not in scales:
            raise Failure(f"{path}: no capacitive load or voltage unit")
        volts = float(volt.group(1)) * scales[volt.group(2)]
        unit = float(load.group(1)) * scales[load.group(2).lower()] * volts ** 2
        body = group_body(text, found.start())
        where = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)", body)
        if not where:
            raise Failure(f"{path}: cell {cell} has no pin {pin}")
        pin_body = group_body(body, where.start())
        arcs = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)", pin_body):
            group = group_body(pin_body, power.start())
            if "related_pin" in group:
                continue
            when = re.search(r"\bwhen\s*:\s*\"([^\"]*)\"", group)
            energies = []
            for edge in ("rise_power", "fall_power"):
                value = re.search(edge + r"\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-\d.eE+]+)\"?\s*\)",
                                  group)
                if re.search(edge, group) and not value:
                    raise Failure(f"{path}: {cell}/{pin} has a {edge} table, which this count does not take")
                energies.append(float(value.group(1)) * unit if value else 0.0)
            function, names = when_function(when.group(1)) if when else (lambda values: True, [])
            arcs.append((function, names, energies[0], energies[1]))
        if not arcs:
            raise Failure(f"{path}: {cell}/{pin} has no internal power")
        return arcs
    raise Failure(f"no Liberty cell {cell}")


def without_clock_energy(paths, memories, folder):
    # Copies of the Liberty files with the memories' clock pin energies set to 0, where a file holds them.
    pins = {(cell, pin) for cell, pin in memories}
    result = []
    for path in paths:
        text = Path(path).read_text()
        edits = []
        for cell, pin in sorted(pins):
            found = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text, re.M)
            if not found:
                continue
            cell_start = text.index("{", found.start())
            where = re.search(r"\bpin\s*\(\s*\"?" + re.escape(pin) + r"\"?\s*\)",
                              text[cell_start:cell_start + len(group_body(text, found.start()))])
            if not where:
                raise Failure(f"{path}: cell {cell} has no pin {pin}")
            pin_start = cell_start + where.start()
            opening = text.index("{", pin_start)
            edits.append((opening, opening + len(group_body(text, pin_start)) + 1))
        if not edits:
            result.append(path)
            continue
        pieces, last = [], 0
        for opening, closing in sorted(edits):
            body = text[opening:closing]
            quiet = re.sub(r'((?:rise|fall)_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*)"?[-\d.eE+]+"?',
                           r"\g<1>0", body)
            pieces += [text[last:opening], quiet]
            last = closing
        pieces.append(text[last:])
        copy = Path(folder) / Path(path).name
        copy.write_text("".join(pieces))
        for cell, pin in pins:
            if re.search(r"cell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)", text):
                if any(rise or fall for _, _, rise, fall in clock_pin_energies([copy], cell, pin)):
                    raise Failure(f"{copy}: {cell}/{pin} keeps a clock energy")
        result.append(str(copy))
    return result


def memory_clocks(netlist, directions, sequential, liberty):
    # The memories' clock pins, and the nets of the pins that their energies depend on.
    network = clock_network(netlist, directions, sequential)
    found = []
    for name in sorted(network["macros"]):
        instance = netlist["instances"][name]
        pins = [pin for pin, net in instance["pins"].items() if net in network["nets"]]
        if len(pins) != 1:
            raise Failure(f"memory {name} has {len(pins)} pins on the clock network")
        arcs = clock_pin_energies(liberty, instance["master"], pins[0])
        names = sorted({pin for _, pin_names, _, _ in arcs for pin in pin_names})
        missing = [pin for pin in names if pin not in instance["pins"]]
        if missing:
            raise Failure(f"memory {name}: condition pin {missing[0]} is not connected")
        found.append({"name": name, "pin": pins[0], "clock": instance["pins"][pins[0]], "arcs": arcs,
                      "enables": {pin: instance["pins"][pin] for pin in names}})
    return found


def edge_energies(memories, changes, snapshot, index, start, period_ps, cycles):
    # Energy of every memory in every cycle of the slot, from the values of its enables just before each
    # edge of its clock.
    times, nets, values = changes
    result = np.zeros((cycles, len(memories)))
    for number, memory in enumerate(memories):
        clock = index[memory["clock"]]
        mine = nets == clock
        edge_times, edge_values = times[mine], values[mine]
        for edge, (kind, energy_at) in enumerate(((1, 2), (0, 3))):
            when = edge_times[edge_values == kind]
            states = {}
            for pin, net in memory["enables"].items():
                net = index[net]
                own = nets == net
                change_times, change_values = times[own], values[own]
                at = np.searchsorted(change_times, when, "left") - 1
                held = np.where(at >= 0, change_values[np.maximum(at, 0)] if len(change_values) else snapshot[net],
                                snapshot[net])
                if (held > 1).any():
                    raise Failure(f"{memory['name']}/{pin} unknown at {int((held > 1).sum())} clock edges")
                states[pin] = held == 1
            energy = np.zeros(len(when))
            for arc in memory["arcs"]:
                condition = arc[0](states) if arc[1] else np.ones(len(when), bool)
                energy += np.where(condition, arc[energy_at], 0.0)
            cycle = (when - start) // period_ps
            if len(cycle) and (cycle.min() < 0 or cycle.max() >= cycles):
                raise Failure(f"{memory['name']} clock edge outside the slot")
            result[:, number] += np.bincount(cycle, weights=energy, minlength=cycles)
    return result


# GROUPS
def unit_of(name):
    for prefix, group in UNITS:
        if name.startswith(prefix):
            return group
    return "other"


def pin_nets(netlist, directions, name, output):
    instance = netlist["instances"][name]
    cell = directions[instance["master"]]
    return [net for pin, net in instance["pins"].items() if (cell.get(pin.split("[")[0]) == "output") == output]


def clock_network(netlist, directions, sequential):
    # From the clock port through buffers, inverters and clock gates to the flops and memories.
    instances, loads = netlist["instances"], netlist["loads"]
    master = {name: instance["master"] for name, instance in instances.items()}
    macros = {name for name in instances if master[name].startswith("RM_")}
    gates = {name for name in instances if master[name].startswith(CLOCK_GATES)}
    flops = {name for name in instances if master[name] in sequential} - macros - gates
    tree, clock_nets, reached = set(), set(), ["clk"]
    while reached:
        net = reached.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for sink, pin in loads.get(net, []):
            if sink == "port" or sink in flops or sink in macros:
                continue
            if sink in gates:
                if pin == "CLK":
                    reached += pin_nets(netlist, directions, sink, True)
            elif master[sink].startswith(CLOCK_PASSING) or sink.startswith("clkbuf_"):
                tree.add(sink)
                reached += pin_nets(netlist, directions, sink, True)
    stray = sorted(name for name in instances if name.startswith("clkbuf_") and name not in tree)
    if stray:
        raise Failure(f"{len(stray)} clkbuf_ instances off the clock network, such as {stray[0]}")
    return {"tree": tree, "nets": clock_nets, "flops": flops, "gates": gates, "macros": macros}


def attribute(netlist, directions, sequential):
    # Every instance gets shares of the groups that sum to 1. Logic goes to the groups of the registers
    # that its fanout reaches first, in equal shares; logic that reaches only memory inputs or output
    # ports goes to the groups of the registers in its fanin.
    instances, drivers, loads = netlist["instances"], netlist["drivers"], netlist["loads"]
    bit = {group: 1 << number for number, group in enumerate(LOGIC)}
    memory_flag, port_flag, fixed_flag = 1 << 20, 1 << 21, 1 << 22

    def outputs(name):
        return pin_nets(netlist, directions, name, True)

    def inputs(name):
        return pin_nets(netlist, directions, name, False)

    network = clock_network(netlist, directions, sequential)
    tree, flops, gates, macros = network["tree"], network["flops"], network["gates"], network["macros"]

    # Groups of the clock gates, from the flops behind them
    gate_mask = {}

    def behind(gate):
        if gate in gate_mask:
            return gate_mask[gate]
        mask, nets, seen = 0, list(outputs(gate)), set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in loads.get(net, []):
                if sink in flops:
                    mask |= bit[unit_of(sink)]
                elif sink in gates and pin == "CLK":
                    mask |= behind(sink)
                elif sink in tree:
                    nets += outputs(sink)
        gate_mask[gate] = mask or bit["other"]
        return gate_mask[gate]

    for gate in gates:
        behind(gate)

    placed = flops | gates | macros | tree
    logic = [name for name in instances if name not in placed and not name.startswith(SPARE_PREFIX)]
    logic_set = set(logic)

    def endpoint(sink, pin):
        if sink == "port":
            return port_flag
        if sink in macros:
            return memory_flag
        if sink in flops:
            return fixed_flag if pin in ("CLK", "RESET_B", "SCE") else bit[unit_of(sink)]
        if sink in gates:
            return gate_mask[sink] if pin == "GATE" else fixed_flag
        if sink in tree or not outputs(sink):
            return fixed_flag
        return None

    def source(driver):
        if driver == "port":
            return 0
        if driver in flops:
            return bit[unit_of(driver)]
        if driver in macros or driver in gates or driver in tree:
            return 0
        return None

    def walk(step, neighbours):
        # Masks over the logic graph, without recursion: a cell is done once all its neighbours are.
        done = {}
        for root in logic:
            if root in done:
                continue
            stack = [(root, False)]
            while stack:
                name, expanded = stack.pop()
                if name in done:
                    continue
                if not expanded:
                    stack.append((name, True))
                    for other in neighbours(name):
                        if other not in done:
                            stack.append((other, False))
                    continue
                mask = 0
                for other in neighbours(name):
                    mask |= done.get(other, 0)
                done[name] = mask | step(name)
        return done

    def fanout_cells(name):
        return [sink for net in outputs(name) for sink, _ in loads.get(net, []) if sink in logic_set]

    def fanout_mask(name):
        mask = 0
        for net in outputs(name):
            for sink, pin in loads.get(net, []):
                found = endpoint(sink, pin)
                if found is not None:
                    mask |= found
        return mask

    def fanin_cells(name):
        return [driver for net in inputs(name) for driver, _ in drivers.get(net, []) if driver in logic_set]

    def fanin_mask(name):
        mask = 0
        for net in inputs(name):
            for driver, _ in drivers.get(net, []):
                found = source(driver)
                if found is not None:
                    mask |= found
        return mask

    forward = walk(fanout_mask, fanout_cells)
    backward = walk(fanin_mask, fanin_cells)

    shares, unattributed = {}, []
    counts = {"split": 0, "by fanin": 0, "on constant nets": 0, "diodes": 0, "spares": 0, "unattributed": 0}
    for name in instances:
        if name in tree:
            shares[name] = {"clock tree": 1.0}
        elif name in gates:
            shares[name] = {"clock gates": 1.0}
        elif name in flops:
            shares[name] = {"flops": 1.0}
        elif name in macros:
            shares[name] = {"memories": 1.0}
        elif name.startswith(SPARE_PREFIX):
            shares[name] = {"other": 1.0}
            counts["spares"] += 1
    units = (1 << len(LOGIC)) - 1
    for name in logic:
        reach = forward[name]
        mask = reach & units
        if not mask and reach & (memory_flag | port_flag):
            mask = backward[name] & units
            counts["by fanin"] += bool(mask)
        if mask:
            counts["split"] += bin(mask).count("1") > 1
        elif not outputs(name):
            counts["diodes"] += 1
        elif reach & (fixed_flag | memory_flag | port_flag):
            # Reset and scan-enable trees, and ties, whose nets hold still in the functional mode
            counts["on constant nets"] += 1
        else:
            counts["unattributed"] += 1
            unattributed.append(name)
        groups = [group for group in LOGIC if mask & bit[group]] or ["other"]
        shares[name] = {group: 1.0 / len(groups) for group in groups}
    sizes = {group: 0.0 for group in GROUPS}
    for share in shares.values():
        for group, part in share.items():
            sizes[group] += part
    return shares, counts, sizes, unattributed


# ACTIVITY FILES
class SaifWriter:
    # The file is one template with a place for each pin, filled with its net's counts.
    def __init__(self, netlist, index):
        parts, self.pins = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )",
                            "(DIVIDER / )", "(TIMESCALE 1 ps)", "(DURATION %s)", "(INSTANCE kingpost_tb",
                            "(INSTANCE dut", "(NET"], []
        for port in netlist["ports"]:
            if port in index:
                parts.append(f"({saif_name(port)} %s")
                self.pins.append(index[port])
        parts.append(")")
        for name, instance in netlist["instances"].items():
            pins = [(pin, index[net]) for pin, net in instance["pins"].items() if net in index]
            if pins:
                parts.append(f"(INSTANCE {saif_name(name, instance=True)}\n(NET")
                for pin, net in pins:
                    parts.append(f"({saif_name(pin)} %s")
                    self.pins.append(net)
                parts.append(")\n)")
        parts += [")", ")", ")"]
        self.template = "\n".join(part if part.endswith(" %s") or part == "(DURATION %s)" else part.replace("%", "%%")
                                  for part in parts) + "\n"
        self.pins = np.array(self.pins, np.int64)

    def write(self, path, duration, toggles, high, unknown):
        low = duration - high - unknown
        counts = [f"(T0 {a}) (T1 {b}) (TX {c}) (TC {d}))"
                  for a, b, c, d in zip(low.tolist(), high.tolist(), unknown.tolist(), toggles.tolist())]
        Path(path).write_text(self.template % (duration, *(counts[net] for net in self.pins.tolist())))


# TIMER
class Lines:
    def __init__(self, process, log):
        self.process, self.log, self.buffer = process, log, b""

    def until(self, word, timeout):
        lines = []
        while True:
            while b"\n" in self.buffer:
                line, self.buffer = self.buffer.split(b"\n", 1)
                text = line.decode(errors="replace")
                self.log.write(text + "\n")
                if text.startswith("Error") or text.startswith("error"):
                    raise Failure(f"timer: {text}")
                if text == word:
                    return lines
                lines.append(text)
            ready, _, _ = select.select([self.process.stdout], [], [], timeout)
            if not ready:
                raise Failure(f"timer: no '{word}' within {timeout} s")
            data = os.read(self.process.stdout.fileno(), 1 << 16)
            if not data:
                self.log.flush()
                raise Failure(f"timer ended before '{word}' (exit {self.process.wait()}), see {self.log.name}")
            self.buffer += data


CONTEXT = {}


def evaluate(worker, jobs):
    # One timer process for a share of the windows; the design is read once.
    context = CONTEXT
    folder = Path(context["work"]) / f"timer{worker}"
    folder.mkdir(parents=True, exist_ok=True)
    saif, powers, names = folder / "window.saif", folder / "powers.bin", folder / "instances.txt"
    environment = dict(os.environ, **context["environment"], WINDOW_POWERS=str(powers), WINDOW_INSTANCES=str(names))
    results, sums = [], {}
    with open(folder / "timer.log", "w") as log:
        process = subprocess.Popen(context["timer"] + [context["tcl"]], stdin=subprocess.PIPE,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, env=environment)
        try:
            lines = Lines(process, log)
            lines.until("window ready", TIMER_TIMEOUT_S)
            order = [line.strip().replace("\\", "") for line in names.read_text().splitlines()]
            unknown = [name for name in order if name not in context["rows"]]
            if unknown or len(order) != len(context["rows"]):
                raise Failure(f"timer: {len(order)} instances, {len(unknown)} of them not in the netlist")
            back = np.array([context["rows"][name] for name in order])
            weights = context["weights"][back]
            for job in jobs:
                source, row, duration = context["jobs"][job]
                arrays = context["sources"][source]
                context["writer"].write(saif, duration, *(array[row] for array in arrays))
                process.stdin.write(f"{saif}\n".encode())
                process.stdin.flush()
                report = lines.until("window done", TIMER_TIMEOUT_S)
                figures = {}
                for text in report:
                    words = text.split()
                    if len(words) == 2 and words[0] in ("saif", "unannotated") and words[1].isdigit():
                        figures[words[0]] = int(words[1])
                    elif len(words) == 3 and words[:2] == ["window", "total"]:
                        figures["total"] = float(words[2])
                if set(figures) != {"saif", "unannotated", "total"}:
                    raise Failure(f"timer: window {job} lacks a report section, see {log.name}")
                power = np.fromfile(powers, np.float64)
                if len(power) != len(order) or not np.isfinite(power).all():
                    raise Failure(f"timer: {len(power)} instance figures for {len(order)} instances")
                seconds = duration * 1e-12
                energy = np.zeros(len(power))
                energy[back] = power * seconds
                sums[source] = sums.get(source, 0.0) + energy
                results.append({"job": job, "groups": (power @ weights) * seconds, "saif": figures["saif"],
                                "unannotated": figures["unannotated"], "total": figures["total"] * seconds,
                                "sum": float(power.sum()) * seconds})
            process.stdin.close()
            if process.wait(timeout=TIMER_TIMEOUT_S) != 0:
                raise Failure(f"timer exited with {process.returncode}, see {log.name}")
        finally:
            if process.poll() is None:
                process.kill()
    return results, sums


def run_timer(jobs, workers):
    batches = [list(range(number, len(jobs), workers)) for number in range(min(workers, len(jobs)))]
    CONTEXT["jobs"] = jobs
    results, sums = [None] * len(jobs), {}
    with ProcessPoolExecutor(max_workers=len(batches), mp_context=get_context("fork")) as pool:
        for batch, batch_sums in pool.map(evaluate, range(len(batches)), batches):
            for result in batch:
                results[result["job"]] = result
            for source, energy in batch_sums.items():
                sums[source] = sums.get(source, 0.0) + energy
    for result in results:
        share = result["saif"] / max(1, result["saif"] + result["unannotated"])
        if share < ANNOTATED_MIN:
            raise Failure(f"window {result['job']}: {100 * share:.1f}% of pins annotated, "
                          f"under {100 * ANNOTATED_MIN:.0f}%")
        if abs(result["sum"] - result["total"]) > 1e-4 * max(abs(result["total"]), 1e-18):
            raise Failure(f"window {result['job']}: instances sum to {result['sum']:.6g} J, "
                          f"the design to {result['total']:.6g} J")
    counts = {(result["saif"], result["unannotated"]) for result in results}
    if len(counts) != 1:
        raise Failure(f"the windows annotate different pin counts: {sorted(counts)[:3]}")
    return results, sums


# COMMANDS
def period_in_ps(period):
    period_ps = round(period * 1000)
    if abs(period * 1000 - period_ps) > 1e-6:
        raise Failure(f"period {period} ns is not a whole number of ps")
    return period_ps


def read_times(path):
    values = {}
    for line in need_file(path, "slot file").read_text().splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].lstrip("-").isdigit():
            raise Failure(f"{path}: unparsed line {line!r}")
        values[words[0]] = int(words[1])
    if set(values) != {"start_ps", "end_ps", "dump_start_ps", "dump_end_ps", "cycles", "period_ps"}:
        raise Failure(f"{path}: incomplete")
    return values


def times(args):
    # The bench reports its window start to the nanosecond. The runs' stretch starts 1 ns ahead of it, where
    # the zero-delay run changes nothing, and the dump runs a cycle longer at either end.
    window_start, _ = window_of(args.rtl_log)
    check_period(args.rtl_log, args.period)
    period_ps = period_in_ps(args.period)
    start = window_start * 1000 - AHEAD_PS
    end = start + args.cycles * period_ps
    Path(args.out).write_text(f"start_ps {start}\nend_ps {end}\ndump_start_ps {start - period_ps}\n"
                              f"dump_end_ps {end + period_ps}\ncycles {args.cycles}\nperiod_ps {period_ps}\n")
    print(f"slot from {start} to {end} ps, {args.cycles} cycles of {period_ps} ps")
    return 0


def boundaries(start, cycles, window, period_ps):
    marks = list(range(0, cycles, window)) + [cycles]
    return np.array(marks, np.int64) * period_ps + start


def load_netlist(args):
    directions, sequential, voltage = read_cells(args.liberty)
    netlist = read_netlist(need_file(args.netlist, "netlist"), directions)

    # Scan outputs that the netlist assigns from register nets
    text = Path(args.netlist).read_text()
    for port, net in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        port, net = port.lstrip("\\"), net.lstrip("\\")
        if port not in netlist["ports"]:
            raise Failure(f"{args.netlist}: assign to {port}, which is not a port")
        netlist["loads"].setdefault(net, []).append(("port", port))
    nets = netlist_nets(netlist)
    return netlist, directions, sequential, voltage, nets


def dump_start(path, offset):
    # The time from which the dump stays on, read from the start of its body, so that a window before it fails
    # at once.
    now, since = None, None
    with open(path, "rb") as handle:
        handle.seek(offset)
        for line in handle:
            if line[:1] == b"#":
                value = int(line[1:])
                if since is not None and value > since:
                    return since
                now = value
            elif line.startswith((b"$dumpvars", b"$dumpon")):
                since = now
            elif line.startswith(b"$dumpoff"):
                since = None
            elif handle.tell() - offset > CHUNK_BYTES:
                break
    raise Failure(f"{path}: no start of the dump in its first {CHUNK_BYTES >> 20} MB")


def first_rise(path, offset, code, after, period_ps):
    # The first rising edge of the clock at or after a time, read from the start of the dump's body.
    now, target = None, b"1" + code.encode() + b"\n"
    with open(path, "rb") as handle:
        handle.seek(offset)
        for line in handle:
            if line[:1] == b"#":
                now = int(line[1:])
                if now > after + 2 * period_ps:
                    break
            elif now is not None and now >= after and line == target:
                return now
    raise Failure(f"no rising edge of clk within two cycles from {after} ps")


def slice_dump(args):
    slot = read_times(args.times)
    period_ps = period_in_ps(args.period)
    if slot["period_ps"] != period_ps:
        raise Failure(f"{args.times}: period {slot['period_ps']} ps, not {period_ps} ps")
    cycles = args.cycles or slot["cycles"]
    need_file(args.vcd, "activity file")
    check_log(args.dump_log, args.period, slot["dump_start_ps"], slot["dump_end_ps"])
    last = dump_end(args.vcd)
    if (args.start_ps or slot["start_ps"]) + cycles * period_ps > last:
        raise Failure(f"window {-(-cycles // args.window) - 1} ends at "
                      f"{(args.start_ps or slot['start_ps']) + cycles * period_ps} ps, beyond the dump, which ends at "
                      f"{last} ps")

    netlist, directions, sequential, _, nets = load_netlist(args)
    index = {name: number for number, name in enumerate(nets)}
    variables, longest, offset = read_header(args.vcd)
    dump = DumpMap(variables, longest, index)
    missing = [name for name in nets if index[name] not in dump.mapped]
    if missing:
        raise Failure(f"{len(missing)} nets of the netlist have no activity in the dump, such as {missing[0]}")

    # Windows from the rising edge that the bench reports as its window start; changes at a boundary belong
    # to the window that it starts, so that a register holds one value through a cycle's window.
    clock_code = [words[2] for words in variables if words[3] == "clk"]
    if len(clock_code) != 1:
        raise Failure("no clk in the dump")
    if args.start_ps is None:
        start = first_rise(args.vcd, offset, clock_code[0], slot["start_ps"], period_ps)
        if start - slot["start_ps"] > 2 * AHEAD_PS:
            raise Failure(f"the first rising edge at {start} ps is not the bench's window start")
    else:
        start = args.start_ps
    if start < dump_start(args.vcd, offset):
        raise Failure(f"window 0 starts at {start} ps, where the dump is off")
    end = start + cycles * period_ps
    if end > last:
        raise Failure(f"window {-(-cycles // args.window) - 1} ends at {end} ps, beyond the dump, which ends at "
                      f"{last} ps")
    bounds = boundaries(start, cycles, args.window, period_ps)
    memories = memory_clocks(netlist, directions, sequential, args.liberty)
    watch = [index[name] for names in WATCH.values() for name in names]
    watch += [index[memory["clock"]] for memory in memories]
    watch += [index[net] for memory in memories for net in memory["enables"].values()]
    state = np.full(len(nets), 2, np.int8)
    pieces = pieces_of(args.vcd, offset, args.jobs)
    (coarse, slot_window), snapshot, changes, offsets = scan(
        args.vcd, pieces, dump, [bounds, np.array([start, end])], state, watch, False, args.jobs)
    if (offsets < 0).any():
        raise Failure(f"{int((offsets < 0).sum())} windows without a time line in the dump")
    cycle_bounds = start + np.arange(cycles + 1, dtype=np.int64) * period_ps
    if check_clock(changes, index, cycle_bounds, period_ps) != 0:
        raise Failure("clk does not rise at the cycle boundaries")
    phases = {name: cycle_values(changes, snapshot, index, WATCH[name], cycle_bounds)
              for name in ("state", "stage", "cell")}
    if (phases["state"] >= len(STATES)).any():
        raise Failure("the sequencer state takes a value outside the RTL's states")
    memory_energy = edge_energies(memories, changes, snapshot, index, start, period_ps, cycles)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, windows in (("coarse", coarse), ("slot", slot_window)):
        for kind in ("toggles", "high", "unknown"):
            array = getattr(windows, kind)
            if array.max(initial=0) >= 2 ** 31:
                raise Failure(f"{name} {kind} beyond 32 bits")
            np.save(out / f"{name}_{kind}.npy", array.astype(np.int32))
    np.save(out / "coarse_starts.npy", coarse.starts)
    for name, values in phases.items():
        np.save(out / f"cycles_{name}.npy", values.astype(np.int8))
    np.save(out / "cycles_memory.npy", memory_energy)
    meta = {"start_ps": start, "end_ps": end, "cycles": cycles, "window": args.window, "period_ps": period_ps,
            "stretch_ps": slot["start_ps"], "bounds": bounds.tolist(), "offsets": offsets.tolist(),
            "memories": [[memory["name"], memory["pin"]] for memory in memories], "nets": nets}
    (out / "meta.json").write_text(json.dumps(meta))
    toggles = int(slot_window.toggles.sum())
    unknown = int((slot_window.unknown > 0).sum())
    reads = memory_energy.sum() / cycles * 1e12
    print(f"slot from {start} to {end} ps: {cycles} cycles in {len(bounds) - 1} windows of {args.window}; "
          f"{len(nets)} nets, {toggles} toggles, {unknown} nets unknown for a time; memory clock edges "
          f"{reads:.2f} pJ a cycle on average")
    return 0


def reference_activity(path, nets, duration):
    found, counts = read_saif(need_file(path))
    if found != duration:
        raise Failure(f"{path}: duration {found} ps, not the slot's {duration} ps")
    arrays = np.zeros((3, len(nets)), np.int64)
    for number, name in enumerate(nets):
        entry = counts.get(name)
        if entry is None:
            raise Failure(f"{path}: net {name} of the netlist has no activity")
        arrays[:, number] = entry.get("TC", 0), entry.get("T1", 0), entry.get("TX", 0)
    return arrays


def load_slice(folder):
    folder = Path(folder)
    meta = json.loads(need_file(folder / "meta.json", "slice").read_text())
    arrays = {}
    for name in ("coarse_toggles", "coarse_high", "coarse_unknown", "coarse_starts", "slot_toggles", "slot_high",
                 "slot_unknown", "cycles_state", "cycles_stage", "cycles_cell", "cycles_memory"):
        arrays[name] = np.load(need_file(folder / f"{name}.npy", "slice"), mmap_mode="r")
    return meta, arrays


def power(args):
    need_file(args.activity)
    meta, arrays = load_slice(args.slice)
    stretch = meta["end_ps"] - meta["start_ps"]
    check_log(args.activity_log, args.period, meta["stretch_ps"], meta["stretch_ps"] + stretch)
    need_file(args.vcd)
    period_ps = period_in_ps(args.period)
    if period_ps != meta["period_ps"]:
        raise Failure(f"{args.slice}: period {meta['period_ps']} ps, not {period_ps} ps")

    netlist, directions, sequential, voltage, nets = load_netlist(args)
    if nets != meta["nets"]:
        raise Failure(f"{args.slice}: sliced on another netlist")
    index = {name: number for number, name in enumerate(nets)}

    # The windows against the whole slot, and the slot against the simulator's own activity
    duration = meta["end_ps"] - meta["start_ps"]
    simulator = reference_activity(args.activity, nets, duration)
    slot = np.stack([arrays["slot_toggles"][0], arrays["slot_high"][0], arrays["slot_unknown"][0]]).astype(np.int64)
    for number, kind in enumerate(("toggles", "high", "unknown")):
        summed = np.asarray(arrays[f"coarse_{kind}"], np.int64).sum(axis=0)
        if (summed != slot[number]).any():
            raise Failure(f"the windows' {kind} differ from the whole slot's on {int((summed != slot[number]).sum())} "
                          f"nets")
    toggle_misses = int((simulator[0] != slot[0]).sum())
    high_worst = int(np.abs(simulator[1] - slot[1]).max())
    print(f"activity against the simulator's over the slot: {toggle_misses} of {len(nets)} nets with other "
          f"toggle counts, time at 1 within {high_worst} ps")

    shares, counts, sizes, unattributed = attribute(netlist, directions, sequential)
    names = list(netlist["instances"])
    rows = {name: number for number, name in enumerate(names)}
    weights = np.zeros((len(names), len(GROUPS)))
    for name, share in shares.items():
        for group, part in share.items():
            weights[rows[name], GROUPS.index(group)] += part
    if not np.allclose(weights.sum(axis=1), 1.0):
        raise Failure("group shares do not sum to 1 for every instance")

    Path(args.work).mkdir(parents=True, exist_ok=True)
    masters = {(netlist["instances"][name]["master"], pin) for name, pin in meta["memories"]}
    liberty = without_clock_energy(args.liberty, masters, args.work)
    CONTEXT.update({
        "work": str(Path(args.work)), "timer": args.timer.split(), "tcl": str(need_file(args.tcl, "timer script")),
        "writer": SaifWriter(netlist, index), "rows": rows, "weights": weights,
        "environment": {"POWER_LIBS": " ".join(liberty), "POWER_NETLIST": args.netlist,
                        "POWER_SDC": str(need_file(args.sdc, "constraints")),
                        "POWER_SPEF": str(need_file(args.spef, "extraction")),
                        "KINGPOST_MODE": "func", "KINGPOST_PERIOD": f"{args.period}"},
        "sources": {"coarse": (arrays["coarse_toggles"], arrays["coarse_high"], arrays["coarse_unknown"]),
                    "slot": tuple(part[None, :] for part in slot),
                    "simulator": tuple(part[None, :] for part in simulator)}})
    bounds = np.array(meta["bounds"], np.int64)
    durations = np.diff(bounds)
    jobs = [("coarse", number, int(span)) for number, span in enumerate(durations)]
    jobs += [("slot", 0, duration), ("simulator", 0, duration)]
    results, sums = run_timer(jobs, args.jobs)
    memory = GROUPS.index("memories")
    edges = np.asarray(arrays["cycles_memory"]).sum(axis=1)
    cycles_of = durations // period_ps
    first_cycle = np.concatenate(([0], np.cumsum(cycles_of)[:-1]))
    coarse_edges = np.add.reduceat(edges, first_cycle)
    coarse = np.array([result["groups"] for result in results[:-2]])
    coarse[:, memory] += coarse_edges
    slot_energy, simulator_energy = results[-2]["groups"].copy(), results[-1]["groups"].copy()
    slot_energy[memory] += edges.sum()
    simulator_energy[memory] += edges.sum()

    # Cycle by cycle over the worst window
    worst = int((coarse.sum(axis=1) / cycles_of).argmax())
    variables, longest, _ = read_header(args.vcd)
    dump = DumpMap(variables, longest, index)
    fine_bounds = boundaries(int(bounds[worst]), int(cycles_of[worst]), 1, period_ps)
    state = np.array(arrays["coarse_starts"][worst], np.int8)
    piece = [(meta["offsets"][worst], os.path.getsize(args.vcd))]
    (fine_windows,), _, _, _ = scan(args.vcd, piece, dump, [fine_bounds], state, [], True, 1)
    for kind in ("toggles", "high", "unknown"):
        if (getattr(fine_windows, kind).sum(axis=0) != np.asarray(arrays[f"coarse_{kind}"][worst])).any():
            raise Failure(f"the cycles of window {worst} differ in {kind} from the window")
    CONTEXT["sources"]["fine"] = (fine_windows.toggles, fine_windows.high, fine_windows.unknown)
    fine_results, _ = run_timer([("fine", number, period_ps) for number in range(len(fine_bounds) - 1)], args.jobs)

    fine = np.array([result["groups"] for result in fine_results])
    fine_edges = edges[first_cycle[worst]:first_cycle[worst] + cycles_of[worst]]
    fine[:, memory] += fine_edges
    annotation = results[0]
    np.savez(args.out, coarse=coarse, coarse_edges=coarse_edges, slot=slot_energy, simulator=simulator_energy,
             slot_edges=edges.sum(), fine=fine, fine_edges=fine_edges, fine_bounds=fine_bounds,
             windows_by_instance=sums["coarse"], slot_by_instance=sums["slot"])
    Path(args.out).with_suffix(".json").write_text(json.dumps({
        "voltage": voltage, "worst": worst, "counts": counts, "sizes": sizes, "unattributed": unattributed[:10],
        "toggle_misses": toggle_misses, "high_worst": high_worst, "annotated": annotation["saif"],
        "unannotated": annotation["unannotated"], "instances": len(names), "netlist": args.netlist,
        "spef": args.spef}))
    print(f"{len(jobs)} windows and {len(fine_results)} cycles through the timer")
    return 0


def describe(states, stages, cells):
    names, counts = np.unique(states, return_counts=True)
    parts = [f"{STATES[name]} {count}" for name, count in sorted(zip(names, counts), key=lambda item: -item[1])]
    return (", ".join(parts) + f"; stage {int(np.bincount(stages).argmax())}, "
            f"cell {int(np.bincount(cells).argmax())}")


def report(args):
    meta, arrays = load_slice(args.slice)
    figures = np.load(need_file(args.power, "power file"))
    about = json.loads(need_file(Path(args.power).with_suffix(".json"), "power file").read_text())
    period_ps = meta["period_ps"]
    coarse, slot_energy, simulator_energy = figures["coarse"], figures["slot"], figures["simulator"]
    fine, fine_bounds, worst = figures["fine"], figures["fine_bounds"], about["worst"]
    bounds = np.array(meta["bounds"], np.int64)
    durations = np.diff(bounds)
    cycles_of = durations // period_ps
    scale = 1e12 / about["voltage"]
    coarse_charge = coarse / cycles_of[:, None] * scale
    fine_charge = fine * scale

    # Checks
    failures = []
    windows_total, slot_total, simulator_total = coarse.sum(), slot_energy.sum(), simulator_energy.sum()
    for label, reference in (("the slicer's whole slot", slot_total), ("the simulator's activity", simulator_total)):
        difference = windows_total / reference - 1
        if abs(difference) > TOLERANCE:
            failures.append(f"window energies differ from {label} by {100 * difference:+.3f}%, "
                            f"beyond {100 * TOLERANCE:.0f}%")
    fine_difference = fine.sum() / coarse[worst].sum() - 1
    if abs(fine_difference) > TOLERANCE:
        failures.append(f"the cycles of window {worst} differ from it by {100 * fine_difference:+.3f}%")
    if about["toggle_misses"]:
        failures.append(f"{about['toggle_misses']} nets toggle otherwise in the dump than in the simulator's activity")
    if about["high_worst"] > meta["start_ps"] - meta["stretch_ps"]:
        failures.append(f"time at 1 differs from the simulator's by up to {about['high_worst']} ps, more than the "
                        f"{meta['start_ps'] - meta['stretch_ps']} ps between its stretch and the slot")
    if about["counts"]["unattributed"]:
        failures.append(f"{about['counts']['unattributed']} instances reach no register, memory or port, "
                        f"such as {about['unattributed'][0]}")

    # Busy and idle from the sequencer
    state_cycles = np.asarray(arrays["cycles_state"]).astype(np.int64)
    stage_cycles = np.asarray(arrays["cycles_stage"]).astype(np.int64)
    cell_cycles = np.asarray(arrays["cycles_cell"]).astype(np.int64)
    first_cycle = (bounds[:-1] - bounds[0]) // period_ps
    busy_codes = [STATES.index(name) for name in BUSY_STATES]
    kinds = []
    for number in range(len(durations)):
        states = state_cycles[first_cycle[number]:first_cycle[number] + cycles_of[number]]
        if np.isin(states, busy_codes).all():
            kinds.append("busy")
        elif (states == STATES.index("IDLE")).all():
            kinds.append("idle")
        else:
            kinds.append("between")
    kinds = np.array(kinds)
    busy, idle = kinds == "busy", kinds == "idle"
    if not busy.any() or not idle.any():
        failures.append(f"{int(busy.sum())} busy and {int(idle.sum())} idle windows: no full load")
    worst_cycle = int(fine_charge.sum(axis=1).argmax())
    cycle_number = int(first_cycle[worst] + worst_cycle)

    # Tables
    mean = lambda mask: coarse_charge[mask].mean(axis=0) if mask.any() else np.full(len(GROUPS), np.nan)  # noqa: E731
    columns = {"worst window": coarse_charge[worst], "mean busy": mean(busy),
               "mean idle": mean(idle), "worst cycle": fine_charge[worst_cycle],
               "slot mean": slot_energy / meta["cycles"] * scale}
    counts = about["counts"]
    lines = [f"busy-cycle charge on {about['netlist']} with {about['spef']}",
             f"clock {period_ps / 1000:.3f} ns, VDD {about['voltage']:.2f} V; slot of {meta['cycles']} cycles from "
             f"{meta['start_ps'] / 1000:.3f} to {meta['end_ps'] / 1000:.3f} ns in windows of {meta['window']} "
             f"cycles; {about['annotated']} pins annotated, {about['unannotated']} not",
             f"windows: {len(durations)}, {int((kinds == 'busy').sum())} busy ({' or '.join(BUSY_STATES)} every "
             f"cycle), {int((kinds == 'idle').sum())} idle (IDLE every cycle), {int((kinds == 'between').sum())} "
             f"between",
             "instances: " + ", ".join(f"{group} {about['sizes'][group]:.0f}" for group in GROUPS),
             f"logic split evenly over groups {counts['split']}, by fanin {counts['by fanin']}; in other: "
             f"{counts['on constant nets']} on reset, scan-enable or tie nets, {counts['diodes']} diodes, "
             f"{counts['spares']} spare cells; unattributed {counts['unattributed']}",
             "", f"{'charge per cycle, pC':<22}" + "".join(f"{name:>14}" for name in columns)]
    for number, group in enumerate(GROUPS):
        lines.append(f"{group:<22}" + "".join(f"{values[number]:>14.2f}" for values in columns.values()))
    lines.append(f"{'total':<22}" + "".join(f"{values.sum():>14.2f}" for values in columns.values()))
    span = slice(first_cycle[worst], first_cycle[worst] + cycles_of[worst])
    lines += ["", f"worst window {worst}: {bounds[worst] / 1000:.3f} to {bounds[worst + 1] / 1000:.3f} ns, "
                  f"{describe(state_cycles[span], stage_cycles[span], cell_cycles[span])}",
              f"worst cycle: cycle {cycle_number} of the slot, from {fine_bounds[worst_cycle] / 1000:.3f} ns, "
              f"{STATES[state_cycles[cycle_number]]}, stage {stage_cycles[cycle_number]}, "
              f"cell {cell_cycles[cycle_number]}"]
    edges = {"worst window": figures["coarse_edges"][worst] / cycles_of[worst], "mean busy":
             (figures["coarse_edges"] / cycles_of)[busy].mean() if busy.any() else np.nan,
             "mean idle": (figures["coarse_edges"] / cycles_of)[idle].mean() if idle.any() else np.nan,
             "worst cycle": figures["fine_edges"][worst_cycle], "slot mean": figures["slot_edges"] / meta["cycles"]}
    lines.append("of the memories, at their clock edges: " + ", ".join(
        f"{name} {value * scale:.2f} pC" for name, value in edges.items()))
    if args.capacitance_nf:
        lines.append(f"droop over {args.capacitance_nf} nF: " + ", ".join(
            f"{name} {values.sum() / args.capacitance_nf:.0f} mV" for name, values in columns.items()
            if name != "slot mean") + f" (our target {args.droop_mv:.0f} mV)")
    lines += ["", f"window energies {1e9 * windows_total:.4f} nJ; the slicer's whole slot {1e9 * slot_total:.4f} nJ "
                  f"({100 * (windows_total / slot_total - 1):+.4f}%), the simulator's activity "
                  f"{1e9 * simulator_total:.4f} nJ ({100 * (windows_total / simulator_total - 1):+.4f}%); "
                  f"limit {100 * TOLERANCE:.0f}%",
              f"cycles of the worst window against it: {100 * fine_difference:+.4f}%",
              f"activity: {about['toggle_misses']} of {len(meta['nets'])} nets with toggle counts other than the "
              f"simulator's, time at 1 within {about['high_worst']} ps"]
    lines += [f"error: {failure}" for failure in failures]
    lines.append("CHARGE FAIL" if failures else "CHARGE PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")

    # Every window, and the cycles of the worst
    with open(args.csv, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["window", "start_ns", "end_ns", "cycles", "kind", "phase"]
                       + [f"{group} pC" for group in GROUPS] + ["total pC"])
        for number in range(len(durations)):
            span = slice(first_cycle[number], first_cycle[number] + cycles_of[number])
            table.writerow([number, f"{bounds[number] / 1000:.3f}", f"{bounds[number + 1] / 1000:.3f}",
                            int(cycles_of[number]), kinds[number],
                            describe(state_cycles[span], stage_cycles[span], cell_cycles[span])]
                           + [f"{value:.3f}" for value in coarse_charge[number]]
                           + [f"{coarse_charge[number].sum():.3f}"])
    with open(Path(args.csv).with_name(Path(args.csv).stem + "_cycles.csv"), "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["cycle", "start_ns", "state", "stage", "cell"] + [f"{group} pC" for group in GROUPS]
                       + ["total pC"])
        for number in range(len(fine_charge)):
            cycle = int(first_cycle[worst] + number)
            table.writerow([cycle, f"{fine_bounds[number] / 1000:.3f}", STATES[state_cycles[cycle]],
                            stage_cycles[cycle], cell_cycles[cycle]]
                           + [f"{value:.3f}" for value in fine_charge[number]] + [f"{fine_charge[number].sum():.3f}"])
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    slot = commands.add_parser("times")
    slot.add_argument("--rtl-log", required=True)
    slot.add_argument("--period", type=float, required=True, help="clock period, ns")
    slot.add_argument("--cycles", type=int, required=True, help="cycles of the slot")
    slot.add_argument("--out", required=True)

    cutting = commands.add_parser("slice")
    cutting.add_argument("--vcd", required=True)
    cutting.add_argument("--dump-log", required=True)
    cutting.add_argument("--times", required=True)
    cutting.add_argument("--netlist", required=True)
    cutting.add_argument("--liberty", action="append", required=True)
    cutting.add_argument("--period", type=float, required=True, help="clock period, ns")
    cutting.add_argument("--window", type=int, required=True, help="cycles a window")
    cutting.add_argument("--cycles", type=int, help="cycles of the slot, if not the slot file's")
    cutting.add_argument("--start-ps", type=int, help="start of the slot, if not the slot file's")
    cutting.add_argument("--jobs", type=int, default=8)
    cutting.add_argument("--out", required=True)

    timing = commands.add_parser("power")
    timing.add_argument("--slice", required=True)
    timing.add_argument("--vcd", required=True)
    timing.add_argument("--activity", required=True, help="the simulator's activity over the slot")
    timing.add_argument("--activity-log", required=True)
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--liberty", action="append", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--period", type=float, required=True, help="clock period, ns")
    timing.add_argument("--timer", required=True)
    timing.add_argument("--tcl", required=True)
    timing.add_argument("--jobs", type=int, default=8)
    timing.add_argument("--work", required=True)
    timing.add_argument("--out", required=True, help="energies, .npz")

    charge = commands.add_parser("report")
    charge.add_argument("--slice", required=True)
    charge.add_argument("--power", required=True)
    charge.add_argument("--capacitance-nf", type=float)
    charge.add_argument("--droop-mv", type=float, default=84.0)
    charge.add_argument("--csv", required=True)
    charge.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return {"times": times, "slice": slice_dump, "power": power, "report": report}[args.command](args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("CHARGE FAIL")
        if args.command == "report":
            Path(args.out).write_text(f"error: {error}\nCHARGE FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
