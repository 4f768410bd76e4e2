#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"

# CORNERS
# The sign-off's corners as the models give them: process section, temperature and the corner's own supply.
CORNERS = {
    "slow": {"section": "mos_ss", "temperature": 125, "supply": 1.08},
    "fast": {"section": "mos_ff", "temperature": -40, "supply": 1.32},
}
# Drops beyond the budget are covered too, so that a larger drop in the drop file still gives a figure.
DROPS_MV = list(range(0, 130, 10)) + list(range(140, 210, 20))
NOMINAL_TOLERANCE = 0.005
MONOTONIC_TOLERANCE = 0.001
COMMITTED_TOLERANCE = 0.001

# CELLS
# Each cell switches one input with the others at their non-controlling level. A buffer on the same supply
# drives it, so that its input slew also follows the drop. Slews (20-80%, ns) and loads (fF) are the medians on
# the 400 worst paths of the final layout at each corner, clock tree and data path apart.
INPUT_SLEW_NS = {
    "clock": {"slow": 0.112, "fast": 0.046},
    "flop": {"slow": 0.080, "fast": 0.035},
    "data": {"slow": 0.076, "fast": 0.031},
}
DRIVERS = {"clock": "sg13g2_buf_8", "flop": "sg13g2_buf_4", "data": "sg13g2_buf_2"}
DRIVER_TRIAL_FF = {"clock": 150.0, "flop": 60.0, "data": 30.0}
CELLS = [
    # name, group, switching input, output, inverting, inputs held high, inputs held low, load (fF)
    ("sg13g2_buf_16", "clock", "A", "X", False, [], [], 81.0),
    ("sg13g2_buf_8", "clock", "A", "X", False, [], [], 55.0),
    ("sg13g2_buf_4", "clock", "A", "X", False, [], [], 47.0),
    ("sg13g2_buf_2", "clock", "A", "X", False, [], [], 18.0),
    ("sg13g2_inv_8", "clock", "A", "Y", True, [], [], 71.0),
    ("sg13g2_slgcp_1", "clock", "CLK", "GCLK", False, ["GATE"], ["SCE"], 9.3),
    ("sg13g2_sdfrbpq_1", "flop", "CLK", "Q", False, ["RESET_B"], ["SCE", "SCD"], 5.6),
    ("sg13g2_inv_1", "data", "A", "Y", True, [], [], 19.0),
    ("sg13g2_nand2_1", "data", "A", "Y", True, ["B"], [], 7.0),
    ("sg13g2_nor2_1", "data", "A", "Y", True, [], ["B"], 8.7),
    ("sg13g2_xor2_1", "data", "A", "X", False, [], ["B"], 7.2),
    ("sg13g2_xnor2_1", "data", "A", "Y", True, [], ["B"], 6.4),
    ("sg13g2_a21oi_1", "data", "A1", "Y", True, ["A2"], ["B1"], 6.4),
    ("sg13g2_o21ai_1", "data", "A1", "Y", True, ["B1"], ["A2"], 7.4),
    ("sg13g2_a21o_1", "data", "A1", "X", False, ["A2"], ["B1"], 9.4),
    ("sg13g2_a22oi_1", "data", "A1", "Y", True, ["A2"], ["B1", "B2"], 6.8),
    ("sg13g2_mux2_2", "data", "A0", "X", False, [], ["A1", "S"], 26.0),
]

# Six stimulus edges, 2 ns apart: the first pair settles the clock gate and the flop, and the second pair is
# measured. The flop takes D = 1 at its second rising clock edge and D = 0 at its third.
EDGES_NS = [1.0, 3.0, 5.0, 7.0, 9.0, 11.0]
RAMP_NS = 0.05


# The kit's views of each corner at a higher supply, against which the runs' voltage dependence is compared
LIBERTY_FOLDER = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
LIBERTY_PAIRS = {
    "slow": (("slow_1p08V_125C", 1.08), ("slow_1p35V_125C", 1.35)),
    "fast": (("fast_1p32V_m40C", 1.32), ("fast_1p65V_m40C", 1.65)),
}


class Failure(Exception):
    pass


def subcircuit_pins(cells_spice, name):
    pattern = re.compile(rf"^\.subckt\s+{name}\s+(.*)$", re.I | re.M)
    found = pattern.search(cells_spice.read_text())
    if not found:
        raise Failure(f"{name}: no subcircuit in {cells_spice}")
    return found.group(1).split()


