#!/usr/bin/env python3

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
ASPECT = 1.4                      # width over height
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
MARGIN_X = 16 * SITE_WIDTH        # die edge to core edge
MARGIN_Y = 2 * ROW_HEIGHT
HALO = 40.0
# The outline is fixed at RTL freeze: 4,183 sites by 379 rows, which 555,163 um2 of cells with scan flops and
# 999,591 um2 of memories gave at 54% and 1.4:1. The generator still measures the utilization against it.
FROZEN_CORE = (4183 * SITE_WIDTH, 379 * ROW_HEIGHT)
SPINE_WIDTH = 200.0
GRID = 0.005                      # manufacturing grid
# The kit's memories draw Metal2 to within 25 nm of their outline and n-well close to it, so a pair
# placed back to back breaks M2.b and NW.b1 along the seam. A row height between them clears both.
BACK_TO_BACK_GAP = ROW_HEIGHT
PIN_PITCHES = (1.44, 0.96)        # three or two Metal2 tracks

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

SLOT = "RM_IHPSG13_1P_512x64_c2_bm_bist"
SMALL = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# name, master, edge of the core it stands against, orientation (pins on the bottom edge in R0)
MACROS = [
    ("u_rep0", SLOT, "north-west", "R0"),
    ("u_rep1", SLOT, "north-east", "R0"),
    ("u_rep2", SLOT, "south-west", "MX"),
    ("u_rep3", SLOT, "south-east", "MX"),
    ("u_slot0", SLOT, "west-upper", "MX"),
    ("u_slot1", SLOT, "west-lower", "R0"),
    ("u_taps", SMALL, "east-upper", "MX"),
    ("u_decs", SMALL, "east-lower", "R0"),
]


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 4)


