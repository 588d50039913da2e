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

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
