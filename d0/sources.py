#!/usr/bin/env python3
# ==========================================================================
# sources.py  Revision D0 file list and SRAMs in design.json
# ==========================================================================

import argparse
import json
import os
import sys

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
]

# The one-port wrappers take the place of the raw header's two-bank wrapper
DROPPED = "hdc_sram_raw.sv"
ADDED = ["hdc_sram_line.sv", "hdc_sram_hdr.sv"]


def main():
    parser = argparse.ArgumentParser(description="Sets D0's RTL files and SRAMs in its design.json")
    parser.add_argument("design", help="design.json written by a1_design.py, edited in place")
    parser.add_argument("rtl", help="D0's RTL folder")
    args = parser.parse_args()
    rtl = args.rtl.rstrip("/")

    with open(args.design) as handle:
        design = json.load(handle)

    files = []
    for path in design["files"]:
        if os.path.basename(path) == DROPPED:
            files.extend(f"{rtl}/{name}" for name in ADDED)
        else:
            files.append(path)
    if len(files) != len(design["files"]) + len(ADDED) - 1:
        print(f"{args.design}: no {DROPPED} in the file list", file=sys.stderr)
        return 1

    present = sorted(name for name in os.listdir(rtl) if name.endswith(".sv"))
    listed = sorted(os.path.basename(path) for path in files)
    if present != listed or any(os.path.dirname(path) != rtl for path in files):
        print(f"{args.design}: file list {listed} against {rtl}: {present}", file=sys.stderr)
        return 1

    design["files"] = files
    design["macros"] = MACROS

    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
