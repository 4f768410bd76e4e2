#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

DROP_HEADER = ["instance", "x_um", "y_um", "vdd_drop_mv", "vss_rise_mv", "total_mv", "previous_mv", "mean_mv",
               "next_mv", "total_least_mv", "previous_least_mv", "mean_least_mv"]
LEAST = {"total_mv": "total_least_mv", "previous_mv": "previous_least_mv", "mean_mv": "mean_least_mv"}
CYCLES = {"total_mv": "the worst cycle", "previous_mv": "the cycle before the worst", "mean_mv": "the mean cycle"}
LABELS = {"total_mv": "worst", "previous_mv": "previous", "mean_mv": "mean"}
TOLERANCE_NS = 0.005              # the underated session against the sign-off's figures
CROSSTALK_NS = 0.002              # the underated split reading against make crosstalk's
CREDIT_SPAN_NS = 0.25            # paths timed for their reconvergence credit: within this of the worst
CREDIT_PATHS = 4                 # paths to each endpoint timed for it
OVERSHOOT_MV = 2.0                # a least drop down to this far below 0, where the decap overshoots
SETUP_FLOOR_NS = 0.0
HOLD_FLOOR_NS = 0.04              # hold kept for integration


class Failure(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# INPUTS
def derate_curve(table, corner):
    # The larger at each drop of the runs' slowest cell and of the same with the views' steeper ratio.
    curves = {"largest": {}, "views": {}}
    lines = [line for line in Path(table).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if "derate" not in header:
        raise Failure(f"{table}: no derate column")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["corner"] == corner and row["cell"] in curves:
            curves[row["cell"]][float(row["drop_mv"])] = float(row["derate"])
    runs, views = curves["largest"], curves["views"]
    if len(runs) < 2 or runs.get(0.0) != 1.0:
        raise Failure(f"{table}: no curve for the {corner} corner starting at 1.0000 for 0 mV")
    if sorted(views) != sorted(runs):
        raise Failure(f"{table}: no comparison with the cell views for the {corner} corner at the drops of its curve")
    curve = [(drop, max(runs[drop], views[drop])) for drop in sorted(runs)]
    binding = {drop: "views" if views[drop] > runs[drop] else "ngspice" for drop in runs if drop > 0}
    return curve, binding, runs, views


def memory_curve(table, corner):
    # The memories' own table: at each drop the largest derate of any row of the corner.
    lines = [line for line in Path(table).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    missing = [column for column in ("corner", "drop_mv", "derate") if column not in header]
    if missing:
        raise Failure(f"{table}: no {', '.join(missing)} column")
    curve = {}
    for number, line in enumerate(lines[1:], 2):
        row = dict(zip(header, line.split("\t")))
        if row.get("corner") != corner:
            continue
        try:
            drop, derate = float(row["drop_mv"]), float(row["derate"])
        except (KeyError, ValueError):
            raise Failure(f"{table}: unparsed row {number}: {line!r}") from None
        curve[drop] = max(curve.get(drop, 0.0), derate)
    if len(curve) < 2 or curve.get(0.0) != 1.0:
        raise Failure(f"{table}: no curve for the {corner} corner starting at 1.0000 for 0 mV")
    return sorted(curve.items())


def drop_corner(path, corner):
    # The drop file's own note of its corner, written beside it with its digest.
    note = Path(path).with_suffix(".json")
    if not note.is_file():
        raise Failure(f"{path}: no corner note {note.name} beside it")
    figures = json.loads(note.read_text())
    if figures.get("sha256") != hashlib.sha256(Path(path).read_bytes()).hexdigest():
        raise Failure(f"{path}: changed since {note.name} was written")
    if corner not in figures.get("corners", []):
        raise Failure(f"{path}: a drop file of the {' and '.join(figures.get('corners', [])) or 'unnamed'} corner, "
                      f"given for the {corner} corner")


def interpolate(curve, drop):
    # A small overshoot above the supply takes the first segment's slope, so that a cell there is faster.
    if -OVERSHOOT_MV - 1e-9 <= drop < 0:
        (low, low_derate), (high, high_derate) = curve[:2]
        return low_derate + (high_derate - low_derate) * (drop - low) / (high - low)
    for (low, low_derate), (high, high_derate) in zip(curve, curve[1:]):
        if low <= drop <= high:
            return low_derate + (high_derate - low_derate) * (drop - low) / (high - low)
    raise Failure(f"a drop of {drop:.1f} mV lies outside the derate table (0 to {curve[-1][0]:.0f} mV)")


def netlist_instances(netlist):
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHP\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    found = [(plain(match.group(2)), match.group(1)) for match in pattern.finditer(Path(netlist).read_text())]
    if not found:
        raise Failure(f"{netlist}: no instances")
    return [name for name, _ in found], {name for name, master in found if master.startswith("RM_IHP")}


def read_drops(path, limit_mv):
    # Each instance's largest drop in every simulated cycle, and its least in the cycles that time a clock edge.
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None) or []
        missing = [column for column in DROP_HEADER if column not in header]
        if header[:len(DROP_HEADER) - len(missing)] == DROP_HEADER[:len(DROP_HEADER) - len(missing)] and missing:
            raise Failure(f"{path}: no {', '.join(missing)} column, so the drops of every simulated cycle are not "
                          f"known")
        if header != DROP_HEADER:
            raise Failure(f"{path}: header {header}, not {','.join(DROP_HEADER)}")
        problems = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(DROP_HEADER):
                raise Failure(f"{path} line {number}: {len(row)} fields")
            name = plain(row[0])
            try:
                values = dict(zip(DROP_HEADER[3:], (float(value) for value in row[3:])))
            except ValueError:
                raise Failure(f"{path} line {number}: {','.join(row[3:])} is not a number")
            largest = max(values[key] for key in ("total_mv", "previous_mv", "mean_mv", "next_mv"))
            if not all(math.isfinite(value) for value in values.values()):
                problems.append(f"line {number} ({name}): a value is not finite")
            elif min(values[key] for key in values if key not in LEAST.values()) < 0 or \
                    min(values[key] for key in LEAST.values()) < -OVERSHOOT_MV:
                problems.append(f"line {number} ({name}): negative drop {min(values.values()):g} mV")
            elif largest > limit_mv:
                problems.append(f"line {number} ({name}): total {values['total_mv']:g} mV, previous "
                                f"{values['previous_mv']:g} mV, largest {largest:g} mV, beyond the {limit_mv:g} mV "
                                f"that the derate table covers")
            elif values["total_mv"] > values["vdd_drop_mv"] + values["vss_rise_mv"] + 0.01:
                problems.append(f"line {number} ({name}): total {values['total_mv']:g} mV exceeds the VDD drop and "
                                f"VSS rise together")
            elif any(values[least] > values[most] + 0.001 for most, least in LEAST.items()):
                problems.append(f"line {number} ({name}): a cycle's least drop exceeds its largest")
            if name in drops:
                problems.append(f"line {number}: {name} appears twice")
            drops[name] = values
        if problems:
            raise Failure(f"{path}: {len(problems)} bad rows, first " + "; ".join(problems[:3]))
    return drops


# DERATES
def write_bins(path, instances, drops, curve, bin_mv, credit=False, memories=None):
    # A late drop is rounded up to the bin and a credited one down, so that neither side gains from the bin.
    # The memories take their own curve where one is given.
    bins = {}
    for name in instances:
        if credit:
            drop = math.floor(drops[name] / bin_mv + 1e-9) * bin_mv
        else:
            drop = math.ceil(drops[name] / bin_mv - 1e-9) * bin_mv
        own = memories is not None and name in memories["names"]
        bins.setdefault((drop, own), []).append(name)
    with open(path, "w") as stream:
        for drop, own in sorted(bins):
            factor = interpolate(memories["curve"] if own else curve, drop)
            names = " ".join("{" + name + "}" for name in bins[drop, own])
            stream.write(f"{drop:g}\t{factor:.5f}\t{names}\n")
    return len(bins), max(drop for drop, _ in bins)


def uniform(args):
    # A stand-in drop file from the placed layout: every component at the same drop, half on each rail.
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;\n]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    rows = [(found.group(1), int(found.group(3)) / units, int(found.group(4)) / units)
            for found in pattern.finditer(text)]
    if not rows:
        raise Failure(f"{args.def_file}: no placed components")
    with open(args.out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(DROP_HEADER)
        for name, x, y in rows:
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}", f"{args.drop_mv / 2:g}", f"{args.drop_mv / 2:g}"]
                            + [f"{args.drop_mv:g}"] * (len(DROP_HEADER) - 5))
    Path(args.out).with_suffix(".json").write_text(json.dumps({
        "corners": ["slow", "fast"], "sha256": hashlib.sha256(Path(args.out).read_bytes()).hexdigest(),
        "rows": len(rows)}, indent=1) + "\n")
    print(f"{args.out}: {len(rows)} components at {args.drop_mv:g} mV")


