#!/usr/bin/env python3
"""Reset-clear timing: every path from the reset's source through a register's clear or preset pin to an
output port, timed on the final layout against that port's output budget.

The sign-off times without the clear and preset arcs, as the timer does by default, so these paths have
no other check. Each mode (func at 140 MHz, func at 115 MHz, shift) is timed at every corner with the
sign-off's extraction and 5% OCV, and at slow and fast also with the crosstalk check's judged bound (every
coupling at factor 2 on the late side and 0 on the early side, couplings written as 0 taken at the
extraction's threshold). Ports that a gate holds in reset by the internal reset alone, beside the tree,
are judged by that gate (see GATE_PORTS); every other output that the reset sets is judged by its slack.
"""
import argparse
import concurrent.futures
import fnmatch
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import crosstalk_timing  # noqa: E402  (the SPEF reader and the threshold copy's probe)

TOLERANCE_NS = 0.002      # the session against the sign-off's own figures, clear arcs off
SETUP_FLOOR_NS = 0.0
HOLD_FLOOR_NS = 0.04      # hold kept for integration
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
BOUND_CORNERS = ("slow", "fast")

# The outputs that the interface says the internal reset sets (Reset): each must have a path from the
# reset's source through a clear, or be held by its gate.
RESET_PORTS = ["smp_tready", "dec_tready", "tap_tvalid", "tap_tlast", "tap_tdata[*]", "soft_out_valid",
               "soft_out_data[*]"]

# Ports excepted from the slack of their clear paths, by name. The ready outputs come from a gate that takes
# the internal reset beside the tree (doc/plan.rst, Ports and budgets): while the reset is asserted that input
# alone holds the gate's output constant, and a clear that acts behind the gate's other input only changes
# a register that the gate already masks. The exception stands only where every session proves both: under
# case analysis of the asserted reset the gate's output is constant, and, timed from the reset's launch (the
# synchronizer's output, or rst_n in shift), the earliest change through a clear reaches the gate's other input
# no earlier than the latest reset reaches the gate.
GATE_PORTS = {
    "smp_tready": "the ready gate holds smp_tready low by the internal reset beside the tree; the sample "
                  "writer's clears act behind its other input",
    "dec_tready": "the ready gate holds dec_tready low by the internal reset beside the tree; the decision "
                  "reader's clears act behind its other input",
}


class Failure(Exception):
    pass


def signed_figures(report, mode, corner):
    path = Path(report)
    if not path.is_file():
        raise Failure(f"{report}: no sign-off report")
    figures = json.loads(path.read_text()).get("figures", {})
    keys = {side: f"{word}_slack_{mode}_{CORNERS[corner]}_ns" for side, word in (("max", "setup"), ("min", "hold"))}
    missing = [key for key in keys.values() if key not in figures]
    if missing:
        raise Failure(f"{report}: no {', '.join(missing)}")
    return {side: float(figures[key]) for side, key in keys.items()}


LINE = {
    "replay": re.compile(r"^replay (max|min) (-?\d+\.\d+)$"),
    "source": re.compile(r"^source (\S+)$"),
    "root": re.compile(r"^root (\S+)$"),
    "clears": re.compile(r"^clears (\d+)$"),
    "port": re.compile(r"^port (\S+) (max|min) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (\S+) (\S+)$"),
    "none": re.compile(r"^none (\S+) (max|min) (\S+)$"),
    "gate": re.compile(r"^gate (\S+) (\S+) (\S+) (\S+) constant (\S+) reset (\S+) (-?\d+\.\d+) direct_slack "
                       r"(-?\d+\.\d+) others ?(.*)$"),
    "gate_direct": re.compile(r"^gate (\S+) (\S+) (\S+) direct (\d+) inputs$"),
    "probe": re.compile(r"^probe .*$"),
    "done": re.compile(r"^session done$"),
}


