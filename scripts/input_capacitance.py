#!/usr/bin/env python3
"""Print the summed input-pin capacitance of the standard cells in a netlist, from one Liberty file."""
import argparse
import re
import sys


def input_caps(liberty_text):
    caps = {}
    for cell in re.finditer(r"\n  cell \(([^)]+)\) \{(.*?)\n  \}", liberty_text, re.S):
        for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", cell.group(2), re.S):
            body = pin.group(2)
            if 'direction : "input"' not in body:
                continue
            value = re.search(r"\n      capacitance : ([\d.eE+-]+)", body)
            if value:
                caps[(cell.group(1), pin.group(1))] = float(value.group(1))
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()
    caps = input_caps(open(args.liberty).read())
    if not caps:
        sys.exit(f"no input pin capacitance found in {args.liberty}")
    netlist = open(args.netlist).read()
    total = 0.0
    pins = 0
    cells = 0
    for inst in re.finditer(r"^\s*(sg13g2_\w+)\s+\S+\s*\((.*?)\);", netlist, re.S | re.M):
        cells += 1
        for name in re.findall(r"\.(\w+)\(", inst.group(2)):
            if (inst.group(1), name) in caps:
                total += caps[(inst.group(1), name)]
                pins += 1
    if not pins:
        sys.exit(f"no standard-cell input pins found in {args.netlist}")
    print(f"{cells} cells, {pins} input pins, {total:.1f} pF")


if __name__ == "__main__":
    main()
