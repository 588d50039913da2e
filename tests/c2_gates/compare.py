#!/usr/bin/env python3
# ==========================================================================
# compare.py  Output ports of two RTL trees, cycle by cycle
# ==========================================================================
"""Usage: compare.py --reference DIR --design DIR --bench JSON --work DIR --sim "COMMAND"
                  [--names C1,C2] [--jobs 4] [--timeout S]"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
sys.path.insert(0, str(root / "scripts"))
sys.path.insert(0, str(root / "tests/d0_schedule"))
sys.path.insert(0, str(here))
import gates  # noqa: E402
import sweep  # noqa: E402

BENCH_TOP = "hdc_tb"
TRACE_TOP = here / "port_trace.sv"
QUEUE_TOP = here / "queue_trace.sv"

# The bench releases its first resets within its first 36 cycles. Before
# that a domain held in reset may show unknown ports, in both designs alike.
POWER_UP = 36

GROUPS = dict(sweep.GROUPS, scan={"scan shift": [5, 300, 1575, 1700, 2500]})

BENCH_END = re.compile(r"^port trace: (\d+) core cycles$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\b")
PROBE = re.compile(r"^mutant probe: (\d+) first cycles$")
QUEUE = re.compile(r"^queue trace: (\d+) cycles held, first in cycle (-?\d+)$")

# Bench runs whose stimulus must make a word operation wait in the
# accumulator's issue queue. No other run reaches it.
QUEUE_RUNS = {"framing"}


class Run:
    def __init__(self, name, kind, plusargs=(), group=None):
        self.name = name
        self.kind = kind
        self.plusargs = list(plusargs)
        self.group = group
        self.key = f"{kind} {name}"


# ---- Runs -----------------------------------------------------------------

def bench_runs(design_json):
    """The bench's runs and files from a design description. A plusarg that
    names a path of the repository is made absolute, since the simulator
    runs in its own folder."""
    design = json.loads(pathlib.Path(design_json).read_text())
    bench = design["bench"]
    if bench["top"] != BENCH_TOP:
        raise ValueError(f"bench top is {bench['top']}, the trace expects {BENCH_TOP}")
    files = [root / name for name in bench["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise ValueError(f"bench files missing: {', '.join(missing)}")
    runs = []
    for line in bench["plusargs"]:
        words = []
        for word in line.split():
            match = re.fullmatch(r"\+(\w+)=(.+)", word)
            if match and not pathlib.Path(match.group(2)).is_absolute() and (root / match.group(2)).exists():
                word = f"+{match.group(1)}={root / match.group(2)}"
            words.append(word)
        test = re.search(r"\+test=(\w+)", line)
        if not test:
            raise ValueError(f"bench run without +test: {line}")
        runs.append(Run(test.group(1), "bench", words))
    if len({run.name for run in runs}) != len(runs):
        raise ValueError("two bench runs share a test name")
    if not runs:
        raise ValueError("no bench runs")
    return runs, files


def all_runs(design_json):
    runs, files = bench_runs(design_json)
    return runs + [Run(group, "sweep", group=group) for group in GROUPS], files


def check_ports(folder):
    """Every output port of the top must be in the trace."""
    tree = gates.Tree(folder)
    outputs = {name for name, direction in tree.modules[tree.top].ports.items() if direction == "output"}
    problems = []
    if outputs - set(sweep.PORTS):
        problems.append(f"{folder}: output ports not traced: {', '.join(sorted(outputs - set(sweep.PORTS)))}")
    if set(sweep.PORTS) - outputs:
        problems.append(f"{folder}: traced names that are no output: {', '.join(sorted(set(sweep.PORTS) - outputs))}")
    return problems


# ---- Simulation -----------------------------------------------------------

def simulate(sim, label, rtl, run, bench_files, work, timeout, extra=None):
    """One run of one design, with extra sources by kind of run. Returns its
    trace, length, verdict, probe count and problems."""
    extra = (extra or {}).get(run.kind, [])
    folder = pathlib.Path(work) / run.kind
    if run.kind == "sweep":
        options = argparse.Namespace(work=folder, sim=sim, timeout=timeout)
        result = sweep.simulate(options, label, pathlib.Path(rtl), run.group, extra)
        result["verdict"] = sweep.describe(result["cases"]) if result["cases"] else "no cases"
        log = folder / run.group / label / "sim.log"
        result["probe"] = probe_count(log.read_text() if log.is_file() else "")
        return result

    folder = folder / run.name / label
    folder.mkdir(parents=True, exist_ok=True)
    trace = folder / "trace.txt"
    trace.unlink(missing_ok=True)
    result = {"trace": trace, "traced": 0, "problems": [], "seconds": 0.0, "verdict": "none", "probe": None,
              "queue": None, "cases": []}

    sources = sorted(pathlib.Path(rtl).glob("*.sv"))
    if not sources:
        result["problems"].append(f"{label}: no RTL in {rtl}")
        return result
    lines = ["+define+FUNCTIONAL"]
    lines += [f"-v {sweep.SRAM / f'RM_IHPSG13_1P_{size}_c2_bm_bist.v'}" for size in sweep.MACROS]
    lines += [f"-v {sweep.SRAM / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'}"]
    lines += [f"-v {library}" for library in sweep.CELLS]
    lines += [str(source.resolve()) for source in sources]
    lines += [str(source) for source in extra]
    lines += [str(name) for name in bench_files] + [str(TRACE_TOP), str(QUEUE_TOP)]
    lines += run.plusargs + [f"+trace={trace}"]
    files = folder / "files.f"
    files.write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    try:
        process = subprocess.run(shlex.split(sim) + ["-f", str(files)], capture_output=True, text=True,
                                 timeout=timeout, cwd=folder)
    except subprocess.TimeoutExpired:
        result["problems"].append(f"{label}: timed out after {timeout} s")
        return result
    except OSError as error:
        result["problems"].append(f"{label}: {error}")
        return result
    result["seconds"] = time.monotonic() - start
    output = process.stdout + process.stderr
    (folder / "sim.log").write_text(output)

    errors = [line.strip() for line in output.splitlines() if sweep.ERROR.match(line)]
    if errors:
        result["problems"].append(f"{label}: {len(errors):,} errors, first '{errors[0]}'")
    if process.returncode != 0:
        result["problems"].append(f"{label}: exit {process.returncode}")
    ended = [match for match in map(BENCH_END.match, process.stdout.splitlines()) if match]
    verdicts = [match.group(1) for match in map(VERDICT.match, process.stdout.splitlines()) if match]
    if not ended or not verdicts:
        result["problems"].append(f"{label}: the run did not finish")
    elif int(ended[-1].group(1)) == 0:
        result["problems"].append(f"{label}: no cycle traced")
    else:
        result["traced"] = int(ended[-1].group(1))
        result["verdict"] = verdicts[-1]
    result["probe"] = probe_count(process.stdout)
    result["queue"] = queue_count(process.stdout)
    return result


def probe_count(output):
    counts = [int(match.group(1)) for match in map(PROBE.match, output.splitlines()) if match]
    return counts[-1] if counts else None


def queue_count(output):
    counts = [(int(match.group(1)), int(match.group(2))) for match in map(QUEUE.match, output.splitlines()) if match]
    return counts[-1] if counts else None


def queue_problems(run, results, names):
    """Designs that never held an operation in the issue queue in a run of QUEUE_RUNS"""
    problems = []
    if run.kind != "bench" or run.name not in QUEUE_RUNS:
        return problems
    for name, result in zip(names, results):
        if not result["traced"]:
            continue
        if result["queue"] is None:
            problems.append(f"{name}'s queue trace did not report")
        elif result["queue"][0] == 0:
            problems.append(f"{name} never held an operation in the accumulator's issue queue")
    return problems


def queue_note(run, results, names):
    if run.kind != "bench" or run.name not in QUEUE_RUNS:
        return ""
    held = [f"{name} {result['queue'][0]:,} from cycle {result['queue'][1]:,}"
            for name, result in zip(names, results) if result["queue"]]
    return f", issue queue held: {' and '.join(held)}"


# ---- Traces ---------------------------------------------------------------

def compare_traces(reference, design, names, unknown_from, stop=False):
    """Walks the two traces together. Returns the problems, the first
    difference as (cycle, text, ports) and the cycles compared."""
    problems = []
    first_unknown = {}
    difference = None
    lines = 0
    with open(reference["trace"]) as reference_trace, open(design["trace"]) as design_trace:
        while True:
            reference_line = reference_trace.readline()
            design_line = design_trace.readline()
            if not reference_line and not design_line:
                break
            if not reference_line or not design_line:
                shorter = names[0] if not reference_line else names[1]
                problems.append(f"{shorter}'s trace ends after {lines:,} cycles")
                if difference is None:
                    difference = (lines, f"{shorter}'s trace ends", [])
                break
            lines += 1
            reference_cycle, reference_ports = sweep.parse(reference_line, names[0], lines)
            design_cycle, design_ports = sweep.parse(design_line, names[1], lines)
            for name, cycle, ports in ((names[0], reference_cycle, reference_ports),
                                       (names[1], design_cycle, design_ports)):
                if name not in first_unknown and cycle >= unknown_from:
                    unknown = sweep.unknown(ports)
                    if unknown:
                        first_unknown[name] = f"{name}: unknown {', '.join(unknown)} in cycle {cycle:,}"
            if difference is None and (reference_cycle != design_cycle or reference_ports != design_ports):
                differing = [port for port in sweep.PORTS if reference_ports[port] != design_ports[port]]
                text = ", ".join(f"{port} {names[0]} {reference_ports[port]} {names[1]} {design_ports[port]}"
                                 for port in differing) or f"{names[1]} in cycle {design_cycle}"
                difference = (reference_cycle, text, differing)
                if stop:
                    break
    if difference is None or not stop:
        for name, result in zip(names, (reference, design)):
            if lines != result["traced"]:
                problems.append(f"{name}'s trace has {lines:,} cycles of {result['traced']:,}")
    problems += first_unknown.values()
    return problems, difference, lines


def compare_run(run, reference, design, names, stop=False, strict=True):
    """Problems and first difference of one run. With strict set, each
    bench must pass and the sweep's cases must be those asked for."""
    problems = reference["problems"] + design["problems"]
    difference = None
    cycles = 0
    if reference["traced"] and design["traced"]:
        unknown_from = POWER_UP if run.kind == "bench" else 0
        try:
            found, difference, cycles = compare_traces(reference, design, names, unknown_from, stop)
            problems += found
        except (OSError, ValueError) as error:
            problems.append(str(error))
    problems += queue_problems(run, (reference, design) if strict else (reference,), names)
    if run.kind == "bench":
        if reference["verdict"] != "PASS" and reference["traced"]:
            problems.append(f"{names[0]}'s bench verdict is {reference['verdict']}")
        if strict and design["verdict"] != "PASS" and design["traced"]:
            problems.append(f"{names[1]}'s bench verdict is {design['verdict']}")
    elif reference["traced"] and design["traced"]:
        if strict:
            problems += sweep.check_cases(run.group, design, reference, GROUPS, (names[1], names[0]))
        else:
            problems += sweep.check_cases(run.group, reference, reference, GROUPS, (names[0], names[0]))
    return problems, difference, cycles


