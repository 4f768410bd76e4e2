#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNER = "slow_1p08V_125C"
MODE = "func"
TOLERANCE_NS = 0.005              # the hand-off SDC check's bar against sign-off's slacks


class Failure(Exception):
    pass


def revision(liberty):
    text = Path(liberty).read_text(errors="replace")[:4000]
    found = re.search(r"revision\s*:\s*\"?\$?Revision:\s*([\w.]+)", text)
    return found.group(1) if found else "unknown"


def worst_setup(label, libraries, args, period, folder):
    log = folder / f"{label}.log"
    environment = dict(os.environ, KINGPOST_MODE=MODE, KINGPOST_PERIOD=str(period), SETUP_LIBS=" ".join(libraries),
                       SETUP_NETLIST=args.netlist, SETUP_SDC=args.sdc, SETUP_SPEF=args.spef)
    with open(log, "w") as output:
        subprocess.run(["sta", "-no_init", "-exit", "-threads", "1", args.script], env=environment,
                       stdout=output, stderr=subprocess.STDOUT, check=False)
    text = log.read_text()
    found = re.search(r"^worst setup (-?[\d.]+)$", text, re.M)
    if not found:
        tail = [line for line in text.splitlines() if not line.startswith("Warning")][-5:]
        raise Failure(f"{label}: no worst setup in {log}: " + " | ".join(tail))
    path = re.search(r"^worst path (\S+) (\S+)$", text, re.M)
    return float(found.group(1)), f"{path.group(1)} to {path.group(2)}" if path else "an unnamed path"


def main():
    parser = argparse.ArgumentParser(description="Worst setup at the slow corner in functional mode with the sign-off's "
                                                 "cell views and with the kit's own, on the sign-off's extraction.")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--script", required=True, help="the timing script")
    parser.add_argument("--signoff-libs", nargs="+", required=True)
    parser.add_argument("--kit-libs", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the two sessions' logs")
    parser.add_argument("--min-slack", type=float, default=0.0,
                        help="worst setup slack, ns, that the kit's views must keep")
    args = parser.parse_args()

    try:
        figures = json.loads(Path(args.report).read_text())["figures"]
        period = figures["period_clk_ns"]
        signed = figures[f"setup_slack_{MODE}_{CORNER}_ns"]
        folder = Path(args.out)
        folder.mkdir(parents=True, exist_ok=True)

        # The session with the sign-off's views must repeat the sign-off's figure, so that the second one
        # differs from it by the views alone.
        ours, ours_path = worst_setup("signoff_views", args.signoff_libs, args, period, folder)
        print(f"{CORNER} {MODE} at {period} ns, sign-off's views ({revision(args.signoff_libs[0])}): "
              f"worst setup {ours:+.3f} ns, {ours_path}; sign-off {signed:+.3f} ns")
        if abs(ours - signed) > TOLERANCE_NS:
            raise Failure(f"the session with the sign-off's views gives {ours:+.4f} ns against sign-off's "
                          f"{signed:+.4f} ns, more than {1000 * TOLERANCE_NS:.0f} ps apart")

        kit, kit_path = worst_setup("kit_views", args.kit_libs, args, period, folder)
        print(f"{CORNER} {MODE} at {period} ns, kit's views ({revision(args.kit_libs[0])}): "
              f"worst setup {kit:+.3f} ns, {kit_path}")
        print(f"margin to the kit's views: {kit - signed:+.3f} ns of setup slack against sign-off's")
        if kit < args.min_slack:
            raise Failure(f"the kit's views give {kit:+.3f} ns of setup, under {args.min_slack:+.3f} ns")
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        print("KIT VIEW SETUP FAIL")
        return 1
    print("KIT VIEW SETUP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
