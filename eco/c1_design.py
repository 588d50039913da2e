#!/usr/bin/env python3
# ==========================================================================
# c1_design.py  Revision C1 design.json from the A1 one
# ==========================================================================

import argparse
import json
import sys

MAX_RUNS = 12
CARRIER = "+test=dec_changed"


def main():
    parser = argparse.ArgumentParser(description="Checks and completes the design.json of revision C1")
    parser.add_argument("design", help="design.json written by a1_design.py, edited in place")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # The A1 bench already has the twelve runs that the sign-off allows, so
    # C1's part plays inside dec_changed and no run is added.
    runs = bench["plusargs"]
    carriers = [run for run in runs if run.split()[0] == CARRIER]
    if len(carriers) != 1:
        print(f"{args.design}: expected one run {CARRIER}, found {len(carriers)}", file=sys.stderr)
        return 1
    if len(runs) > MAX_RUNS:
        print(f"{args.design}: {len(runs)} runs, at most {MAX_RUNS}", file=sys.stderr)
        return 1
    cases = [path for path in bench["data"] if path.endswith("/cases")]
    missing = [run for run in runs if not any(f"+cases={path}" in run.split() for path in cases)]
    if len(cases) != 1 or missing:
        print(f"{args.design}: runs without the revision's cases: {missing or runs}", file=sys.stderr)
        return 1

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