# COUPLING
def probe_net(spef):
    # The net with the most coupling and its ground and coupling capacitance from the file itself, against
    # which the timer's reading of the factors is checked.
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    from crosstalk_timing import read_spef, Failure as SpefFailure
    try:
        table, _ = read_spef(spef)
    except SpefFailure as error:
        raise Failure(str(error)) from None
    net = max(table.values(), key=lambda item: (item["coupling"], item["name"]))
    if net["coupling"] <= 0:
        raise Failure(f"{spef}: no coupling capacitors")
    return net


# TIMING
def session(label, check, libraries, spef, late_bins, early_bins, factors, probe, args):
    log = Path(args.out) / f"{label}.log"
    environment = dict(os.environ, KINGPOST_MODE="func", DROOP_LIBS=" ".join(libraries), DROOP_NETLIST=args.netlist,
                       DROOP_SDC=args.sdc, DROOP_SPEF=spef, DROOP_CHECK=check, DROOP_LATE_BINS=str(late_bins),
                       DROOP_EARLY_BINS=str(early_bins), DROOP_PATHS=str(args.paths),
                       DROOP_CREDIT_SPAN=str(CREDIT_SPAN_NS), DROOP_CREDIT_PATHS=str(CREDIT_PATHS),
                       DROOP_COUPLING_LATE=f"{factors[0]:g}", DROOP_COUPLING_EARLY=f"{factors[1]:g}",
                       DROOP_PROBE=probe["name"], DROOP_PROBE_GROUND=f"{probe['ground']:.6f}",
                       DROOP_PROBE_COUPLING=f"{probe['coupling']:.6f}")
    with open(log, "w") as output:
        result = subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", args.script], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, check=False)
    text = log.read_text()

    # The extraction must be the netlist's: every one of its nets found, and every loaded net annotated. The
    # timer can stop on a coupling to a net that it does not know, so the names are counted first.
    strangers = sorted(set(re.findall(rf"^Warning \d+: {re.escape(spef)} line \d+, (?:net|instance|pin) (\S+) not "
                                      rf"found", text, re.M)))
    found = re.search(r"^unannotated loaded nets (\d+)(.*)$", text, re.M)
    if strangers or not found or int(found.group(1)):
        raise Failure(f"{label}: {spef} does not belong to {args.netlist}: {len(strangers)} of its nets or "
                      f"instances are not in the netlist (first {', '.join(strangers[:2]) or 'none'}), "
                      + (f"{found.group(1)} loaded nets have no parasitics{found.group(2)}" if found else
                         f"and the timer stopped (exit {result.returncode}) before it counted the nets without "
                         f"parasitics in {log}"))
    probes = re.findall(r"^probe droop (max|min) \S+ wire (\S+) fF, expected (\S+) fF$", text, re.M)
    for side, wire, expected in probes:
        if abs(float(wire) - float(expected)) > 0.001 * float(expected) + 0.001:
            raise Failure(f"{label}: the {side} reading gives {probe['name']} {float(wire):.4f} fF of wire "
                          f"capacitance, not the {float(expected):.4f} fF of ground + {factors[0 if side == 'max' else 1]:g}"
                          f" x coupling, so the factors did not take")
    if len(probes) != 2:
        raise Failure(f"{label}: no probe of the coupling factors in {log}")
    figures = {}
    for key in ("underated", "derated"):
        found = re.search(rf"^{key} {check} (-?[\d.]+)$", text, re.M)
        if not found:
            tail = [line for line in text.splitlines() if not line.startswith("Warning")][-4:]
            raise Failure(f"{label}: no {key} slack in {log} (exit {result.returncode}): " + " | ".join(tail))
        figures[key] = float(found.group(1))
    found = re.search(rf"^bare {check} (-?[\d.]+)$", text, re.M)
    credited = re.search(rf"^credited {check} (-?[\d.]+) over (\d+) paths$", text, re.M)
    if not found or not credited:
        raise Failure(f"{label}: no slack with the OCV factors' reconvergence credit alone in {log}")
    figures["bare"] = float(found.group(1))
    figures["credited"] = float(credited.group(1))
    figures["credited_count"] = int(credited.group(2))
    figures["credited_paths"] = re.findall(r"^credited path ([-+\d.]+ ns .*)$", text, re.M)
    paths = re.findall(r"^path ([-+\d.]+) ns (.*)$", text, re.M)
    figures["paths"] = sorted((float(slack), path) for slack, path in paths)[:args.paths]
    if check == "max":
        figures["composition"] = composition(label, log, text, figures["underated"])
    return figures


