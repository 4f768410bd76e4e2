#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

DROP_HEADER = ["instance", "x_um", "y_um", "vdd_drop_mv", "vss_rise_mv", "total_mv"]
TOLERANCE_NS = 0.005              # the underated session against the sign-off's figures
SETUP_FLOOR_NS = 0.0
HOLD_FLOOR_NS = 0.04              # hold kept for integration


class Failure(Exception):
    pass


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# INPUTS
def derate_curve(table, corner):
    curve = []
    lines = [line for line in Path(table).read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    if "derate" not in header:
        raise Failure(f"{table}: no derate column")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        if row["corner"] == corner and row["cell"] == "largest":
            curve.append((float(row["drop_mv"]), float(row["derate"])))
    curve.sort()
    if len(curve) < 2 or curve[0] != (0.0, 1.0):
        raise Failure(f"{table}: no curve for the {corner} corner starting at 1.0000 for 0 mV")
    return curve


def interpolate(curve, drop):
    for (low, low_derate), (high, high_derate) in zip(curve, curve[1:]):
        if low <= drop <= high:
            return low_derate + (high_derate - low_derate) * (drop - low) / (high - low)
    raise Failure(f"a drop of {drop:.1f} mV lies outside the derate table (0 to {curve[-1][0]:.0f} mV)")


def netlist_instances(netlist):
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHP\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    names = [plain(found.group(2)) for found in pattern.finditer(Path(netlist).read_text())]
    if not names:
        raise Failure(f"{netlist}: no instances")
    return names


def read_drops(path, limit_mv):
    drops = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != DROP_HEADER:
            raise Failure(f"{path}: header {header}, not {','.join(DROP_HEADER)}")
        problems = []
        for number, row in enumerate(reader, start=2):
            if len(row) != len(DROP_HEADER):
                raise Failure(f"{path} line {number}: {len(row)} fields")
            name = plain(row[0])
            try:
                values = [float(value) for value in row[3:]]
            except ValueError:
                raise Failure(f"{path} line {number}: {','.join(row[3:])} is not a number")
            if not all(math.isfinite(value) for value in values):
                problems.append(f"line {number} ({name}): a value is not finite")
            elif min(values) < 0:
                problems.append(f"line {number} ({name}): negative drop {min(values):g} mV")
            elif values[2] > limit_mv:
                problems.append(f"line {number} ({name}): total {values[2]:g} mV, beyond the {limit_mv:g} mV "
                                f"that the derate table covers")
            elif values[2] > values[0] + values[1] + 0.01:
                problems.append(f"line {number} ({name}): total {values[2]:g} mV exceeds the VDD drop and VSS "
                                f"rise together")
            if name in drops:
                problems.append(f"line {number}: {name} appears twice")
            drops[name] = values[2]
        if problems:
            raise Failure(f"{path}: {len(problems)} bad rows, first " + "; ".join(problems[:3]))
    return drops


# DERATES
def write_bins(path, instances, drops, curve, share_mv, bin_mv):
    # Every drop is rounded up to the bin, so that no instance is derated less than its own drop asks.
    bins = {}
    for name in instances:
        drop = math.ceil((drops[name] + share_mv) / bin_mv - 1e-9) * bin_mv
        bins.setdefault(drop, []).append(name)
    with open(path, "w") as stream:
        for drop in sorted(bins):
            factor = interpolate(curve, drop)
            names = " ".join("{" + name + "}" for name in bins[drop])
            stream.write(f"{drop:g}\t{factor:.5f}\t{names}\n")
    return len(bins), max(bins)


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
            writer.writerow([name, f"{x:.3f}", f"{y:.3f}", f"{args.drop_mv / 2:g}", f"{args.drop_mv / 2:g}",
                             f"{args.drop_mv:g}"])
    print(f"{args.out}: {len(rows)} components at {args.drop_mv:g} mV")


# TIMING
def session(label, corner, check, libraries, spef, bins, args):
    log = Path(args.out) / f"{label}.log"
    environment = dict(os.environ, KINGPOST_MODE="func", DROOP_LIBS=" ".join(libraries), DROOP_NETLIST=args.netlist,
                       DROOP_SDC=args.sdc, DROOP_SPEF=spef, DROOP_CHECK=check, DROOP_BINS=bins,
                       DROOP_PATHS=str(args.paths))
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", args.script], env=environment,
                       stdout=output, stderr=subprocess.STDOUT, check=False)
    text = log.read_text()
    figures = {}
    for key in ("underated", "derated"):
        found = re.search(rf"^{key} {check} (-?[\d.]+)$", text, re.M)
        if not found:
            tail = [line for line in text.splitlines() if not line.startswith("Warning")][-4:]
            raise Failure(f"{label}: no {key} slack in {log}: " + " | ".join(tail))
        figures[key] = float(found.group(1))
    paths = re.findall(r"^path ([-+\d.]+) ns (.*)$", text, re.M)
    figures["paths"] = sorted((float(slack), path) for slack, path in paths)[:args.paths]
    return figures


