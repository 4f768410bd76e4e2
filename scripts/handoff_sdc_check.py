#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOLERANCE_NS = 0.005
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_input_transition", "set_load", "set_max_fanout", "set_max_transition", "set_max_capacitance",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_operating_conditions", "set_units", "current_design",
}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"}


def read_file(path):
    # Commands of the file, with the comment lines just above each.
    commands = []
    comments = []
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            comments = []
        elif stripped.startswith("#"):
            comments.append(stripped)
        else:
            commands.append((number, stripped, comments))
            comments = []
    return commands


def static_errors(path):
    errors = []
    pins = set()
    for number, line, comments in read_file(path):
        word = line.split()[0]
        if word not in SDC_COMMANDS:
            errors.append(f"{path}:{number}: '{word}' is not an SDC command (the file must read alone)")
        if "$" in re.sub(r"\{[^{}]*\}", "", line) or re.search(r"\benv\b|getenv", line):
            errors.append(f"{path}:{number}: reads a variable")
        if re.search(r"\[\s*(source|read_sdc|include)\b", line):
            errors.append(f"{path}:{number}: sources another file")
        reasons = [comment for comment in comments if not re.match(r"^# [A-Z][A-Z ]+$", comment)]
        if word in EXCEPTIONS and not reasons:
            errors.append(f"{path}:{number}: {word} without a comment that gives its reason")
        if word in ("set_input_delay", "set_output_delay"):
            match = re.search(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|\S+?)\]", line)
            if not match:
                errors.append(f"{path}:{number}: port delay without -reference_pin")
            else:
                pins.add(match.group(1).strip())
    if len(pins) > 1:
        errors.append(f"{path}: the port delays name {len(pins)} reference pins")
    return errors, pins


def session_slacks(path, sdc_name):
    text = Path(path).read_text()
    errors = []
    for line in text.splitlines():
        if line.startswith("Error") or (line.startswith("Warning") and sdc_name in line):
            errors.append(f"{Path(path).name}: {line.strip()}")
    found = {}
    for side in ("setup", "hold"):
        match = re.search(rf"^worst {side} (-?[\d.]+)$", text, re.M)
        if match:
            found[side] = float(match.group(1))
        else:
            errors.append(f"{Path(path).name}: no worst {side} slack, the session did not finish")
    return found, errors


def main():
    parser = argparse.ArgumentParser(description="Checks a hand-off SDC on its own and its worst slacks, read back in a "
                                                 "fresh timing session at each corner, against the sign-off's.")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--session", nargs="+", required=True, metavar="CORNER=LOG")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    args = parser.parse_args()

    errors = []
    try:
        problems, pins = static_errors(args.sdc)
        errors += problems
        figures = json.loads(Path(args.report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        print(f"error: {error}")
        print("SDC CHECK FAIL")
        return 1
    print(f"{args.mode}: {len(read_file(args.sdc))} commands, reference pin {', '.join(sorted(pins)) or 'none'}")

    print(f"{'mode':<6} {'corner':<16} {'side':<6} {'sign-off ns':>12} {'hand-off ns':>12} {'ps':>7}")
    for entry in args.session:
        corner, _, log = entry.partition("=")
        try:
            slacks, problems = session_slacks(log, Path(args.sdc).name)
        except OSError as error:
            errors.append(str(error))
            continue
        errors += problems
        for side, value in slacks.items():
            key = f"{side}_slack_{args.mode}_{corner}_ns"
            if key not in figures:
                errors.append(f"the sign-off report has no {key}")
                continue
            difference = value - figures[key]
            print(f"{args.mode:<6} {corner:<16} {side:<6} {figures[key]:>12.6f} {value:>12.6f} {1e3 * difference:>+7.2f}")
            if abs(difference) > args.tolerance:
                errors.append(f"{args.mode} {corner} {side}: {value:.6f} ns against sign-off's {figures[key]:.6f}, "
                              f"{1e3 * difference:+.1f} ps")

    for line in errors[:30]:
        print(f"error: {line}")
    print("SDC CHECK " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