# DECKS
def deck(cell, corner, supply, driver_ff, models, cells_spice, shift_ns=0.0, step_ps=2.0):
    name, group, switching, output, inverting, high, low, load = cell
    settings = CORNERS[corner]
    nodes = []
    for pin in subcircuit_pins(cells_spice, name):
        if pin == switching:
            nodes.append("in")
        elif pin == output:
            nodes.append("out")
        elif pin in high or pin == "VDD":
            nodes.append("vdd")
        elif pin in low or pin == "VSS":
            nodes.append("0")
        elif pin == "D" and group == "flop":
            nodes.append("data")
        else:
            raise Failure(f"{name}: pin {pin} has no level")

    edges = [edge + shift_ns for edge in EDGES_NS]
    points = ["0 0"]
    level = 0.0
    for edge in edges:
        points.append(f"{edge:.3f}n {level:.4f}")
        level = supply - level
        points.append(f"{edge + RAMP_NS:.3f}n {level:.4f}")

    half, low_level, high_level = 0.5 * supply, 0.2 * supply, 0.8 * supply
    lines = [
        f"* {name} at the {corner} corner on {supply:.3f} V",
        f".lib {models}/cornerMOSlv.lib {settings['section']}",
        f".include {cells_spice}",
        f".temp {settings['temperature']}",
        ".options reltol=1e-4",
        f"vdd vdd 0 {supply:.4f}",
        f"vstim stim 0 pwl({' '.join(points)})",
        f"xdriver in stim vdd 0 {DRIVERS[group]}",
        f"cdriver in 0 {driver_ff:.3f}f",
        f"xcell {' '.join(nodes)} {name}",
        f"cload out 0 {load:.3f}f",
    ]
    if group == "flop":
        lines.append(f"vdata data 0 pwl(0 0 {edges[1]:.3f}n 0 {edges[1] + RAMP_NS:.3f}n {supply:.4f} "
                     f"{edges[3]:.3f}n {supply:.4f} {edges[3] + RAMP_NS:.3f}n 0)")
        # Output edge: (input edge that causes it, its count, the output's own edge, when the output may move)
        launches = {"rise": ("rise", 2, "rise", edges[2]), "fall": ("rise", 3, "fall", edges[4])}
    else:
        rise_in, fall_in = ("fall", "rise") if inverting else ("rise", "fall")
        launches = {"rise": (rise_in, 2, "rise", edges[2] if rise_in == "rise" else edges[3]),
                    "fall": (fall_in, 2, "fall", edges[2] if fall_in == "rise" else edges[3])}
    lines.append(f".tran {step_ps}p {edges[-1] + 1.0:.3f}n")
    for edge, (input_edge, count, output_edge, start) in launches.items():
        lines.append(f".meas tran delay_{edge} trig v(in) val={half:.4f} {input_edge}={count} "
                     f"targ v(out) val={half:.4f} {output_edge}=1 td={start - 0.1:.3f}n")
    lines.append(f".meas tran slew_rise trig v(in) val={low_level:.4f} rise=2 targ v(in) val={high_level:.4f} rise=2")
    lines.append(f".meas tran slew_fall trig v(in) val={high_level:.4f} fall=2 targ v(in) val={low_level:.4f} fall=2")
    lines.append(".end")
    return "\n".join(lines) + "\n"


# RUNS
def simulate(folder, label, text):
    path = folder / f"{label}.sp"
    path.write_text(text)
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", path.name], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    log = result.stdout + result.stderr
    (folder / f"{label}.log").write_text(log)
    errors = [line.strip() for line in log.splitlines() if re.match(r"\s*error", line, re.I)]
    if result.returncode != 0 or errors:
        raise Failure(f"{folder.name}/{label}: ngspice exit {result.returncode}: "
                      + "; ".join(errors[:2] or log.strip().splitlines()[-1:]))
    figures = {}
    for key in ("delay_rise", "delay_fall", "slew_rise", "slew_fall"):
        found = re.search(rf"^{key}\s*=\s*([-+0-9.eE]+)", log, re.M)
        if not found:
            raise Failure(f"{folder.name}/{label}: no {key} in {folder / (label + '.log')}")
        value = float(found.group(1))
        if not 0 < value < 5e-9:
            raise Failure(f"{folder.name}/{label}: {key} {value:.4g} s is not a delay")
        figures[key] = value * 1e12
    return figures


def run_all(jobs, tasks):
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(simulate, *task[1:]): task[0] for task in tasks}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results


