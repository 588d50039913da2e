#!/usr/bin/env python3
# ==========================================================================
# run.py  The pin compare must fail on a moved pin
# ==========================================================================
import argparse
import pathlib
import re
import subprocess
import sys

here = pathlib.Path(__file__).parent
root = here.parent.parent
compare = root / "scripts" / "compare_pins.py"

parser = argparse.ArgumentParser(description="Run the pin compare on good and broken copies of a LEF.")
parser.add_argument("--lef", default=str(root / "build/handoff/b0/hdc.lef"), help="B0's hand-off LEF")
parser.add_argument("--work", default=str(root / "build/compare_pins"))
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
text = pathlib.Path(args.lef).read_text()

# ---- Broken copies --------------------------------------------------------

# The first rectangle of pin smp_i[0] moves by 0.48 um to the north.
pin = re.search(r"^  PIN smp_i\[0\]\n(.*?)^  END smp_i\[0\]", text, re.S | re.M)
if pin is None:
    sys.exit("test-pins: no pin smp_i[0] in the LEF")
rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin.group(1))
x0, y0, x1, y1 = (float(value) for value in rect.groups())
moved_rect = f"RECT  {x0:.2f} {y0 + 0.48:.2f} {x1:.2f} {y1 + 0.48:.2f}"
moved = text[: pin.start(1) + rect.start()] + moved_rect + text[pin.start(1) + rect.end():]

# The same pin on another layer
layered = text[: pin.start(1)] + re.sub(r"LAYER Metal\d ;\n(\s+RECT)", r"LAYER TopMetal1 ;\n\1", pin.group(1), count=1) \
    + text[pin.end(1):]

# A taller outline, and a LEF cut off after its first pins
taller = re.sub(r"SIZE (\S+) BY (\S+) ;", lambda m: f"SIZE {m.group(1)} BY {float(m.group(2)) + 0.42:.2f} ;", text, count=1)
cut = text[: text.index("  PIN ")]

cases = [
    ("copy of the LEF", text, 0, ["compare-pins: PASS"]),
    ("smp_i[0] moved 0.48 um north", moved, 1, ["pin smp_i[0] shapes", "compare-pins: FAIL"]),
    ("smp_i[0] on TopMetal1", layered, 1, ["pin smp_i[0] shapes", "compare-pins: FAIL"]),
    ("outline 0.42 um taller", taller, 1, ["outline SIZE", "compare-pins: FAIL"]),
    ("LEF cut off before its pins", cut, 2, ["no PIN"]),
]

# ---- Cases ----------------------------------------------------------------

reference = work / "reference.lef"
reference.write_text(text)
failed = 0
for number, (name, content, expected, phrases) in enumerate(cases):
    candidate = work / f"case_{number}.lef"
    candidate.write_text(content)
    result = subprocess.run([sys.executable, str(compare), str(reference), str(candidate)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    missing = [phrase for phrase in phrases if phrase not in output]
    good = result.returncode == expected and not missing
    failed += not good
    print(f"{'ok  ' if good else 'FAIL'}  {name}: exit {result.returncode} (expected {expected})"
          + (f", missing {missing}" if missing else ""))
print(f"test-pins: {len(cases) - failed} of {len(cases)} cases as expected")
sys.exit(1 if failed else 0)