# WORST PATH
def report_parts(report):
    # One path of report_checks with clocks expanded and input pins shown. A pin line whose instance is that of
    # the line before it is a cell's arc and any other a net's, and the edges' times are kept apart.
    parts = dict.fromkeys(("launch clock", "start", "data cells", "data nets", "capture clock",
                           "setup and margins"), 0.0)
    cells = dict.fromkeys(parts, 0)
    start = re.search(r"^Startpoint: (\S+)", report, re.M)
    start = start.group(1) if start else None
    pattern = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[\^v]\s+(\S+)\s+\((\S+)\)|(\S.*))$")
    section, previous, start_cell, edges, slack = "launch", None, None, 0.0, None
    for line in report.splitlines():
        found = re.match(r"^\s*(-?\d+\.\d+)\s+slack", line)
        if found:
            slack = float(found.group(1))
        if line.strip().endswith("data arrival time"):
            section, previous = "capture", None
        found = pattern.match(line)
        if not found:
            continue
        delay, pin, cell, label = float(found.group(1)), found.group(2), found.group(3), found.group(4)
        if label is not None:
            if re.match(r"clock \S+ \((rise|fall) edge\)|max_delay|min_delay", label):
                edges += delay if section == "capture" else -delay
            elif section == "launch" and "external delay" in label:
                parts["start"] += delay
                start_cell, section = (start, "input port"), "data"
            elif section == "capture" and "source latency" not in label:
                parts["setup and margins"] += delay
            else:
                parts["capture clock" if section == "capture" else "launch clock"] += delay
            continue
        instance = pin.rsplit("/", 1)[0] if "/" in pin else None
        arc = instance is not None and instance == previous
        previous = instance
        if section == "launch" and arc and instance == start:
            part, start_cell, section = "start", (instance, cell), "data"
        elif section == "launch":
            part = "launch clock"
        elif section == "data":
            part = "data cells" if arc else "data nets"
        else:
            part = "capture clock"
        parts[part] += delay
        cells[part] += arc
    return {"parts": parts, "cells": cells, "start": start_cell, "edges": edges, "slack": slack}


