#!/usr/bin/env python3
# ==========================================================================
# run.py  The slack agreement must fail on a shifted or broken input
# ==========================================================================
import argparse
import pathlib
import subprocess
import sys

here = pathlib.Path(__file__).parent
root = here.parent.parent
agreement = root / "scripts" / "slack_agreement.py"

parser = argparse.ArgumentParser(description="Run the slack agreement on good and broken copies of the flow's slacks.")
parser.add_argument("--flow", required=True, help="the flow's 6_final_endpoints.tsv")
parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the main mode")
parser.add_argument("--work", default=str(root / "build/slack_agreement"))
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
lines = pathlib.Path(args.flow).read_text().splitlines()

# ---- Broken copies --------------------------------------------------------

# Every setup slack 0.05 ns better, as the flow was before its extraction
# followed the sign-off's
shifted = [lines[0]] + [
    "\t".join(fields[:3] + [f"{float(fields[3]) + 0.05:.4f}"]) if fields[1] == "max" else line
    for line, fields in ((line, line.split("\t")) for line in lines[1:])
]
# The slow corner's endpoints left out, and a line with no number
no_setup = [line for line in lines if not line.startswith("slow\t")]
garbled = lines[:5] + ["slow\tmax\tu_x/D\tnan-ish"] + lines[5:]

# The flow's worst setup slack as nan, the setup lines labelled with the
# fast corner, and that endpoint given a second time
worst = min((line for line in lines[1:] if line.split("\t")[1] == "max"), key=lambda line: float(line.split("\t")[3]))
not_finite = [line.rsplit("\t", 1)[0] + "\tnan" if line == worst else line for line in lines]
fast_labels = [lines[0]] + ["fast" + line[4:] if line.startswith("slow\t") else line for line in lines[1:]]
twice = lines + [worst]

cases = [
    ("copy of the flow's slacks", lines, 0, ["PASS"]),
    ("setup 0.05 ns better", shifted, 1, ["FAIL"]),
    ("setup endpoints left out", no_setup, 2, ["is not in"]),
    ("a slack that is no number", garbled, 2, ["no number"]),
    ("worst setup slack nan", not_finite, 2, ["no finite slack"]),
    ("setup slacks at the fast corner", fast_labels, 2, ["not the slow one"]),
    ("an endpoint given twice", twice, 2, ["a second max slack"]),
]

# ---- Cases ----------------------------------------------------------------

failed = 0
for number, (name, content, expected, phrases) in enumerate(cases):
    flow = work / f"case_{number}.tsv"
    flow.write_text("\n".join(content) + "\n")
    result = subprocess.run([sys.executable, str(agreement), "--flow", str(flow), "--signoff", args.signoff],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    missing = [phrase for phrase in phrases if phrase not in output]
    good = result.returncode == expected and not missing
    failed += not good
    print(f"{'ok  ' if good else 'FAIL'}  {name}: exit {result.returncode} (expected {expected})"
          + (f", missing {missing}" if missing else ""))
print(f"test-slack-agreement: {len(cases) - failed} of {len(cases)} cases as expected")
sys.exit(1 if failed else 0)