def tune_driver(cell, corner, args, folder):
    # The driver's extra load is set once, at the corner's own supply, to give the median slew; a cell whose
    # driver is already slower than that keeps no extra load.
    group = cell[1]
    supply = CORNERS[corner]["supply"]
    trial = DRIVER_TRIAL_FF[group]
    tasks = [((cell[0], load), folder, f"{cell[0]}_tune_{load:.0f}fF",
              deck(cell, corner, supply, load, args.models, args.cells_spice)) for load in (0.0, trial)]
    results = run_all(args.jobs, tasks)
    bare = results[(cell[0], 0.0)]
    loaded = results[(cell[0], trial)]
    bare_slew = (bare["slew_rise"] + bare["slew_fall"]) / 2
    loaded_slew = (loaded["slew_rise"] + loaded["slew_fall"]) / 2
    target = INPUT_SLEW_NS[group][corner] * 1000
    if loaded_slew <= bare_slew:
        raise Failure(f"{corner} {cell[0]}: the driver's slew does not grow with its load")
    return max(0.0, trial * (target - bare_slew) / (loaded_slew - bare_slew))


def characterize(args):
    corners = args.corners
    cells = [cell for cell in CELLS if not args.cells or cell[0] in args.cells]
    if not cells:
        raise Failure("no cell selected")
    table = []
    checks = []
    for corner in corners:
        folder = Path(args.work) / corner
        folder.mkdir(parents=True, exist_ok=True)
        # The kit's start-up file, with the simulator held to one thread so that two runs use two cores.
        shutil.copy(KIT / "libs.tech/ngspice/.spiceinit", folder / ".spiceinit")
        with open(folder / ".spiceinit", "a") as spiceinit:
            spiceinit.write("set num_threads=1\n")
        nominal = CORNERS[corner]["supply"]
        drivers = {cell[0]: tune_driver(cell, corner, args, folder) for cell in cells}
        for cell in cells:
            print(f"{corner} {cell[0]}: driven by {DRIVERS[cell[1]]} with {drivers[cell[0]]:.1f} fF more, "
                  f"for {1000 * INPUT_SLEW_NS[cell[1]][corner]:.0f} ps; load {cell[7]:.1f} fF")
        tasks = []
        for cell in cells:
            for drop in DROPS_MV:
                supply = round(nominal - drop / 1000, 4)
                tasks.append(((cell[0], drop), folder, f"{cell[0]}_{drop:03d}mV",
                              deck(cell, corner, supply, drivers[cell[0]], args.models, args.cells_spice)))
            # The check run repeats the corner's own supply with the stimulus moved and a finer step.
            check_supply = round(nominal + args.check_offset_mv / 1000, 4)
            tasks.append(((cell[0], "check"), folder, f"{cell[0]}_check",
                          deck(cell, corner, check_supply, drivers[cell[0]], args.models, args.cells_spice,
                               shift_ns=0.37, step_ps=1.0)))
            if args.against_views:
                view_supply = LIBERTY_PAIRS[corner][1][1]
                tasks.append(((cell[0], "view"), folder, f"{cell[0]}_view",
                              deck(cell, corner, view_supply, drivers[cell[0]], args.models, args.cells_spice)))
        results = run_all(args.jobs, tasks)
        steepest = against_views(corner, cells, results) if args.against_views else None

        largest = {drop: 1.0 for drop in DROPS_MV}
        for cell in cells:
            name, load = cell[0], cell[7]
            reference = results[(name, 0)]
            previous = 0.0
            for drop in DROPS_MV:
                figures = results[(name, drop)]
                derate = max(figures["delay_rise"] / reference["delay_rise"],
                             figures["delay_fall"] / reference["delay_fall"])
                if derate < previous - MONOTONIC_TOLERANCE:
                    checks.append(f"{corner} {name}: the derate falls from {previous:.4f} to {derate:.4f} at {drop} mV")
                previous = derate
                largest[drop] = max(largest[drop], derate)
                slew = (figures["slew_rise"] + figures["slew_fall"]) / 2
                table.append([corner, name, drop, f"{nominal - drop / 1000:.3f}", f"{slew:.1f}", f"{load:.1f}",
                              f"{figures['delay_rise']:.2f}", f"{figures['delay_fall']:.2f}", f"{derate:.4f}"])
            check = results[(name, "check")]
            for edge in ("rise", "fall"):
                ratio = check[f"delay_{edge}"] / reference[f"delay_{edge}"]
                line = f"{corner} {name} {edge}: the check run at the corner's supply gives a derate of {ratio:.4f}"
                print(line)
                if abs(ratio - 1.0) > NOMINAL_TOLERANCE:
                    checks.append(line + f", outside 1.000 +- {NOMINAL_TOLERANCE:.3f}")
        for drop in DROPS_MV:
            table.append([corner, "largest", drop, f"{nominal - drop / 1000:.3f}", "-", "-", "-", "-",
                          f"{largest[drop]:.4f}"])

        # The views' steeper ratio, as a factor on the excess of the largest derate
        if steepest:
            ratio, name, edge = steepest
            print(f"views {corner}: largest view / run excess ratio {ratio:.4f} ({name} {edge}), "
                  f"at {DROPS_MV[-1]} mV {1 + ratio * (largest[DROPS_MV[-1]] - 1):.4f} against {largest[DROPS_MV[-1]]:.4f}")
            for drop in DROPS_MV:
                table.append([corner, "views", drop, f"{nominal - drop / 1000:.3f}", "-", "-", "-", "-",
                              f"{1 + ratio * (largest[drop] - 1):.4f}"])
    return table, checks


