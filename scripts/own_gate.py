#!/usr/bin/env python3
"""The verdict of make signoff over the project's own steps.

Each step of make signoff (the 115 MHz grade's sign-off, each own check, its bad inputs, the hand-off views)
appends one line 'STEP<TAB>PASS' or 'STEP<TAB>FAIL' to the status file. A step that failed passes the gate only
if signoff/pending holds a row with the step's name as its key, the project's own row for a bar that stays
open; the row's reason is printed beside it. Every expected step must have reported exactly once; a step
missing, reported twice or with any other word fails the gate, as does a line that cannot be read. A pending
row whose step passed is reported, since it must then be removed.
"""
import argparse
import sys
from pathlib import Path


def read_pending(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if not reason.strip():
            raise SystemExit(f"error: {path}:{number}: a row without a reason: {line!r}")
        rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--status", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--expect", nargs="+", required=True, help="every step that make signoff runs")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    problems = []
    seen = {}
    status = Path(args.status)
    if not status.exists():
        problems.append(f"{status} is missing: no step reported")
        lines = []
    else:
        lines = status.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 2 or fields[1] not in ("PASS", "FAIL"):
            problems.append(f"{status}:{number}: unparsed line {line!r}")
            continue
        step, result = fields
        if step in seen:
            problems.append(f"step {step} reported twice")
        seen[step] = result
    for step in args.expect:
        if step not in seen:
            problems.append(f"step {step} did not report")
    for step in seen:
        if step not in args.expect:
            problems.append(f"step {step} is not one that make signoff runs")

    opened = []
    for step in args.expect:
        result = seen.get(step)
        if result == "PASS":
            print(f"PASS  {step}")
            if step in pending:
                print(f"note: signoff/pending lists {step}, which passed: remove its row")
        elif result == "FAIL":
            if step in pending:
                print(f"OPEN  {step}: {pending[step]}")
                opened.append(step)
            else:
                print(f"FAIL  {step}")
                problems.append(f"step {step} failed and signoff/pending has no row for it")
    for problem in problems:
        print(f"error: {problem}")
    if problems:
        print("OWN STEPS FAIL")
        return 1
    if opened:
        print(f"OWN STEPS OPEN: {len(opened)} failed steps stand in signoff/pending ({', '.join(opened)}); "
              f"the rest passed")
    else:
        print("OWN STEPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
