#!/usr/bin/env python3
# ==========================================================================
# run_steps.py  Make targets in a row or side by side, with times
# ==========================================================================
"""Usage: run_steps.py TARGET [TARGET ...]
       run_steps.py --cores N --memory GB [--logs DIR] [--predict TIMES] --table STEP CORES GB LOCKS AFTER ..."""

import argparse
import os
import pathlib
import subprocess
import sys
import time


class TableError(Exception):
    pass


class Step:
    def __init__(self, target, cores, memory, locks, after):
        self.target = target
        self.cores = cores
        self.memory = memory
        self.locks = locks
        self.after = after
        self.state = "waiting"
        self.reason = ""
        self.start = None
        self.end = None
        self.process = None
        self.log = None


# ---- Table ----------------------------------------------------------------

# Five words a step: the target, its cores and GB, its locks and the steps
# it waits for. A list is comma-separated, and '-' stands for an empty one.
def read_table(words):
    if len(words) % 5:
        raise TableError(f"{len(words)} words do not make rows of five (step cores GB locks after)")
    steps = []
    for row in range(0, len(words), 5):
        target, cores, memory, locks, after = words[row:row + 5]
        try:
            cores, memory = int(cores), float(memory)
        except ValueError:
            raise TableError(f"{target}: cores '{cores}' and GB '{memory}' must be numbers") from None
        if cores < 0 or memory < 0:
            raise TableError(f"{target}: cores and GB must not be negative")
        listed = [set() if text == "-" else set(text.split(",")) for text in (locks, after)]
        steps.append(Step(target, cores, memory, *listed))

    names = [step.target for step in steps]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        raise TableError(f"listed more than once: {', '.join(twice)}")
    for step in steps:
        unknown = sorted(step.after - set(names))
        if unknown:
            raise TableError(f"{step.target} waits for steps that are not in the table: {', '.join(unknown)}")

    by_name = {step.target: step for step in steps}
    done = set()
    while len(done) < len(steps):
        ready = [step.target for step in steps if step.target not in done and step.after <= done]
        if not ready:
            raise TableError("these steps wait for each other: "
                             + ", ".join(sorted(set(names) - done)))
        done.update(ready)
    return steps, by_name


# ---- Choice of the next steps ---------------------------------------------

# A step whose input failed is not run, and the steps after it neither.
def skip_blocked(steps, by_name):
    changed = True
    while changed:
        changed = False
        for step in steps:
            if step.state != "waiting":
                continue
            lost = sorted(name for name in step.after if by_name[name].state in ("failed", "skipped"))
            if lost:
                step.state, step.reason, changed = "skipped", f"needs {', '.join(lost)}", True


# Ready steps start in table order while their cores and memory fit, and a
# later one may pass an earlier one that does not fit. The earlier one then
# keeps its share from later steps where the running steps listed before it
# leave room for it; otherwise it would hold back every later step until a
# long run ends. A step larger than the budget starts only on an idle machine.
def choose(steps, by_name, cores, memory):
    running = [step for step in steps if step.state == "running"]
    used = [sum(step.cores for step in running), sum(step.memory for step in running)]
    ahead = [0, 0.0]
    held = set().union(*(step.locks for step in running))
    chosen = []

    def fits(load, step):
        return load[0] + step.cores <= cores and load[1] + step.memory <= memory + 1e-9

    def take(load, step):
        load[0] += step.cores
        load[1] += step.memory

    for step in steps:
        if step.state == "running":
            take(ahead, step)
            continue
        if step.state != "waiting" or any(by_name[name].state != "passed" for name in step.after):
            continue
        if step.locks & held:
            continue
        if not (running or chosen) or fits(used, step):
            chosen.append(step)
            held |= step.locks
        elif not fits(ahead, step):
            continue
        take(used, step)
        take(ahead, step)
    return chosen


def load(steps):
    running = [step for step in steps if step.state == "running"]
    return sum(step.cores for step in running), sum(step.memory for step in running), running


# ---- Side by side ---------------------------------------------------------

def side_by_side(steps, by_name, cores, memory, logs):
    make = os.environ.get("MAKE", "make")
    logs.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    peak = [0, 0.0]
    interrupted = False
    try:
        while True:
            skip_blocked(steps, by_name)
            now = time.monotonic() - began
            for step in choose(steps, by_name, cores, memory):
                step.log = logs / f"{step.target}.log"
                with step.log.open("wb") as stream:
                    step.process = subprocess.Popen([make, "--no-print-directory", step.target],
                                                    stdout=stream, stderr=subprocess.STDOUT)
                step.state, step.start = "running", now
                used_cores, used_memory, running = load(steps)
                peak = [max(peak[0], used_cores), max(peak[1], used_memory)]
                print(f"---- {now:7.0f} s  start {step.target}  ({len(running)} running, "
                      f"{used_cores} of {cores} cores, {used_memory:g} of {memory:g} GB)", flush=True)
            used_cores, used_memory, running = load(steps)
            if not running:
                break
            time.sleep(1)
            for step in running:
                code = step.process.poll()
                if code is None:
                    continue
                step.end = time.monotonic() - began
                step.state = "passed" if code == 0 else "failed"
                step.reason = "" if code == 0 else f"exit {code}"
                print(f"==== {step.target}", flush=True)
                sys.stdout.write(step.log.read_text(errors="replace"))
                print(f"---- {step.end:7.0f} s  {'PASS' if code == 0 else 'FAIL'}  {step.target}  "
                      f"{step.end - step.start:.1f} s", flush=True)
    except KeyboardInterrupt:
        interrupted = True
        for step in steps:
            if step.state == "running":
                step.process.wait()
                step.end = time.monotonic() - began
                step.state, step.reason = "failed", "interrupted"
    for step in steps:
        if step.state == "waiting":
            step.state, step.reason = "skipped", "interrupted" if interrupted else "never ready"
    return peak


