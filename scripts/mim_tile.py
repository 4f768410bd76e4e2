#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

CELL = "kp_mim_tile"
DEVICE = "kp_mim_cmim"
FIELD = "kp_mim_field"

# BLOCK GRID (flow/pdn.tcl)
STRAP_WIDTH = 4.0        # TopMetal1 straps, VSS then VDD in each pair
STRAP_SPACING = 4.0
STRAP_PITCH = 50.0

# KIT RULES (um)
MIM_SPACE = 0.60         # MIM.b
M5_ENCLOSURE = 0.60      # MIM.c
TM1_SPACE = 1.64         # TM1.b
TV1_SIZE = 0.42          # TV1.a
TV1_SPACE = 0.42         # TV1.b
TV1_TM1_ENCLOSURE = 0.42 # TV1.d

# TILE
# The tile spans a VDD strap, the 38 um gap east of it and the next pair's VSS strap, so that tiles
# repeat at the strap pitch with their bars on the block's own straps, and abut in y.
TILE_WIDTH = STRAP_PITCH - STRAP_SPACING
TILE_HEIGHT = 46.0
COLUMNS = 3
ROWS = 3

LAYERS = {
    "Metal5": (67, 0),
    "TopVia1": (125, 0),
    "TopMetal1": (126, 0), "TopMetal1.pin": (126, 2), "TopMetal1.text": (126, 25),
    "MIM": (36, 0), "Vmim": (129, 0),
}

# CAPACITOR MODEL (libs.tech/ngspice/models: cornerCAP.lib, capacitors_mod.lib)
# The corners scale the area term alone; CJSW stays fixed.
CORNERS = {"cap_typ": 1.0, "cap_bcs": 0.9, "cap_wcs": 1.1}
AREA_CAP = 1.5e-15       # F/um2, cap_carea at cap_typ
PERIMETER_CAP = 40e-18   # F/um, CJSW
TOTAL_MIM_RECOMMENDED = 174800.0  # um2 a chip, MIM.gR


class Failure(Exception):
    pass


def kit_library():
    base = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/python"
    sys.path += [str(base), str(base / "pycell4klayout-api/source/python")]
    import sg13g2_pycell_lib  # noqa: F401  registers SG13_dev
    if db.Library.library_by_name("SG13_dev") is None:
        raise Failure("the kit's PCell library SG13_dev did not load")


def snap(value, grid=0.005):
    return round(round(value / grid) * grid, 3)


# DEVICE PLACES
def device_boxes(close_pair=False):
    """MIM rectangles (x0, y0, x1, y1) in um, row by row from the south-west."""
    vss_bar = TILE_WIDTH - STRAP_WIDTH
    # The kit's cell draws its top plate inside the MIM, so a MIM edge a TopMetal1 space off the
    # VSS bar keeps the plate clear of it.
    x0, x1 = M5_ENCLOSURE, vss_bar - TM1_SPACE
    y0, y1 = M5_ENCLOSURE, TILE_HEIGHT - M5_ENCLOSURE
    width = snap((x1 - x0 - (COLUMNS - 1) * MIM_SPACE) / COLUMNS - 0.0025)
    length = snap((y1 - y0 - (ROWS - 1) * MIM_SPACE) / ROWS - 0.0025)
    boxes = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            x = snap(x0 + column * (width + MIM_SPACE))
            y = snap(y0 + row * (length + MIM_SPACE))
            boxes.append((x, y, snap(x + width), snap(y + length)))
    if close_pair:
        # Broken on purpose: the second device moves west until it stands 0.3 um from the first.
        x, y, xe, ye = boxes[1]
        shift = MIM_SPACE - 0.30
        boxes[1] = (snap(x - shift), y, snap(xe - shift), ye)
    return boxes


