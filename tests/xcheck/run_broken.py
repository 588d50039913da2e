#!/usr/bin/env python3
# ==========================================================================
# run_broken.py  The four-state check must fail without one flop's reset
# ==========================================================================
"""Usage: run_broken.py --work DIR --sim "COMMAND" RTL..."""

import argparse
import pathlib
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--sim", required=True)
parser.add_argument("rtl", nargs="+")
args = parser.parse_args()

# ---- Patched copy ---------------------------------------------------------

# s_axi_bvalid loses its reset value. The copy stands in the work folder,
# and the RTL itself is never written.
target = "hdc_axi.sv"
removed = "      s_axi_bvalid <= 1'b0;\n"
copy = args.work.resolve() / "rtl"
copy.mkdir(parents=True, exist_ok=True)
sources = []
for source in map(pathlib.Path, args.rtl):
    if source.name == target:
        text = source.read_text()
        reset = text.index("if (!rst_n) begin\n" + removed)
        patched = text[:reset] + text[reset:].replace(removed, "", 1)
        (copy / target).write_text(patched)
        print(f"{copy / target}: reset of s_axi_bvalid removed")
        source = copy / target
    sources.append(str(source))
if str(copy / target) not in sources:
    print(f"test-xcheck: {target} is not in the RTL")
    print("0 passed, 1 failed")
    sys.exit(1)

# ---- Check on the copy ----------------------------------------------------

run = subprocess.run([sys.executable, str(here / "run.py"), "--work", str(args.work), "--sim", args.sim, *sources],
                     capture_output=True, text=True)
print(run.stdout, end="")
failed = {line[6:28].strip() for line in run.stdout.splitlines() if line.startswith("FAIL")}
if run.returncode != 1 or "rtl s_axi_bvalid" not in failed:
    print(run.stderr, end="")
    print(f"test-xcheck: exit {run.returncode}, s_axi_bvalid {'caught' if 'rtl s_axi_bvalid' in failed else 'not caught'}")
    print("0 passed, 1 failed")
    sys.exit(1)
print(f"test-xcheck: the check failed on {', '.join(sorted(failed))}, as it must")
print("1 passed, 0 failed")
