#!/usr/bin/env python3
"""Charge map for the decap placement: the charge that each tile's cells draw per cycle, from
instance power of a measured window and the cells' places in a DEF."""
import argparse
import bisect
import json
import re
import sys
from pathlib import Path

PITCH_UM = 150.0
VDD = 1.2


def fail(message):
    print(f"error: {message}")
    print("DECAP MAP FAIL")
    sys.exit(1)


def read_def(path):
    units = None
    rows = []
    places = {}
    in_components = False
    current = None
    for line in Path(path).read_text().splitlines():
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("ROW "):
            parts = line.split()
            x, y = int(parts[3]), int(parts[4])
            count = int(parts[parts.index("DO") + 1])
            step = int(parts[parts.index("STEP") + 1])
            rows.append((x, y, x + count * step))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            in_components = False
        if in_components:
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                current = (found.group(1).replace("\\", ""), found.group(2))
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed and current is not None:
                places[current[0]] = (int(placed.group(1)), int(placed.group(2)), current[1], placed.group(3))
    if units is None or not rows or not places:
        fail(f"{path}: no units, rows or placed components")
    return units, rows, places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for found in re.finditer(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return sizes


def read_power(path):
    text = Path(path).read_text()
    # The timer writes escaped names with a single backslash, which JSON does not allow.
    text = re.sub(r"\\(?![\\\"/bfnrtu])", r"\\\\", text)
    try:
        entries = json.loads(text)
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    power = {}
    for entry in entries:
        power[entry["name"].replace("\\", "")] = float(entry["total"])
    if not power:
        fail(f"{path}: no instances")
    return power


def bounds(low, high, pitch):
    count = int((high - low) // pitch)
    edges = [low]
    for index in range(1, count):
        edges.append(low + ((high - low) - count * pitch) // 2 + index * pitch)
    edges.append(high)
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or final DEF of the measured layout")
    parser.add_argument("--power", required=True, help="instance power of the window (the timer's JSON)")
    parser.add_argument("--lef", action="append", default=[], help="memory LEF, for the macros' sizes")
    parser.add_argument("--period", type=float, required=True, help="clock period, ns")
    parser.add_argument("--source", required=True, help="what the map was made from, for its header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, rows, places = read_def(args.def_path)
    power = read_power(args.power)
    sizes = read_sizes(args.lef)
    x_low = min(row[0] for row in rows)
    x_high = max(row[2] for row in rows)
    y_low = min(row[1] for row in rows)
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    y_high = max(row[1] for row in rows) + row_height
    pitch = int(PITCH_UM * units)
    x_edges = bounds(x_low, x_high, pitch)
    y_edges = bounds(y_low, y_high, pitch)

    tiles = [[0.0 for _ in range(len(x_edges) - 1)] for _ in range(len(y_edges) - 1)]
    missing = [name for name in power if name not in places]
    if missing:
        fail(f"{len(missing)} instances with power have no place in the DEF, such as {missing[:3]}")
    total = 0.0
    for name, watts in power.items():
        x, y, master, orient = places[name]
        if master.startswith("RM_"):
            # A memory draws at its periphery along the pin edge, the bottom edge of its own frame,
            # so its charge goes to the logic just beyond that edge and its halo.
            if master not in sizes or orient not in ("N", "FS"):
                fail(f"memory {name}: no size for {master} or orientation {orient}")
            width, height = (round(value * units) for value in sizes[master])
            reach = round(45 * units)
            x = x + width // 2
            y = y - reach if orient == "N" else y + height + reach
        column = min(max(bisect.bisect_right(x_edges, x) - 1, 0), len(x_edges) - 2)
        line = min(max(bisect.bisect_right(y_edges, y) - 1, 0), len(y_edges) - 2)
        charge = watts * args.period * 1e-9 / VDD * 1e12
        tiles[line][column] += charge
        total += charge

    with open(args.out, "w") as out:
        out.write(f"# Charge map for the decap placement, written by scripts/decap_map.py; do not edit.\n")
        out.write(f"# From {args.source}.\n")
        out.write(f"# Tiles of {PITCH_UM:.0f} um on the core, outer ones stretched; x0 y0 x1 y1 in um, charge in pC per cycle.\n")
        out.write(f"# Whole block {total:.2f} pC per cycle.\n")
        for line in range(len(y_edges) - 1):
            for column in range(len(x_edges) - 1):
                out.write(f"{x_edges[column] / units:.3f} {y_edges[line] / units:.3f} {x_edges[column + 1] / units:.3f} "
                          f"{y_edges[line + 1] / units:.3f} {tiles[line][column]:.4f}\n")
    print(f"decap map: {len(tiles) * len(tiles[0])} tiles, {total:.2f} pC per cycle, largest tile "
          f"{max(max(row) for row in tiles):.2f} pC")
    print("DECAP MAP PASS")


if __name__ == "__main__":
    main()