# DRAWING
def draw(gds, via_layer="Vmim", close_pair=False, field=None):
    kit_library()
    layout = db.Layout()
    layout.dbu = 0.001
    layout.technology_name = "sg13g2"
    top = layout.create_cell(CELL)
    index = {name: layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(layer, x0, y0, x1, y1):
        top.shapes(index[layer]).insert(db.DBox(x0, y0, x1, y1))

    boxes = device_boxes(close_pair)
    devices = {}
    for x0, y0, x1, y1 in boxes:
        size = (snap(x1 - x0), snap(y1 - y0))
        if size not in devices:
            device = layout.create_cell("cmim", "SG13_dev", {"w": f"{size[0]}u", "l": f"{size[1]}u"})
            if device is None:
                raise Failure(f"the kit's cmim gave no cell for {size[0]} x {size[1]} um")
            # A static copy under a name of our own cannot clash with other cmim cells in a merged GDS
            static = layout.cell(layout.convert_cell_to_static(device.cell_index()))
            static.name = f"{DEVICE}_{len(devices)}" if devices else DEVICE
            devices[size] = static.cell_index()
        top.insert(db.DCellInstArray(devices[size], db.DTrans(x0, y0)))
    layout.cleanup()

    # The kit's cell draws its vias on Vmim; TopVia1 is the same mask inside a MIM.
    if via_layer == "TopVia1":
        top.flatten(True)
        top.shapes(index["TopVia1"]).insert(top.shapes(index["Vmim"]))
        top.shapes(index["Vmim"]).clear()

    # bottom plate, VSS
    vss_bar = TILE_WIDTH - STRAP_WIDTH
    box("Metal5", 0, 0, TILE_WIDTH, TILE_HEIGHT)

    # VDD bar, and one TopMetal1 sheet over every top plate
    # Separate plates 0.6 um apart would break TM1.b, so the sheet closes the gaps between them.
    plates = db.Region(top.begin_shapes_rec(index["TopMetal1"])).bbox().to_dtype(layout.dbu)
    box("TopMetal1", 0, plates.bottom, plates.right, plates.top)
    box("TopMetal1", 0, 0, STRAP_WIDTH, TILE_HEIGHT)

    # VSS bar with TopVia1 down to the plate
    box("TopMetal1", vss_bar, 0, TILE_WIDTH, TILE_HEIGHT)
    # Half a via space or more from the tile's edges, so that abutted tiles keep TV1.b
    pitch = TV1_SIZE + TV1_SPACE
    columns = int((STRAP_WIDTH - 2 * TV1_TM1_ENCLOSURE + TV1_SPACE) // pitch)
    rows = int(TILE_HEIGHT // pitch)
    start_x = vss_bar + (STRAP_WIDTH - (columns * pitch - TV1_SPACE)) / 2
    start_y = (TILE_HEIGHT - (rows * pitch - TV1_SPACE)) / 2
    for column in range(columns):
        for row in range(rows):
            x, y = snap(start_x + column * pitch), snap(start_y + row * pitch)
            box("TopVia1", x, y, snap(x + TV1_SIZE), snap(y + TV1_SIZE))

    # pins
    for net, x0 in (("VDD", 0.0), ("VSS", vss_bar)):
        box("TopMetal1.pin", x0, 0, x0 + STRAP_WIDTH, TILE_HEIGHT)
        text = db.DText(net, db.DTrans(x0 + STRAP_WIDTH / 2, TILE_HEIGHT / 2))
        top.shapes(index["TopMetal1.text"]).insert(text)

    # tiles as they repeat over a memory: the strap pitch in x, abutted in y
    if field:
        columns, rows = field
        array = layout.create_cell(FIELD)
        array.insert(db.DCellInstArray(top.cell_index(), db.DTrans(), db.DVector(STRAP_PITCH, 0),
                                       db.DVector(0, TILE_HEIGHT), columns, rows))

    Path(gds).parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(gds))
    return boxes


def write_netlist(path, boxes, drop=0):
    lines = [f"* {CELL}: cmim array, VDD on the top plates, VSS on Metal5 (written by scripts/mim_tile.py)",
             f".SUBCKT {CELL} VDD VSS"]
    kept = boxes[drop:]
    for number, (x0, y0, x1, y1) in enumerate(kept):
        lines.append(f"C{number} VDD VSS cap_cmim w={snap(x1 - x0)}u l={snap(y1 - y0)}u m=1")
    lines += [".ENDS", ""]
    Path(path).write_text("\n".join(lines))


def command_draw(args):
    field = tuple(int(value) for value in args.field.split("x")) if args.field else None
    boxes = draw(args.gds, args.via, args.close_pair, field)
    if args.cdl:
        write_netlist(args.cdl, device_boxes(), drop=1 if args.drop_device else 0)
    shape = f", field {field[0]} x {field[1]} tiles" if field else ""
    print(f"{args.gds}: {len(boxes)} devices, tile {TILE_WIDTH} x {TILE_HEIGHT} um{shape}")


# CAPACITANCE
def mim_geometry(gds):
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell for cell in layout.top_cells() if cell.name == CELL]
    if not tops:
        raise Failure(f"{gds}: no cell {CELL}")
    mim = db.Region(tops[0].begin_shapes_rec(layout.layer(*LAYERS["MIM"]))).merged()
    if mim.is_empty():
        raise Failure(f"{gds}: no MIM shapes")
    scale = layout.dbu
    devices = [(polygon.area() * scale * scale, polygon.perimeter() * scale) for polygon in mim.each()]
    outline = tops[0].dbbox()
    return devices, outline.width() * outline.height()


def model_capacitance(devices, corner="cap_typ"):
    factor = CORNERS[corner]
    return sum(area * AREA_CAP * factor + perimeter * PERIMETER_CAP for area, perimeter in devices)


def extracted_devices(path):
    """Devices of an LVS netlist (plus, minus, w, l, m), from lines such as 'C$1 VDD VSS cap_cmim w=.. l=.. m=9'."""
    devices = []
    for line in Path(path).read_text().splitlines():
        if not line.startswith("C"):
            continue
        fields = line.split()
        if len(fields) < 4 or fields[3] != "cap_cmim":
            raise Failure(f"{path}: cannot read the device line '{line}'")
        values = dict(field.split("=", 1) for field in fields[4:] if "=" in field)
        try:
            width = float(values["w"].rstrip("u"))
            length = float(values["l"].rstrip("u"))
            count = int(float(values.get("m", "1")))
        except (KeyError, ValueError):
            raise Failure(f"{path}: no w, l or m in '{line}'")
        devices.append((fields[1], fields[2], width, length, count))
    if not devices:
        raise Failure(f"{path}: no cap_cmim devices")
    return devices


def ngspice_capacitance(netlist, out):
    """Small-signal capacitance of the extracted tile at 1.2 V, 1 MHz, each capacitor corner."""
    models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/ngspice"
    out.mkdir(parents=True, exist_ok=True)
    (out / ".spiceinit").write_text((models / ".spiceinit").read_text())
    devices = extracted_devices(netlist)
    results = {}
    for corner in CORNERS:
        lines = [f"* {CELL} from the LVS netlist, {corner}",
                 f".lib {models}/models/cornerCAP.lib {corner}"]
        number = 0
        for plus, minus, width, length, count in devices:
            nets = {"VDD": "vdd", "VSS": "0"}
            for _ in range(count):
                lines.append(f"X{number} {nets.get(plus, plus)} {nets.get(minus, minus)} cap_cmim "
                             f"w={width}u l={length}u")
                number += 1
        lines += ["V1 vdd 0 DC 1.2 AC 1", ".control", "ac lin 1 1meg 1meg",
                  "let cap = -imag(i(V1)) / (2 * pi * 1e6)", "print cap", ".endc", ".end", ""]
        deck = out / f"tile_{corner}.sp"
        deck.write_text("\n".join(lines))
        run = subprocess.run(["ngspice", "-b", deck.name], cwd=out, capture_output=True, text=True,
                             env=dict(os.environ, PDK="ihp-sg13g2"), timeout=300)
        (out / f"tile_{corner}.log").write_text(run.stdout + run.stderr)
        found = re.search(r"^cap\s*=\s*([-+0-9.eE]+)", run.stdout, re.M)
        if run.returncode != 0 or not found:
            raise Failure(f"ngspice gave no capacitance for {corner} (see {out}/tile_{corner}.log)")
        results[corner] = float(found.group(1))
    return results, sum(count for *_, count in devices)


def command_capacitance(args):
    devices, outline = mim_geometry(args.gds)
    area = sum(a for a, _ in devices)
    perimeter = sum(p for _, p in devices)
    pitch_area = STRAP_PITCH * TILE_HEIGHT
    simulated, count = ngspice_capacitance(args.netlist, Path(args.out))
    if count != len(devices):
        raise Failure(f"the LVS netlist holds {count} devices and the layout {len(devices)}")
    print(f"tile {CELL}: {len(devices)} devices, MIM {area:.1f} um2 ({100 * area / outline:.1f}% of the "
          f"{outline:.0f} um2 outline), perimeter {perimeter:.1f} um")
    print(f"{'corner':<8} {'area fF':>9} {'edge fF':>8} {'model fF':>9} {'ngspice fF':>11} "
          f"{'fF/um2 tile':>12} {'fF/um2 pitch':>13}")
    worst = 0.0
    for corner, factor in CORNERS.items():
        area_part = area * AREA_CAP * factor * 1e15
        edge_part = perimeter * PERIMETER_CAP * 1e15
        model = area_part + edge_part
        spice = simulated[corner] * 1e15
        worst = max(worst, abs(spice - model) / model)
        print(f"{corner:<8} {area_part:9.1f} {edge_part:8.1f} {model:9.1f} {spice:11.1f} "
              f"{model / outline:12.3f} {model / pitch_area:13.3f}")
    print(f"pitch {STRAP_PITCH} x {TILE_HEIGHT} um; ngspice against the model terms: {100 * worst:.3f}%")
    # The two must agree: the deck holds the model's own terms, so a gap means a misread netlist.
    if worst > 0.01:
        raise Failure(f"ngspice and the model terms differ by {100 * worst:.2f}%")


# ROOM OVER THE MEMORIES
MEMORY_PREFIX = "RM_IHPSG13_1P_"
ROUTE_LAYERS = ("Metal5", "TopMetal1")
KEEP_OUT = {"Metal5": 0.60, "TopMetal1": TM1_SPACE}  # Mn.f beside a wide plate, TM1.b
ARRAY_START = 45.465       # VDDARRAY! stripes start this far from a memory's pin edge
STRAP_BAND = 2.0 + 2.0 + 2.0 + 2 * 0.6  # one VDD and one VSS Metal5 strap kept over the array


def read_lef(paths):
    sizes, widths, vias = {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width and "ROUTING" in body:
                widths[name] = float(width.group(1))
        for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            vias[name] = parse_via_layers(body)
    return sizes, widths, vias


def parse_via_layers(body):
    shapes = {}
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
        if rect and layer:
            shapes.setdefault(layer, []).append(tuple(float(value) for value in rect.groups()))
    return shapes


def def_via_layers(text):
    """Vias that the DEF generates, by layer without shapes: only the supply straps use them."""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section.group(1) if section else "", re.S | re.M):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            vias[name] = {layer: [] for layer in layers.groups()}
    return vias


class Routes:
    """Shapes of one DEF section on the layers that matter, in database units (nm)."""

    def __init__(self, widths, vias, scale):
        self.widths, self.vias, self.scale = widths, vias, scale
        self.regions = {layer: db.Region() for layer in ROUTE_LAYERS + ("TopVia1",)}
        self.segments = {layer: [] for layer in ROUTE_LAYERS}
        self.via_points = {}

    def add_statement(self, body):
        for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", body)[1:]:
            self.add_path(re.findall(r"\(|\)|[^\s()]+", chunk))

    def add_path(self, tokens):
        layer, position = tokens[0], 1
        width = None
        if position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
            width = int(tokens[position])
            position += 1
        if width is None:
            width = int(round(self.widths.get(layer, 0) * self.scale))
        last, virtual = None, False
        while position < len(tokens):
            token = tokens[position]
            if token == "+":
                position += 3  # + SHAPE STRIPE, + MASK 1, + USE SIGNAL
                continue
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y)
                if last is not None and not virtual and layer in self.segments and width > 0:
                    self.add_segment(layer, last, point, width, extension)
                last, virtual = point, False
                position = close + 1
                continue
            if token == "RECT":
                close = tokens.index(")", position)
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[position + 2:close])
                if layer in self.regions:
                    self.regions[layer].insert(db.Box(last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                position = close + 1
                continue
            if token in ("TAPER", "TAPERRULE"):
                position += 1 if token == "TAPER" else 2
                continue
            if token == "VIRTUAL":
                virtual = True
                position += 1
                continue
            if token in self.vias:
                self.add_via(token, last)
                position += 1
                continue
            raise Failure(f"unparsed DEF route token '{token}' on {layer}")

    def add_segment(self, layer, start, end, width, extension):
        half = width // 2
        grow = half if extension is None else extension
        (x0, y0), (x1, y1) = sorted((start, end))
        if x0 == x1:
            box = db.Box(x0 - half, y0 - grow, x0 + half, y1 + grow)
        elif y0 == y1:
            box = db.Box(x0 - grow, y0 - half, x1 + grow, y0 + half)
        else:
            raise Failure(f"diagonal wire on {layer} at {start}")
        self.regions[layer].insert(box)
        self.segments[layer].append((start, end))

    def add_via(self, name, point):
        self.via_points.setdefault(name, []).append(point)
        for layer, rects in self.vias[name].items():
            if layer in self.regions:
                for x0, y0, x1, y1 in rects:
                    s = self.scale
                    self.regions[layer].insert(db.Box(point[0] + int(round(x0 * s)), point[1] + int(round(y0 * s)),
                                                      point[0] + int(round(x1 * s)), point[1] + int(round(y1 * s))))

    def length_inside(self, layer, box):
        total = 0
        for (x0, y0), (x1, y1) in self.segments[layer]:
            if x0 == x1 and box.left <= x0 <= box.right:
                total += max(0, min(max(y0, y1), box.top) - max(min(y0, y1), box.bottom))
            elif y0 == y1 and box.bottom <= y0 <= box.top:
                total += max(0, min(max(x0, x1), box.right) - max(min(x0, x1), box.left))
        return total / self.scale

    def vias_inside(self, prefix, box):
        return sum(1 for name, points in self.via_points.items() if name.lower().startswith(prefix.lower())
                   for x, y in points if box.left <= x <= box.right and box.bottom <= y <= box.top)


def read_def(path, lefs):
    text = Path(path).read_text()
    sizes, widths, vias = read_lef(lefs)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Failure(f"{path}: no UNITS")
    scale = int(units.group(1))
    vias.update(def_via_layers(text))
    memories = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for name, master, x, y, orient in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            components.group(1) if components else "", re.M):
        if master.startswith(MEMORY_PREFIX):
            if master not in sizes:
                raise Failure(f"no LEF size for {master}")
            width, height = sizes[master]
            box = db.Box(int(x), int(y), int(x) + int(round(width * scale)), int(y) + int(round(height * scale)))
            memories.append((name, master, orient, box))
    if not memories:
        raise Failure(f"{path}: no memories")
    supplies = {net: Routes(widths, vias, scale) for net in ("VDD", "VSS")}
    signal = Routes(widths, vias, scale)
    for section in ("SPECIALNETS", "NETS"):
        found = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not found:
            raise Failure(f"{path}: no {section} section")
        for statement in found.group(1).split(";"):
            if not re.search(r"\b(?:ROUTED|FIXED|COVER)\b", statement):
                continue
            net = re.match(r"\s*-\s+(\S+)", statement)
            if section == "NETS":
                signal.add_statement(statement)
            elif net and net.group(1) in supplies:
                supplies[net.group(1)].add_statement(statement)
            else:
                raise Failure(f"{path}: special net {net.group(1) if net else '?'} is no supply")
    for net, routes in supplies.items():
        for layer in ROUTE_LAYERS:
            if routes.regions[layer].is_empty():
                raise Failure(f"{path}: no {net} straps on {layer}")
    return memories, supplies, signal, scale


def tile_sites(memory_box, orient, vdd_straps, scale):
    """Tile boxes over one memory: columns on the VDD straps, rows from the edge away from the pins."""
    height = memory_box.height() / scale
    size_x, size_y = int(round(TILE_WIDTH * scale)), int(round(TILE_HEIGHT * scale))
    rows = int((height - ARRAY_START - STRAP_BAND) // TILE_HEIGHT)
    sites = []
    for centre in vdd_straps:
        x0 = centre - int(round(STRAP_WIDTH / 2 * scale))
        if x0 < memory_box.left or x0 + size_x > memory_box.right:
            continue
        for row in range(rows):
            # Pins face south in N and north in FS, so the far edge is the top or the bottom.
            if orient in ("N", "FN"):
                y1 = memory_box.top - row * size_y
                sites.append(db.Box(x0, y1 - size_y, x0 + size_x, y1))
            else:
                y0 = memory_box.bottom + row * size_y
                sites.append(db.Box(x0, y0, x0 + size_x, y0 + size_y))
    return sites


def command_room(args):
    devices, outline = mim_geometry(args.tile_gds)
    tile_capacitance = model_capacitance(devices)
    tile_mim = sum(area for area, _ in devices)
    memories, supplies, signal, scale = read_def(args.def_file, args.lef)

    # straps: each VDD strap stands one width and spacing east of its VSS strap
    def centres(net):
        boxes = (polygon.bbox() for polygon in supplies[net].regions["TopMetal1"].merged().each())
        return sorted((box.left + box.right) // 2 for box in boxes if box.height() > box.width())
    vdd_straps, vss_straps = centres("VDD"), centres("VSS")
    step = int(round((STRAP_WIDTH + STRAP_SPACING) * scale))
    if (len(vdd_straps) < 2 or len(vdd_straps) != len(vss_straps)
            or any(vdd - vss != step for vdd, vss in zip(vdd_straps, vss_straps))
            or any(b - a != int(STRAP_PITCH * scale) for a, b in zip(vdd_straps, vdd_straps[1:]))):
        raise Failure("the TopMetal1 straps are not VSS and VDD pairs at the strap pitch")
    supply = {layer: (supplies["VDD"].regions[layer] + supplies["VSS"].regions[layer]).merged()
              for layer in ROUTE_LAYERS}

    blocked = {layer: signal.regions[layer].merged().sized(int(KEEP_OUT[layer] * scale))
               for layer in ROUTE_LAYERS}
    blocked["TopVia1"] = signal.regions["TopVia1"].merged().sized(int(TV1_SPACE * scale))
    straps = (supply["Metal5"] + supply["TopMetal1"]).merged()
    wires = (signal.regions["Metal5"] + signal.regions["TopMetal1"]).merged()

    rows = []
    totals = [0.0] * 12
    for name, master, orient, box in memories:
        area = box.width() * box.height() / scale ** 2
        inside = db.Region(box)
        strap5 = (supply["Metal5"] & inside).area() / scale ** 2
        strap_top = (supply["TopMetal1"] & inside).area() / scale ** 2
        length5 = signal.length_inside("Metal5", box)
        length_top = signal.length_inside("TopMetal1", box)
        wire_area = (wires & inside).area() / scale ** 2
        free = (inside - straps - wires).area() / scale ** 2
        sites = tile_sites(box, orient, vdd_straps, scale)
        clear = [site for site in sites if all((blocked[layer] & db.Region(site)).is_empty() for layer in blocked)]
        vias4 = signal.vias_inside("Via4", box)
        vias_top = signal.vias_inside("TopVia1", box)
        values = [area, strap5, strap_top, length5, length_top, vias4 + vias_top, wire_area, free,
                  len(sites), len(clear), len(clear) * tile_capacitance, len(clear) * tile_mim]
        rows.append((name, master.replace(MEMORY_PREFIX, "").split("_c2")[0], values))
        totals = [total + value for total, value in zip(totals, values)]

    header = (f"{'memory':<16} {'macro':<7} {'area um2':>9} {'M5 strap':>9} {'TM1 strap':>9} {'M5 wire um':>10} "
              f"{'TM1 wire um':>11} {'vias':>5} {'wire um2':>8} {'free um2':>9} {'sites':>5} {'tiles':>5} "
              f"{'pF':>7} {'MIM um2':>8}")
    lines = [header]
    for name, macro, values in rows + [("total", "", totals)]:
        area, strap5, strap_top, length5, length_top, vias, wire_area, free, sites, clear, cap, mim = values
        lines.append(f"{name:<16} {macro:<7} {area:9.0f} {strap5:9.0f} {strap_top:9.0f} {length5:10.1f} "
                     f"{length_top:11.1f} {vias:5.0f} {wire_area:8.1f} {free:9.0f} {sites:5.0f} {clear:5.0f} "
                     f"{cap * 1e12:7.1f} {mim:8.0f}")
    *_, free, sites, clear, cap, mim = totals
    density = tile_capacitance / (STRAP_PITCH * TILE_HEIGHT)
    lines += [
        "",
        f"tile: {tile_capacitance * 1e15:.1f} fF, {tile_mim:.1f} um2 of MIM; at the {STRAP_PITCH:.0f} x "
        f"{TILE_HEIGHT:.0f} um pitch {density * 1e15:.3f} fF/um2",
        f"free area (neither strap nor signal wire on Metal5 or TopMetal1): {free:.0f} um2, "
        f"{free * density * 1e9:.3f} nF at the tile's density",
        f"tiles clear of signal wiring: {clear:.0f} of {sites:.0f} sites, {cap * 1e9:.3f} nF, MIM {mim:.0f} um2",
        f"kit's recommended MIM total for a chip (MIM.gR): {TOTAL_MIM_RECOMMENDED:.0f} um2, "
        f"{int(TOTAL_MIM_RECOMMENDED // tile_mim)} tiles, "
        f"{int(TOTAL_MIM_RECOMMENDED // tile_mim) * tile_capacitance * 1e9:.3f} nF",
    ]
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).write_text(text)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sub = commands.add_parser("draw", help="the tile's GDS and netlist")
    sub.add_argument("--gds", required=True)
    sub.add_argument("--cdl")
    sub.add_argument("--via", choices=["Vmim", "TopVia1"], default="Vmim")
    sub.add_argument("--close-pair", action="store_true", help="two MIMs 0.3 um apart (MIM.b)")
    sub.add_argument("--drop-device", action="store_true", help="leave one device out of the netlist")
    sub.add_argument("--field", help="also a cell kp_mim_field of COLUMNSxROWS tiles")
    sub.set_defaults(run=command_draw)

    sub = commands.add_parser("capacitance", help="model terms and ngspice on the LVS netlist")
    sub.add_argument("--gds", required=True)
    sub.add_argument("--netlist", required=True, help="the netlist that LVS extracted")
    sub.add_argument("--out", required=True)
    sub.set_defaults(run=command_capacitance)

    sub = commands.add_parser("room", help="tiles that fit over the memories of a routed DEF")
    sub.add_argument("--def", dest="def_file", required=True)
    sub.add_argument("--lef", action="append", required=True)
    sub.add_argument("--tile-gds", required=True)
    sub.add_argument("--out")
    sub.set_defaults(run=command_room)

    args = parser.parse_args()
    try:
        args.run(args)
    except Failure as failure:
        print(f"mim_tile: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
