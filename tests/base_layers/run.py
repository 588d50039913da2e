#!/usr/bin/env python3
# ==========================================================================
# run.py  The base-layer compare must fail on a moved cell
# ==========================================================================
import argparse
import pathlib
import shutil
import subprocess
import sys

import klayout.db as db

here = pathlib.Path(__file__).parent
root = here.parent.parent
compare = root / "scripts" / "compare_base_layers.py"

parser = argparse.ArgumentParser(description="Run the base-layer compare on good and broken copies of a GDS.")
parser.add_argument("--gds", default=str(root / "build/flow/6_final.gds"), help="A0's merged GDS")
parser.add_argument("--work", default=str(root / "build/base_layers"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
source = work / "a0.gds"
shutil.copyfile(args.gds, source)

# ---- Broken copies --------------------------------------------------------

# One logic cell moves by a site, 0.48 um to the east.
layout = db.Layout()
layout.read(str(source))
top = layout.top_cell()
moved = None
for instance in top.each_inst():
    if instance.cell.name.startswith(("sg13g2_nand2_", "sg13g2_nor2_", "sg13g2_inv_")):
        moved = instance
        break
if moved is None:
    sys.exit("test-base-layers: no NAND2, NOR2 or inverter in the top cell to move")
place = moved.dbbox().p1
name = moved.cell.name
moved.transform(db.Trans(db.Vector(round(0.48 / layout.dbu), 0)))
layout.write(str(work / "moved.gds"))

# NWell is taken off a copy altogether.
layout = db.Layout()
layout.read(str(source))
layout.clear_layer(layout.find_layer(31, 0))
layout.write(str(work / "no_nwell.gds"))

shutil.copyfile(source, work / "copy.gds")

# ---- Cases ----------------------------------------------------------------

cases = [
    ("copy of A0", work / "copy.gds", 0, ["base-layers: PASS"]),
    (f"{name} at ({place.x:.2f}, {place.y:.2f}) um moved 0.48 um east", work / "moved.gds", 1,
     ["FAIL  Activ.drawing", "base-layers: FAIL"]),
    ("NWell removed", work / "no_nwell.gds", 1, ["NWell.drawing 31/0", "missing in", "base-layers: FAIL"]),
    ("second file missing", work / "absent.gds", 2, ["cannot compare"]),
]
missed = []
for title, other, code, expected in cases:
    run = subprocess.run([sys.executable, str(compare), "--threads", str(args.threads), str(source), str(other)],
                         capture_output=True, text=True)
    print(f"---- {title}: exit {run.returncode}")
    print(run.stdout + run.stderr, end="")
    if run.returncode != code or any(text not in run.stdout for text in expected):
        missed.append(title)

if missed:
    print(f"test-base-layers: not as expected: {'; '.join(missed)}")
    sys.exit(1)
print(f"test-base-layers: all {len(cases)} cases as expected, the moved cell and the missing layer fail")