# ---- Prediction -----------------------------------------------------------

# The same choice as a real run, on the clock of given step times.
def predict(steps, by_name, cores, memory, times):
    missing = [step.target for step in steps if step.target not in times]
    if missing:
        raise TableError(f"no time for {', '.join(missing)}")
    now = 0.0
    peak = [0, 0.0]
    profile = []
    while True:
        for step in choose(steps, by_name, cores, memory):
            step.state, step.start, step.end = "running", now, now + times[step.target]
        used_cores, used_memory, running = load(steps)
        if not running:
            break
        peak = [max(peak[0], used_cores), max(peak[1], used_memory)]
        profile.append((now, used_cores, used_memory, [step.target for step in running]))
        now = min(step.end for step in running)
        for step in running:
            if step.end <= now:
                step.state = "passed"

    print("==== load")
    print(f"{'from_s':>8} {'cores':>5} {'GB':>5}  running")
    for start, used_cores, used_memory, names in profile:
        print(f"{start:8.0f} {used_cores:5d} {used_memory:5g}  {' '.join(names)}")
    return peak


def read_times(path):
    times = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise TableError(f"{path}:{number}: expected 'TARGET SECONDS'")
        times[words[0]] = float(words[1])
    return times


# ---- Summary --------------------------------------------------------------

def summary(steps, peak, cores, memory, predicted):
    print("==== summary")
    started = sorted((step for step in steps if step.start is not None), key=lambda step: step.start)
    for step in started:
        word = "PASS" if step.state == "passed" else "FAIL"
        note = f"  ({step.reason})" if step.reason else ""
        print(f"{word}  {step.target:<24} {step.end - step.start:7.1f} s  from {step.start:6.0f} to {step.end:6.0f} s{note}")
    for step in steps:
        if step.start is None:
            print(f"SKIP  {step.target:<24}       -    not run: {step.reason}")
    passed = sum(1 for step in steps if step.state == "passed")
    failed = sum(1 for step in steps if step.state == "failed")
    skipped = sum(1 for step in steps if step.state == "skipped")
    finish = max((step.end for step in started), default=0.0)
    print(f"peak load: {peak[0]} of {cores} cores, {peak[1]:g} of {memory:g} GB")
    print(f"{'predicted finish' if predicted else 'finished'} at {finish:.0f} s ({finish / 60:.0f} min)")
    print(f"{passed} passed, {failed} failed, {skipped} not run")
    return 1 if failed or skipped else 0


# ---- In a row -------------------------------------------------------------

def in_a_row(targets):
    make = os.environ.get("MAKE", "make")
    results = []
    for target in targets:
        print(f"==== {target}", flush=True)
        start = time.monotonic()
        code = subprocess.call([make, "--no-print-directory", target])
        results.append((target, code, time.monotonic() - start))
    print("==== summary")
    for target, code, seconds in results:
        print(f"{'PASS' if code == 0 else 'FAIL'}  {target:<16} {seconds:7.1f} s")
    failed = sum(1 for _, code, _ in results if code)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main(argv):
    if "--table" not in argv:
        return in_a_row(argv)
    parser = argparse.ArgumentParser(prog="run_steps.py")
    parser.add_argument("--cores", type=int, required=True)
    parser.add_argument("--memory", type=float, required=True, help="GB")
    parser.add_argument("--logs", default="build/steps")
    parser.add_argument("--predict", metavar="TIMES", help="'TARGET SECONDS' lines; print the order and run nothing")
    parser.add_argument("--table", nargs="+", required=True)
    args = parser.parse_args(argv)
    try:
        steps, by_name = read_table(args.table)
        if args.predict:
            peak = predict(steps, by_name, args.cores, args.memory, read_times(args.predict))
        else:
            peak = side_by_side(steps, by_name, args.cores, args.memory, pathlib.Path(args.logs))
    except (TableError, OSError) as error:
        print(f"run_steps: {error}", file=sys.stderr)
        return 2
    return summary(steps, peak, args.cores, args.memory, bool(args.predict))


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
