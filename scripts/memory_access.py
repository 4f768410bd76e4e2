#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import Failure, check_period, read_directions, read_netlist, window_of  # noqa: E402
from window_charge import clock_pin_energies, without_clock_energy  # noqa: E402

CLOCK_PIN = "A_CLK"
ENABLES = ("A_MEN", "A_WEN", "A_REN")      # bits 2, 1, 0 of a state, as the monitor prints them
READ_STATE = 0b101
WRITE_STATE = 0b110

# SLOT SCHEDULE
CHIPS = 864
WORD_CHIPS = 2                    # chips or replica samples in a 512x64 word
TAPS = 16
DATA_CHIPS = 704                  # two data fields of 352 chips around the midamble
SYMBOL_CHIPS = 16
TYPE_CONFIG, TYPE_DECISIONS, TYPE_TAPS = 1, 2, 3
SLOT_BUFFERS = ("u_slot0.u_mem", "u_slot1.u_mem")
REPLICAS = tuple(f"u_rep{cell}.u_mem" for cell in range(4))
TAP_MEMORY = "u_taps.u_mem"
DECISION_MEMORY = "u_decs.u_mem"
MEMORIES = SLOT_BUFFERS + REPLICAS + (TAP_MEMORY, DECISION_MEMORY)


# BENCH STIMULUS
def read_hex(path):
    lines = Path(path).read_text().split()
    if not lines or int(lines[0], 16) != len(lines) - 1:
        raise Failure(f"{path}: the count line does not match the file")
    return [int(line, 16) for line in lines[1:]]


def read_case(folder):
    # Slots and slot groups in the order that the bench plays them. A group configures and starts the
    # slot whose samples came just before it.
    steps = read_hex(Path(folder) / "steps.hex")
    words = read_hex(Path(folder) / "dec.hex")
    position, runs, groups = 0, 0, []
    mask, stages, loaded = 0, 1, set()
    for step in steps:
        count = step & 0xFFFFFF
        if not step >> 31:
            runs += 1
            continue
        packets, packet = [], []
        for word in words[position:position + count]:
            packet.append(word & 0xFFFFFFFF)
            if word >> 32:
                packets.append(packet)
                packet = []
        if packet:
            raise Failure(f"{folder}: a decision-stream group ends inside a packet")
        position += count
        decisions = False
        for packet in packets:
            kind = packet[0] >> 28
            if kind == TYPE_CONFIG:
                for word in packet[1:]:
                    if word >> 24 == 0:
                        mask, stages = word & 0xF, (word >> 4) & 0x3 or 1
            elif kind == TYPE_TAPS and len(packet) == 1 + TAPS:
                loaded.add(packet[0] & 0x3)
            elif kind == TYPE_DECISIONS:
                cells = bin(mask).count("1")
                if len(packet) != 1 + cells * DATA_CHIPS // SYMBOL_CHIPS:
                    raise Failure(f"{folder}: a decision packet of {len(packet)} words for {cells} cells")
                decisions = True
        # The first sample run is the one that the block drops after reset.
        if decisions and runs >= 2:
            groups.append({"slot": runs - 2, "mask": mask, "stages": stages, "loaded": sorted(loaded)})
            loaded = set()
    return runs - 1, groups