def describe_difference(run, reference, difference):
    cycle, text, _ = difference
    where = f"cycle {cycle:,}"
    if run.kind == "sweep":
        where += f", {sweep.before(reference['cases'], cycle)}"
    return f"{where}: {text}"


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
    args = parser.parse_args()
    args.work = args.work.resolve()
    names = tuple(args.names.split(","))
    start = time.monotonic()

    try:
        runs, bench_files = all_runs(args.bench)
        problems = check_ports(args.reference) + check_ports(args.design)
    except (OSError, KeyError, ValueError, gates.ParseError) as error:
        print(f"FAIL  setup  {error}")
        print("0 passed, 1 failed")
        return 1
    if problems:
        for problem in problems:
            print(f"FAIL  ports  {problem}")
        print(f"0 passed, {len(problems)} failed")
        return 1
    print(f"{len(sweep.PORTS)} output ports traced: {' '.join(sweep.PORTS)}")

    jobs = [(run, label, folder) for run in runs for label, folder in zip(names, (args.reference, args.design))]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {(run.key, label): pool.submit(simulate, args.sim, label, folder, run, bench_files, args.work,
                                                  args.timeout)
                   for run, label, folder in jobs}
        results = {key: future.result() for key, future in futures.items()}

    print(f"{'':<5} {'Run':<12} {'Kind':<6} {'Cycles':>9}  {'Seconds':>13}  Stimulus and result")
    passed = failed = 0
    for run in runs:
        reference = results[(run.key, names[0])]
        design = results[(run.key, names[1])]
        problems, difference, cycles = compare_run(run, reference, design, names)
        if difference:
            problems.append(f"first difference in {describe_difference(run, reference, difference)}")
        seconds = f"{reference['seconds']:.1f} and {design['seconds']:.1f}"
        if run.kind == "bench":
            stimulus = f"bench {reference['verdict']} and {design['verdict']}"
        else:
            stimulus = reference["verdict"]
        if problems:
            failed += 1
            print(f"FAIL  {run.name:<12} {run.kind:<6} {cycles:>9,}  {seconds:>13}  {stimulus}; {'; '.join(problems)}")
        else:
            passed += 1
            print(f"PASS  {run.name:<12} {run.kind:<6} {cycles:>9,}  {seconds:>13}  {stimulus}, "
                  f"every port alike{queue_note(run, (reference, design), names)}")

    print(f"compare: {len(runs)} runs of {names[1]} against {names[0]} in {time.monotonic() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
