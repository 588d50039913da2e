#!/usr/bin/env python3
# ==========================================================================
# sweep.py  Starts of frame across the loop, D0 against C1
# ==========================================================================
"""Usage: sweep.py --d0 DIR --c1 DIR --work DIR --sim "COMMAND" [--timeout S]"""

import argparse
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
MACROS = ["256x64", "256x48", "256x32", "512x64", "512x32"]

ERROR = re.compile(r"^\s*(?:\[[^]]*\]\s*)?%?(?:ERROR|Error|FATAL|Fatal)\b|^\S+:\d+: error:")
CASE = re.compile(r"^case (\d+) (\w+): (.+) at H \+ (-?\d+), loop (busy|idle)$")
END = re.compile(r"^sweep: group (\w+), (\d+) core cycles, (\d+) traced$")

# ---- Ports ----------------------------------------------------------------

# In the order of the bench's trace, after the cycle
PORTS = ["sym_valid", "sym_sof", "sym_eof", "sym_i", "sym_q", "hdr_valid", "hdr_pls", "hdr_vlsnr", "hdr_conf",
         "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready", "s_axi_rvalid",
         "s_axi_rresp", "s_axi_rdata", "irq", "scan_out"]
CONTROLS = ["sym_valid", "sym_sof", "sym_eof", "hdr_valid", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
            "s_axi_arready", "s_axi_rvalid", "irq"]

# A response code counts only while its valid is high, and an unknown valid
# makes it unknown too.
RESPONSES = {"s_axi_bresp": "s_axi_bvalid", "s_axi_rresp": "s_axi_rvalid"}

# ---- Groups ---------------------------------------------------------------

# The cases each group's run must show, by kind and offset from H. None
# takes any offset, since a command lands where the AXI polling lets it.
GROUPS = {
    "end":   {"start of frame": list(range(1560, 1603))},
    "seams": {"start of frame": list(range(518, 542)) + list(range(1048, 1072))},
    "clear": {"CLEAR_SUMS": [None] * 5, "start of frame": [1575]},
    "reset": {"core reset": [300, 1000, 1575, 1580]},
}

# Commands and resets are meant inside the loop.
INSIDE = {"CLEAR_SUMS", "core reset"}


def spans(offsets):
    """1560, 1561, 1562 and 1600 as '1,560 to 1,562, 1,600'"""
    runs = []
    for offset in sorted(offsets):
        if runs and offset == runs[-1][1] + 1:
            runs[-1][1] = offset
        else:
            runs.append([offset, offset])
    return ", ".join(f"{a:,}" if a == b else f"{a:,} to {b:,}" for a, b in runs)


# ---- One run --------------------------------------------------------------

def simulate(args, design, rtl, group, extra=()):
    """Runs the bench on one design's RTL, with any extra sources, and
    returns its cases, trace and problems."""
    work = args.work / group / design
    work.mkdir(parents=True, exist_ok=True)
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)
    result = {"cases": [], "trace": trace, "problems": [], "seconds": 0.0, "traced": 0}

    sources = sorted(rtl.glob("*.sv"))
    if not sources:
        result["problems"].append(f"{design}: no RTL in {rtl}")
        return result
    lines = ["+define+FUNCTIONAL"]
    lines += [f"-v {SRAM / f'RM_IHPSG13_1P_{size}_c2_bm_bist.v'}" for size in MACROS]
    lines += [f"-v {SRAM / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v'}"]
    lines += [f"-v {library}" for library in CELLS]
    lines += [str(source.resolve()) for source in sources]
    lines += [str(source) for source in extra]
    lines += [str(here / "sweep_tb.sv"), f"+group={group}", f"+trace={trace}"]
    files = work / "files.f"
    files.write_text("\n".join(lines) + "\n")

    start = time.monotonic()
    try:
        run = subprocess.run(shlex.split(args.sim) + ["-f", str(files)], capture_output=True, text=True,
                             timeout=args.timeout, cwd=work)
    except subprocess.TimeoutExpired:
        result["problems"].append(f"{design}: timed out after {args.timeout} s")
        return result
    except OSError as error:
        result["problems"].append(f"{design}: {error}")
        return result
    result["seconds"] = time.monotonic() - start
    output = run.stdout + run.stderr
    (work / "sim.log").write_text(output)

    errors = [line.strip() for line in output.splitlines() if ERROR.match(line)]
    if errors:
        result["problems"].append(f"{design}: {len(errors):,} errors, first '{errors[0]}'")
    if run.returncode != 0:
        result["problems"].append(f"{design}: exit {run.returncode}")
    ended = [match for match in map(END.match, run.stdout.splitlines()) if match]
    if not ended or ended[-1].group(1) != group:
        result["problems"].append(f"{design}: the run did not finish")
    elif int(ended[-1].group(3)) == 0:
        result["problems"].append(f"{design}: no cycle traced")
    else:
        result["traced"] = int(ended[-1].group(3))
    for line in run.stdout.splitlines():
        if line.startswith("case "):
            match = CASE.match(line)
            if not match or match.group(2) != group:
                result["problems"].append(f"{design}: unparsed case line '{line}'")
                continue
            result["cases"].append((int(match.group(1)), match.group(3), int(match.group(4)), match.group(5)))
    return result


