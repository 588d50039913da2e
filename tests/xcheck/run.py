#!/usr/bin/env python3
# ==========================================================================
# run.py  Four-state run of the RTL and the routed netlist
# ==========================================================================
"""Usage: run.py --work DIR --sim "COMMAND" [--netlist V] [--cycles N] RTL..."""

import argparse
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
sys.path.insert(0, str(root / "scripts"))
import scan_check  # noqa: E402

SRAM = scan_check.PDK / "sg13g2_sram/verilog"
CELLS = [scan_check.PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", scan_check.PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SIGNALS = ["sym_valid", "sym_sof", "sym_eof", "hdr_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
           "s_axi_arready", "s_axi_rvalid", "irq", "s_axi_bresp", "s_axi_rresp"]


def run_design(label, sources, args, report, libraries=()):
    work = args.work / label
    work.mkdir(parents=True, exist_ok=True)
    lines = ["+define+FUNCTIONAL"]
    lines += [f"-v {SRAM / f'RM_IHPSG13_1P_{size}_c2_bm_bist.v'}" for size in ("256x64", "256x48", "256x32", "512x64", "512x32")]
    lines += [f"-v {SRAM / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'}"]
    lines += [f"-v {library}" for library in libraries]
    lines += [str(pathlib.Path(source).resolve()) for source in sources]
    lines += [str(here / "xcheck_tb.sv"), f"+cycles={args.cycles}"]
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    try:
        run = subprocess.run(shlex.split(args.sim) + ["-f", str(files)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        report(False, f"{label} run", f"timed out after {args.timeout} s")
        return
    seconds = time.monotonic() - start
    (work / "sim.log").write_text(run.stdout + run.stderr)

    found = {}
    for line in run.stdout.splitlines():
        match = re.match(r"signal (\w+): (\d+) cycles, (\d+) unknown, (\d+) high, first unknown in cycle (-?\d+)", line)
        if match:
            found[match.group(1)] = tuple(map(int, match.groups()[1:]))
    axi = re.search(r"axi: (\d+) responses, (\d+) SLVERR, ID (\w+)", run.stdout)
    ended = re.search(r"xcheck: (\d+) core cycles", run.stdout)
    ok = run.returncode == 0 and ended and len(found) == len(SIGNALS)
    tail = "" if ok else "\n" + "\n".join((run.stdout + run.stderr).strip().splitlines()[-15:])
    report(ok, f"{label} run", f"exit {run.returncode}, {ended.group(1) if ended else 'no'} core cycles, "
                               f"{seconds:.1f} s{tail}")
    for name in SIGNALS:
        if name not in found:
            report(False, f"{label} {name}", "not reported")
            continue
        cycles, unknown, high, first = found[name]
        text = f"{cycles} cycles, {unknown} unknown, {high} high"
        report(unknown == 0 and cycles > 0, f"{label} {name}", text + (f", first unknown in cycle {first}" if unknown else ""))

    # Two writes (one to no register) and two reads must complete.
    if axi:
        responses, slverr, ident = int(axi.group(1)), int(axi.group(2)), axi.group(3)
        report(responses == 4 and slverr == 1 and ident.lower() == "48444341", f"{label} axi",
               f"{responses} responses of 4, {slverr} SLVERR of 1, ID {ident}")
    else:
        report(False, f"{label} axi", "not reported")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--netlist", type=pathlib.Path)
    parser.add_argument("--cycles", type=int, default=4000)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("rtl", nargs="+")
    args = parser.parse_args()
    args.work = args.work.resolve()

    passed = failed = 0

    def report(ok, label, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {label:<22} {text}", flush=True)
        passed += bool(ok)
        failed += not ok

    missing = [source for source in args.rtl if not os.path.isfile(source)]
    if missing:
        report(False, "rtl", f"missing {', '.join(missing)}")
    else:
        run_design("rtl", args.rtl, args, report, CELLS)

    # The netlist runs on cell models written from Liberty, whose flops
    # update through non-blocking assignments. The kit's primitives update
    # at once and race the zero-delay clock tree.
    if args.netlist:
        if not args.netlist.is_file():
            report(False, "netlist", f"{args.netlist} is missing")
        else:
            work = args.work / "netlist"
            work.mkdir(parents=True, exist_ok=True)
            copy = work / args.netlist.name
            copy.write_bytes(args.netlist.read_bytes())
            try:
                models = scan_check.cell_models(args.work)
            except RuntimeError as error:
                report(False, "netlist", str(error))
            else:
                run_design("netlist", [copy], args, report, [models, scan_check.HARNESS / "cells_extra.v"])

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
