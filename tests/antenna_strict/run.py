#!/usr/bin/env python3
# ==========================================================================
# run.py  The strict antenna check must fail on a GDS without its diodes
# ==========================================================================
import argparse
import pathlib
import subprocess
import sys

import klayout.db as db

here = pathlib.Path(__file__).parent
root = here.parent.parent
check = root / "scripts" / "antenna_strict.py"

parser = argparse.ArgumentParser(description="Run the strict antenna check on broken copies of a GDS.")
parser.add_argument("--gds", default=str(root / "build/flow/6_final.gds"), help="A0's merged GDS")
parser.add_argument("--work", default=str(root / "build/antenna_strict/test"))
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# ---- Broken copies --------------------------------------------------------

# Every antenna diode of the layout is taken out, so that the nets that the
# flow repaired carry their long wires to bare gates.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
diodes = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_antennanp")]
if not diodes:
    sys.exit("test-antenna-strict: the layout has no antenna diode to take out")
for instance in diodes:
    instance.delete()
layout.write(str(work / "no_diodes.gds"))

# ---- Cases ----------------------------------------------------------------

cases = [
    (f"{len(diodes)} antenna diodes taken out", work / "no_diodes.gds", 1),
    ("GDS missing", work / "absent.gds", 2),
]
failed = 0
for name, gds, expected in cases:
    print(f"---- {name}: ", end="", flush=True)
    result = subprocess.run([sys.executable, str(check), str(gds), "--work", str(work / gds.stem),
                             "--threads", str(args.threads)], capture_output=True, text=True)
    print(f"exit {result.returncode}")
    print(result.stdout, end="")
    if result.returncode != expected:
        print(f"test-antenna-strict: {name} gave exit {result.returncode}, not {expected}")
        failed += 1

if failed:
    print(f"test-antenna-strict: {failed} of {len(cases)} cases not as expected")
    sys.exit(1)
print("test-antenna-strict: both cases as expected, the layout without diodes fails")
