#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_points  # noqa: E402

SOURCES = re.compile(r"(?:^#[^\n]*\n)*^sources\.VDD = \[.*?^\]\n^sources\.VSS = \[.*?^\]\n", re.S | re.M)
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")
FED = re.compile(r"(\w+) at the (\d+) points of power\.sources")


def resolve(path, variables):
    return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), path)


def write_config(args):
    text = open(args.config).read()
    config = tomllib.loads(text)
    variables = dict(config.get("vars", {}))
    for setting in args.var:
        name, value = setting.split("=", 1)
        variables[name] = value
    def_file = resolve(config["files"]["def"], variables)
    points, where = feed_points.feed_points(open(def_file).read(), args.pitch, args.first, args.edges,
                                            args.inset, args.ring_step)

    # Only the feed points differ from the sign-off configuration
    if not SOURCES.search(text):
        raise SystemExit(f"{args.config}: no sources.VDD and sources.VSS lists, one after the other, to replace")
    sources = f"# Feed points of the case {args.name}: the {where}.\n" + feed_points.format_sources(points)
    study = (f"# Written by scripts/ir_study.py from {args.config} and {def_file}; never committed.\n"
             'name = "kingpost"\n' + SOURCES.sub(lambda match: sources, text))

    parsed = tomllib.loads(study)["power"]["sources"]
    for net in feed_points.NETS:
        if len(parsed[net]) != len(points[net]):
            raise SystemExit(f"{args.out}: {net} has {len(parsed[net])} sources, expected {len(points[net])}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.write(study)
    print(f"{args.out}: " + ", ".join(f"{len(points[net])} {net}" for net in feed_points.NETS) + f" feed points; {where}")


def read_case(report_file):
    report = json.load(open(report_file))
    ir = report["checks"].get("ir")
    power = report["checks"].get("power")
    if ir is None or power is None:
        raise ValueError("the run has no ir or power check")
    fed = {net: int(count) for note in ir.get("notes", []) for net, count in FED.findall(note)}
    rails = {}
    for net in feed_points.NETS:
        item = next((item for item in ir["items"] if item["name"] == f"drop/{net}"), None)
        match = DROP.match(item["text"]) if item else None
        if not match:
            raise ValueError(f"no drop figure for {net} in the ir check ({ir['status']})")
        percent, limit, millivolts, instance, x, y = match.groups()
        rails[net] = dict(percent=float(percent), limit=float(limit), millivolts=float(millivolts),
                          instance=instance, x=float(x), y=float(y), fed=fed.get(net), status=item["status"])
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), "")
    watts = re.match(r"([\d.]+) mW", total)
    return rails, float(watts.group(1)) if watts else None


def print_table(args):
    header = ["case", "net", "feed points", "drop mV", "drop %", "limit %", "worst point (x, y um)", "instance",
              "power mW"]
    rows = []
    failed = []
    for case in args.cases:
        report_file = os.path.join(args.runs, f"{args.prefix}{case}", "report.json")
        try:
            rails, power = read_case(report_file)
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
            failed.append(f"{case}: {report_file}: {error}")
            continue
        for net in feed_points.NETS:
            rail = rails[net]
            verdict = "" if rail["percent"] <= rail["limit"] else " OVER"
            rows.append([case, net, str(rail["fed"]), f"{rail['millivolts']:.3f}", f"{rail['percent']:.4f}{verdict}",
                         f"{rail['limit']:g}", f"({rail['x']:.1f}, {rail['y']:.1f})", rail["instance"],
                         f"{power:.2f}" if power is not None else "-"])

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    for error in failed:
        lines.append(f"error: {error}")
    lines.append("IR STUDY FAIL: a case has no drop figures" if failed else "IR STUDY DONE")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    config = commands.add_parser("config", help="write the sign-off configuration of one case")
    config.add_argument("--config", default="signoff/kingpost_140.toml")
    config.add_argument("--var", action="append", default=[], help="NAME=VALUE, as signoff's -D")
    config.add_argument("--name", required=True)
    config.add_argument("--out", required=True)
    feed_points.add_arguments(config)

    table = commands.add_parser("table", help="print the drop of every case from its sign-off report")
    table.add_argument("--runs", default="build/signoff")
    table.add_argument("--prefix", default="ir-")
    table.add_argument("--out")
    table.add_argument("cases", nargs="+")

    args = parser.parse_args()
    if args.command == "config":
        write_config(args)
        return 0
    return print_table(args)


if __name__ == "__main__":
    sys.exit(main())
