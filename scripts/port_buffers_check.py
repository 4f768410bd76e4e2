#!/usr/bin/env python3
"""Holds every port's first cell beside its pin on a placed or final DEF.

Each signal port net is to reach only cells within REACH_UM of the pin (the distance from the pin's
position to the nearest point of the cell's box), so that the port's own net is a short wire: the
block's timing model takes that net as a lumped load, and the top level pays for its capacitance.
The ports in EXEMPT are not buffered by the flow and are printed with their reason.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_def, read_lef  # noqa: E402

REACH_UM = 75.0                       # depth of the shallowest front-end region (taps, 75.6 um)
EXEMPT = {                            # pattern: reason
    "clk": "the clock root: its first cell is the tree's root, placed by the tree builder",
    "scan_in[*]": "scan chain input, stitched after port buffering, timed in shift mode only",
    "scan_out[*]": "scan chain output, stitched after port buffering, timed in shift mode only",
    "test_mode": "test-mode select, held constant in every mode by case analysis",
}
DEF_SIZE_ORIENTS = {"R90", "R270", "MXR90", "MYR90"}


def exempt(name):
    for pattern, reason in EXEMPT.items():
        if re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name):
            return reason
    return None


def nets_of(text):
    """Component pins of each net, from the NETS section."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError("no NETS section")
    nets = {}
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            name, rest = match.groups()
            nets[name.replace("\\", "")] = [(a.replace("\\", ""), b)
                                           for a, b in re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=REACH_UM)
    args = parser.parse_args()

    try:
        sizes = read_lef(args.lef)
        layout = read_def(args.def_file)
        nets = nets_of(Path(args.def_file).read_text())
    except (OSError, ValueError, AttributeError) as error:
        print(f"error: cannot read the inputs: {error}")
        print("PORT BUFFER CHECK FAIL")
        return 1

    units = layout["units"]
    errors = []
    worst = (0.0, "")
    checked = 0
    far_ports = set()
    skipped = {}
    if not layout["pins"]:
        errors.append("the DEF has no pins")
    for name, pin in sorted(layout["pins"].items()):
        net = nets.get(pin["net"])
        if net is None:                       # supplies are special nets
            continue
        reason = exempt(name)
        if reason:
            skipped[name] = reason
            continue
        if pin["x"] is None:
            errors.append(f"{name}: pin not placed")
            continue
        cells = [component for component, _ in net if component != "PIN"]
        if not cells:
            errors.append(f"{name}: no cell on the port net")
            continue
        checked += 1
        for cell in cells:
            component = layout["components"].get(cell)
            if component is None or component["x"] is None:
                errors.append(f"{name}: cell {cell} is not placed")
                continue
            width, height = sizes[component["master"]]
            if component["orient"] in DEF_SIZE_ORIENTS:
                width, height = height, width
            x0, y0 = component["x"], component["y"]
            x1, y1 = x0 + round(width * units), y0 + round(height * units)
            dx = max(0, x0 - pin["x"], pin["x"] - x1)
            dy = max(0, y0 - pin["y"], pin["y"] - y1)
            distance = (dx + dy) / units
            if distance > worst[0]:
                worst = (distance, f"{name} to {cell}")
            if distance > args.reach:
                far_ports.add(name)
                errors.append(f"{name}: {cell} ({component['master']}) stands {distance:.1f} um from the pin, "
                              f"over {args.reach:g} um")

    groups = {}
    for name, reason in skipped.items():
        groups.setdefault(reason, []).append(name)
    for reason, names in groups.items():
        print(f"exempt: {len(names)} ports ({names[0]}{' ...' if len(names) > 1 else ''}): {reason}")
    print(f"{checked} ports checked, {len(far_ports)} with a cell beyond {args.reach:g} um, "
          f"farthest cell {worst[0]:.1f} um ({worst[1]})")
    for error in errors[:20]:
        print(f"error: {error}")
    if len(errors) > 20:
        print(f"error: {len(errors) - 20} more")
    if errors or checked == 0:
        print("PORT BUFFER CHECK FAIL")
        return 1
    print("PORT BUFFER CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
