#!/usr/bin/env python3
# ==========================================================================
# scan_check.py  Scan chains traced in a netlist and shifted
# ==========================================================================
"""Usage: scan_check.py --netlist V [--netlist V ...] --work DIR --sim "COMMAND"
                     [--chains 8] [--core-chains 7] [--timeout S]"""

import argparse
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/scan"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


# ---- Netlist --------------------------------------------------------------

def name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    text = path.read_text()
    start = text.index(");", text.index("module ")) + 2
    body = text[start:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "inout", "assign"):
            if statement.startswith("assign"):
                raise ValueError(f"assign statement not handled: {statement[:80]}")
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unparsed statement: {statement[:80]}")
        master, instance, pins = match.groups()
        cells[name(instance)] = (master, {pin: name(net) for pin, net in PIN.findall(pins)})
    return cells


def build_maps(cells):
    loads = {}
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Q", "X", "Y", "GCLK", "L_LO", "L_HI"):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return loads, drivers


# ---- Trace ----------------------------------------------------------------

# Buffers and delay cells that repair put on the shift paths are followed,
# inverters with their polarity.
def next_stops(net, cells, loads, ports):
    stops = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inverted = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            stops.append((net, inverted))
        for instance, pin in loads.get(net, []):
            master, pins = cells[instance]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                stops.append((instance, inverted))
            elif PASS_CELL.fullmatch(master) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                if output:
                    front.append((output, inverted ^ master.startswith("sg13g2_inv")))
    return stops


def clock_root(net, cells, drivers):
    for _ in range(64):
        if net in ("clk_core", "clk_axi"):
            return net
        if net not in drivers:
            return net or "open"
        instance, _ = drivers[net]
        pins = cells[instance][1]
        net = pins.get("CLK", pins.get("A", ""))
    return "too deep"


def trace(cells, chains, core_chains):
    loads, drivers = build_maps(cells)
    ports = {f"scan_out[{k}]" for k in range(chains)}
    results = []
    used = set()
    for k in range(chains):
        order, error = [], ""
        net, inverted = f"scan_in[{k}]", 0
        while True:
            stops = next_stops(net, cells, loads, ports)
            if len(stops) != 1:
                names = ", ".join(stop for stop, _ in stops[:4]) or "none"
                error = f"{net} reaches {len(stops)} scan inputs or outputs: {names}"
                break
            stop, flip = stops[0]
            inverted ^= flip
            if stop in ports:
                if stop != f"scan_out[{k}]":
                    error = f"ends on {stop}"
                break
            if stop in used:
                error = f"{stop} is reached twice"
                break
            used.add(stop)
            order.append(stop)
            net = cells[stop][1].get("Q", "")
        domain = "clk_core" if k < core_chains else "clk_axi"
        roots = {clock_root(cells[flop][1].get("CLK", ""), cells, drivers) for flop in order}
        if not error and roots != {domain}:
            error = f"flops clocked from {', '.join(sorted(roots))}, {domain} expected"
        results.append((k, order, inverted, error))
    flops = [i for i, (m, _) in cells.items() if SCAN_FLOP.fullmatch(m) and not i.startswith("spare_")]
    missing = sorted(set(flops) - used)
    return results, missing


# ---- Simulation -----------------------------------------------------------

def cell_models(work):
    models = work / "cells.v"
    if not models.exists():
        script = f"read_liberty -ignore_miss_func -ignore_miss_data_latch {LIBERTY}; write_verilog -noattr {models}.part"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                             env=dict(os.environ, TMPDIR="/tmp"))
        if run.returncode:
            raise RuntimeError(f"cell models from Liberty: {run.stderr.strip()[-300:]}")
        os.replace(f"{models}.part", models)
    return models


def simulate(sim, netlist, work, lengths, inversions, timeout):
    files = (work / "files.f").resolve()
    lines = [f"-v {cell_models(work.parent)}", f"-v {HARNESS / 'cells_extra.v'}", f"-v {HARNESS / 'sram_stub.v'}",
             str(netlist.resolve()), str(HARNESS / "scan_tb.sv")]
    lines += [f"+length{k}={length}" for k, length in enumerate(lengths)]
    lines += [f"+invert{k}={flip}" for k, flip in enumerate(inversions)]
    files.write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(shlex.split(sim) + ["-f", str(files)], capture_output=True, text=True,
                             timeout=timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return None, f"simulation timed out after {timeout} s", time.monotonic() - start
    (work / "sim.log").write_text(run.stdout + run.stderr)
    return run, "", time.monotonic() - start


# ---- Main -----------------------------------------------------------------

def check(source, args, report):
    if not source.is_file():
        report(False, "netlist", f"{source} is missing")
        return

    # The flow may rewrite its netlist while this runs, so a copy is read.
    work = (args.work / source.stem).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / source.name
    if netlist != source.resolve():
        shutil.copyfile(source, netlist)
    print(f"---- {source}")

    try:
        cells = read_netlist(netlist)
    except ValueError as error:
        report(False, "netlist", str(error))
        return

    # ---- Trace from each scan_in through SCD and Q
    results, missing = trace(cells, args.chains, args.core_chains)
    lengths, inversions = [], []
    for k, order, inverted, error in results:
        lengths.append(len(order))
        inversions.append(inverted)
        domain = "clk_core" if k < args.core_chains else "clk_axi"
        text = error or f"{len(order)} flops on {domain}{', inverted' if inverted else ''}"
        report(not error, f"trace {k}", text)
    report(not missing, "trace all", f"{len(missing)} scan flops on no chain{': ' + ', '.join(missing[:3]) if missing else ''}")
    print(f"chain lengths: {' '.join(map(str, lengths))} ({sum(lengths)} flops)")

    # ---- Shift through all chains at once
    try:
        run, error, seconds = simulate(args.sim, netlist, work, lengths, inversions, args.timeout)
    except (RuntimeError, OSError) as problem:
        run, error, seconds = None, str(problem), 0.0
    if run is None:
        report(False, "shift", error)
        return
    found = {}
    for line in run.stdout.splitlines():
        match = re.match(r"chain (\d+): delay (-?\d+), (\d+) bits, (\d+) wrong, (\d+) unknown", line)
        if match:
            found[int(match.group(1))] = tuple(map(int, match.groups()[1:]))
    if run.returncode or len(found) != args.chains:
        tail = "\n".join((run.stdout + run.stderr).strip().splitlines()[-15:])
        report(False, "shift", f"simulation exit {run.returncode}, {len(found)} chains reported\n{tail}")
    for k in sorted(found):
        delay, bits, wrong, unknown = found[k]
        ok = delay == lengths[k] and bits > 0 and wrong == 0 and unknown == 0
        report(ok, f"shift {k}", f"output follows its input {delay} cycles later, trace {lengths[k]}, "
                                  f"{bits} bits compared, {wrong} wrong, {unknown} unknown")
    print(f"shift: {max(lengths) * 2 + 32} cycles, simulation {seconds:.1f} s")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path, action="append")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--core-chains", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    passed = failed = 0

    def report(ok, label, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {label:<14} {text}", flush=True)
        passed += ok
        failed += not ok

    for source in args.netlist:
        check(source, args, report)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