def liberty_areas(path):
    areas = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            name = match.group(1)
            continue
        match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
        if match and name and name not in areas:
            areas[name] = float(match.group(1))
    return areas


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for macro, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_netlist(path):
    """Instance masters and, for every net, the pins that connect to it."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    net_pins = {}
    for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        instances.append((master, name.lstrip("\\")))
        for pin, expr in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            for net in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?", expr):
                net_pins.setdefault(net.replace(" ", ""), []).append((master, pin))
    return instances, net_pins


def cell_area(instances, net_pins, areas, remove_buffers):
    """Standard-cell area as the floorplan will hold it: scan twins, one tie cell per tied pin, no buffers."""
    total = 0.0
    counts = {"cells": 0, "buffers": 0, "flops": 0, "ties": 0}
    for master, _ in instances:
        if master.startswith("RM_"):
            continue
        if master.startswith("sg13g2_tie"):
            continue
        if master.startswith("sg13g2_buf_") and remove_buffers:
            counts["buffers"] += 1
            continue
        if master in SCAN_TWINS:
            counts["flops"] += 1
            master = SCAN_TWINS[master]
        total += areas[master]
        counts["cells"] += 1

    # The flow gives each tied pin a tie cell of its own; the inferred clock gates' test
    # enables move to scan_en, so their ties go.
    for net, pins in net_pins.items():
        drivers = [master for master, pin in pins if pin in ("L_LO", "L_HI")]
        if not drivers:
            continue
        loads = [(master, pin) for master, pin in pins if pin not in ("L_LO", "L_HI")]
        loads = [(master, pin) for master, pin in loads if not (master == "sg13g2_slgcp_1" and pin == "SCE")]
        counts["ties"] += len(loads)
        total += len(loads) * areas[drivers[0]]
    counts["cells"] += counts["ties"]
    return total, counts


def outline(macro_area, std_area):
    if FROZEN_CORE:
        width, height = FROZEN_CORE
    else:
        core_area = (macro_area + std_area) / UTILIZATION
        height = math.sqrt(core_area / ASPECT)
        width = ASPECT * height
    width = snap(width, SITE_WIDTH)
    height = snap(height, ROW_HEIGHT)
    core = (MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 4), round(MARGIN_Y + height, 4))
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))
    return die, core


def macro_places(core, sizes):
    x0, y0, x1, y1 = core
    middle = snap((y0 + y1) / 2, GRID)
    places = []
    for name, master, where, orient in MACROS:
        width, height = sizes[master]
        x = x0 if where.endswith("west") or where.startswith("west") else x1 - width
        if where.startswith("north"):
            y = y1 - height
        elif where.startswith("south"):
            y = y0
        elif where.endswith("upper"):
            y = middle + BACK_TO_BACK_GAP / 2
        else:
            y = middle - BACK_TO_BACK_GAP / 2 - height
        places.append({"name": name, "master": master, "x": snap(x, GRID), "y": snap(y, GRID),
                       "width": width, "height": height, "orient": orient})
    return places


def spread(first, count, pitch):
    return [round(first + index * pitch, 4) for index in range(count)]


def pin_places(die, core, places):
    """Pin centres on the die edges, never in front of a macro."""
    x0, y0, x1, y1 = core
    by_name = {place["name"]: place for place in places}
    north_gap = (by_name["u_rep0"]["x"] + by_name["u_rep0"]["width"], by_name["u_rep1"]["x"])
    centre = (die[0] + die[2]) / 2

    soft_in = [f"soft_in_data[{bit}]" for bit in range(128)] + ["soft_in_valid"]
    soft_out = [f"soft_out_data[{bit}]" for bit in range(128)] + ["soft_out_valid"]
    west_of_spine = ["clk", "rst_n"] + [f"dec_tdata[{bit}]" for bit in range(32)] + ["dec_tvalid", "dec_tlast", "dec_tready"]
    east_of_spine = [f"tap_tdata[{bit}]" for bit in range(32)] + ["tap_tvalid", "tap_tlast", "tap_tready"]

    for pitch in PIN_PITCHES:
        spine_width = (len(soft_in) - 1) * pitch
        spine_first = centre - spine_width / 2
        west_first = spine_first - len(west_of_spine) * pitch
        east_last = spine_first + spine_width + len(east_of_spine) * pitch
        if west_first >= north_gap[0] + pitch and east_last <= north_gap[1] - pitch:
            break
    else:
        sys.exit(f"floorplan: the north pins do not fit between the north macros ({north_gap[1] - north_gap[0]:.1f} um)")

    pins = []
    top = die[3]
    for name, x in zip(soft_in, spread(spine_first, len(soft_in), pitch)):
        pins.append((name, "Metal2", x, top, "north"))
    for name, x in zip(soft_out, spread(spine_first, len(soft_out), pitch)):
        pins.append((name, "Metal2", x, die[1], "south"))
    for name, x in zip(west_of_spine, spread(west_first, len(west_of_spine), pitch)):
        pins.append((name, "Metal2", x, top, "north"))
    for name, x in zip(east_of_spine, spread(spine_first + spine_width + pitch, len(east_of_spine), pitch)):
        pins.append((name, "Metal2", x, top, "north"))

    # samples in band A, between the upper slot buffer and the north-west replica
    band_a = (by_name["u_slot0"]["y"] + by_name["u_slot0"]["height"], by_name["u_rep0"]["y"])
    samples = [f"smp_tdata[{bit}]" for bit in range(24)] + ["smp_tvalid", "smp_tlast", "smp_tready"]
    side_pitch = 1.26                                  # three Metal3 tracks
    first = (band_a[0] + band_a[1]) / 2 - (len(samples) - 1) * side_pitch / 2
    for name, y in zip(samples, spread(first, len(samples), side_pitch)):
        pins.append((name, "Metal3", die[0], y, "west"))

    # scan and test between the north-east replica and the tap memory
    east_band = (by_name["u_taps"]["y"] + by_name["u_taps"]["height"], by_name["u_rep1"]["y"])
    scan = ["scan_en", "test_mode"] + [f"scan_in[{bit}]" for bit in range(8)] + [f"scan_out[{bit}]" for bit in range(8)]
    first = (east_band[0] + east_band[1]) / 2 - (len(scan) - 1) * side_pitch / 2
    for name, y in zip(scan, spread(first, len(scan), side_pitch)):
        pins.append((name, "Metal3", die[2], y, "east"))
    return pins, pitch


def spine_regions(die, core):
    """Placement regions for the two through-bus stages, a third and two thirds of the way down."""
    centre = (die[0] + die[2]) / 2
    height = core[3] - core[1]
    region_height = snap(27 * ROW_HEIGHT, ROW_HEIGHT)
    regions = []
    # stage 1 holds the registers named stage1, stage 2 every other register of the through bus
    for stage, share, pattern, exclude in (("stage1", 1 / 3, "u_thru.stage1*", "-"),
                                           ("stage2", 2 / 3, "u_thru.*", "u_thru.stage1*")):
        middle = core[3] - share * height
        bottom = snap(middle - region_height / 2 - core[1], ROW_HEIGHT) + core[1]
        regions.append({"name": f"thru_{stage}", "pattern": pattern, "exclude": exclude,
                        "box": [snap(centre - SPINE_WIDTH / 2, SITE_WIDTH), round(bottom, 4),
                                snap(centre + SPINE_WIDTH / 2, SITE_WIDTH), round(bottom + region_height, 4)]})
    return regions


MACRO_TCL = """\
proc place_memory {{pattern master x y orient}} {{
    set found {{}}
    foreach inst [[ord::get_db_block] getInsts] {{
        if {{[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]}} {{
            lappend found $inst
        }}
    }}
    if {{[llength $found] != 1}} {{
        error "floorplan: $pattern of $master matches [llength $found] instances"
    }}
    set inst [lindex $found 0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}}

{places}
"""

PINS_TCL = """\
{places}
"""

REGIONS_TCL = """\
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stage_region {{block dbu region_name pattern exclude box}} {{
    set region [odb::dbRegion_create $block $region_name]
    lassign [lmap value $box {{expr {{round($value * $dbu)}}}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $region_name]
    set count 0
    foreach inst [$block getInsts] {{
        set name [$inst getName]
        if {{[string match $pattern $name] && ![string match $exclude $name] && [[$inst getMaster] isSequential]}} {{
            $group addInst $inst
            incr count
        }}
    }}
    if {{$count == 0}} {{
        error "floorplan: no register matches $pattern"
    }}
    puts "floorplan: $count registers in region $region_name"
}}

{regions}
"""

FRONT_END_TCL = """
# STREAM FRONT ENDS
# The first registers of each stream, the last ones of the tap stream and the logic between them and the
# pins are found by tracing the port nets through combinational cells, and kept in a region against the
# edge beside their pins, so that the port budgets are spent on the top level's wires.
proc port_cone {{block patterns direction}} {{
    set found {{}}
    set front {{}}
    foreach bterm [$block getBTerms] {{
        foreach pattern $patterns {{
            if {{[string match $pattern [$bterm getName]]}} {{
                lappend front [$bterm getNet]
            }}
        }}
    }}
    set seen {{}}
    set toward [expr {{$direction eq "forward" ? "INPUT" : "OUTPUT"}}]
    set onward [expr {{$direction eq "forward" ? "OUTPUT" : "INPUT"}}]
    while {{[llength $front]}} {{
        set next {{}}
        foreach net $front {{
            if {{[dict exists $seen [$net getName]]}} {{
                continue
            }}
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {{
                if {{[$iterm getIoType] ne $toward}} {{
                    continue
                }}
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {{[$master getType] ne "CORE"}} {{
                    continue
                }}
                dict set found [$inst getName] $inst
                if {{[$master isSequential]}} {{
                    continue
                }}
                foreach other [$inst getITerms] {{
                    set other_net [$other getNet]
                    if {{[$other getIoType] eq $onward && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"}} {{
                        lappend next $other_net
                    }}
                }}
            }}
        }}
        set front $next
    }}
    return $found
}}

proc front_end_cone {{block inputs outputs}} {{
    dict merge [port_cone $block $inputs forward] [port_cone $block $outputs backward]
}}

# The reset synchronizer and its test-mode multiplexer, which takes the rst_n port as well.
proc reset_synchronizer {{block}} {{
    set cells {{}}
    foreach inst [$block getInsts] {{
        if {{[string match "u_reset_sync.*" [$inst getName]] && [[$inst getMaster] isSequential]}} {{
            dict set cells [$inst getName] $inst
        }}
    }}
    foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {{
        set inst [$iterm getInst]
        if {{![[$inst getMaster] isSequential]}} {{
            dict set cells [$inst getName] $inst
        }}
    }}
    if {{[dict size $cells] != 3}} {{
        error "floorplan: the reset synchronizer has [dict size $cells] cells, not two flops and a multiplexer"
    }}
    return $cells
}}

proc front_end_region {{block dbu region_name unit inputs outputs density {{extra {{}}}}}} {{
    set cells [dict merge [front_end_cone $block $inputs $outputs] $extra]

    # Registers of other units and the clock gates that the cone meets stay with their own logic, and
    # so do gates that another stream's cone meets too, which placement puts between the two.
    set members {{}}
    set area 0.0
    dict for {{name inst}} $cells {{
        set master [$inst getMaster]
        if {{![dict exists $extra $name] && [$master isSequential] && ![string match "$unit.*" $name]}} {{
            continue
        }}
        if {{![dict exists $extra $name] && ![$master isSequential] && [dict exists $::front_end_shared $name]}} {{
            continue
        }}
        lappend members $inst
        set area [expr {{$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}}]
    }}
    set registers 0
    foreach inst $members {{
        if {{[[$inst getMaster] isSequential]}} {{
            incr registers
        }}
    }}
    if {{$registers == 0}} {{
        error "floorplan: no register of $unit behind the pins of $region_name"
    }}

    # The box stands on the core edge that holds the pins, centred on them.
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set low 1e12
    set high -1e12
    set edges {{}}
    foreach bterm [$block getBTerms] {{
        foreach pattern [concat $inputs $outputs] {{
            if {{![string match $pattern [$bterm getName]]}} {{
                continue
            }}
            set box [$bterm getBBox]
            if {{[$box xMin] <= [$die xMin]}} {{
                dict set edges west 1
                set along [expr {{([$box yMin] + [$box yMax]) / 2}}]
            }} elseif {{[$box yMax] >= [$die yMax]}} {{
                dict set edges north 1
                set along [expr {{([$box xMin] + [$box xMax]) / 2}}]
            }} else {{
                error "floorplan: pin [$bterm getName] of $region_name is not on the west or north edge"
            }}
            set low [expr {{min($low, $along)}}]
            set high [expr {{max($high, $along)}}]
        }}
    }}
    if {{[dict size $edges] != 1}} {{
        error "floorplan: the pins of $region_name lie on [dict size $edges] edges"
    }}
    set side [expr {{sqrt($area / $density) * $dbu}}]
    set span [expr {{max($high - $low + 20 * $dbu, $side)}}]
    set depth [expr {{$area * $dbu * $dbu / $density / $span}}]
    set middle [expr {{($low + $high) / 2}}]
    set site [expr {{round({site} * $dbu)}}]
    set row [expr {{round({row} * $dbu)}}]
    if {{[dict exists $edges west]}} {{
        set x0 [$core xMin]
        set x1 [expr {{$x0 + int(ceil($depth / $site)) * $site}}]
        set y0 [expr {{[$core yMin] + int(($middle - $span / 2 - [$core yMin]) / $row) * $row}}]
        set y1 [expr {{$y0 + int(ceil($span / $row)) * $row}}]
    }} else {{
        set y1 [$core yMax]
        set y0 [expr {{$y1 - int(ceil($depth / $row)) * $row}}]
        set x0 [expr {{[$core xMin] + int(($middle - $span / 2 - [$core xMin]) / $site) * $site}}]
        set x1 [expr {{$x0 + int(ceil($span / $site)) * $site}}]
    }}

    # A box that reaches into a memory's halo moves along the edge, away from the memory. The memories
    # are placed after this step, so their boxes with halo come from the floorplan generator.
    foreach pass {{move check}} {{
        foreach keepout $::front_end_keepouts {{
            lassign [lmap value $keepout {{expr {{round($value * $dbu)}}}}] kx0 ky0 kx1 ky1
            if {{$kx0 >= $x1 || $kx1 <= $x0 || $ky0 >= $y1 || $ky1 <= $y0}} {{
                continue
            }}
            if {{$pass eq "check"}} {{
                error "floorplan: region $region_name meets the memory halo $keepout"
            }}
            if {{[dict exists $edges west]}} {{
                set shift [expr {{$ky0 > $y0 ? $ky0 - $y1 : $ky1 - $y0}}]
                set shift [expr {{int(ceil(abs($shift) / double($row))) * $row * ($shift < 0 ? -1 : 1)}}]
                incr y0 $shift
                incr y1 $shift
            }} else {{
                set shift [expr {{$kx0 > $x0 ? $kx0 - $x1 : $kx1 - $x0}}]
                set shift [expr {{int(ceil(abs($shift) / double($site))) * $site * ($shift < 0 ? -1 : 1)}}]
                incr x0 $shift
                incr x1 $shift
            }}
        }}
    }}

    if {{$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]}} {{
        error "floorplan: region $region_name leaves the core"
    }}

    set region [odb::dbRegion_create $block $region_name]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $region_name]
    foreach inst $members {{
        $group addInst $inst
    }}
    puts [format "floorplan: %d cells (%d registers, %.0f um2) in region %s, %.2f %.2f %.2f %.2f" [llength $members] \\
        $registers $area $region_name [expr {{$x0 / double($dbu)}}] [expr {{$y0 / double($dbu)}}] \\
        [expr {{$x1 / double($dbu)}}] [expr {{$y1 / double($dbu)}}]]
}}

