#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

IDLE_LIMIT = 0.15                 # idle standard-cell power over full load
PARTIAL_LIMIT = 0.45              # partial load over full load, total and standard cells
ANNOTATED_MIN = 0.95              # share of pins with simulated activity
THRU_PREFIX = "u_thru."
THRU_PORTS = ("soft_in_data[", "soft_in_valid", "soft_out_data[", "soft_out_valid")
CLOCK_GATES = ("sg13g2_slgcp_",)
CLOCK_PASSING = ("sg13g2_buf_", "sg13g2_inv_")
RUNS = ("full", "partial", "idle")
SLOT_US = 675.0                   # one slot at the air rate
SLOT_CHIPS = 864
BENCH_CHIP_CYCLES = 89.84         # the bench's sample spacing: the air rate at 115 MHz
AIR_KEYS = ("cells", "macros", "total", "timer_macros", "timer_total", "memory_edges", "thru")
GLITCH_HEADER = ("window", "group", "zero_delay_pj", "timed_pj", "share_percent")
GLITCH_WINDOWS = ("worst", "mean_busy")
GLITCH_GROUPS = ("clock tree", "clock gates", "flops", "lanes", "replica sum", "chip generator", "normalizer",
                 "sequencer", "memories", "stream front ends", "tap writer", "through bus", "other")
IDLE_GLITCH_GROUPS = ("clock tree", "clock gates", "flops")
# The standard cells of the power figures: every group but the memories and the through bus, which the
# figures count apart
CELL_GLITCH_GROUPS = tuple(group for group in GLITCH_GROUPS if group not in ("memories", "through bus"))
GLITCH_ROUNDING = 0.05            # percentage points


class Failure(Exception):
    pass


# NETLIST
def read_directions(paths):
    directions = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            pins = directions.setdefault(cell, {})
            for name, direction in re.findall(
                    r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*\"?(\w+)", body):
                pins[name.split("[")[0]] = direction
    return directions


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    text = Path(path).read_text()
    module = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise Failure(f"{path}: no module")
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("wire", "input", "output", "assign"):
            continue
        if master not in directions:
            raise Failure(f"{path}: no Liberty cell {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()]*?)\s*\)", connections):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif clean(net):
                pins[pin] = clean(net)
        instances[clean(name)] = {"master": master, "pins": pins}
    if not instances:
        raise Failure(f"{path}: no instances")

    drivers, loads = {}, {}
    for name, direction in ports.items():
        (drivers if direction == "input" else loads).setdefault(name, []).append(("port", name))
    for name, instance in instances.items():
        cell = directions[instance["master"]]
        for pin, net in instance["pins"].items():
            if cell.get(pin.split("[")[0]) == "output":
                drivers.setdefault(net, []).append((name, pin))
            else:
                loads.setdefault(net, []).append((name, pin))
    return {"ports": ports, "instances": instances, "drivers": drivers, "loads": loads}


def outputs_of(netlist, name, directions):
    instance = netlist["instances"][name]
    cell = directions[instance["master"]]
    return [net for pin, net in instance["pins"].items() if cell.get(pin.split("[")[0]) == "output"]


def inputs_of(netlist, name, directions):
    instance = netlist["instances"][name]
    cell = directions[instance["master"]]
    return [net for pin, net in instance["pins"].items() if cell.get(pin.split("[")[0]) != "output"]


def thru_cells(netlist, directions):
    # The flops of u_thru, then every cell that serves only them (input buffers, their clock gate and
    # clock buffers, hold buffers) or that only they and the through-bus ports feed (output buffers).
    instances = netlist["instances"]
    chosen = {name for name in instances if name.startswith(THRU_PREFIX)}
    if not chosen:
        raise Failure(f"no instance named {THRU_PREFIX}*")
    macros = {name for name, instance in instances.items() if instance["master"].startswith("RM_")}

    def serves_only_thru(name):
        outputs = outputs_of(netlist, name, directions)
        if not outputs:
            return False
        for net in outputs:
            sinks = netlist["loads"].get(net, [])
            if not sinks:
                return False
            for sink, pin in sinks:
                if sink == "port":
                    if not pin.startswith(THRU_PORTS):
                        return False
                elif sink not in chosen:
                    return False
        return True

    def fed_only_by_thru(name):
        inputs = inputs_of(netlist, name, directions)
        if not inputs:
            return False
        for net in inputs:
            for source, pin in netlist["drivers"].get(net, []):
                if source == "port":
                    if not pin.startswith(THRU_PORTS):
                        return False
                elif source not in chosen:
                    return False
            if not netlist["drivers"].get(net):
                return False
        return True

    changed = True
    while changed:
        changed = False
        for name in instances:
            if name in chosen or name in macros:
                continue
            if serves_only_thru(name) or fed_only_by_thru(name):
                chosen.add(name)
                changed = True
    return chosen