def composition(label, log, text, underated):
    reports = {}
    for key in ("derated", "underated"):
        found = re.search(rf"^composition {key} begin$(.*?)^composition {key} end$", text, re.M | re.S)
        if not found:
            raise Failure(f"{label}: no {key} report of the worst path in {log}")
        reports[key] = report_parts(found.group(1))
    found = re.search(r"^restored max (-?[\d.]+)$", text, re.M)
    if not found or abs(float(found.group(1)) - underated) > 0.0005:
        raise Failure(f"{label}: with the supply derates taken off again the worst setup is "
                      f"{found.group(1) if found else 'missing'} ns, not the underated {underated:+.4f} ns")
    for key, report in reports.items():
        if report["start"] is None or report["slack"] is None:
            raise Failure(f"{label}: the {key} report of the worst path in {log} has no start arc or no slack")

        # The parts must add up to the slack, or a line was misread.
        parts = report["parts"]
        total = report["edges"] + parts["capture clock"] + parts["setup and margins"] - parts["launch clock"] \
            - parts["start"] - parts["data cells"] - parts["data nets"]
        if abs(total - report["slack"]) > 0.002:
            raise Failure(f"{label}: the {key} worst path's parts in {log} add up to {total:+.4f} ns, not its "
                          f"slack {report['slack']:+.4f} ns")
    return reports


