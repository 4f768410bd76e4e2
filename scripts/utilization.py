#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.01
FILL = ("sg13g2_fill_", "sg13g2_decap_")


def read_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
            if size:
                sizes[macro] = float(size.group(1)) * float(size.group(2))
                classes[macro] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError(f"{path}: no units, die area or components")
    rows = []
    for site, x, y, count_x, count_y, step_x in re.findall(
            r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M):
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x)))
    if not rows:
        raise ValueError(f"{path}: no rows")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    return {"units": int(units.group(1)), "die": [int(v) for v in die.groups()], "rows": rows, "masters": masters}


def core_of(layout, row_height):
    # Rows stop at the macros' halos, so the core is the bounding box of every row.
    x0 = min(row[1] for row in layout["rows"])
    y0 = min(row[2] for row in layout["rows"])
    x1 = max(row[1] + row[3] * row[5] for row in layout["rows"])
    y1 = max(row[2] for row in layout["rows"]) + row_height
    return [x0, y0, x1, y1]


def measure(layout, sizes, classes, site_heights):
    units = layout["units"]
    height = site_heights[layout["rows"][0][0]]
    core = core_of(layout, round(height * units))
    cells = macros = 0.0
    counted = 0
    for master in layout["masters"]:
        if master.startswith(FILL):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        if classes[master] == "BLOCK":
            macros += sizes[master]
        else:
            cells += sizes[master]
            counted += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units ** 2
    return {"core": core, "cells": counted, "cell_area": cells, "macro_area": macros, "core_area": core_area,
            "utilization": (cells + macros) / core_area}


def read_sites(paths):
    heights = {}
    for path in paths:
        text = Path(path).read_text()
        for site, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                heights[site] = float(size.group(2))
    return heights


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    failures = []
    try:
        plan = json.loads(Path(args.plan).read_text())
        sizes, classes = read_sizes(args.lef)
        heights = read_sites(args.lef)
        final = read_def(args.final_def)
        floorplan = read_def(args.floorplan_def)
        measured = {"floorplan": measure(floorplan, sizes, classes, heights),
                    "final": measure(final, sizes, classes, heights)}
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"error: {error}")
        print("UTILIZATION FAIL")
        return 1

    target = plan["utilization_target"]
    aspect_target = plan["aspect_target"]
    print(f"{'stage':<10} {'die um':>19} {'core um':>19} {'cells':>7} {'cell mm2':>9} {'macro mm2':>9} "
          f"{'core mm2':>9} {'util':>7}")
    for stage, layout in (("floorplan", floorplan), ("final", final)):
        units = layout["units"]
        figures = measured[stage]
        die = [v / units for v in layout["die"]]
        core = [v / units for v in figures["core"]]
        print(f"{stage:<10} {die[2] - die[0]:>9.2f} x {die[3] - die[1]:<7.2f} {core[2] - core[0]:>9.2f} x "
              f"{core[3] - core[1]:<7.2f} {figures['cells']:>7} {figures['cell_area'] / 1e6:>9.4f} "
              f"{figures['macro_area'] / 1e6:>9.4f} {figures['core_area'] / 1e6:>9.4f} "
              f"{100 * figures['utilization']:>6.2f}%")

        plan_die = [round(v * units) for v in plan["die"]]
        plan_core = [round(v * units) for v in plan["core"]]
        if layout["die"] != plan_die:
            failures.append(f"{stage}: die {die} differs from the floorplan generator's {plan['die']}")
        if figures["core"] != plan_core:
            failures.append(f"{stage}: core {core} differs from the floorplan generator's {plan['core']}")

    for stage, layout in (("floorplan", floorplan), ("final", final)):
        core = measured[stage]["core"]
        die = layout["die"]
        core_aspect = (core[2] - core[0]) / (core[3] - core[1])
        die_aspect = (die[2] - die[0]) / (die[3] - die[1])
        print(f"aspect at the {stage}: core {core_aspect:.4f}, die {die_aspect:.4f}, target {aspect_target}")
        if abs(core_aspect - aspect_target) > ASPECT_TOLERANCE:
            failures.append(f"{stage}: core aspect {core_aspect:.4f}, not {aspect_target} +- {ASPECT_TOLERANCE}")

    at_floorplan = measured["floorplan"]["utilization"]
    at_final = measured["final"]["utilization"]
    print(f"utilization: {100 * at_floorplan:.2f}% at the floorplan (generator {100 * plan['utilization']:.2f}%, "
          f"target {100 * target:.0f}%), {100 * at_final:.2f}% final "
          f"({100 * (at_final - at_floorplan):+.2f} points from the floorplan)")
    if abs(at_floorplan - target) > UTILIZATION_TOLERANCE:
        failures.append(f"utilization at the floorplan {100 * at_floorplan:.2f}%, outside "
                        f"{100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} point")

    for failure in failures:
        print(f"error: {failure}")
    print("UTILIZATION FAIL" if failures else "UTILIZATION PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
