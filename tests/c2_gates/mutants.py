#!/usr/bin/env python3
# ==========================================================================
# mutants.py  Added clock gates narrowed one at a time
# ==========================================================================
"""Usage: mutants.py --reference DIR --design DIR --bench JSON --work DIR --sim "COMMAND"
                  [--names C1,C2] [--jobs 4] [--timeout S] [--control]"""

import argparse
import concurrent.futures
import pathlib
import re
import shutil
import sys
import time

here = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(here))
import compare  # noqa: E402
import gates  # noqa: E402

PROBE = """// Mutant probe: cycles in which the narrowing took an edge away
module mutant_probe;
  int first_cycles = 0;
  always @(posedge {top}.dut.{path}.clk)
    if ({top}.dut.{path}.en === 1'b1 && {top}.dut.{path}.en_delayed !== 1'b1)
      first_cycles++;
  final $display("mutant probe: %0d first cycles", first_cycles);
endmodule
"""


class Mutant:
    def __init__(self, name, expression, folder, gate_path=None):
        self.name = name
        self.expression = expression
        self.folder = folder
        self.gate_path = gate_path
        self.extra = {}


# ---- Mutants --------------------------------------------------------------

def folder_name(number, text):
    return f"{number:02d}_" + re.sub(r"[^\w]+", "_", text).strip("_")


def build(tree, gate, folder, late=True):
    """Writes the mutant's RTL and its probes, one for each testbench top."""
    condition = gates.write_mutant(tree, gate, folder / "rtl", late)
    mutant = Mutant(gate.path, gate.expression, folder / "rtl", gate.path)
    for kind, top in (("bench", compare.BENCH_TOP), ("sweep", "sweep_tb")):
        probe = folder / f"probe_{kind}.sv"
        probe.write_text(PROBE.format(top=top, path=gate.path))
        mutant.extra[kind] = [probe]
    mutant.condition = condition
    return mutant


def controls(tree, design, gate, work):
    """Two unmutated copies: the RTL as it is, and the RTL with one gate
    replaced by the mutant's gate with the narrowing off."""
    folder = work / "mutants" / "00_copy"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(design, folder / "rtl")
    plain = Mutant("copy", "unchanged", folder / "rtl")
    wrapped = build(tree, gate, work / "mutants" / folder_name(0, f"copy {gate.path}"), late=False)
    wrapped.name = f"copy with {gate.path} wrapped, narrowing off"
    return [plain, wrapped]


# ---- Runs -----------------------------------------------------------------

def run_mutant(mutant, runs, references, bench_files, args, names):
    """Runs the compare on one mutant up to its first failing run."""
    label = "mutant"
    work = mutant.folder.parent / "runs"
    first_cycles = 0
    probed = True
    for number, run in enumerate(runs, 1):
        design = compare.simulate(args.sim, label, mutant.folder, run, bench_files, work, args.timeout, mutant.extra)
        if design["probe"] is None:
            probed = False
        else:
            first_cycles += design["probe"]
        reference = references[run.key]
        problems, difference, _ = compare.compare_run(run, reference, design, (names[0], label), stop=True,
                                                      strict=False)
        if mutant.gate_path and design["probe"] is None and not design["problems"]:
            problems.append("the probe did not report")
        if difference:
            cycle, _, ports = difference
            text = f"{run.kind} {run.name}, cycle {cycle:,}, {', '.join(ports) or 'trace length'}"
            return "killed", text, number, first_cycles if probed else None, design["verdict"]
        if problems:
            return "failed", f"{run.kind} {run.name}: {'; '.join(problems)}", number, None, design["verdict"]
    return "survived", "survived", len(runs), first_cycles if probed else None, "PASS"


# ---- Main -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--bench", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--names", default="C1,C2")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--control", action="store_true")
    args = parser.parse_args()
    args.work = args.work.resolve()
    names = tuple(args.names.split(","))
    start = time.monotonic()

    # ---- Gates that the design adds
    try:
        reference_tree = gates.Tree(args.reference)
        design_tree = gates.Tree(args.design)
        added, removed = gates.added_gates(reference_tree, design_tree)
        runs, bench_files = compare.all_runs(args.bench)
    except (OSError, KeyError, ValueError, gates.ParseError) as error:
        print(f"FAIL  setup  {error}")
        print("0 passed, 1 failed")
        return 1
    print(f"{len(reference_tree.gates)} clock gates in {names[0]}, {len(design_tree.gates)} in {names[1]}, "
          f"{len(added)} added or with another enable, {len(removed)} of {names[0]}'s gone")
    for gate in removed:
        print(f"  {names[0]} only: {gate.path} ({gate.expression})")
    if not added:
        print(f"FAIL  gates  {names[1]} adds no clock gate")
        print("0 passed, 1 failed")
        return 1

    # ---- Mutant RTL
    mutants = []
    try:
        if args.control:
            mutants = controls(design_tree, args.design, added[0], args.work)
        else:
            for number, gate in enumerate(added, 1):
                folder = args.work / "mutants" / folder_name(number, gate.path)
                if folder.exists():
                    shutil.rmtree(folder)
                mutants.append(build(design_tree, gate, folder))
    except (OSError, gates.ParseError) as error:
        print(f"FAIL  mutants  {error}")
        print("0 passed, 1 failed")
        return 1

    # ---- Reference traces, once
    reference_work = args.work / "reference"
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run.key: pool.submit(compare.simulate, args.sim, names[0], args.reference, run, bench_files,
                                        reference_work, args.timeout)
                   for run in runs}
        references = {key: future.result() for key, future in futures.items()}
    broken = []
    for run in runs:
        problems, _, _ = compare.compare_run(run, references[run.key], references[run.key],
                                             (names[0], names[0]), strict=False)
        if problems:
            broken.append(f"{run.kind} {run.name}: {'; '.join(problems)}")
    if broken:
        for text in broken:
            print(f"FAIL  reference  {text}")
        print(f"0 passed, {len(broken)} failed")
        return 1
    print(f"{names[0]}: {len(runs)} reference runs in {time.monotonic() - start:.0f} s")

    # ---- Mutants side by side
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, mutant, runs, references, bench_files, args, names) for mutant in mutants]
        outcomes = [future.result() for future in futures]

    width = max(len(mutant.name) for mutant in mutants)
    print(f"{'':<9} {'Gate instance':<{width}}  {'Enable':<24} {'Runs':>4} {'First':>7}  First difference")
    survivors = []
    failed = []
    for mutant, (status, text, count, first_cycles, verdict) in zip(mutants, outcomes):
        cycles = "-" if first_cycles is None else f"{first_cycles:,}"
        print(f"{status.upper():<9} {mutant.name:<{width}}  {mutant.expression:<24} {count:>4} {cycles:>7}  {text}")
        if status == "survived":
            survivors.append(mutant.name)
        elif status == "failed":
            failed.append(mutant.name)
    for name in survivors:
        print(f"SURVIVOR {name}")
    for name in failed:
        print(f"UNDECIDED {name}")
    killed = len(mutants) - len(survivors) - len(failed)
    print(f"mutants: {len(mutants)} built, {killed} killed, {len(survivors)} survived, {len(failed)} undecided, "
          f"{time.monotonic() - start:.0f} s with {args.jobs} simulations side by side")
    print(f"{killed} passed, {len(survivors) + len(failed)} failed")
    return 1 if survivors or failed else 0


if __name__ == "__main__":
    sys.exit(main())
