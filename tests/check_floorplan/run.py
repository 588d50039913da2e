#!/usr/bin/env python3
# ==========================================================================
# run.py  The floorplan check must fail on a broken layout
# ==========================================================================
import pathlib
import subprocess
import sys

here = pathlib.Path(__file__).parent
root = here.parent.parent
# bad.def mirrors u_sum0, swaps the south SRAMs, puts smp_i[0] on the east
# edge and scan_out[0] on Metal4, draws grid wires on TopMetal2, keeps one
# channel blockage, breaks every chain and leaves a spare cluster loose.
expected = ["sram rows", "keep-outs", "pins", "layers", "scan chains", "scan_en tree", "spares"]

run = subprocess.run([sys.executable, str(root / "scripts/check_floorplan.py"), "--def", str(here / "bad.def"),
                      "--setup", str(root / "flow/setup.tcl"), "--spec", str(root / "doc/spec.rst"),
                      "--interface", str(root / "doc/interface.rst")],
                     capture_output=True, text=True)
print(run.stdout, end="")
failed = {line[6:20].strip() for line in run.stdout.splitlines() if line.startswith("FAIL")}
missed = [name for name in expected if name not in failed]
if run.returncode != 1 or missed or run.stderr:
    print(run.stderr, end="")
    print(f"test-check-floorplan: exit {run.returncode}, not caught: {', '.join(missed) or 'none'}")
    sys.exit(1)
print(f"test-check-floorplan: the check failed on all {len(expected)} faults, as it must")