# ACTIVITY
def read_saif(path):
    text = Path(path).read_text()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale or timescale.groups() != ("1", "ps"):
        raise Failure(f"{path}: no duration or a time scale other than 1 ps")
    nets = {}
    for name, values in re.findall(r"^\((\S+)\s+((?:\(\w+ \d+\)\s*)+)\)$", text, re.M):
        counts = dict((key, int(value)) for key, value in re.findall(r"\((\w+) (\d+)\)", values))
        nets[name.replace("\\", "")] = counts
    if not nets:
        raise Failure(f"{path}: no nets")
    return int(duration.group(1)), nets


def window_of(log):
    text = Path(log).read_text()
    found = dict(re.findall(r"^FIGURE window_(start|end)_ns (\d+)$", text, re.M))
    if set(found) != {"start", "end"}:
        raise Failure(f"{log}: no window lines")
    return int(found["start"]), int(found["end"])


def check_period(log, period):
    # The testbench prints the clock period that it runs.
    found = re.search(r"^run \S+ seed \d+ period ([\d.]+) ns$", Path(log).read_text(), re.M)
    if not found:
        raise Failure(f"{log}: no period line")
    if abs(float(found.group(1)) - period) > 0.0005:
        raise Failure(f"{log}: the run's clock period is {found.group(1)} ns, not {period:.3f} ns")


def check_run(log, window, period):
    text = Path(log).read_text()
    lines = [line for line in text.splitlines() if line.startswith("BENCH")]
    if not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in lines:
        raise Failure(f"{log}: the run did not pass")
    if window_of(log) != window:
        raise Failure(f"{log}: window {window_of(log)} differs from the RTL run's {window}")
    check_period(log, period)


def forced_open(netlist, nets, directions):
    # Every clock gate's output, and the clock buffers behind it, toggles with clk.
    clock = nets.get("clk")
    if clock is None:
        raise Failure("no activity on clk")
    reached = []
    for name, instance in netlist["instances"].items():
        if instance["master"].startswith(CLOCK_GATES):
            reached += outputs_of(netlist, name, directions)
    seen = set()
    while reached:
        net = reached.pop()
        if net in seen:
            continue
        seen.add(net)
        nets[net] = dict(clock)
        for sink, pin in netlist["loads"].get(net, []):
            if sink != "port" and netlist["instances"][sink]["master"].startswith(CLOCK_PASSING):
                reached += outputs_of(netlist, sink, directions)
    return len(seen)


def saif_name(name, instance=False):
    # The reader takes instance names as they stand, and the power tool keeps the brackets of an
    # escaped Verilog name escaped; pin names it reads unescaped.
    if instance:
        return re.sub(r"([^A-Za-z0-9_$.])", r"\\\1", name)
    return re.sub(r"([^A-Za-z0-9_$\[\].])", r"\\\1", name)


