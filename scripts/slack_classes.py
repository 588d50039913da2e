#!/usr/bin/env python3
# ==========================================================================
# slack_classes.py  Sign-off slack by path class
# ==========================================================================
"""Reads a sign-off run's timing folder of the main mode (OUT/timing/func)
and writes, for each path class, the worst setup slack at the slow corner,
the number of endpoints under zero with their total, and the worst hold
slack at the fast corner, as a reStructuredText table.

--shift NS times a layout at a clk_core period NS shorter: every setup and
recovery slack loses NS, and that of a path from clk_axi to clk_axi twice
NS, since clk_axi is clk_core divided by two. Port budgets stay as they are,
so port paths lose NS too."""

import argparse
import pathlib
import re
import sys

# First match wins. Each entry: name, endpoint pattern, startpoint pattern.
CLASSES = [
    ("SRAM read registers", r"^u_(sum|raw|dly|pilot)\d*\.q\[", None),
    ("SRAM inputs", r"\.u_macro/", None),
    ("Clock gate enables", r"/GATE$", None),
    ("Decision sums and values", r"^u_loop\.u_decide\.(vlsnr_sum|value_low|value_high)\[", None),
    ("Transform", r"^u_loop\.transform\[", None),
    ("Loop products", r"^u_loop\.product_[iq]\[", None),
    ("Derotator and arctangent", r"^(u_payload_derot\.prod_|u_loop\.u_cordic\.(stage|g_stage))", None),
    ("Sample inputs", None, r"^smp_"),
    ("Symbol and header outputs", r"^(sym_|hdr_)", None),
    ("AXI and interrupt ports", r"^(s_axi_|irq)", r"^s_axi_"),
    ("Scan ports", r"^scan_out", r"^scan_(in|en|mode)"),
]


def fail(message):
    print(f"slack_classes: {message}", file=sys.stderr)
    sys.exit(2)


def read_corner(folder, corner):
    found = sorted(folder.glob(f"{corner}_*/sta.tsv"))
    if len(found) != 1:
        fail(f"{folder}: expected one {corner} corner folder with sta.tsv, found {len(found)}")
    clocks, paths = {}, []
    for number, line in enumerate(found[0].read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) < 3:
                fail(f"{found[0]}:{number}: cannot read '{line}'")
            clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            if len(fields) < 7:
                fail(f"{found[0]}:{number}: cannot read '{line}'")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{found[0]}:{number}: no number in '{line}'")
            paths.append((fields[1], fields[2], slack, fields[5], fields[6]))
    if not paths or not clocks:
        fail(f"{found[0]}: no slack or no sink lines")
    return clocks, paths


def clock_of(point, clocks, other=None):
    """A port, a register's clock, clk_core for an SRAM (all seven are on
    clk_core), and for a clock gate's enable the clock of the other end."""
    if "/" not in point:
        return "port"
    instance, pin = point.rsplit("/", 1)
    if instance in clocks:
        return clocks[instance]
    if instance.endswith(".u_macro"):
        return "clk_core"
    if pin == "GATE" and other is not None:
        return clock_of(other, clocks)
    return "none"


def classify(check, end, start, clocks):
    if check in ("recovery", "removal"):
        return "Reset release (recovery, removal)"
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and re.search(end_pattern, end) or start_pattern and re.search(start_pattern, start):
            return name
    start_clock, end_clock = clock_of(start, clocks), clock_of(end, clocks, start)
    if start_clock != end_clock:
        return f"{start_clock} to {end_clock}"
    return f"Other {end_clock} paths"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=pathlib.Path, help="OUT/timing/func of a sign-off run")
    parser.add_argument("--shift", type=float, default=0.0, help="ns off the clk_core period")
    parser.add_argument("--title", default="", help="a line above the table")
    args = parser.parse_args()

    rows = {}
    slow_clocks, slow_paths = read_corner(args.timing, "slow")
    for delay, check, slack, end, start in slow_paths:
        if delay != "max":
            continue
        if args.shift and check in ("setup", "output setup", "recovery"):
            start_clock, end_clock = clock_of(start, slow_clocks), clock_of(end, slow_clocks, start)
            start_clock = end_clock if start_clock == "port" else start_clock
            end_clock = start_clock if end_clock == "port" else end_clock
            slack -= 2 * args.shift if start_clock == end_clock == "clk_axi" else args.shift
        row = rows.setdefault(classify(check, end, start, slow_clocks), [0, None, 0, 0.0, None])
        row[0] += 1
        row[1] = slack if row[1] is None else min(row[1], slack)
        if slack < 0:
            row[2] += 1
            row[3] += slack
    fast_clocks, fast_paths = read_corner(args.timing, "fast")
    for delay, check, slack, end, start in fast_paths:
        if delay != "min":
            continue
        row = rows.setdefault(classify(check, end, start, fast_clocks), [0, None, 0, 0.0, None])
        row[4] = slack if row[4] is None else min(row[4], slack)

    order = [name for name, _, _ in CLASSES] + ["Reset release (recovery, removal)"]
    names = [name for name in order if name in rows] + sorted(name for name in rows if name not in order)
    header = ("Path class", "Endpoints", "Setup ns", "Failing", "TNS ns", "Hold ns")
    lines = [(name, str(rows[name][0]), "-" if rows[name][1] is None else f"{rows[name][1]:+.3f}",
              str(rows[name][2]), f"{rows[name][3]:.2f}", "-" if rows[name][4] is None else f"{rows[name][4]:+.3f}")
             for name in names]
    widths = [max(len(row[column]) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    if args.title:
        print(args.title + "\n")
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
