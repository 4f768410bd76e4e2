#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import window_charge as charge  # noqa: E402
from power_ratios import Failure, check_period  # noqa: E402

ARCS_MIN = 0.99                   # share of the SDF's delay arcs that the timed runs must apply
CHARGE_TOLERANCE = 0.01           # zero-delay window energy against the charge tool's
NAMES = ("worst", "mean_busy")
KINDS = ("zero", "timed")
COUNT_KEYS = ("cells", "cells_matched", "paths", "paths_applied", "wires", "wires_applied", "checks",
              "checks_applied", "violations", "violations_on_cells", "seconds")


# WINDOWS
def windows(args):
    # The worst window and the busy window whose charge is closest to the busy mean, from the charge report.
    rows = list(csv.DictReader(charge.need_file(args.charge_csv, "charge table").read_text().splitlines()))
    about = json.loads(charge.need_file(Path(args.power).with_suffix(".json"), "power file").read_text())
    meta = json.loads(charge.need_file(Path(args.slice) / "meta.json", "slice").read_text())
    if len(rows) != len(meta["bounds"]) - 1:
        raise Failure(f"{args.charge_csv}: {len(rows)} windows, the slice {len(meta['bounds']) - 1}")
    totals = np.array([float(row["total pC"]) for row in rows])
    busy = np.flatnonzero([row["kind"] == "busy" for row in rows])
    if not len(busy):
        raise Failure(f"{args.charge_csv}: no busy window")
    worst = int(about["worst"])
    if worst != int(totals.argmax()):
        raise Failure(f"the power file's worst window {worst} is not the table's {int(totals.argmax())}")
    mean = totals[busy].mean()
    closest = int(busy[np.abs(totals[busy] - mean).argmin()])

    # The activity runs start as far ahead of the window bounds as the charge tool's own runs did, so that no
    # zero-delay change falls on a bound.
    ahead = meta["start_ps"] - meta["stretch_ps"]
    bounds = meta["bounds"]
    lines = []
    for name, number in (("worst", worst), ("mean_busy", closest)):
        cycles = (bounds[number + 1] - bounds[number]) // meta["period_ps"]
        lines.append(f"{name} {number} {bounds[number] - ahead} {bounds[number + 1] - ahead} {cycles} "
                     f"{totals[number]:.3f}")
    lines.append(f"busy_mean - - - {len(busy)} {mean:.3f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def read_windows(path):
    found = {}
    for line in charge.need_file(path, "window file").read_text().splitlines():
        words = line.split()
        if len(words) != 6:
            raise Failure(f"{path}: unparsed line {line!r}")
        if words[0] in NAMES:
            number, start, end, cycles = (int(word) for word in words[1:5])
            found[words[0]] = {"number": number, "start": start, "end": end, "cycles": cycles,
                               "charge": float(words[5])}
        elif words[0] == "busy_mean":
            found["busy_mean"] = {"windows": int(words[4]), "charge": float(words[5])}
    if set(found) != set(NAMES) | {"busy_mean"}:
        raise Failure(f"{path}: incomplete")
    return found


# SDF ANNOTATION
def read_counts(path, keys=COUNT_KEYS):
    counts = {}
    for line in charge.need_file(path, "annotation count file").read_text().splitlines():
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            raise Failure(f"{path}: unparsed line {line!r}")
        if words[0] in counts:
            raise Failure(f"{path}: {words[0]} given twice")
        counts[words[0]] = int(words[1])
    missing = [key for key in keys if key not in counts]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return counts


def sdf_facts(sdf):
    # Wires that end at a port of the block, which the simulator does not time, and the largest hold limit
    # of the memories.
    to_ports, memory_hold, memory = 0, 0.0, False
    with open(charge.need_file(sdf, "SDF")) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "(CELLTYPE":
                memory = words[1].startswith('"RM_')
            elif words[0] == "(INTERCONNECT" and len(words) > 2 and "/" not in words[2]:
                to_ports += 1
            elif memory and words[0] == "(HOLD":
                found = re.search(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)\)$", line.strip())
                if not found:
                    raise Failure(f"{sdf}: unparsed hold check {line.strip()[:60]!r}")
                memory_hold = max(memory_hold, float(found.group(2)))
    return to_ports, memory_hold


