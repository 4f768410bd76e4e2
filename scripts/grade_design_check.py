import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--period", type=float, required=True)
args = parser.parse_args()

try:
    design = json.load(open(args.design))
    grade = json.load(open(args.grade))
except (OSError, ValueError) as error:
    print(f"error: {error}")
    print("GRADE DESIGN FAIL")
    sys.exit(1)

# Everything but the clock's period and target must match the design
faults = []
clocks = grade.get("clocks", [])
if len(clocks) != 1 or clocks[0].get("period_ns") != args.period or clocks[0].get("target_ns") != args.period:
    faults.append(f"{args.grade}: the clock is not {args.period} ns: {clocks}")
expected = dict(design)
expected["clocks"] = [dict(clock, period_ns=args.period, target_ns=args.period) for clock in design.get("clocks", [])]
for key in sorted(set(expected) | set(grade)):
    if expected.get(key) != grade.get(key):
        faults.append(f"{args.grade}: '{key}' differs from {args.design}")

for fault in faults:
    print(f"error: {fault}")
print("GRADE DESIGN PASS" if not faults else "GRADE DESIGN FAIL")
sys.exit(1 if faults else 0)