# ---- Traces ---------------------------------------------------------------

def parse(line, design, number):
    fields = line.split()
    if len(fields) != len(PORTS) + 1 or not fields[0].isdigit():
        raise ValueError(f"{design}: unparsed trace line {number}")
    return int(fields[0]), dict(zip(PORTS, fields[1:]))


def unknown(ports):
    found = [name for name in CONTROLS if re.search("[xXzZ]", ports[name])]
    for code, valid in RESPONSES.items():
        if ports[valid] != "0" and re.search("[xXzZ]", ports[code]):
            found.append(code)
    return found


def compare(d0, c1):
    """Walks the two traces together and returns the problems: unknown
    controls in either, and the first cycle in which any port differs."""
    problems = []
    first_unknown = {}
    difference = None
    lines = 0
    with open(d0["trace"]) as d0_trace, open(c1["trace"]) as c1_trace:
        while True:
            d0_line = d0_trace.readline()
            c1_line = c1_trace.readline()
            if not d0_line and not c1_line:
                break
            if not d0_line or not c1_line:
                shorter = "D0" if not d0_line else "C1"
                problems.append(f"{shorter}'s trace ends after {lines:,} cycles")
                break
            lines += 1
            d0_cycle, d0_ports = parse(d0_line, "D0", lines)
            c1_cycle, c1_ports = parse(c1_line, "C1", lines)
            for design, cycle, ports in (("D0", d0_cycle, d0_ports), ("C1", c1_cycle, c1_ports)):
                if design not in first_unknown:
                    names = unknown(ports)
                    if names:
                        first_unknown[design] = f"{design}: unknown {', '.join(names)} in cycle {cycle:,}"
            if difference is None and (d0_cycle != c1_cycle or d0_ports != c1_ports):
                differing = [name for name in PORTS if d0_ports[name] != c1_ports[name]]
                difference = (d0_cycle, ", ".join(f"{name} D0 {d0_ports[name]} C1 {c1_ports[name]}"
                                                  for name in differing) or f"C1 in cycle {c1_cycle}")
    for name, design in (("D0", d0), ("C1", c1)):
        if lines != design["traced"]:
            problems.append(f"{name}'s trace has {lines:,} cycles of {design['traced']:,}")
    problems += first_unknown.values()
    return problems, difference, lines


def before(cases, cycle):
    earlier = [case for case in cases if case[0] <= cycle]
    if not earlier:
        return "before the first case"
    at, kind, offset, _ = earlier[-1]
    return f"{cycle - at:,} cycles after the {kind} at H + {offset:,}"


# ---- Cases ----------------------------------------------------------------

def check_cases(group, d0, c1, groups=GROUPS, names=("D0", "C1")):
    problems = []
    if d0["cases"] != c1["cases"]:
        problems.append(f"{names[0]}'s and {names[1]}'s runs report different cases")
    found = {}
    for _, kind, offset, loop in d0["cases"]:
        found.setdefault(kind, []).append(offset)
        if kind in INSIDE and loop != "busy":
            problems.append(f"{kind} at H + {offset:,} with the loop idle")
    for kind, offsets in groups[group].items():
        seen = found.pop(kind, [])
        fixed = sorted(offset for offset in offsets if offset is not None)
        if len(seen) != len(offsets) or (fixed and sorted(seen) != fixed):
            problems.append(f"{len(seen)} {kind} cases, expected {len(offsets)}")
    for kind, offsets in found.items():
        problems.append(f"{len(offsets)} {kind} cases not expected")
    return problems


def describe(cases):
    kinds = {}
    for _, kind, offset, loop in cases:
        kinds.setdefault(kind, []).append((offset, loop))
    parts = []
    for kind, entries in kinds.items():
        busy = sum(loop == "busy" for _, loop in entries)
        parts.append(f"{len(entries)} x {kind} at H + {spans(offset for offset, _ in entries)} "
                     f"({busy} with the loop busy)")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--d0", required=True, type=pathlib.Path)
    parser.add_argument("--c1", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    args.work = args.work.resolve()

    passed = failed = 0
    for group in GROUPS:
        d0 = simulate(args, "D0", args.d0, group)
        c1 = simulate(args, "C1", args.c1, group)
        problems = d0["problems"] + c1["problems"]
        difference = None
        cycles = 0
        if d0["traced"] and c1["traced"]:
            try:
                found, difference, cycles = compare(d0, c1)
                problems += found
            except (OSError, ValueError) as error:
                problems.append(str(error))
            problems += check_cases(group, d0, c1)
        if difference:
            problems.append(f"first difference in cycle {difference[0]:,}, {before(d0['cases'], difference[0])}: "
                            f"{difference[1]}")

        times = f"{d0['seconds']:.1f} s and {c1['seconds']:.1f} s"
        if problems:
            failed += 1
            print(f"FAIL  {group:<6} {'; '.join(problems)}", flush=True)
        else:
            passed += 1
            print(f"PASS  {group:<6} {describe(d0['cases'])}, {cycles:,} cycles alike on every port, {times}",
                  flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
