#!/usr/bin/env python3
import argparse
import filecmp
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_ratios import IDLE_LIMIT, PARTIAL_LIMIT  # noqa: E402

RUNS = (
    ("full", "Full load", "four cells, three stages per slot (bench run ``workload``)"),
    ("partial", "Partial load", "two cells, two stages per slot (bench run ``partial``)"),
    ("idle", "Idle", "configured, no slot (bench run ``idle``)"),
)
LIMITS = {"idle": IDLE_LIMIT, "partial": PARTIAL_LIMIT}


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off power report from the figures of make power.")
    parser.add_argument("--power", required=True, help="power.json of make power")
    parser.add_argument("--power-netlist", required=True, help="the netlist that make power simulated")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not filecmp.cmp(args.power_netlist, args.netlist, shallow=False):
        raise SystemExit(f"{args.power} comes from {args.power_netlist}, which is not the hand-off netlist: "
                         "run make power again")
    data = json.loads(Path(args.power).read_text())
    figures, ratios = data["figures"], data["ratios"]
    if "period_ns" not in data:
        raise SystemExit(f"{args.power} gives no clock period: run make power again")
    if "memory_counts" not in data or any("timer_macros" not in figures[key] for key, _, _ in RUNS):
        raise SystemExit(f"{args.power} holds no counted memory figures: run make power again")
    period = data["period_ns"]

    rows = []
    for key, label, contents in RUNS:
        figure = figures[key]
        rows.append([label, contents, f"{figure['cells']:.3f}", f"{figure['macros']:.3f}", f"{figure['total']:.3f}",
                     f"{figure['thru']:.3f}", f"{100 * figure['annotated']:.1f}%"])

    checks = []
    missed = 0
    for name, value in ratios.items():
        limit = LIMITS[name.split()[0]]
        met = value <= limit
        missed += not met
        checks.append([name, f"{100 * value:.1f}%", f"at most {100 * limit:.0f}%", "met" if met else "missed"])
    if len(checks) != 3:
        raise SystemExit(f"{args.power}: {len(checks)} ratios, expected three")

    counted = data["memory_counts"]["full"]
    accesses = []
    for name, row in counted["memories"].items():
        accesses.append([f"``{name.split('.')[0]}``", row["master"], str(row["reads"]), str(row["writes"]),
                         f"{row['read_pj']:.1f}", f"{row['write_pj']:.1f}", f"{row['power_mw']:.3f}"])
    start_ps, end_ps = counted["window_ps"]
    slots = (end_ps - start_ps) / (864 * 89.84 * period * 1000)

    title = "Kingpost-PIC power at both load points"
    lines = [title, "=" * len(title), "",
             f"The power of the routed block at the typical corner ({args.corner}), on the testbench's activity over",
             "whole slots at the air rate, with the final netlist and its extracted parasitics in functional mode.",
             f"The clock runs at {1000 / period:.0f} MHz ({period:.3f} ns) in the simulation runs and in the constraints.",
             "The through bus carries the detector's traffic, so it is given apart and left out of every other",
             "column and of the ratios, as the specification's targets ask."]
    stretch = data.get("air_stretch", 0.0)
    if stretch > 0:
        lines += [f"The testbench plays a slot every {864 * 89.84:.0f} cycles, the air rate at 115 MHz. At this clock a slot",
                  f"lasts {675000 / period:.0f} cycles, so full and partial load take the idle run's power for the other",
                  f"{100 * stretch / (1 + stretch):.1f}% of each slot."]
    lines += [""]
    lines += table(["Load point", "Contents", "Std cells mW", "Memories mW", "Total mW", "Through bus mW", "Annotated"],
                   rows)
    lines += ["", "The specification's targets compare the idle and partial-load runs with full load.", ""]
    lines += table(["Ratio", "Measured", "Target", "Result"], checks)
    lines += ["", "All three targets are met." if not missed else f"{missed} of the three targets are missed.", ""]

    heading = "Memories"
    lines += [heading, "-" * len(heading), "",
              "Every read and write of a memory is counted at its clock edge in the gate-level runs, from the enables",
              "that the edge samples, and weighed with the read and write energy of the memory's typical Liberty view.",
              "The timer gives the rest of each memory (its other pins and leakage). The timer alone weighs the clock",
              "energy by enables that it takes as independent, and so undercounts the reads and writes. It gives",
              f"{figures['full']['timer_macros']:.2f} mW for the memories at full load, where the count gives "
              f"{figures['full']['macros']:.2f} mW.", "",
              f"Every count matches the slot schedule exactly. Over the full-load run's window ({slots:.0f} slots at the",
              f"bench's spacing, {(end_ps - start_ps) / 1e6:.1f} us) the memories are accessed as follows, and the last",
              "column is the power of these accesses over the window.", ""]
    lines += table(["Memory", "Macro", "Reads", "Writes", "Read pJ", "Write pJ", "Access mW"], accesses)
    lines += [""]

    glitch = data.get("glitch_cells")
    if not glitch:
        raise SystemExit(f"{args.power} holds no glitch figures: run make power with POWER_GLITCH")
    heading = "Glitches"
    lines += [heading, "-" * len(heading), "",
              "The gate-level runs above have no delays. A timed run with the layout's typical delays, over a busy",
              "window of the full-load test, gives the share that glitches add to each group of standard cells, and",
              "the figures below take it on (the memories' accesses do not change).", ""]
    rows = []
    for key, label, _ in RUNS:
        rows.append([label, f"{figures[key]['cells']:.3f}", f"{glitch[key]:.3f}",
                     f"{figures[key]['macros'] + glitch[key]:.3f}"])
    lines += table(["Load point", "Std cells mW, no delays", "Std cells mW, with glitches", "Total mW, with glitches"],
                   rows)
    lines += [""]
    Path(args.out).write_text("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