def print_binding(corner, binding, runs, views):
    counts = {source: sum(1 for value in binding.values() if value == source) for source in ("ngspice", "views")}
    top = max(runs)
    ratio = (views[top] - 1) / (runs[top] - 1)
    print(f"{corner} derate: the views' comparison binds at {counts['views']} and ngspice at {counts['ngspice']} of "
          f"{len(binding)} drops (excess x {ratio:.3f}; at {top:g} mV {views[top]:.4f} against {runs[top]:.4f})")


def run(args):
    report = json.loads(Path(args.report).read_text())["figures"]
    signed = {"setup": report["setup_slack_func_slow_1p08V_125C_ns"],
              "hold": report["hold_slack_func_fast_1p32V_m40C_ns"]}
    slow_curve, slow_binding, *slow_sources = derate_curve(args.table, "slow")
    fast_curve, fast_binding, *fast_sources = derate_curve(args.table, "fast")
    print_binding("slow", slow_binding, *slow_sources)
    print_binding("fast", fast_binding, *fast_sources)
    limits = {"slow": slow_curve[-1][0] - args.share_mv, "fast": fast_curve[-1][0]}
    memories = {}
    if args.memory_table:
        for corner in ("slow", "fast"):
            memories[corner] = memory_curve(args.memory_table, corner)
            limits[corner] = min(limits[corner], memories[corner][-1][0] - (args.share_mv if corner == "slow" else 0))
        print(f"memories: their own derate from {args.memory_table}, up to {memories['slow'][-1][0]:g} mV slow "
              f"({memories['slow'][-1][1]:.4f}) and {memories['fast'][-1][0]:g} mV fast ({memories['fast'][-1][1]:.4f})")
    instances, memory_names = netlist_instances(args.netlist)
    by_corner = {}
    for corner, path in (("slow", args.drop_slow), ("fast", args.drop_fast)):
        drops = read_drops(path, limits[corner])
        missing = [name for name in instances if name not in drops]
        if missing:
            raise Failure(f"{path}: {len(missing)} of the netlist's {len(instances)} instances have no row, "
                          f"first {', '.join(missing[:3])}")
        drop_corner(path, corner)
        print(f"{corner} drop file {path}: {len(drops)} rows, {len(instances)} netlist instances; " + "; ".join(
            f"{CYCLES[key]} up to {max(drops[name][key] for name in instances):.1f} mV, mean "
            f"{sum(drops[name][key] for name in instances) / len(instances):.1f} mV" for key in CYCLES))
        by_corner[corner] = drops

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    slow, fast = by_corner["slow"], by_corner["fast"]
    own_slow = {"names": memory_names, "curve": memories["slow"]} if memories else None
    own_fast = {"names": memory_names, "curve": memories["fast"]} if memories else None

    # Setup at slow with the launch in the cycle before the worst and in the worst: the launch clock and the
    # data path late by their drop in that cycle and the top level's share, the capture clock early by its least
    # drop in the cycle that follows. The cycle after the worst is not known, so its capture clock takes none.
    cases = {"setup": {}, "hold": {}}
    for key, capture in (("previous_mv", "total_least_mv"), ("total_mv", None)):
        label = f"setup_{LABELS[key]}"
        late = {name: slow[name][key] + args.share_mv for name in instances}
        early = {name: slow[name][capture] if capture else 0.0 for name in instances}
        late_bins, early_bins = folder / f"{label}_late_bins.tsv", folder / f"{label}_early_bins.tsv"
        count, top = write_bins(late_bins, instances, late, slow_curve, args.bin_mv, memories=own_slow)
        early_count, early_top = write_bins(early_bins, instances, early, slow_curve, args.bin_mv, credit=True,
                                            memories=own_slow)
        print(f"setup at slow, launch in {CYCLES[key]}: late by the drop + {args.share_mv:g} mV in {count} bins up to "
              f"{top:g} mV (derate {interpolate(slow_curve, top):.4f}); capture clock early by "
              + (f"its least drop in the worst cycle, {early_count} bins up to {early_top:g} mV" if capture else
                 "no drop, since the cycle after the worst is not simulated as itself"))
        cases["setup"][key] = (label, "max", args.slow_libs, args.slow_spef, late_bins, early_bins)

    # Hold at fast in every simulated cycle: the clock cells late by their largest drop of the cycle and early
    # by their least, so that neither branch gains from the drop's timing.
    for key in CYCLES:
        label = f"hold_{LABELS[key]}"
        late = {name: fast[name][key] for name in instances}
        early = {name: fast[name][LEAST[key]] for name in instances}
        late_bins, early_bins = folder / f"{label}_late_bins.tsv", folder / f"{label}_early_bins.tsv"
        count, top = write_bins(late_bins, instances, late, fast_curve, args.bin_mv, memories=own_fast)
        early_count, early_top = write_bins(early_bins, instances, early, fast_curve, args.bin_mv, credit=True,
                                            memories=own_fast)
        print(f"hold at fast in {CYCLES[key]}: clock cells late by their largest drop in {count} bins up to {top:g} mV "
              f"(derate {interpolate(fast_curve, top):.4f}), early by their least in {early_count} bins up to "
              f"{early_top:g} mV")
        cases["hold"][key] = (label, "min", args.fast_libs, args.fast_spef, late_bins, early_bins)

    factors = (args.coupling_late, args.coupling_early)
    with concurrent.futures.ProcessPoolExecutor(max_workers=2) as pool:
        probes = dict(zip(("slow", "fast"), pool.map(probe_net, (args.probe_slow or args.slow_spef,
                                                                 args.probe_fast or args.fast_spef))))
    for corner, net in probes.items():
        print(f"{corner} probe: {net['name']}, the most coupled net, {net['ground']:.4f} fF to ground and "
              f"{net['coupling']:.4f} fF coupling")
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(check, key): pool.submit(session, *values, factors, probes["slow" if check == "setup" else "fast"],
                                             args)
                   for check, by_key in cases.items() for key, values in by_key.items()}
        results = {item: future.result() for item, future in futures.items()}

    problems = []
    floors = {"setup": SETUP_FLOOR_NS, "hold": HOLD_FLOOR_NS}
    names = {"setup": "setup WNS at slow", "hold": "hold WNS at fast"}
    split = read_crosstalk(args.crosstalk) if args.crosstalk else None
    reading = f"coupling late x {factors[0]:g}, early x {factors[1]:g}"
    for check in ("setup", "hold"):
        mine = {key: results[check, key] for key in cases[check]}
        underated = [figures["underated"] for figures in mine.values()]
        if max(underated) - min(underated) > 0.0005:
            problems.append(f"the underated {names[check]} differs between the cycles' sessions: {underated}")
        judged_key = min(mine, key=lambda key: mine[key]["credited"])
        judged = mine[judged_key]
        if factors == (1, 1):
            against = f"sign-off {signed[check]:+.4f} ns"
            if abs(judged["underated"] - signed[check]) > TOLERANCE_NS:
                problems.append(f"the underated {names[check]} is {judged['underated']:+.4f} ns against sign-off's "
                                f"{signed[check]:+.4f} ns, more than {1000 * TOLERANCE_NS:.0f} ps apart")
        elif split is not None:
            against = f"make crosstalk's split reading {split[check]:+.4f} ns"
            if abs(judged["underated"] - split[check]) > CROSSTALK_NS:
                problems.append(f"the underated {names[check]} is {judged['underated']:+.4f} ns against make "
                                f"crosstalk's split reading {split[check]:+.4f} ns, more than "
                                f"{1000 * CROSSTALK_NS:.0f} ps apart")
        else:
            against = "not compared"
        print(f"{names[check]}, {reading}: underated {judged['underated']:+.4f} ns ({against})")
        for key, figures in mine.items():
            print(f"  derated, {'launch in ' if check == 'setup' else ''}{CYCLES[key]}: {figures['credited']:+.4f} ns "
                  f"with the OCV factors' reconvergence credit ({figures['credited_count']} paths), "
                  f"{figures['derated']:+.4f} ns with the timer's, {figures['bare']:+.4f} ns with none")
        print(f"{names[check]}, judged: {judged['credited']:+.4f} ns in {CYCLES[judged_key]} (floor "
              f"{floors[check]:+.3f} ns)")
        for path in judged["credited_paths"]:
            print(f"  {path}")
        print(f"  with the timer's credit, which takes back the droop on the shared clock path:")
        for slack, path in judged["paths"]:
            print(f"  {slack:+.3f} ns {path}")
        if check == "setup":
            late = {name: slow[name][judged_key] + args.share_mv for name in instances}
            print_composition(judged["composition"], slow, late, judged_key)
        if judged["credited"] < floors[check]:
            problems.append(f"the derated {names[check]} is {judged['credited']:+.3f} ns in {CYCLES[judged_key]}, "
                            f"under {floors[check]:+.3f} ns")
    return problems