set ::front_end_keepouts {{{keepouts}}}

# Cells in more than one stream's cone.
set seen {{}}
set ::front_end_shared {{}}
foreach {{inputs outputs}} {{{cones}}} {{
    foreach name [dict keys [front_end_cone $block $inputs $outputs]] {{
        if {{[dict exists $seen $name]}} {{
            dict set ::front_end_shared $name 1
        }}
        dict set seen $name 1
    }}
}}
puts "floorplan: [dict size $::front_end_shared] cells in more than one front end's cone, left to placement"

# The sample interface keeps the least time inside the block, so its ready gate takes the synchronized
# reset from a synchronizer in its own region. rst_n is asynchronous, so its wire to there costs nothing.
{front_ends}
"""

# stream, unit, input ports, output ports
FRONT_ENDS = [
    ("samples", "u_smp_in", "smp_tdata* smp_tvalid smp_tlast", "smp_tready"),
    ("decisions", "u_dec_in", "dec_tdata* dec_tvalid dec_tlast", "dec_tready"),
    ("taps", "u_tap_out", "tap_tready", "tap_tdata* tap_tvalid tap_tlast"),
]
FRONT_END_DENSITY = 0.5


def main():
    parser = argparse.ArgumentParser(description="Outline, macro, pin and region placement from the synthesized netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--keep-buffers", action="store_true", help="the flow keeps synthesis buffers")
    parser.add_argument("--out", required=True, help="folder for the generated files")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    areas = liberty_areas(args.liberty)
    sizes = lef_sizes(args.lef)
    instances, net_pins = read_netlist(args.netlist)

    std_area, counts = cell_area(instances, net_pins, areas, not args.keep_buffers)
    macro_area = sum(sizes[master][0] * sizes[master][1] for master, _ in instances if master.startswith("RM_"))
    die, core = outline(macro_area, std_area)
    places = macro_places(core, sizes)
    pins, pitch = pin_places(die, core, places)
    regions = spine_regions(die, core)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    (out / "floorplan.mk").write_text(
        "# written by flow/floorplan.py\n"
        f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")
    (out / "macros.tcl").write_text("# written by flow/floorplan.py\n" + MACRO_TCL.format(places="\n".join(
        f"place_memory *{p['name']}* {p['master']} {p['x']:g} {p['y']:g} {p['orient']}" for p in places)))
    (out / "pins.tcl").write_text("# written by flow/floorplan.py\n" + PINS_TCL.format(places="\n".join(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:g} {y:g}}} -force_to_die_boundary"
        for name, layer, x, y, _ in pins)))
    (out / "regions.tcl").write_text("# written by flow/floorplan.py\n" + REGIONS_TCL.format(regions="\n".join(
        f"stage_region $block $dbu {r['name']} {r['pattern']} {r['exclude']} {{{' '.join(f'{v:g}' for v in r['box'])}}}"
        for r in regions)) + FRONT_END_TCL.format(site=SITE_WIDTH, row=ROW_HEIGHT, keepouts=" ".join(
        f"{{{p['x'] - HALO:g} {p['y'] - HALO:g} {p['x'] + p['width'] + HALO:g} {p['y'] + p['height'] + HALO:g}}}"
        for p in places), cones=" ".join(f"{{{inputs}}} {{{outputs}}}" for _, _, inputs, outputs in FRONT_ENDS),
        front_ends="\n".join(
        f"front_end_region $block $dbu front_{stream} {unit} {{{inputs}}} {{{outputs}}} {FRONT_END_DENSITY}"
        + (" [reset_synchronizer $block]" if stream == "samples" else "")
        for stream, unit, inputs, outputs in FRONT_ENDS)))
    (out / "floorplan.json").write_text(json.dumps({
        "die": die, "core": core, "macros": places, "regions": regions, "halo": HALO,
        "pins": [{"name": n, "layer": l, "x": x, "y": y, "edge": e} for n, l, x, y, e in pins],
        "front_ends": [{"region": f"front_{stream}", "unit": unit, "inputs": inputs.split(), "outputs": outputs.split()}
                       for stream, unit, inputs, outputs in FRONT_ENDS],
        "pin_pitch": pitch, "utilization_target": UTILIZATION, "aspect_target": ASPECT,
        "std_cell_area": round(std_area, 1), "macro_area": round(macro_area, 1),
        "core_area": round(core_area, 1), "utilization": round((std_area + macro_area) / core_area, 4),
        "counts": counts}, indent=1) + "\n")
    print(f"floorplan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, cells {std_area:.0f} um2, "
          f"macros {macro_area:.0f} um2, utilization {(std_area + macro_area) / core_area:.4f}")


if __name__ == "__main__":
    main()