# KIT VIEWS
def liberty_table(text, cell, output, related, edge, levels):
    # The arc whose condition holds for the inputs as the deck holds them, else the one without a condition.
    start = text.find(f"cell ({cell})")
    end = text.find("\n  cell (", start + 1)
    block = text[start:end if end > 0 else len(text)]
    pin = block[block.find(f"pin ({output})"):]
    chosen = None
    for timing in pin.split("timing ()")[1:]:
        if f'related_pin : "{related}"' not in timing or f"cell_{edge} (" not in timing:
            continue
        condition = re.search(r'\bwhen : "([^"]+)"', timing)
        if condition is None:
            chosen = chosen or timing
            continue
        expression = re.sub(r"!\s*", " not ", condition.group(1))
        for symbol, word in (("&", " and "), ("*", " and "), ("|", " or "), ("+", " or ")):
            expression = expression.replace(symbol, word)
        if eval(re.sub(r"\b([A-Z]\w*)\b", lambda word: str(levels.get(word.group(1), False)), expression)):
            chosen = timing
            break
    if chosen is None:
        raise Failure(f"{cell}: no cell_{edge} arc from {related} to {output}")
    table = chosen[chosen.index(f"cell_{edge} ("):]
    slews = [float(value) for value in re.search(r'index_1 \("([^"]+)"', table).group(1).split(",")]
    loads = [float(value) for value in re.search(r'index_2 \("([^"]+)"', table).group(1).split(",")]
    body = re.search(r"values \((.*?)\);", table, re.S).group(1)
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', body)]
    return slews, loads, values


def liberty_delay(table, slew, load):
    slews, loads, values = table

    def place(axis, value):
        index = max(0, min(len(axis) - 2, sum(1 for point in axis if point <= value) - 1))
        return index, (value - axis[index]) / (axis[index + 1] - axis[index])

    row, row_part = place(slews, slew)
    column, column_part = place(loads, load)
    return (values[row][column] * (1 - row_part) * (1 - column_part)
            + values[row + 1][column] * row_part * (1 - column_part)
            + values[row][column + 1] * (1 - row_part) * column_part
            + values[row + 1][column + 1] * row_part * column_part)