def write_activity(args):
    directions = read_directions(args.liberty)
    netlist = read_netlist(args.netlist, directions)
    window = window_of(args.rtl_log)
    check_period(args.rtl_log, args.period)
    for log in (args.start_log, args.end_log):
        check_run(log, window, args.period)
    start_duration, start_nets = read_saif(args.start)
    end_duration, end_nets = read_saif(args.end)
    duration = start_duration - end_duration
    expected = (window[1] - window[0]) * 1000
    if abs(duration - expected) > 1000:
        raise Failure(f"window of {duration} ps from the activity files, {expected} ps from the run")

    nets = {}
    for name, counts in start_nets.items():
        later = end_nets.get(name)
        if later is None:
            raise Failure(f"net {name} is missing from {args.end}")
        nets[name] = {key: counts[key] - later.get(key, 0) for key in counts}
        if any(value < 0 for value in nets[name].values()):
            raise Failure(f"net {name} has negative counts in the window")
    if args.force_gates_open:
        count = forced_open(netlist, nets, directions)
        print(f"forced open: {count} clock nets behind the clock gates toggle with clk")

    # The power tool reads activity by pin, so every pin takes its net's counts.
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})", "(INSTANCE kingpost_tb", "(INSTANCE dut", "(NET"]

    def entry(pin, counts):
        return (f"({saif_name(pin)} (T0 {counts.get('T0', 0)}) (T1 {counts.get('T1', 0)}) "
                f"(TX {counts.get('TX', 0)}) (TC {counts.get('TC', 0)}))")

    missing = 0
    for port in netlist["ports"]:
        if port in nets:
            lines.append(entry(port, nets[port]))
        else:
            missing += 1
    lines.append(")")
    pins = 0
    for name, instance in netlist["instances"].items():
        body = []
        for pin, net in instance["pins"].items():
            pins += 1
            if net in nets:
                body.append(entry(pin, nets[net]))
            elif not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                missing += 1
        if body:
            lines.append(f"(INSTANCE {saif_name(name, instance=True)}")
            lines += ["(NET"] + body + [")", ")"]
    lines += [")", ")", ")"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"window {window[0]} to {window[1]} ns, {duration / 1000 / args.period:.0f} cycles at {args.period:.3f} ns; "
          f"{len(nets)} nets, {pins} pins, {missing} without activity")
    return 0


# REPORT
def read_power(path):
    # Names keep the power tool's escapes, which JSON does not allow.
    text = re.sub(r"\\([^\"\\/bfnrtu])", r"\1", Path(path).read_text())
    try:
        rows = json.loads(text)
    except json.JSONDecodeError as error:
        raise Failure(f"{path}: {error}")
    if not rows:
        raise Failure(f"{path}: no instances")
    return {row["name"]: row for row in rows}


def annotation(log):
    text = Path(log).read_text()
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not annotated or not missing:
        raise Failure(f"{log}: no annotation report")
    annotated, missing = int(annotated.group(1)), int(missing.group(1))
    return annotated / (annotated + missing)


def split_power(rows, thru, masters):
    cells = macros = left_out = 0.0
    for name, row in rows.items():
        if name in thru:
            left_out += row["total"]
        elif masters[name].startswith("RM_"):
            macros += row["total"]
        else:
            cells += row["total"]
    return 1e3 * cells, 1e3 * macros, 1e3 * left_out


def read_glitch(path):
    # Glitch energy of the busy windows by group, from the timed and the zero-delay runs of the same windows.
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path}: no glitch-share file")
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != list(GLITCH_HEADER):
        raise Failure(f"{path}: the header is not {chr(9).join(GLITCH_HEADER)}")
    shares = {}
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(GLITCH_HEADER):
            raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(GLITCH_HEADER)}")
        window, group = fields[0], fields[1]
        if window not in GLITCH_WINDOWS or group not in GLITCH_GROUPS + ("total",):
            raise Failure(f"{path}:{number}: unknown window {window} or group {group}")
        try:
            zero, timed, share = (float(value) for value in fields[2:])
        except ValueError:
            raise Failure(f"{path}:{number}: a figure that is not a number")
        if not (zero >= 0 and timed >= 0):
            raise Failure(f"{path}:{number}: energies {zero} and {timed} pJ")
        if zero > 0 and not abs(share - 100 * (timed / zero - 1)) <= GLITCH_ROUNDING:
            raise Failure(f"{path}:{number}: share {share}% does not follow from {zero} and {timed} pJ")
        if (window, group) in shares:
            raise Failure(f"{path}:{number}: window {window} group {group} given twice")
        shares[(window, group)] = (zero, timed)
    if ("mean_busy", "total") not in shares:
        raise Failure(f"{path}: no total for the window mean_busy")
    missing = [group for group in CELL_GLITCH_GROUPS if ("mean_busy", group) not in shares]
    if missing:
        raise Failure(f"{path}: no mean_busy row for the group {missing[0]}")

    def factor(groups):
        zero = sum(shares[("mean_busy", group)][0] for group in groups)
        timed = sum(shares[("mean_busy", group)][1] for group in groups)
        if zero <= 0:
            raise Failure(f"{path}: no zero-delay energy in mean_busy for {', '.join(groups)}")
        return timed / zero

    return factor(CELL_GLITCH_GROUPS), factor(IDLE_GLITCH_GROUPS)


def report(args):
    directions = read_directions(args.liberty)
    netlist = read_netlist(args.netlist, directions)
    thru = thru_cells(netlist, directions)
    masters = {name: instance["master"] for name, instance in netlist["instances"].items()}
    kinds = {}
    for name in thru:
        kind = re.sub(r"_\d+$", "", masters[name])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"through bus: {len(thru)} cells left out ("
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])) + ")")
    if args.thru_list:
        Path(args.thru_list).write_text("".join(f"{name}\n" for name in sorted(thru)))
    glitch = read_glitch(args.glitch) if args.glitch else None

    # The timer weighs a memory's clock-pin energy by its enables as if they were independent. The counted
    # figure takes the memory's other pins and leakage from a timer run without that energy, and adds the
    # energy of every clock edge by the enables that it sampled in the run.
    figures, counts = {}, {}
    for run in RUNS:
        share = annotation(getattr(args, f"{run}_log"))
        if share < ANNOTATED_MIN:
            raise Failure(f"{run}: {100 * share:.1f}% of pins annotated, under {100 * ANNOTATED_MIN:.0f}%")
        rows = read_power(getattr(args, run))
        unclocked = read_power(getattr(args, f"{run}_unclocked"))
        for table in (rows, unclocked):
            unknown = set(table) - set(masters)
            if unknown:
                raise Failure(f"{run}: {len(unknown)} instances not in the netlist, such as {sorted(unknown)[0]}")
        cells, timer_macros, left_out = split_power(rows, thru, masters)
        other_cells, memory_rest, _ = split_power(unclocked, thru, masters)
        if abs(other_cells - cells) > 1e-3 * cells + 1e-6:
            raise Failure(f"{run}: standard cells {other_cells:.3f} mW without the memory clock energy, "
                          f"{cells:.3f} mW with it")
        memory = json.loads(Path(getattr(args, f"{run}_memory")).read_text())
        if abs(memory["period_ns"] - args.period) > 0.0005:
            raise Failure(f"{run}: memory counts at {memory['period_ns']} ns, not {args.period:.3f} ns")
        if sorted(memory["memories"]) != sorted(name for name, master in masters.items() if master.startswith("RM_")):
            raise Failure(f"{run}: memory counts for {sorted(memory['memories'])}, not the netlist's memories")
        macros = memory_rest + memory["counted_mw"]
        figures[run] = {"cells": cells, "macros": macros, "total": cells + macros, "timer_macros": timer_macros,
                        "timer_total": cells + timer_macros, "memory_edges": memory["counted_mw"],
                        "thru": left_out, "annotated": share}
        counts[run] = dict(memory, memories=memory["memories"])

    print(f"clock {args.period:.3f} ns ({1000 / args.period:.1f} MHz), the simulation runs' period")
    print("memories: counted at every clock edge by the enables it sampled; timer: the timer's own estimate")
    header = f"{'total mW':>9} {'cells mW':>9} {'memories mW':>12} {'timer mem mW':>13} {'thru mW':>8}"
    print(f"{'run':<8} {header} {'annotated':>10}")
    for run in RUNS:
        figure = figures[run]
        print(f"{run:<8} {figure['total']:>9.3f} {figure['cells']:>9.3f} {figure['macros']:>12.3f} "
              f"{figure['timer_macros']:>13.3f} {figure['thru']:>8.3f} {100 * figure['annotated']:>9.1f}%")

    # A faster clock fits more cycles into a slot than the bench's slot spacing. The loaded runs then take
    # the idle run's power for the cycles that a slot at the air rate has beyond the bench's.
    air_cycles = SLOT_US * 1000 / args.period
    bench_cycles = SLOT_CHIPS * BENCH_CHIP_CYCLES
    stretch = max(0.0, air_cycles / bench_cycles - 1)
    print(f"slot at the air rate: {air_cycles:.0f} cycles at {args.period:.3f} ns; the bench plays one every "
          f"{bench_cycles:.0f}, so full and partial load take idle power for {100 * stretch / (1 + stretch):.1f}% "
          f"of the slot")
    at_air = {run: dict(figures[run]) for run in RUNS}
    for run in ("full", "partial"):
        for key in AIR_KEYS:
            at_air[run][key] = (figures[run][key] + stretch * figures["idle"][key]) / (1 + stretch)
    if stretch > 0:
        print(f"{'at air':<8} {header}")
        for run in ("full", "partial"):
            figure = at_air[run]
            print(f"{run:<8} {figure['total']:>9.3f} {figure['cells']:>9.3f} {figure['macros']:>12.3f} "
                  f"{figure['timer_macros']:>13.3f} {figure['thru']:>8.3f}")
    bench_figures = figures
    figures = at_air

    full = figures["full"]
    if full["cells"] <= 0 or full["total"] <= 0:
        raise Failure("full load shows no power")
    ratios = [("idle cells / full cells", figures["idle"]["cells"] / full["cells"], IDLE_LIMIT),
              ("partial total / full total", figures["partial"]["total"] / full["total"], PARTIAL_LIMIT),
              ("partial cells / full cells", figures["partial"]["cells"] / full["cells"], PARTIAL_LIMIT)]
    misses = []
    for text, ratio, limit in ratios:
        verdict = "PASS" if ratio <= limit else "MISSED"
        print(f"{text}: {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
        if ratio > limit:
            misses.append(text)
    print(f"partial total / full total with the timer's memories: "
          f"{100 * figures['partial']['timer_total'] / full['timer_total']:.1f}%")

    raised = None
    if glitch:
        busy, quiet = glitch
        print(f"glitch ({args.glitch}): mean busy window {100 * (busy - 1):+.1f}% on the standard cells of full and "
              f"partial load, {100 * (quiet - 1):+.1f}% on idle and the idle part of a slot (the clock tree, clock "
              f"gate and flop groups of that window, which hold the idle run's power)")
        raised = {}
        for run in RUNS:
            bench = bench_figures[run]["cells"] * (quiet if run == "idle" else busy)
            if run != "idle":
                bench = (bench + stretch * bench_figures["idle"]["cells"] * quiet) / (1 + stretch)
            raised[run] = bench
            print(f"glitch {run}: standard cells {figures[run]['cells']:.3f} mW at zero delay, {bench:.3f} mW with "
                  f"glitches; total {figures[run]['macros'] + bench:.3f} mW")
        glitch_totals = {run: figures[run]["macros"] + raised[run] for run in RUNS}
        for text, ratio, limit in [
                ("glitch: idle cells / full cells", raised["idle"] / raised["full"], IDLE_LIMIT),
                ("glitch: partial total / full total", glitch_totals["partial"] / glitch_totals["full"], PARTIAL_LIMIT),
                ("glitch: partial cells / full cells", raised["partial"] / raised["full"], PARTIAL_LIMIT)]:
            verdict = "PASS" if ratio <= limit else "MISSED"
            print(f"{text}: {100 * ratio:.1f}% (limit {100 * limit:.0f}%) {verdict}")
            if ratio > limit:
                misses.append(text)

    if args.json:
        Path(args.json).write_text(json.dumps({"period_ns": args.period, "air_stretch": stretch, "figures": figures,
                                               "bench_figures": bench_figures, "memory_counts": counts,
                                               "ratios": {t: r for t, r, _ in ratios},
                                               "glitch_cells": raised}, indent=1))
    if misses:
        print("error: the specification's power ratio missed: " + ", ".join(misses))
        print("POWER RATIOS FAIL")
        return 1
    print("POWER RATIOS PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    activity = commands.add_parser("activity")
    activity.add_argument("--netlist", required=True)
    activity.add_argument("--liberty", action="append", required=True)
    activity.add_argument("--rtl-log", required=True)
    activity.add_argument("--start", required=True)
    activity.add_argument("--start-log", required=True)
    activity.add_argument("--end", required=True)
    activity.add_argument("--end-log", required=True)
    activity.add_argument("--period", type=float, required=True, help="the clock period of the runs, ns")
    activity.add_argument("--force-gates-open", action="store_true")
    activity.add_argument("--out", required=True)

    ratios = commands.add_parser("report")
    ratios.add_argument("--netlist", required=True)
    ratios.add_argument("--liberty", action="append", required=True)
    for run in RUNS:
        ratios.add_argument(f"--{run}", required=True, help="the timer's instance power")
        ratios.add_argument(f"--{run}-log", required=True)
        ratios.add_argument(f"--{run}-unclocked", required=True,
                            help="the timer's instance power without the memories' clock-pin energy")
        ratios.add_argument(f"--{run}-memory", required=True, help="memory_access.py counts of the run")
    ratios.add_argument("--glitch", help="glitch shares of the busy windows, tab-separated")
    ratios.add_argument("--period", type=float, required=True, help="the clock period of the runs, ns")
    ratios.add_argument("--thru-list")
    ratios.add_argument("--json")
    args = parser.parse_args()

    try:
        return write_activity(args) if args.command == "activity" else report(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("POWER RATIOS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