def read_crosstalk(folder):
    # make crosstalk's split reading (late x 2, early x 0) of the same extraction at 140 MHz.
    found = {}
    for check, corner, side in (("setup", "slow", "max"), ("hold", "fast", "min")):
        log = Path(folder) / corner / "session.log"
        match = re.search(rf"^split {side} (-?[\d.]+)$", log.read_text(), re.M) if log.is_file() else None
        if not match:
            raise Failure(f"{log}: no split {side} slack of make crosstalk")
        found[check] = float(match.group(1))
    return found


def print_composition(reports, drops, late, key):
    derated, underated = reports["derated"], reports["underated"]
    instance, cell = derated["start"]
    if cell == "input port":
        kind = f"the input port {instance}"
    else:
        kind = (f"{'a memory' if cell.startswith('RM_IHP') else 'a ' + cell}'s clock-to-output ({instance}, "
                f"own drop {drops[plain(instance)][key]:.1f} mV, derated for {late[plain(instance)]:.1f} mV)")
    print(f"worst derated setup path with the timer's credit: starts at {kind}; slack {derated['slack']:+.3f} ns, "
          f"{underated['slack']:+.3f} ns underated")
    print(f"  {'part':32s} {'derated':>9s} {'underated':>10s} {'slack lost':>11s}")
    names = {"launch clock": "launch clock ({} cells)", "data cells": "data cells ({})",
             "data nets": "data nets", "capture clock": "capture clock ({} cells)",
             "setup and margins": "setup, uncertainty, pessimism",
             "start": "input delay" if cell == "input port" else "clock-to-output"}
    for part, value in derated["parts"].items():
        before = underated["parts"][part]
        lost = before - value if part in ("capture clock", "setup and margins") else value - before
        name = names[part].format(derated["cells"][part])
        print(f"  {name:32s} {value:9.4f} {before:10.4f} {lost:+11.4f}")
    print(f"  {'total':32s} {'':9s} {'':10s} {underated['slack'] - derated['slack']:+11.4f}")


