#!/usr/bin/env python3
"""Write the design file of the ECO's sign-off: the patched copy's design.json, with its RTL, bench,
model and vectors taken from the copy. The bench runs from the repository's root, so each run is
given the copy's vectors by +cases. The interface note and the flow's files stay the repository's."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, help="root of the patched copy, relative to the repository")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(args.copy, "design.json")))

    def moved(path):
        target = os.path.join(args.copy, path)
        if not os.path.exists(target):
            sys.exit(f"error: {target} is missing")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
    design["model"] = moved(design["model"])
    design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
    cases = moved("tests/cases")
    design["bench"]["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in design["bench"]["plusargs"]]
    json.dump(design, open(args.out, "w"), indent=2)
    print(f"eco design: {len(design['files'])} RTL files and {len(design['bench']['plusargs'])} bench runs from {args.copy}")


if __name__ == "__main__":
    main()
