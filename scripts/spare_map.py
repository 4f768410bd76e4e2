#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SPARE = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")


class Failure(Exception):
    pass


# INPUTS
def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_used(path):
    """Spares that an ECO took: spare name, name now, use (tab-separated)."""
    used = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            spare, now, use = line.split("\t")
            if not SPARE.match(spare):
                raise Failure(f"{path}: {spare} is no spare cell")
            used[now] = (spare, use)
    if not used:
        raise Failure(f"{path}: no spares listed")
    return used


def read_spares(path, used=None):
    used = used or {}
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^\s*COMPONENTS \d+ ;(.*?)^\s*END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise Failure(f"{path}: no UNITS or COMPONENTS section")
    spares = []
    found = set()
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S | re.M):
        now = name.replace("\\", "")
        use = None
        if now in used:
            found.add(now)
            name, use = used[now]
        match = SPARE.match(name)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            raise Failure(f"{name} is not placed")
        spares.append({"group": f"spare_{match.group(1)}_{match.group(2)}", "cell": match.group(3),
                       "master": master, "x": int(place.group(1)), "y": int(place.group(2)),
                       "name": name, "now": now, "use": use})
    missing = sorted(set(used) - found)
    if missing:
        raise Failure(f"{path}: the listed spares {missing[:3]} are not in it")
    if not spares:
        raise Failure(f"{path}: no spare cells")
    return int(units.group(1)), spares


# MAP
def groups_of(spares):
    groups = {}
    for spare in spares:
        groups.setdefault(spare["group"], {})[spare["cell"]] = spare
    kinds = {name: {cell: spare["master"] for cell, spare in members.items()} for name, members in groups.items()}
    shapes = [tuple(sorted(cells.items())) for cells in kinds.values()]
    common = dict(max(set(shapes), key=shapes.count))
    for name, cells in sorted(kinds.items()):
        missing = sorted(set(common) - set(cells))
        extra = sorted(set(cells) - set(common))
        changed = sorted(cell for cell in set(cells) & set(common) if cells[cell] != common[cell])
        if missing or extra or changed:
            raise Failure(f"{name} differs from the other groups: missing {missing}, extra {extra}, "
                          f"other cells {changed}")
    return groups, common


def table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(f"{cell:<{width}}" for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def render(units, spares, sizes):
    groups, kinds = groups_of(spares)
    by_master = {}
    for cell, master in sorted(kinds.items()):
        by_master.setdefault(master, []).append(cell)
    area_of = lambda master: sizes[master][0] * sizes[master][1]
    missing = sorted({spare["master"] for spare in spares} - set(sizes))
    if missing:
        raise Failure(f"no LEF size for {', '.join(missing)}")

    rows = []
    for master, cells in sorted(by_master.items(), key=lambda item: item[1][0]):
        rows.append([", ".join(f"``{cell}``" for cell in cells), f"``{master}``", str(len(cells)),
                     str(len(cells) * len(groups)), f"{area_of(master) * len(cells):.1f}"])
    group_area = sum(area_of(master) for master in kinds.values())
    rows.append(["Group", "", str(len(kinds)), str(len(kinds) * len(groups)), f"{group_area:.1f}"])
    lines = table(["Cells", "Master", "In a group", "In the block", "Area a group (um2)"], rows)

    # North to south, then west to east, as the tiles lie.
    placed = []
    for name, members in groups.items():
        xs = [spare["x"] for spare in members.values()]
        ys = [spare["y"] for spare in members.values()]
        right = max(spare["x"] + round(sizes[spare["master"]][0] * units) for spare in members.values())
        top = max(spare["y"] + round(sizes[spare["master"]][1] * units) for spare in members.values())
        flop = members.get("flop")
        column, line = (int(index) for index in name.split("_")[1:3])
        placed.append((-line, column, [
            f"``{name}``", f"{(min(xs) + right) / 2 / units:.1f}", f"{(min(ys) + top) / 2 / units:.1f}",
            f"{(right - min(xs)) / units:.1f} x {(top - min(ys)) / units:.1f}",
            f"{flop['x'] / units:.2f}, {flop['y'] / units:.2f}" if flop else ""]))
    placed.sort(key=lambda entry: (entry[0], entry[1]))
    lines += [""] + table(["Group", "Centre x (um)", "Centre y (um)", "Extent (um)", "Flop at (um)"],
                          [entry[2] for entry in placed])
    summary = (f"{len(groups)} groups, {len(spares)} cells, {group_area * len(groups):.0f} um2")
    taken = sorted((spare for spare in spares if spare["use"]), key=lambda spare: spare["name"])
    if taken:
        lines += [""] + table(["Spare", "Master", "At (um)", "Name now", "Use"], [
            [f"``{spare['name']}``", f"``{spare['master']}``", f"{spare['x'] / units:.2f}, {spare['y'] / units:.2f}",
             f"``{spare['now']}``", spare["use"]] for spare in taken])
        summary += f", {len(taken)} taken by the ECO"
    return "\n".join(lines), summary


# SELF TEST
# The good DEF must give the tables, and a copy without one group's flop must fail.
def self_test(path, lefs):
    command = [sys.executable, __file__, "--def"]
    lef_args = [argument for lef in lefs for argument in ("--lef", lef)]
    good = subprocess.run(command + [path] + lef_args, capture_output=True, text=True)
    if good.returncode != 0 or not good.stdout.startswith("="):
        print(f"error: {path} gave no table: {good.stdout.strip()[-200:]}")
        return 1
    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "flop_missing.def"
        text = Path(path).read_text()
        stripped = re.sub(r"^\s*- spare_\d+_\d+_flop .*?;\n", "", text, count=1, flags=re.S | re.M)
        if stripped == text:
            print(f"error: {path} has no spare flop to take out")
            return 1
        bad.write_text(stripped)
        result = subprocess.run(command + [str(bad)] + lef_args, capture_output=True, text=True)
    output = result.stdout + result.stderr
    print(f"good DEF: {len(good.stdout.splitlines())} lines of tables")
    print(f"DEF without one spare flop: exit status {result.returncode}: {output.strip()}")
    if result.returncode == 0 or "missing ['flop']" not in output:
        print("SPARE MAP TEST FAIL")
        return 1
    print("SPARE MAP TEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare cell tables of a DEF, as reStructuredText.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--used", help="spares that an ECO took: spare, name now and use, tab-separated")
    parser.add_argument("--test", action="store_true", help="check the script on this DEF and on a copy without a flop")
    args = parser.parse_args()

    if args.test:
        return self_test(args.def_file, args.lef)
    try:
        used = read_used(args.used) if args.used else None
        text, summary = render(*read_spares(args.def_file, used), read_sizes(args.lef))
    except (Failure, OSError, ValueError) as error:
        print(f"error: {error}")
        print("SPARE MAP FAIL")
        return 1
    print(text)
    print(f"\n.. {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