# BAD INPUTS
def raise_capture(args):
    # A drop file with one column raised on the last clock cell of the capture branch of a logged worst path,
    # with a fresh note beside it, so that only the drop differs.
    text = Path(args.log).read_text()
    paths = re.findall(r"^Startpoint: .*?data arrival time$(.*?)^\s*(-?[\d.]+)\s+slack", text, re.M | re.S)
    if not paths:
        raise Failure(f"{args.log}: no worst path")
    capture = min(paths, key=lambda path: float(path[1]))[0]
    cells = re.findall(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+ [\^v] (\S+)/(?:X|Y|GCLK) \((sg13g2_\w+)\)$", capture, re.M)
    if not cells:
        raise Failure(f"{args.log}: no clock cell on the worst path's capture branch")
    target = cells[-1][0]
    with open(args.drop, newline="") as stream:
        rows = list(csv.reader(stream))
    column = rows[0].index(args.column)
    hits = [row for row in rows[1:] if plain(row[0]) == target]
    if len(hits) != 1:
        raise Failure(f"{args.drop}: {len(hits)} rows of {target}")
    before = float(hits[0][column])
    hits[0][column] = f"{before + args.by_mv:.3f}"
    with open(args.out, "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)
    note = json.loads(Path(args.drop).with_suffix(".json").read_text())
    note["sha256"] = hashlib.sha256(Path(args.out).read_bytes()).hexdigest()
    Path(args.out).with_suffix(".json").write_text(json.dumps(note, indent=1) + "\n")
    print(f"{args.out}: {target} ({cells[-1][1]}) {args.column} {before:g} -> {before + args.by_mv:g} mV")


def half_coupling(args):
    # A copy of the extraction with every other coupling capacitor doubled.
    count = 0
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*"):
                section = line.split()[0] if line.strip() else section
            elif section == "*CAP":
                words = line.split()
                if len(words) == 4:
                    count += 1
                    if count % 2:
                        line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * 2:.6g}\n"
            target.write(line)
    print(f"{args.out}: {(count + 1) // 2} of {count} coupling capacitors doubled")


def main():
    parser = argparse.ArgumentParser(description="Setup at the slow corner and hold at the fast corner with each "
                                                 "instance's cell delay derated for its supply drop.")
    commands = parser.add_subparsers(dest="command", required=True)

    stand_in = commands.add_parser("uniform", help="write a drop file with one drop for every placed component")
    stand_in.add_argument("--def", dest="def_file", required=True)
    stand_in.add_argument("--drop-mv", type=float, required=True)
    stand_in.add_argument("--out", required=True)

    raised = commands.add_parser("raise", help="raise one drop of the capture clock's last cell on a logged path")
    raised.add_argument("--drop", required=True)
    raised.add_argument("--log", required=True, help="a session log whose first reported path is taken")
    raised.add_argument("--column", required=True)
    raised.add_argument("--by-mv", type=float, required=True)
    raised.add_argument("--out", required=True)

    half = commands.add_parser("half", help="double every other coupling capacitor of an extraction")
    half.add_argument("--spef", required=True)
    half.add_argument("--out", required=True)

    timing = commands.add_parser("run", help="time the block with the drop file")
    timing.add_argument("--drop-slow", required=True, help="per-instance drop file of the slow corner, for setup")
    timing.add_argument("--drop-fast", required=True, help="per-instance drop file of the fast corner, for hold")
    timing.add_argument("--memory-table", help="the memories' own derate table, in the standard cells' columns")
    timing.add_argument("--coupling-late", type=float, default=1.0, help="coupling factor of the late paths")
    timing.add_argument("--coupling-early", type=float, default=1.0, help="coupling factor of the early paths")
    timing.add_argument("--crosstalk", help="make crosstalk's folder of the same run and clock, whose split reading "
                        "the underated figures must repeat")
    timing.add_argument("--probe-slow", help="the extraction whose most coupled net checks the slow reading, if not "
                        "the one read")
    timing.add_argument("--probe-fast", help="the same for the fast reading")
    timing.add_argument("--jobs", type=int, default=3, help="timing sessions at a time")
    timing.add_argument("--table", required=True, help="the derate table")
    timing.add_argument("--report", required=True, help="the sign-off run's report.json")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--slow-libs", nargs="+", required=True)
    timing.add_argument("--fast-libs", nargs="+", required=True)
    timing.add_argument("--slow-spef", required=True)
    timing.add_argument("--fast-spef", required=True)
    timing.add_argument("--script", required=True, help="the timing script")
    timing.add_argument("--share-mv", type=float, default=48.0, help="the top level's share of the droop")
    timing.add_argument("--bin-mv", type=float, default=1.0)
    timing.add_argument("--paths", type=int, default=5, help="worst paths to list")
    timing.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command in ("uniform", "raise", "half"):
            {"uniform": uniform, "raise": raise_capture, "half": half_coupling}[args.command](args)
            return 0
        problems = run(args)
    except (Failure, OSError, KeyError, ValueError, StopIteration) as error:
        print(f"error: {error}")
        print("DROOP TIMING FAIL")
        return 1
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print("DROOP TIMING FAIL")
        return 1
    print("DROOP TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
