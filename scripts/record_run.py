#!/usr/bin/env python3
# ==========================================================================
# record_run.py  Row of runs/runs.csv from the current layout build
# ==========================================================================
"""Usage: record_run.py RUN [STAGE]"""

import csv
import datetime
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
build = root / "build/flow"
table = root / "runs/runs.csv"
columns = ["run", "date", "commit", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "place_overflow", "drc",
           "cell_area_um2"]


def main(run, stage):
    summary = (build / "reports/place_summary.txt").read_text()
    overall = re.search(r"^all\s+setup_wns\s+(\S+)\s+setup_tns\s+(\S+)\s+hold_wns\s+(\S+)", summary, re.M)
    area = re.search(r"^area\s+cells\s+(\S+)", summary, re.M)
    place_overflow = re.findall(r"Final overflow:\s+(\S+)", (build / "logs/3_1_place.log").read_text())
    if not overall or not area or not place_overflow:
        sys.exit("record_run: the placement reports lack a figure")

    # Global routing's overflow, in tracks, from its final congestion report
    routed = build / "logs/5_1_grt.log"
    overflow = ""
    if stage != "global placement":
        if not routed.exists():
            sys.exit(f"record_run: {routed} is missing")
        totals = re.findall(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)", routed.read_text(), re.M)
        if not totals:
            sys.exit(f"record_run: {routed} has no final congestion report")
        overflow = totals[-1]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True, text=True)
    row = {"run": run, "date": datetime.date.today().isoformat(),
           "commit": commit.stdout.strip() if commit.returncode == 0 else "uncommitted", "stage": stage,
           "wns_ns": overall.group(1), "tns_ns": overall.group(2), "hold_ns": overall.group(3),
           "overflow": overflow, "place_overflow": place_overflow[-1], "drc": "", "cell_area_um2": area.group(1)}
    new = not table.exists()
    with table.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=columns)
        if new:
            writer.writeheader()
        writer.writerow(row)
    print(",".join(row[column] for column in columns))


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else "global placement")
