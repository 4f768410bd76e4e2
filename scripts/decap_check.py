#!/usr/bin/env python3
"""Decap of a layout against the flow's target and the charge map: total capacitance, and each tile's
decap beside the charge that its cells draw. Optionally draws both maps as a picture."""
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

TOLERANCE = 0.02  # rounding to whole cells in each run, and what the ECO stage's repair moves


class Failure(Exception):
    pass


def read_map(path):
    tiles = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 5:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        tiles.append([float(value) for value in parts])
    if not tiles:
        raise Failure(f"{path}: no tiles")
    return tiles


def read_def(path, sizes):
    units = None
    cells = []
    in_components = False
    current = None
    for line in Path(path).read_text().splitlines():
        if units is None:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            found = re.match(r"\s*- (\S+) (\S+)", line)
            if found:
                current = found.group(2)
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if placed and current in sizes:
                cells.append((current, int(placed.group(1)), int(placed.group(2))))
    if units is None or not in_components:
        raise Failure(f"{path}: no units or components")
    return units, cells


def png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                           + chunk(b"IEND", b""))


def colour(value):
    # white for nothing, through yellow and orange to dark red for the largest
    value = max(0.0, min(1.0, value))
    stops = [(1.0, 1.0, 1.0), (1.0, 0.9, 0.3), (0.95, 0.45, 0.1), (0.55, 0.0, 0.05)]
    position = value * (len(stops) - 1)
    index = min(int(position), len(stops) - 2)
    part = position - index
    return [round(255 * (a + (b - a) * part)) for a, b in zip(stops[index], stops[index + 1])]


def picture(path, tiles, charge, decap):
    scale = 0.25  # pixels per um
    x_high = max(tile[2] for tile in tiles)
    y_high = max(tile[3] for tile in tiles)
    panel = round(x_high * scale)
    gap = 20
    width = 2 * panel + gap
    height = round(y_high * scale)
    pixels = [[255] * (3 * width) for _ in range(height)]
    for offset, values in ((0, charge), (panel + gap, decap)):
        top = max(values) or 1.0
        for tile, value in zip(tiles, values):
            x0, y0, x1, y1 = (round(coordinate * scale) for coordinate in tile[:4])
            red, green, blue = colour(value / top)
            for y in range(max(0, height - y1), min(height, height - y0)):
                row = pixels[y]
                for x in range(offset + x0, offset + x1):
                    border = x in (offset + x0, offset + x1 - 1) or y in (height - y1, height - y0 - 1)
                    row[3 * x:3 * x + 3] = (160, 160, 160) if border else (red, green, blue)
    png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--map", required=True, help="the charge map that the flow placed the decap by")
    parser.add_argument("--cells", nargs="+", required=True, help="pairs of decap master and capacitance in pF")
    parser.add_argument("--target-pf", type=float, required=True)
    parser.add_argument("--picture", help="PNG of the charge map beside the decap placed")
    args = parser.parse_args()
    try:
        if len(args.cells) % 2:
            raise Failure("--cells takes pairs of master and pF")
        sizes = {args.cells[index]: float(args.cells[index + 1]) for index in range(0, len(args.cells), 2)}
        tiles = read_map(args.map)
        units, cells = read_def(args.def_path, sizes)
        decap = [0.0] * len(tiles)
        outside = 0
        for master, x, y in cells:
            for index, tile in enumerate(tiles):
                if tile[0] * units <= x < tile[2] * units and tile[1] * units <= y < tile[3] * units:
                    decap[index] += sizes[master]
                    break
            else:
                outside += 1
        if outside:
            raise Failure(f"{outside} decap cells lie outside every tile of the map")
        total = sum(decap)
        charge = [tile[4] for tile in tiles]
        charge_total = sum(charge)
        counts = {master: sum(1 for cell in cells if cell[0] == master) for master in sizes}
        print("decap cells: " + ", ".join(f"{count} {master}" for master, count in counts.items()))
        print(f"decap capacitance: {total:.1f} pF, target {args.target_pf:.1f} pF")
        busy = sorted(range(len(tiles)), key=lambda index: -charge[index])[:10]
        print("tiles that draw most (x0 y0 um, share of charge, share of decap, decap pF):")
        for index in busy:
            print(f"  {tiles[index][0]:7.1f} {tiles[index][1]:7.1f}  {100 * charge[index] / charge_total:5.2f}%  "
                  f"{100 * decap[index] / max(total, 1e-9):5.2f}%  {decap[index]:6.1f}")
        if args.picture:
            picture(args.picture, tiles, charge, decap)
            print(f"picture: {args.picture} (charge map left, decap right, darker is more)")
        if total < (1 - TOLERANCE) * args.target_pf:
            raise Failure(f"decap {total:.1f} pF is under the target {args.target_pf:.1f} pF by more than "
                          f"{100 * TOLERANCE:.0f}%")
    except Failure as failure:
        print(f"error: {failure}")
        print("DECAP CHECK FAIL")
        sys.exit(1)
    print("DECAP CHECK PASS")


if __name__ == "__main__":
    main()