def parse_session(text, label):
    found = {"replay": {}, "ports": {}, "none": {}, "gates": {}, "probes": [], "problems": []}
    for line in text.splitlines():
        if line.startswith("Error") or line.startswith("ERR"):
            found["problems"].append(f"{label}: {line}")
        for key, pattern in LINE.items():
            match = pattern.match(line)
            if not match:
                continue
            if key == "replay":
                found["replay"][match.group(1)] = float(match.group(2))
            elif key in ("source", "root"):
                found[key] = match.group(1)
            elif key == "clears":
                found["clears"] = int(match.group(1))
            elif key == "port":
                reading, side, port = match.group(1), match.group(2), match.group(3)
                found["ports"][(reading, side, port)] = {"slack": float(match.group(4)),
                                                          "arrival": float(match.group(5)),
                                                          "clear": match.group(6), "start": match.group(7)}
            elif key == "none":
                found["none"][(match.group(1), match.group(2), match.group(3))] = True
            elif key == "gate":
                others = match.group(9).split()
                if len(others) % 2:
                    found["problems"].append(f"{label}: unparsed gate line: {line}")
                    continue
                found["gates"][(match.group(1), match.group(2))] = {
                    "gate": match.group(3), "cell": match.group(4), "constant": match.group(5),
                    "reset_pin": match.group(6), "reset_arrival": float(match.group(7)),
                    "direct_slack": float(match.group(8)),
                    "others": [(others[i], others[i + 1]) for i in range(0, len(others), 2)]}
            elif key == "gate_direct":
                found["gates"][(match.group(1), match.group(2))] = {"gate": match.group(3),
                                                                     "direct_inputs": int(match.group(4))}
            elif key == "probe":
                found["probes"].append(line)
            elif key == "done":
                found["done"] = True
            break
    return found


def session(run, corner, args):
    folder = Path(args.out) / run["name"] / corner
    folder.mkdir(parents=True, exist_ok=True)
    spef = Path(args.spef_dir) / f"{CORNERS[corner]}.spef"
    if not spef.is_file():
        raise Failure(f"{spef}: no such SPEF")
    environment = dict(os.environ, KINGPOST_MODE=run["mode"], RC_LIBS=" ".join(args.libs[corner]),
                       RC_NETLIST=args.netlist, RC_SDC=args.sdc, RC_SPEF=str(spef), RC_OUT=str(folder),
                       RC_GATE_PORTS=" ".join(args.gate_ports))
    environment.pop("KINGPOST_PERIOD", None)
    if run["period"]:
        environment["KINGPOST_PERIOD"] = run["period"]
    if corner in args.threshold:
        probe = args.threshold[corner]["probe"]
        environment.update(RC_THRESHOLD_SPEF=args.threshold[corner]["spef"], RC_PROBE=probe["name"],
                           RC_PROBE_GROUND=f"{probe['ground']:.6f}", RC_PROBE_COUPLING=f"{probe['coupling']:.6f}")
    log = folder / "session.log"
    began = time.time()
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", args.script], env=environment,
                       stdout=output, stderr=subprocess.STDOUT, check=False, timeout=args.timeout)
    text = log.read_text()
    found = parse_session(text, f"{run['name']} {corner}")
    found["seconds"] = time.time() - began
    found["log"] = log
    if not found.get("done"):
        tail = [line for line in text.splitlines() if not line.startswith("Warning")][-4:]
        raise Failure(f"{run['name']} {corner}: the timing session stopped ({log}): " + " | ".join(tail))
    return found


def threshold_probes(args):
    # The crosstalk check's copies, each with the net of most coupling as the probe of the reader's factor.
    found = {}
    for corner in [corner for corner in BOUND_CORNERS if corner in args.corners]:
        spef = Path(args.threshold_dir) / f"{corner}_threshold.spef"
        if not spef.is_file():
            raise Failure(f"{spef}: no such SPEF (make crosstalk writes it)")
        table, scale = crosstalk_timing.read_spef(spef)
        coupled = [net for net in table.values() if net["coupling"] > 0]
        if not coupled:
            raise Failure(f"{spef}: no coupling capacitance, so no factor can bound crosstalk")
        probe = max(coupled, key=lambda net: (net["coupling"], net["name"]))
        found[corner] = {"spef": str(spef), "probe": probe}
        print(f"{corner} bound: {spef}, probe net {probe['name']}: {probe['ground']:.3f} fF to ground, "
              f"{probe['coupling']:.3f} fF coupling")
    return found