def check_annotation(path, sdf):
    counts = read_counts(path)
    arcs = counts["paths"] + counts["wires"]
    applied = counts["paths_applied"] + counts["wires_applied"]
    if not arcs:
        raise Failure(f"{path}: the SDF holds no delay arcs")
    share = applied / arcs
    to_ports, memory_hold = sdf_facts(sdf)
    line = (f"{counts['cells_matched']} of {counts['cells']} cells matched; {applied} of {arcs} delay arcs applied "
            f"({100 * share:.2f}%), {counts['paths_applied']} of {counts['paths']} cell paths and "
            f"{counts['wires_applied']} of {counts['wires']} wires, {to_ports} of the wires end at ports")
    if counts["cells_matched"] < counts["cells"]:
        raise Failure(f"{path}: {line}: {counts['cells'] - counts['cells_matched']} cells of the SDF not matched")
    if share < ARCS_MIN:
        raise Failure(f"{path}: {line}: under {100 * ARCS_MIN:.0f}% of the delay arcs applied")
    return counts, memory_hold, line


def check_violations(counts, memory_hold):
    # The memory models keep their own 1 ns limits where the SDF's checks on single bus bits do not apply, so a
    # memory violation counts only where the hold seen is under the SDF's largest memory hold.
    failures = []
    line = (f"{counts['checks_applied']} of {counts['checks']} timing checks applied; {counts['violations']} "
            f"violations, {counts['violations_on_cells']} of them on standard cells")
    if counts["violations_on_cells"]:
        failures.append(f"{counts['violations_on_cells']} timing-check violations on standard cells")
    if "memory_hold_ps" in counts:
        line += (f"; the rest on the memories' model limits, with at least {counts['memory_hold_ps']} ps of hold "
                 f"seen against the SDF's {1000 * memory_hold:.0f} ps")
        if counts["memory_hold_ps"] < 1000 * memory_hold:
            failures.append(f"a memory hold of {counts['memory_hold_ps']} ps, under the SDF's "
                            f"{1000 * memory_hold:.0f} ps")
    return line, failures


def annotation(args):
    _, _, line = check_annotation(args.counts, args.sdf)
    print(f"SDF annotation: {line}")
    print("GLITCH PASS")
    return 0


# RUNS
def run_span(log, period):
    check_period(log, period)
    text = charge.need_file(log, "run log").read_text()
    if "BENCH FAIL" in text or "CHARGE FAIL" in text:
        raise Failure(f"{log}: the run failed")
    found = dict(re.findall(r"^CHARGE (FROM|TO) (\d+) ps$", text, re.M))
    if set(found) != {"FROM", "TO"}:
        raise Failure(f"{log}: the run did not reach the end of its stretch")
    return int(found["FROM"]), int(found["TO"])


def run_activity(runs, kind, name, window, nets, period):
    log = Path(runs) / f"{kind}_{name}.log"
    start, end = run_span(log, period)
    if window["start"] < start or window["end"] > end:
        raise Failure(f"window {name} ({window['number']}, {window['start']} to {window['end']} ps) lies outside "
                      f"the {kind} run, which covers {start} to {end} ps")
    if (start, end) != (window["start"], window["end"]):
        raise Failure(f"the {kind} run covers {start} to {end} ps, not window {name} ({window['start']} to "
                      f"{window['end']} ps)")
    return charge.reference_activity(Path(runs) / f"{kind}_{name}.saif", nets, end - start)


