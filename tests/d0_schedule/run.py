#!/usr/bin/env python3
# ==========================================================================
# run.py  D0's one-port schedule checks on wrong copies
# ==========================================================================
"""Usage: run.py --design JSON --work DIR --sim "COMMAND" [--timeout S]"""

import argparse
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

here = pathlib.Path(__file__).resolve().parent
root = here.parent.parent
sys.path.insert(0, str(root / "scripts"))
import scan_check  # noqa: E402

SRAM = scan_check.PDK / "sg13g2_sram/verilog"
CELLS = [scan_check.PDK / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", scan_check.PDK / "sg13g2_stdcell/verilog/sg13g2_udp.v"]

LINE_CHECK = r"u_dly: read and write on one edge"
RAW_CHECK = r"u_raw: read and write on one edge"
ACCUM_CHECK = r"u_accum: header word \d+ issued while the loop reads"
MESSAGE = re.compile(r"(\w+(?:\.\w+)*\.u_(?:dly|raw|accum): (?:read and write on one edge|header word \d+ issued while the loop reads))")
ERROR = re.compile(r"^\s*(?:\[[^]]*\]\s*)?%?(?:ERROR|Error)\b")

# ---- Wrong schedules ------------------------------------------------------

# Each edit is (file, text in D0, text in the copy) and must match once.

# Delay line written on its read's edge
DELAY_WRITE_PHASE3 = [
    ("hdc_delay.sv", "assign line_wr_en = (cycle[1:0] == 2'd0);", "assign line_wr_en = (cycle[1:0] == 2'd3);"),
]

# Loop left running at a start of frame
LOOP_NOT_ABORTED = [
    ("hdc_loop.sv", "assign abort            = frame_start & loop_busy;", "assign abort            = 1'b0;"),
]

# Header words written through the loop's reads
RAW_WRITE_IN_LOOP = LOOP_NOT_ABORTED + [
    ("hdc_accum.sv", "      raw_rd_en = loop_rd_en;\n      raw_wr_en = 1'b0;",
     "      raw_rd_en = loop_rd_en;\n      raw_wr_en = issue;"),
]

# Loop started just after a start of frame
LOOP_START_UNGUARDED = [
    ("hdc_accum.sv", "header_written <= s3_valid & s3_last & !start_recent;", "header_written <= s3_valid & s3_last;"),
]

# ---- Cases ----------------------------------------------------------------

# framing cuts running loops with a start of frame, and core_reset has
# starts of frame in the 15 cycles before a header's last sum write.
CASES = [
    ("d0",                   "framing",    [],                   []),
    ("d0",                   "core_reset", [],                   []),
    ("delay_write_phase3",   "framing",    DELAY_WRITE_PHASE3,   [LINE_CHECK]),
    ("loop_not_aborted",     "framing",    LOOP_NOT_ABORTED,     [ACCUM_CHECK]),
    ("raw_write_in_loop",    "framing",    RAW_WRITE_IN_LOOP,    [RAW_CHECK, ACCUM_CHECK]),
    ("loop_start_unguarded", "core_reset", LOOP_START_UNGUARDED, [ACCUM_CHECK]),
]


def copy_rtl(design, name, edits, work):
    folder = work / name / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sources = []
    for source in map(pathlib.Path, design["files"]):
        shutil.copyfile(root / source, folder / source.name)
        sources.append(folder / source.name)
    for target, old, new in edits:
        path = folder / target
        if not path.is_file():
            raise ValueError(f"{target} is not in the RTL")
        text = path.read_text()
        if text.count(old) != 1:
            raise ValueError(f"{target}: the edit matches {text.count(old)} times")
        path.write_text(text.replace(old, new))
    return sources


def plusargs(design, test, cases):
    for run in design["bench"]["plusargs"]:
        words = run.split()
        if f"+test={test}" in words:
            return [word for word in words if not word.startswith("+cases=")] + [f"+cases={cases}"]
    raise ValueError(f"no bench run +test={test}")


def simulate(args, design, sources, bench, arguments, work):
    lines = ["+define+FUNCTIONAL"]
    lines += [f"-v {SRAM / f'{macro}.v'}" for macro in design["macros"]]
    lines += [f"-v {SRAM / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'}"]
    lines += [f"-v {library}" for library in CELLS]
    lines += [str(source) for source in sources] + [str(source) for source in bench] + arguments
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")
    start = time.monotonic()
    try:
        run = subprocess.run(shlex.split(args.sim) + ["-f", str(files)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {args.timeout} s", time.monotonic() - start
    except OSError as error:
        return None, str(error), time.monotonic() - start
    (work / "sim.log").write_text(run.stdout + run.stderr)
    return run, "", time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    work = args.work.resolve()

    passed = failed = 0

    def report(ok, label, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'}  {label:<34} {text}", flush=True)
        passed += bool(ok)
        failed += not ok

    # ---- Bench and cases

    # The bench reads its cases while it runs, so it runs on a copy that a
    # rebuild of the sources cannot change under it.
    try:
        design = json.loads(args.design.read_text())
        source = work / "source"
        if source.exists():
            shutil.rmtree(source)
        bench = []
        for path in map(pathlib.Path, design["bench"]["files"]):
            (source / "tb").mkdir(parents=True, exist_ok=True)
            shutil.copyfile(root / path, source / "tb" / path.name)
            bench.append(source / "tb" / path.name)
        shutil.copytree(root / design["bench"]["data"][0], source / "cases")
    except (OSError, ValueError, KeyError, IndexError) as error:
        report(False, "bench", f"{args.design}: {error}")
        print(f"{passed} passed, {failed} failed")
        return 1

    # ---- One simulation a case

    for name, test, edits, expected in CASES:
        label = f"{name} {test}"
        folder = work / f"{name}.{test}"
        try:
            sources = copy_rtl(design, f"{name}.{test}", edits, work)
            arguments = plusargs(design, test, source / "cases")
        except (OSError, ValueError) as error:
            report(False, label, str(error))
            continue
        run, error, seconds = simulate(args, design, sources, bench, arguments, folder)
        if run is None:
            report(False, label, error)
            continue

        output = (run.stdout + run.stderr).splitlines()
        messages = [match.group(1) for match in map(MESSAGE.search, output) if match]
        errors = [line.strip() for line in output if ERROR.match(line)]
        verdict = next((line.strip() for line in output if line.startswith("BENCH ")), "no bench verdict")
        seen = {}
        for message in messages:
            key = re.sub(r"word \d+", "word", message)
            count, first = seen.get(key, (0, message))
            seen[key] = (count + 1, first)
        summary = ", ".join(f"{count} x '{first}'" for count, first in seen.values()) or "no check message"

        if not expected:
            ok = run.returncode == 0 and not errors and not messages and verdict == "BENCH PASS"
            detail = errors[0] if errors else summary
        else:
            missing = [pattern for pattern in expected if not any(re.search(pattern, line) for line in messages)]
            ok = run.returncode != 0 and not missing
            detail = summary + (f", missing {', '.join(missing)}" if missing else "")
        report(ok, label, f"exit {run.returncode}, {verdict}, {seconds:.1f} s, {detail}")
        if not ok:
            print("\n".join(output[-10:]))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