def against_views(corner, cells, results):
    # The runs at the corner's supply and at the supply of the kit's second view, against the views read at
    # each run's own input slew. The schematic netlists carry no wiring of the cells' own layout, and the
    # views come out slightly steeper, so the largest ratio of the two excesses over 1 is returned and the
    # timing may scale the derate's excess by it.
    (low_view, low_supply), (high_view, high_supply) = LIBERTY_PAIRS[corner]
    texts = {low_supply: (LIBERTY_FOLDER / f"sg13g2_stdcell_{low_view}.lib").read_text(),
             high_supply: (LIBERTY_FOLDER / f"sg13g2_stdcell_{high_view}.lib").read_text()}
    steepest = None
    for cell in cells:
        name, group, switching, output, inverting, high, low = cell[:7]
        levels = {**{pin: True for pin in high}, **{pin: False for pin in low}}
        runs = {low_supply: results[(name, 0)], high_supply: results[(name, "view")]}
        line = []
        for edge in ("rise", "fall"):
            input_edge = "rise" if group == "flop" else (("fall" if edge == "rise" else "rise") if inverting else edge)
            views = {}
            for supply, figures in runs.items():
                table = liberty_table(texts[supply], name, output, switching, edge, levels)
                views[supply] = 1000 * liberty_delay(table, figures[f"slew_{input_edge}"] / 1000, cell[7] / 1000)
            low, high = runs[low_supply][f"delay_{edge}"], runs[high_supply][f"delay_{edge}"]
            run_ratio, view_ratio = low / high, views[low_supply] / views[high_supply]
            if run_ratio <= 1 or view_ratio <= 1:
                raise Failure(f"view {corner} {name} {edge}: a delay ratio of {run_ratio:.3f} (view "
                              f"{view_ratio:.3f}) does not grow as the supply falls")
            excess = (view_ratio - 1) / (run_ratio - 1)
            if steepest is None or excess > steepest[0]:
                steepest = (excess, name, edge)
            line.append(f"{edge} {low:.1f} ps (view {views[low_supply]:.1f}), {low_supply:.2f} V / {high_supply:.2f} V "
                        f"{run_ratio:.3f} (view {view_ratio:.3f}, excess x {excess:.3f})")
        print(f"view {corner} {name}: " + "; ".join(line))
    return steepest


# TABLE
HEADER = ["corner", "cell", "drop_mv", "supply_v", "slew_ps", "load_ff", "rise_ps", "fall_ps", "derate"]


def write_table(table, path, command):
    lines = [f"# Generated by {command}; cell delay on the kit's models in ngspice, derate = delay at the drooped "
             f"supply / delay at the corner's own supply; cell 'views': the largest derate with its excess over 1 "
             f"scaled by the steepest ratio of the kit's views against the runs",
             "\t".join(HEADER)]
    lines += ["\t".join(str(value) for value in row) for row in table]
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    rows = {}
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t") != HEADER:
        raise Failure(f"{path}: no header {' '.join(HEADER)}")
    for line in lines[1:]:
        fields = line.split("\t")
        rows[(fields[0], fields[1], int(fields[2]))] = float(fields[8])
    return rows


def compare(table, committed):
    built = {(row[0], row[1], int(row[2])): float(row[8]) for row in table}
    theirs = read_table(committed)
    problems = []
    for key, value in built.items():
        if key not in theirs:
            problems.append(f"{committed} has no row {' '.join(map(str, key))}")
        elif abs(theirs[key] - value) > COMMITTED_TOLERANCE:
            problems.append(f"{committed}: {' '.join(map(str, key))} is {theirs[key]:.4f}, the run gives {value:.4f}")
    return problems


def summary(table):
    cells = []
    for row in table:
        if row[1] not in cells:
            cells.append(row[1])
    for corner in dict.fromkeys(row[0] for row in table):
        drops = DROPS_MV
        print(f"{corner}: derate by drop (mV)".ljust(24) + " ".join(f"{drop:>6d}" for drop in drops))
        for cell in cells:
            values = {row[2]: row[8] for row in table if row[0] == corner and row[1] == cell}
            if values:
                print(f"  {cell:22s}" + " ".join(f"{values[drop]:>6s}" for drop in drops if drop in values))


def main():
    parser = argparse.ArgumentParser(description="Cell delay against supply at the slow and fast corners, in ngspice "
                                                 "on the kit's models, as a derate by drop.")
    parser.add_argument("--work", required=True, help="folder for decks and logs")
    parser.add_argument("--out", required=True, help="derate table to write")
    parser.add_argument("--committed", help="the committed table, which must agree with this run")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--cells", nargs="*", help="a subset of the cells")
    parser.add_argument("--models", type=Path, default=KIT / "libs.tech/ngspice/models")
    parser.add_argument("--cells-spice", type=Path, default=KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
    parser.add_argument("--check-offset-mv", type=float, default=0.0,
                        help="supply of the check run above the corner's own, mV")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--against-views", action="store_true",
                        help="also compare the runs with the kit's views at the corner's and a higher supply")
    args = parser.parse_args()
    args.models = args.models.resolve()
    args.cells_spice = args.cells_spice.resolve()

    try:
        table, checks = characterize(args)
        write_table(table, args.out, "scripts/supply_derate.py (make derate)")
        summary(table)
        if args.committed:
            checks += compare(table, args.committed)
    except (Failure, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("SUPPLY DERATE FAIL")
        return 1
    for line in checks:
        print(f"error: {line}")
    if checks:
        print("SUPPLY DERATE FAIL")
        return 1
    print("SUPPLY DERATE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