def share(args):
    found = read_windows(args.windows)
    period_ps = charge.period_in_ps(args.period)
    netlist, directions, sequential, voltage, nets = charge.load_netlist(args)
    meta, arrays = charge.load_slice(args.slice)
    if nets != meta["nets"]:
        raise Failure(f"{args.slice}: sliced on another netlist")
    figures = np.load(charge.need_file(args.power, "power file"))
    failures, notes = [], []

    # Activity of both runs over each window
    activity, counts = {}, {}
    for name in NAMES:
        window = found[name]
        if window["end"] - window["start"] != window["cycles"] * period_ps:
            raise Failure(f"window {name}: {window['end'] - window['start']} ps is not {window['cycles']} cycles")
        for kind in reversed(KINDS):
            activity[kind, name] = run_activity(args.runs, kind, name, window, nets, args.period)
        counts["timed", name], memory_hold, line = check_annotation(Path(args.runs) / f"timed_{name}.counts",
                                                                    args.sdf)
        counts["zero", name] = read_counts(Path(args.runs) / f"zero_{name}.counts", ("seconds",))
        checks, broken = check_violations(counts["timed", name], memory_hold)
        notes.append(f"timed run of window {name}: {line}; {checks}")
        failures += [f"timed run of window {name}: {failure}" for failure in broken]

    # Registers, memories and the clock network must toggle alike in both runs: a difference is a
    # functional change or a shifted window, not a glitch.
    network = charge.clock_network(netlist, directions, sequential)
    index = {net: number for number, net in enumerate(nets)}
    steady = set(network["nets"])
    for name in network["flops"] | network["macros"] | network["gates"]:
        steady.update(charge.pin_nets(netlist, directions, name, True))
    steady = np.array(sorted(index[net] for net in steady if net in index))
    for name in NAMES:
        zero, timed = activity["zero", name], activity["timed", name]
        number = found[name]["number"]
        differ = steady[zero[0][steady] != timed[0][steady]]
        if len(differ):
            failures.append(f"window {name}: {len(differ)} register, memory or clock nets toggle otherwise in the "
                            f"timed run, such as {nets[differ[0]]} ({zero[0][differ[0]]} against "
                            f"{timed[0][differ[0]]})")
        reference = np.asarray(arrays["coarse_toggles"][number])
        if (zero[0] != reference).any():
            failures.append(f"window {name}: the zero-delay run toggles {int((zero[0] != reference).sum())} nets "
                            f"otherwise than the charge tool's window {number}")
        unknown = {kind: int((activity[kind, name][2] > 0).sum()) for kind in KINDS}
        if unknown["timed"] > unknown["zero"]:
            failures.append(f"window {name}: {unknown['timed']} nets unknown for a time in the timed run, "
                            f"{unknown['zero']} at zero delay")
        notes.append(f"window {name}: {len(steady)} register, memory and clock nets toggle alike; nets unknown for "
                     f"a time: {unknown['zero']} at zero delay, {unknown['timed']} timed")

    # Both runs through the timer, as the charge tool times its windows
    shares, _, _, unattributed = charge.attribute(netlist, directions, sequential)
    if unattributed:
        raise Failure(f"{len(unattributed)} instances reach no register, memory or port, such as {unattributed[0]}")
    names = list(netlist["instances"])
    rows = {name: number for number, name in enumerate(names)}
    weights = np.zeros((len(names), len(charge.GROUPS)))
    for name, parts in shares.items():
        for group, part in parts.items():
            weights[rows[name], charge.GROUPS.index(group)] += part
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    masters = {(netlist["instances"][name]["master"], pin) for name, pin in meta["memories"]}
    liberty = charge.without_clock_energy(args.liberty, masters, work)
    charge.CONTEXT.update({
        "work": str(work), "timer": args.timer.split(), "tcl": str(charge.need_file(args.tcl, "timer script")),
        "writer": charge.SaifWriter(netlist, index), "rows": rows, "weights": weights,
        "environment": {"POWER_LIBS": " ".join(liberty), "POWER_NETLIST": args.netlist,
                        "POWER_SDC": str(charge.need_file(args.sdc, "constraints")),
                        "POWER_SPEF": str(charge.need_file(args.spef, "extraction")),
                        "KINGPOST_MODE": "func", "KINGPOST_PERIOD": f"{args.period}"},
        "sources": {kind: tuple(np.stack([activity[kind, name][part] for name in NAMES]) for part in range(3))
                    for kind in KINDS}})
    jobs = [(kind, row, found[name]["end"] - found[name]["start"]) for kind in KINDS
            for row, name in enumerate(NAMES)]
    results, _ = charge.run_timer(jobs, args.jobs)
    energy = {(kind, name): results[KINDS.index(kind) * len(NAMES) + row]["groups"].copy()
              for kind in KINDS for row, name in enumerate(NAMES)}

    # The memories' read and write energy is counted at their clock edges from the enables, which a
    # glitch does not change, so both runs take the charge tool's count for the window.
    memory = charge.GROUPS.index("memories")
    edges = {}
    for name in NAMES:
        number = found[name]["number"]
        edges[name] = float(figures["coarse_edges"][number])
        for kind in KINDS:
            energy[kind, name][memory] += edges[name]
        difference = energy["zero", name].sum() / figures["coarse"][number].sum() - 1
        notes.append(f"window {name}: zero-delay energy against the charge tool's window {number}: "
                     f"{100 * difference:+.4f}% (limit {100 * CHARGE_TOLERANCE:.0f}%)")
        if abs(difference) > CHARGE_TOLERANCE:
            failures.append(f"window {name}: zero-delay energy differs from the charge tool's window {number} by "
                            f"{100 * difference:+.3f}%")

    # Tables, per cycle
    table = [["window", "group", "zero_delay_pj", "timed_pj", "share_percent"]]
    per_cycle = {key: value / found[key[1]]["cycles"] * 1e12 for key, value in energy.items()}
    columns = {}
    for name in NAMES:
        zero, timed = per_cycle["zero", name], per_cycle["timed", name]
        ratio = np.divide(timed, zero, out=np.full(len(zero), np.nan), where=zero > 0) - 1
        columns[name] = (zero, timed, ratio)
        for group, values in zip(charge.GROUPS + ("total",), zip(np.r_[zero, zero.sum()], np.r_[timed, timed.sum()],
                                                                  np.r_[ratio, timed.sum() / zero.sum() - 1])):
            table.append([name, group, f"{values[0]:.4f}", f"{values[1]:.4f}", f"{100 * values[2]:.3f}"])

    speeds = {}
    for kind in KINDS:
        seconds = sum(counts[kind, name]["seconds"] for name in NAMES)
        speeds[kind] = sum(found[name]["end"] / period_ps for name in NAMES) / max(1, seconds)
    lines = [f"glitch power on {args.netlist} with {args.sdf} and {args.spef}",
             f"clock {period_ps / 1000:.3f} ns, VDD {voltage:.2f} V; each run plays the full-load bench from reset "
             f"to its window's end",
             f"windows of {found['worst']['cycles']} cycles: worst {found['worst']['number']} "
             f"({found['worst']['start'] / 1000:.3f} to {found['worst']['end'] / 1000:.3f} ns, "
             f"{found['worst']['charge']:.2f} pC a cycle in the charge report); mean_busy "
             f"{found['mean_busy']['number']} ({found['mean_busy']['start'] / 1000:.3f} to "
             f"{found['mean_busy']['end'] / 1000:.3f} ns, {found['mean_busy']['charge']:.2f} pC, the closest of "
             f"{found['busy_mean']['windows']} busy windows to their mean of {found['busy_mean']['charge']:.2f} pC)",
             f"simulator speed: zero delay {speeds['zero']:.0f} cycles/s, timed {speeds['timed']:.0f} cycles/s"]
    for name, (zero, timed, ratio) in columns.items():
        lines += ["", f"window {name} ({found[name]['number']}), energy per cycle, pJ",
                  f"{'group':<20}{'zero delay':>12}{'timed':>12}{'glitch %':>12}"]
        for number, group in enumerate(charge.GROUPS):
            lines.append(f"{group:<20}{zero[number]:>12.3f}{timed[number]:>12.3f}{100 * ratio[number]:>12.2f}")
        lines.append(f"{'total':<20}{zero.sum():>12.3f}{timed.sum():>12.3f}"
                     f"{100 * (timed.sum() / zero.sum() - 1):>12.2f}")
    lines += ["", "memories: read and write energy at the clock edges, the same in both runs: " + ", ".join(
        f"{name} {edges[name] / found[name]['cycles'] * 1e12:.2f} pJ a cycle" for name in NAMES)]
    lines += notes
    lines += [f"error: {failure}" for failure in failures]
    lines.append("GLITCH FAIL" if failures else "GLITCH PASS")
    with open(args.tsv, "w", newline="") as handle:
        csv.writer(handle, delimiter="\t", lineterminator="\n").writerows(table)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