def run(args):
    report = json.loads(Path(args.report).read_text())["figures"]
    signed = {"setup": report["setup_slack_func_slow_1p08V_125C_ns"],
              "hold": report["hold_slack_func_fast_1p32V_m40C_ns"]}
    slow_curve = derate_curve(args.table, "slow")
    fast_curve = derate_curve(args.table, "fast")
    limit = min(slow_curve[-1][0] - args.share_mv, fast_curve[-1][0])
    instances = netlist_instances(args.netlist)
    drops = read_drops(args.drop, limit)
    missing = [name for name in instances if name not in drops]
    if missing:
        raise Failure(f"{args.drop}: {len(missing)} of the netlist's {len(instances)} instances have no row, "
                      f"first {', '.join(missing[:3])}")
    own = [drops[name] for name in instances]
    print(f"drop file {args.drop}: {len(drops)} rows, {len(instances)} netlist instances; own drop "
          f"{min(own):.1f} to {max(own):.1f} mV, mean {sum(own) / len(own):.1f} mV")

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    setup_bins = folder / "setup_bins.tsv"
    hold_bins = folder / "hold_bins.tsv"
    count, top = write_bins(setup_bins, instances, drops, slow_curve, args.share_mv, args.bin_mv)
    print(f"setup at slow: own drop + {args.share_mv:g} mV in {count} bins of {args.bin_mv:g} mV, up to {top:g} mV, "
          f"largest derate {interpolate(slow_curve, top):.4f}")
    count, top = write_bins(hold_bins, instances, drops, fast_curve, 0.0, args.bin_mv)
    print(f"hold at fast: own drop on the clock tree in {count} bins, up to {top:g} mV, "
          f"largest derate {interpolate(fast_curve, top):.4f}")

    sessions = {
        "setup": ("setup_slow", "slow", "max", args.slow_libs, args.slow_spef, setup_bins),
        "hold": ("hold_fast", "fast", "min", args.fast_libs, args.fast_spef, hold_bins),
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        futures = {key: pool.submit(session, *values[:5], str(values[5]), args) for key, values in sessions.items()}
        results = {key: future.result() for key, future in futures.items()}

    problems = []
    floors = {"setup": SETUP_FLOOR_NS, "hold": HOLD_FLOOR_NS}
    names = {"setup": "setup WNS at slow", "hold": "hold WNS at fast"}
    for key in ("setup", "hold"):
        figures = results[key]
        print(f"{names[key]}: underated {figures['underated']:+.3f} ns (sign-off {signed[key]:+.3f} ns), "
              f"derated {figures['derated']:+.3f} ns (floor {floors[key]:+.3f} ns)")
        for slack, path in figures["paths"]:
            print(f"  {slack:+.3f} ns {path}")
        if abs(figures["underated"] - signed[key]) > TOLERANCE_NS:
            problems.append(f"the underated {names[key]} is {figures['underated']:+.4f} ns against sign-off's "
                            f"{signed[key]:+.4f} ns, more than {1000 * TOLERANCE_NS:.0f} ps apart")
        if figures["derated"] < floors[key]:
            problems.append(f"the derated {names[key]} is {figures['derated']:+.3f} ns, under {floors[key]:+.3f} ns")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Setup at the slow corner and hold at the fast corner with each "
                                                 "instance's cell delay derated for its supply drop.")
    commands = parser.add_subparsers(dest="command", required=True)

    stand_in = commands.add_parser("uniform", help="write a drop file with one drop for every placed component")
    stand_in.add_argument("--def", dest="def_file", required=True)
    stand_in.add_argument("--drop-mv", type=float, required=True)
    stand_in.add_argument("--out", required=True)

    timing = commands.add_parser("run", help="time the block with the drop file")
    timing.add_argument("--drop", required=True, help="per-instance drop file")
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
        if args.command == "uniform":
            uniform(args)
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
