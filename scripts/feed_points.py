#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ["VDD", "VSS"]


def read_straps(def_text, net, layer):
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M).group(1)
    block = re.search(rf"^\s*- {net}\b(.*?);\s*$", section, re.S | re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    straps = {}
    for width, x0, y0, x1, y1 in re.findall(
            rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
        if x1 not in ("*", x0) or y1 == "*":
            continue
        low, high = sorted([int(y0), int(y1)])
        straps.setdefault(int(x0) / units, []).append((low / units, high / units, int(width) / units))
    if not straps:
        raise SystemExit(f"no {layer} straps of {net} in the DEF")
    return straps


def on_strap(segments, y):
    return any(low + width / 2 <= y <= high - width / 2 for low, high, width in segments)


def pitch_rows(first, pitch, high):
    rows = []
    y = first
    while y <= high:
        rows.append(y)
        y += pitch
    return rows


def feed_points(def_text, pitch=150.0, first=100.0, edges=False, inset=5.0, ring_step=10.0, layer="TopMetal1"):
    points = {}
    rows_by_net = {}
    for index, net in enumerate(NETS):
        straps = read_straps(def_text, net, layer)
        bottom = max(low for segments in straps.values() for low, high, width in segments)
        top = min(high for segments in straps.values() for low, high, width in segments)

        # Ring along the north and south edges, VDD outermost
        if edges:
            step = inset + index * ring_step
            rows = [round(bottom + step, 2), round(top - step, 2)]
        else:
            rows = pitch_rows(first + index * pitch / 2, pitch, top)

        points[net] = [(x, y) for y in rows for x in sorted(straps) if on_strap(straps[x], y)]
        rows_by_net[net] = rows
        if not points[net]:
            raise SystemExit(f"no feed point of {net} lies on a {layer} strap")

    rows_text = "; ".join(f"{net} at y = " + ", ".join(f"{y:g}" for y in rows_by_net[net]) + " um" for net in NETS)
    if edges:
        where = ("top-level TopMetal2 ring straps run east to west along the north and south edges only, "
                 f"across the ends of the {layer} straps ({rows_text})")
    else:
        where = f"top-level TopMetal2 straps run east to west every {pitch:g} um for each net ({rows_text})"
    return points, where


def format_sources(points, layer="TopMetal1"):
    text = ""
    for net in NETS:
        rows = {}
        for x, y in points[net]:
            rows.setdefault(y, []).append(f'["{layer}", {x:.2f}, {y:.1f}]' if y == round(y, 1)
                                          else f'["{layer}", {x:.2f}, {y:.2f}]')
        lines = [", ".join(row) for row in rows.values()]
        text += f"sources.{net} = [\n    " + ",\n    ".join(lines) + ",\n]\n"
    return text


def add_arguments(parser):
    parser.add_argument("--pitch", type=float, default=150.0, help="top-level strap pitch of each net, um")
    parser.add_argument("--first", type=float, default=100.0,
                        help="y of the first VDD strap, um; the VSS straps lie half a pitch above")
    parser.add_argument("--edges", action="store_true",
                        help="feed only along the north and south edges, at the ends of the block's straps")
    parser.add_argument("--inset", type=float, default=5.0,
                        help="with --edges, distance of the VDD feed row from the strap ends, um")
    parser.add_argument("--ring-step", type=float, default=10.0,
                        help="with --edges, distance of the VSS feed row inside the VDD row, um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    add_arguments(parser)
    args = parser.parse_args()
    text = open(args.def_file).read()
    points, where = feed_points(text, args.pitch, args.first, args.edges, args.inset, args.ring_step)
    print(f"# {where}")
    print(format_sources(points), end="")
    for net in NETS:
        print(f"{net}: {len(points[net])} feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