# CHARGE WITH GLITCHES
def read_shares(path):
    shares = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    if not rows or rows[0] != ["window", "group", "zero_delay_pj", "timed_pj", "share_percent"]:
        raise Failure(f"{path}: not a glitch-share file")
    for row in rows[1:]:
        if len(row) != 5:
            raise Failure(f"{path}: cannot read {row}")
        shares[(row[0], row[1])] = float(row[4]) / 100
    for name in NAMES:
        for group in charge.GROUPS + ("total",):
            if (name, group) not in shares:
                raise Failure(f"{path}: no {group} for the window {name}")
    return shares


def charge_figures(args):
    shares = read_shares(args.tsv)
    with open(args.charge_csv) as handle:
        windows_read = list(csv.DictReader(handle))
    with open(args.cycles_csv) as handle:
        cycles_read = list(csv.DictReader(handle))
    if not windows_read or not cycles_read:
        raise Failure("the charge report has no windows or no cycles")
    busy = [row for row in windows_read if row["kind"] == "busy"]
    if not busy:
        raise Failure(f"{args.charge_csv}: no busy window")
    worst_window = max(windows_read, key=lambda row: float(row["total pC"]))
    worst_cycle = max(cycles_read, key=lambda row: float(row["total pC"]))

    # The worst window's shares go to its own cycles, the busy window's to the busy mean
    def raised(row, name):
        return sum(float(row[f"{group} pC"]) * (1 + shares[(name, group)]) for group in charge.GROUPS)

    figures = [
        ("worst window", float(worst_window["total pC"]), raised(worst_window, "worst")),
        ("mean busy", sum(float(row["total pC"]) for row in busy) / len(busy),
         sum(raised(row, "mean_busy") for row in busy) / len(busy)),
        ("worst cycle", float(worst_cycle["total pC"]), raised(worst_cycle, "worst")),
    ]
    lines = [f"busy-cycle charge with the measured glitch shares, over {args.capacitance_nf} nF",
             f"{'':<14}{'zero delay pC':>15}{'with glitches pC':>18}{'droop mV':>10}"]
    for label, plain, glitchy in figures:
        lines.append(f"{label:<14}{plain:>15.1f}{glitchy:>18.1f}{glitchy / args.capacitance_nf:>10.0f}")
    lines.append("GLITCH CHARGE PASS")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    choosing = commands.add_parser("windows")
    choosing.add_argument("--charge-csv", required=True)
    choosing.add_argument("--power", required=True, help="the charge tool's energies, .npz")
    choosing.add_argument("--slice", required=True)
    choosing.add_argument("--out", required=True)

    checking = commands.add_parser("annotation")
    checking.add_argument("--counts", required=True)
    checking.add_argument("--sdf", required=True)

    timing = commands.add_parser("share")
    timing.add_argument("--windows", required=True)
    timing.add_argument("--runs", required=True, help="folder of the runs' logs, activity and counts")
    timing.add_argument("--sdf", required=True)
    timing.add_argument("--slice", required=True)
    timing.add_argument("--power", required=True, help="the charge tool's energies, .npz")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--liberty", action="append", required=True)
    timing.add_argument("--sdc", required=True)
    timing.add_argument("--spef", required=True)
    timing.add_argument("--period", type=float, required=True, help="clock period, ns")
    timing.add_argument("--timer", required=True)
    timing.add_argument("--tcl", required=True)
    timing.add_argument("--jobs", type=int, default=4)
    timing.add_argument("--work", required=True)
    timing.add_argument("--tsv", required=True)
    timing.add_argument("--out", required=True)

    raising = commands.add_parser("charge")
    raising.add_argument("--tsv", required=True)
    raising.add_argument("--charge-csv", required=True)
    raising.add_argument("--cycles-csv", required=True)
    raising.add_argument("--capacitance-nf", type=float, required=True)
    raising.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        return {"windows": windows, "annotation": annotation, "share": share,
                "charge": charge_figures}[args.command](args)
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("GLITCH CHARGE FAIL" if args.command == "charge" else "GLITCH FAIL")
        if args.command == "share":
            Path(args.out).write_text(f"error: {error}\nGLITCH FAIL\n")
        return 1


if __name__ == "__main__":
    sys.exit(main())
