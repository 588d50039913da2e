#!/usr/bin/env python3
# ==========================================================================
# run_broken.py  The scan check must fail on a broken netlist copy
# ==========================================================================
"""Usage: run_broken.py --netlist V --work DIR --sim "COMMAND" """

import argparse
import pathlib
import re
import subprocess
import sys

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
sys.path.insert(0, str(root / "scripts"))
import scan_check  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=pathlib.Path)
parser.add_argument("--work", required=True, type=pathlib.Path)
parser.add_argument("--sim", required=True)
args = parser.parse_args()

if not args.netlist.is_file():
    print(f"test-scan-check: {args.netlist} is missing")
    print("0 passed, 1 failed")
    sys.exit(1)

# ---- Broken copy ----------------------------------------------------------

# Chain 2 loses its 400th flop's scan input to a tie-low net, which both the
# trace and the shift must see. Chain 5 keeps its wiring, but its 600th flop
# has its scan enable tied low, which only the shift can see.
text = args.netlist.read_text()
cells = scan_check.read_netlist(args.netlist)
results, _ = scan_check.trace(cells, 8, 7)
low = next(pins["L_LO"] for master, pins in cells.values() if master == "sg13g2_tielo" and pins.get("L_LO"))


def rewire(text, instance, pin, net):
    found = re.search(rf"\s\\?{re.escape(instance)}\s+\(", text)
    if not found:
        raise SystemExit(f"test-scan-check: {instance} not found")
    start = found.start()
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\((\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"test-scan-check: {instance}.{pin} not found")
    return text[:start] + statement + text[end:]


text = rewire(text, results[2][1][399], "SCD", low)
text = rewire(text, results[5][1][599], "SCE", low)
args.work.mkdir(parents=True, exist_ok=True)
broken = args.work / "hdc_broken.v"
broken.write_text(text)
print(f"chain 2: {results[2][1][399]} SCD to {low}")
print(f"chain 5: {results[5][1][599]} SCE to {low}")

# ---- Check on the copy ----------------------------------------------------

expected = ["trace 2", "trace all", "shift 2", "shift 5"]
run = subprocess.run([sys.executable, str(root / "scripts/scan_check.py"), "--netlist", str(broken),
                      "--work", str(args.work), "--sim", args.sim], capture_output=True, text=True)
print(run.stdout, end="")
failed = {line[6:20].strip() for line in run.stdout.splitlines() if line.startswith("FAIL")}
missed = [label for label in expected if label not in failed]
extra = sorted(failed - set(expected))
if run.returncode != 1 or missed or extra:
    print(run.stderr, end="")
    print(f"test-scan-check: exit {run.returncode}, not caught: {', '.join(missed) or 'none'}, "
          f"unexpected: {', '.join(extra) or 'none'}")
    print("0 passed, 1 failed")
    sys.exit(1)
print(f"test-scan-check: the check failed on exactly {', '.join(expected)}, as it must")
print("1 passed, 0 failed")
