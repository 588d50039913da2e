#!/usr/bin/env python3
# ==========================================================================
# a1_design.py  Revision A1 design.json from the A0 one
# ==========================================================================

import argparse
import json
import sys

A1_RUNS = ["+test=hold", "+test=dec_changed"]


def main():
    parser = argparse.ArgumentParser(description="Writes the design.json of revision A1")
    parser.add_argument("design", help="design.json of revision A0")
    parser.add_argument("build", help="A1 build folder, holding rtl/, tb/, model/ and cases/")
    parser.add_argument("out", help="design.json of revision A1")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="a later revision's clock period (and target), for each clock that changes")
    parser.add_argument("--sdc", action="append", default=[],
                        help="a later revision's flow constraints, in place of the A0 ones")
    args = parser.parse_args()
    build = args.build.rstrip("/")
    cases = f"{build}/cases"

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        for folder in ("rtl/", "tb/", "model/"):
            if path.startswith(folder):
                return f"{build}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["data"] = [cases if path == "tests/cases" else path for path in bench["data"]]
    if cases not in bench["data"]:
        print(f"the A0 bench reads no tests/cases, so {cases} has no place", file=sys.stderr)
        return 1
    bench["plusargs"] = [f"{run} +cases={cases}" for run in bench["plusargs"] + A1_RUNS]

    periods = {}
    for entry in args.clock:
        port, _, value = entry.partition("=")
        periods[port] = float(value)
    for clock in design["clocks"]:
        if clock["port"] in periods:
            clock["period_ns"] = clock["target_ns"] = periods.pop(clock["port"])
    if periods:
        print(f"no clock on port {', '.join(periods)} in {args.design}", file=sys.stderr)
        return 1
    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