def matches(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def run(args):
    began = time.time()
    runs = {"func_140": {"name": "func_140", "mode": "func", "period": "", "report": args.report,
                         "title": "functional mode, 140 MHz grade (7.142 ns)"},
            "func_115": {"name": "func_115", "mode": "func", "period": args.period_115, "report": args.report_115,
                         "title": f"functional mode, 115 MHz grade ({args.period_115} ns)"},
            "shift": {"name": "shift", "mode": "shift", "period": "", "report": args.report,
                      "title": "scan shift mode (40 ns)"}}
    selected = [runs[name] for name in args.runs]
    corners = args.corners
    signed = {(r["name"], corner): signed_figures(r["report"], r["mode"], corner) for r in selected for corner in corners}
    args.threshold = threshold_probes(args)

    jobs = [(r, corner) for r in selected for corner in corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(r["name"], corner): pool.submit(session, r, corner, args) for r, corner in jobs}
        results = {}
        for key, future in futures.items():
            results[key] = future.result()

    problems, table = [], []
    for port in args.gate_ports:
        if port not in GATE_PORTS:
            problems.append(f"{port} is judged by a gate that GATE_PORTS does not list, with no written reason")
    worst = {}
    for r in selected:
        print(f"\n{r['title']}")
        for corner in corners:
            found = results[(r["name"], corner)]
            problems.extend(found["problems"])
            for side, word in (("max", "setup"), ("min", "hold")):
                mine, reference = found["replay"].get(side), signed[(r["name"], corner)][side]
                if mine is None:
                    problems.append(f"{r['name']} {corner}: no replay of {word}")
                    continue
                print(f"  {corner}: {word} without the clear arcs {mine:+.4f} ns (sign-off {reference:+.4f} ns, "
                      f"{(mine - reference) * 1000:+.1f} ps)")
                if abs(mine - reference) > TOLERANCE_NS:
                    problems.append(f"{r['name']} {corner}: {word} without the clear arcs is {mine:+.4f} ns against "
                                    f"the sign-off's {reference:+.4f} ns, more than {TOLERANCE_NS * 1000:.0f} ps apart")
            if not found.get("clears"):
                problems.append(f"{r['name']} {corner}: no clear or preset pin found")
            readings = ["factor1"] + (["split_threshold"] if corner in args.threshold else [])
            for reading in readings:
                ports = sorted({port for (rd, side, port) in found["ports"] if rd == reading} |
                               {port for (rd, side, port) in found["none"] if rd == reading})
                if not ports:
                    problems.append(f"{r['name']} {corner} {reading}: no output port reported")
                    continue
                label = "sign-off's extraction" if reading == "factor1" else \
                    "crosstalk bound (late couplings at 2, early at 0, folded couplings at the threshold)"
                for side, word, floor in (("max", "setup", SETUP_FLOOR_NS), ("min", "hold", HOLD_FLOOR_NS)):
                    judged, excepted = [], []
                    for port in ports:
                        entry = found["ports"].get((reading, side, port))
                        if entry is None:
                            if matches(port, RESET_PORTS) and not any(fnmatch.fnmatchcase(port, pattern)
                                                                      for pattern in args.gate_ports):
                                problems.append(f"{r['name']} {corner} {reading} {word}: no path from the reset's "
                                                f"source through a clear to {port}")
                            continue
                        row = {"run": r["name"], "corner": corner, "reading": reading, "check": word, "port": port,
                               **entry}
                        table.append(row)
                        gated = any(fnmatch.fnmatchcase(port, pattern) for pattern in args.gate_ports)
                        (excepted if gated else judged).append(row)
                        key = (r["name"], reading, word, port)
                        if key not in worst or row["slack"] < worst[key]["slack"]:
                            worst[key] = row
                    if not judged:
                        problems.append(f"{r['name']} {corner} {reading} {word}: no judged port")
                        continue
                    low = min(judged, key=lambda row: row["slack"])
                    misses = [row for row in judged if row["slack"] < floor]
                    print(f"  {corner}, {label}: {word} {low['slack']:+.4f} ns at {low['port']} (arrival "
                          f"{low['arrival']:.4f} ns, clear {low['clear']}); {len(judged)} ports, {len(misses)} under "
                          f"{floor:+.3f} ns")
                    for row in sorted(misses, key=lambda row: row["slack"])[:args.list]:
                        problems.append(f"{r['name']} {corner} {reading}: {word} of {row['port']} through "
                                        f"{row['clear']} is {row['slack']:+.4f} ns, under {floor:+.3f} ns")
                    if len(misses) > args.list:
                        problems.append(f"{r['name']} {corner} {reading}: {word} misses at {len(misses) - args.list} "
                                        f"more ports")
                    for row in sorted(excepted, key=lambda row: row["slack"])[:4]:
                        print(f"    excepted {row['port']}: {word} through {row['clear']} {row['slack']:+.4f} ns "
                              f"(judged by its gate below)")
                for pattern in args.gate_ports:
                    gated = [port for port in ports if fnmatch.fnmatchcase(port, pattern)]
                    if not gated:
                        problems.append(f"{r['name']} {corner} {reading}: no output matches the gated ports {pattern}")
                        continue
                    margins, directs = [], []
                    for port in gated:
                        gate = found["gates"].get((reading, port))
                        if gate is None:
                            problems.append(f"{r['name']} {corner} {reading}: no gate proof for {port}")
                            continue
                        if "direct_inputs" in gate:
                            problems.append(f"{r['name']} {corner} {reading}: {port}: the reset reaches "
                                            f"{gate['direct_inputs']} inputs of {gate['gate']} directly, not one")
                            continue
                        if gate["constant"] not in ("0", "1"):
                            problems.append(f"{r['name']} {corner} {reading}: {port}: the asserted reset does not "
                                            f"hold {gate['gate']} ({gate['cell']}) constant, so the exception does "
                                            f"not stand")
                        for pin, value in gate["others"]:
                            if value == "none":
                                continue
                            margins.append((float(value) - gate["reset_arrival"], port, pin))
                            if float(value) < gate["reset_arrival"]:
                                problems.append(f"{r['name']} {corner} {reading}: {port}: a clear reaches {pin} at "
                                                f"{value} ns, before the reset reaches {gate['reset_pin']} at "
                                                f"{gate['reset_arrival']:.4f} ns")
                        directs.append((gate["direct_slack"], port, gate))
                        if gate["direct_slack"] < SETUP_FLOOR_NS:
                            problems.append(f"{r['name']} {corner} {reading}: {port}: the reset's own path through "
                                            f"{gate['reset_pin']} is {gate['direct_slack']:+.4f} ns")
                    if not directs:
                        continue
                    slack, port, gate = min(directs, key=lambda item: item[0])
                    margin = min(margins, default=None, key=lambda item: item[0])
                    print(f"    gate of {pattern} ({len(gated)} port{'s' if len(gated) > 1 else ''}): the reset's own "
                          f"path {slack:+.4f} ns at worst ({port}, {gate['gate']} {gate['cell']} held at "
                          f"{gate['constant']}); from the reset's launch, the earliest clear change comes "
                          + ("at no other input" if margin is None else
                             f"{margin[0]:.4f} ns after the reset at {margin[2]}"))
            print(f"  {corner}: {found['clears']} clear and preset pins, source {found.get('source')}, "
                  f"{found['seconds']:.0f} s")

    out = Path(args.out)
    with open(out / "reset_clear.tsv", "w") as stream:
        stream.write("run\tcorner\treading\tcheck\tport\tslack_ns\tarrival_ns\tclear\tstart\n")
        for row in table:
            stream.write(f"{row['run']}\t{row['corner']}\t{row['reading']}\t{row['check']}\t{row['port']}\t"
                         f"{row['slack']:.4f}\t{row['arrival']:.4f}\t{row['clear']}\t{row['start']}\n")
    # The latest clear-path arrival of each output, over corners and readings, for the integration notes.
    with open(out / "port_arrivals.tsv", "w") as stream:
        stream.write("run\tport\tcorner\treading\tlatest_arrival_ns\tslack_ns\n")
        latest = {}
        for row in table:
            if row["check"] != "setup":
                continue
            key = (row["run"], row["port"])
            if key not in latest or row["arrival"] > latest[key]["arrival"]:
                latest[key] = row
        for (name, port), row in sorted(latest.items()):
            stream.write(f"{name}\t{port}\t{row['corner']}\t{row['reading']}\t{row['arrival']:.4f}\t"
                         f"{row['slack']:.4f}\n")
    print(f"\nwrote {out / 'reset_clear.tsv'} and {out / 'port_arrivals.tsv'}; {time.time() - began:.0f} s")
    return problems


def bad_spef(args):
    # A copy of a SPEF with extra ground capacitance on the net that reaches one register's clear pin.
    lines = Path(args.spef).read_text().splitlines(keepends=True)
    names = {}
    for line in lines:
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[0]] = crosstalk_timing.plain(fields[1])
    scale = None
    for line in lines:
        fields = line.split()
        if fields and fields[0] == "*C_UNIT":
            scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            break
    if scale is None:
        raise Failure(f"{args.spef}: no *C_UNIT")
    output, net_start, victim, target_node = [], None, None, None
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            net_start = index
        if fields and fields[0] == "*I" and net_start is not None and victim is None:
            node = fields[1]
            instance, _, pin = node.rpartition(":")
            name = names.get(instance, instance) if instance.startswith("*") else instance
            if pin == args.pin and fnmatch.fnmatchcase(crosstalk_timing.plain(name), args.instance):
                victim, target_node = net_start, node
    if victim is None:
        raise Failure(f"{args.spef}: no net reaches {args.instance}:{args.pin}")
    extra = args.extra_ff / scale
    done = False
    for index, line in enumerate(lines):
        fields = line.split()
        if index == victim:
            line = f"{fields[0]} {fields[1]} {float(fields[2]) + extra:.6g}\n"
        output.append(line)
        if index > victim and not done and fields and fields[0] == "*CAP":
            output.append(f"99999999 {target_node} {extra:.6g}\n")
            done = True
    if not done:
        raise Failure(f"{args.spef}: the net that reaches {target_node} has no *CAP section")
    Path(args.out).write_text("".join(output))
    print(f"wrote {args.out}: {args.extra_ff:g} fF more to ground at {target_node}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("run", help="time the clear paths to the outputs")
    timing.add_argument("--netlist", required=True)
    timing.add_argument("--sdc", required=True)
    for corner in CORNERS:
        timing.add_argument(f"--{corner}-libs", nargs="+", required=True)
    timing.add_argument("--spef-dir", required=True, help="the sign-off run's parasitics folder")
    timing.add_argument("--threshold-dir", required=True, help="the crosstalk check's folder of threshold copies")
    timing.add_argument("--report", required=True, help="the 140 MHz sign-off run's report.json")
    timing.add_argument("--report-115", required=True, help="the 115 MHz sign-off run's report.json")
    timing.add_argument("--period-115", required=True)
    timing.add_argument("--runs", nargs="+", default=["func_140", "func_115", "shift"])
    timing.add_argument("--corners", nargs="+", default=list(CORNERS))
    timing.add_argument("--gate-ports", nargs="*", default=list(GATE_PORTS))
    timing.add_argument("--script", required=True)
    timing.add_argument("--jobs", type=int, default=3)
    timing.add_argument("--timeout", type=int, default=1800)
    timing.add_argument("--list", type=int, default=12, help="misses listed by name in each reading")
    timing.add_argument("--out", required=True)
    bad = commands.add_parser("bad-spef", help="copy a SPEF with a loaded net at one register's clear")
    bad.add_argument("--spef", required=True)
    bad.add_argument("--instance", required=True, help="the register's name, a pattern")
    bad.add_argument("--pin", default="RESET_B")
    bad.add_argument("--extra-ff", type=float, required=True)
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bad-spef":
            bad_spef(args)
            return 0
        args.libs = {corner: getattr(args, f"{corner}_libs") for corner in CORNERS}
        Path(args.out).mkdir(parents=True, exist_ok=True)
        problems = run(args)
    except (Failure, subprocess.TimeoutExpired, OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("RESET CLEAR TIMING FAIL")
        return 1
    if problems:
        print()
        for problem in problems:
            print(f"error: {problem}")
        print("RESET CLEAR TIMING FAIL")
        return 1
    for port in args.gate_ports:
        print(f"excepted by name: {port}: {GATE_PORTS.get(port, 'no written reason')}")
    print("RESET CLEAR TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
