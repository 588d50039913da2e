#!/usr/bin/env python3
# ==========================================================================
# design.py  Revision D0 design.json bench check
# ==========================================================================

import argparse
import json
import sys

MAX_RUNS = 12
CARRIERS = ["+test=gaps", "+test=framing"]


def main():
    parser = argparse.ArgumentParser(description="Checks the bench runs of the revision D0 design.json")
    parser.add_argument("design", help="design.json of revision D0, rewritten in place")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    runs = bench["plusargs"]

    # D0's parts play inside gaps and framing, so no run is added.
    if len(runs) > MAX_RUNS:
        print(f"{args.design}: {len(runs)} runs, at most {MAX_RUNS}", file=sys.stderr)
        return 1
    for carrier in CARRIERS:
        found = [run for run in runs if run.split()[0] == carrier]
        if len(found) != 1:
            print(f"{args.design}: expected one run {carrier}, found {len(found)}", file=sys.stderr)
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