def schedule(slots, groups, lanes, window):
    # A slot of C cells and S stages runs C x S convolutions and C x S correlations, each correlation in
    # P = ceil(16 / L) passes that read a word every other cycle, W = 432 words a pass. Per slot, then:
    #   slot buffer being processed   reads S C P W, and the writer fills the other with W words
    #   replica of each active cell   reads S C P W, writes S W (one word every 2P cycles of a convolution)
    #   tap memory                    reads 16 per convolution with a seed and 16 per active cell for the
    #                                 packet, writes 16 per correlation and 16 per loaded cell
    #   decision memory               writes 44 C, reads one word per data chip that the chip generator
    #                                 makes, so 704 C S (1 + P)
    # The workload and partial windows run from the last sample of the first slot to that of the last, so
    # they hold the samples of every later slot and the groups and processing of every slot but the last.
    # The idle window follows the case.
    passes = -(-TAPS // lanes)
    words = CHIPS // WORD_CHIPS
    expected = {name: {"reads": 0, "writes": 0} for name in MEMORIES}
    buffers = {"reads": 0, "writes": 0}
    if window == "slots":
        if slots < 2:
            raise Failure(f"a window between the first and the last slot needs two slots, the case has {slots}")
        buffers["writes"] = (slots - 1) * words
        chosen = [group for group in groups if group["slot"] < slots - 1]
    else:
        chosen = []
    final = set()
    for group in chosen:
        cells = [cell for cell in range(4) if group["mask"] >> cell & 1]
        count, stages = len(cells), group["stages"]
        correlation_reads = stages * count * passes * words
        buffers["reads"] += correlation_reads
        for cell in cells:
            expected[REPLICAS[cell]]["reads"] += correlation_reads
            expected[REPLICAS[cell]]["writes"] += stages * words
        # A cell with neither loaded nor final taps seeds from zero and reads no taps.
        blank = sum(1 for cell in cells if cell not in group["loaded"] and cell not in final)
        expected[TAP_MEMORY]["writes"] += TAPS * count * stages + TAPS * len(group["loaded"])
        expected[TAP_MEMORY]["reads"] += TAPS * (count * stages - blank) + TAPS * count
        expected[DECISION_MEMORY]["writes"] += count * DATA_CHIPS // SYMBOL_CHIPS
        expected[DECISION_MEMORY]["reads"] += DATA_CHIPS * count * stages * (1 + passes)
        final.update(cells)
    return expected, buffers, len(chosen)


# MONITOR COUNTS
def read_counts(log):
    text = Path(log).read_text()
    found = re.search(r"^MEMORY WINDOW (\d+) (\d+) ps$", text, re.M)
    if not found:
        raise Failure(f"{log}: no memory count window")
    counts = {}
    for name, unknown, rises, falls in re.findall(
            r"^MEMORY (\S+) unknown (\d+) rise ((?:\d+ ){8})fall ((?:\d+ ?){8})$", text, re.M):
        counts[name] = {"unknown": int(unknown), "rise": [int(value) for value in rises.split()],
                        "fall": [int(value) for value in falls.split()]}
    return (int(found.group(1)), int(found.group(2))), counts


def state_energies(arcs, path):
    # Energy of a rising and a falling clock edge for each of the eight enable states.
    rise, fall = np.zeros(8), np.zeros(8)
    for state in range(8):
        values = {pin: np.array([bool(state >> (2 - bit) & 1)]) for bit, pin in enumerate(ENABLES)}
        for function, names, rise_energy, fall_energy in arcs:
            unknown = set(names) - set(ENABLES)
            if unknown:
                raise Failure(f"{path}: a clock energy depends on {sorted(unknown)[0]}, which the count does not take")
            if not names or function(values)[0]:
                rise[state] += rise_energy
                fall[state] += fall_energy
    return rise, fall


def count(args):
    directions = read_directions(args.liberty)
    netlist = read_netlist(args.netlist, directions)
    macros = {name: instance["master"] for name, instance in netlist["instances"].items()
              if instance["master"].startswith("RM_")}
    if sorted(macros) != sorted(MEMORIES):
        raise Failure(f"the netlist holds the memories {sorted(macros)}, the count knows {sorted(MEMORIES)}")

    window = window_of(args.rtl_log)
    window_ps = (window[0] * 1000, window[1] * 1000)
    check_period(args.rtl_log, args.period)
    readings = []
    for log in args.log:
        check_period(log, args.period)
        span, counts = read_counts(log)
        if span != window_ps:
            raise Failure(f"{log}: counts over {span[0]} to {span[1]} ps, the window is {window_ps[0]} to "
                          f"{window_ps[1]} ps")
        for name in MEMORIES:
            if name not in counts:
                raise Failure(f"{log}: no counts for memory {name}")
        readings.append(counts)
    for log, counts in zip(args.log[1:], readings[1:]):
        if counts != readings[0]:
            raise Failure(f"{log}: memory counts differ from those of {args.log[0]}")
    counts = readings[0]

    # Every memory clock sits on the free-running tree, so it has an edge in every cycle of the window.
    duration_ps = window_ps[1] - window_ps[0]
    cycles = duration_ps / (args.period * 1000)
    slots, groups = read_case(args.case)
    expected, buffers, processed = schedule(slots, groups, args.lanes, args.window)
    print(f"window {window[0]} to {window[1]} ns, {cycles:.0f} cycles; case {Path(args.case).name}: {slots} slots, "
          f"{processed} processed in the window, {args.lanes} lanes")

    errors, rows, total = [], {}, 0.0
    for name in MEMORIES:
        measured = counts[name]
        if measured["unknown"]:
            errors.append(f"{name}: enables unknown at {measured['unknown']} clock edges in the window")
        for edge in ("rise", "fall"):
            if abs(sum(measured[edge]) - cycles) > 1:
                errors.append(f"{name}: {sum(measured[edge])} clock {edge}s in a window of {cycles:.0f} cycles")
        arcs = clock_pin_energies(args.liberty, macros[name], CLOCK_PIN)
        rise, fall = state_energies(arcs, macros[name])
        energy = float(np.dot(measured["rise"], rise) + np.dot(measured["fall"], fall))
        reads, writes = measured["rise"][READ_STATE], measured["rise"][WRITE_STATE]
        disabled = sum(measured["rise"][:4])
        other = sum(measured["rise"]) - reads - writes - disabled
        rows[name] = {"master": macros[name], "reads": reads, "writes": writes, "disabled": disabled,
                      "other": other, "energy_pj": energy * 1e12, "power_mw": energy / (duration_ps * 1e-12) * 1e3,
                      "read_pj": rise[READ_STATE] * 1e12, "write_pj": rise[WRITE_STATE] * 1e12,
                      "expected": buffers if name in SLOT_BUFFERS else expected[name]}
        total += rows[name]["power_mw"]
        if other:
            errors.append(f"{name}: {other} enabled clock edges with neither a read nor a write alone")

    print(f"{'memory':<15} {'reads':>7} {'writes':>7} {'disabled':>9} {'read pJ':>8} {'write pJ':>9} {'mW':>7}"
          f"   schedule reads, writes")
    for name, row in rows.items():
        want = "with the other slot buffer" if name in SLOT_BUFFERS else \
            f"{row['expected']['reads']}, {row['expected']['writes']}"
        print(f"{name:<15} {row['reads']:>7} {row['writes']:>7} {row['disabled']:>9} {row['read_pj']:>8.2f} "
              f"{row['write_pj']:>9.2f} {row['power_mw']:>7.3f}   {want}")
    print(f"{'slot buffers':<15} {sum(rows[name]['reads'] for name in SLOT_BUFFERS):>7} "
          f"{sum(rows[name]['writes'] for name in SLOT_BUFFERS):>7} {'':>9} {'':>8} {'':>9} "
          f"{sum(rows[name]['power_mw'] for name in SLOT_BUFFERS):>7.3f}   {buffers['reads']}, {buffers['writes']}")
    print(f"memories counted at their clock edges: {total:.3f} mW")

    # Against the schedule: each replica, tap and decision memory alone, the slot buffers together, since
    # the last word of the first slot lands in the window and that of the last slot does not.
    for name in MEMORIES:
        if name in SLOT_BUFFERS:
            continue
        row, want = rows[name], expected[name]
        if (want["reads"] or want["writes"]) and not (row["reads"] or row["writes"]):
            errors.append(f"{name}: no access in the window, where the schedule reads it {want['reads']} times "
                          f"and writes it {want['writes']} times")
            continue
        for kind in ("reads", "writes"):
            if row[kind] != want[kind]:
                errors.append(f"{name}: {row[kind]} {kind} in the window, the schedule gives {want[kind]}")
    for kind in ("reads", "writes"):
        measured = sum(rows[name][kind] for name in SLOT_BUFFERS)
        if measured != buffers[kind]:
            errors.append(f"slot buffers: {measured} {kind} in the window, the schedule gives {buffers[kind]}")
    if buffers["reads"] and not any(rows[name]["reads"] for name in SLOT_BUFFERS):
        errors.append(f"slot buffers: no read in the window, where the schedule reads them {buffers['reads']} times")

    if errors:
        for error in errors:
            print(f"error: {error}")
        print("POWER RATIOS FAIL")
        return 1
    Path(args.out).write_text(json.dumps({"window_ps": list(window_ps), "period_ns": args.period,
                                          "memories": rows, "counted_mw": total}, indent=1))
    print("memory counts: every memory as the schedule gives")
    return 0


def liberty(args):
    # Liberty copies without the memories' clock-pin energy, for the timer's share of the rest of each memory.
    directions = read_directions(args.liberty)
    netlist = read_netlist(args.netlist, directions)
    pins = {(instance["master"], CLOCK_PIN) for instance in netlist["instances"].values()
            if instance["master"].startswith("RM_")}
    if not pins:
        raise Failure(f"{args.netlist}: no memories")
    Path(args.folder).mkdir(parents=True, exist_ok=True)
    paths = without_clock_energy(args.liberty, pins, args.folder)
    copies = [path for path in paths if Path(path).parent == Path(args.folder)]
    if len(copies) != len({master for master, _ in pins}):
        raise Failure(f"{len(copies)} Liberty copies for {len(pins)} memory cells")
    Path(args.folder, "libraries.txt").write_text(" ".join(paths) + "\n")
    print(f"{len(copies)} memory views without clock-pin energy in {args.folder}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    counts = commands.add_parser("count")
    counts.add_argument("--netlist", required=True)
    counts.add_argument("--liberty", action="append", required=True)
    counts.add_argument("--period", type=float, required=True, help="the clock period of the runs, ns")
    counts.add_argument("--rtl-log", required=True)
    counts.add_argument("--log", action="append", required=True, help="a gate-level run with the memory counts")
    counts.add_argument("--case", required=True, help="the bench's case folder of the run")
    counts.add_argument("--lanes", type=int, required=True)
    counts.add_argument("--window", choices=("slots", "after"), required=True,
                        help="slots: between the first and the last slot's last sample; after: after the case")
    counts.add_argument("--out", required=True)

    views = commands.add_parser("liberty")
    views.add_argument("--netlist", required=True)
    views.add_argument("--liberty", action="append", required=True)
    views.add_argument("--folder", required=True)
    args = parser.parse_args()

    try:
        return count(args) if args.command == "count" else liberty(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("POWER RATIOS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
