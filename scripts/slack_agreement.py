#!/usr/bin/env python3
# ==========================================================================
# slack_agreement.py  Flow's endpoint slack against the sign-off's
# ==========================================================================
"""Compares the flow's final endpoint slacks (6_final_endpoints.tsv) with
those of a sign-off run's timing folder, on the sign-off's worst endpoints:
setup at the slow corner and hold at the fast one, in the main mode. Exits
1 where a difference exceeds the tolerance, and 2 where an input is missing
or cannot be read."""

import argparse
import math
import pathlib
import sys

CORNERS = {"max": ("slow", "setup"), "min": ("fast", "hold")}


def fail(message):
    print(f"slack_agreement: {message}", file=sys.stderr)
    sys.exit(2)


# A nan slack drops out of every comparison and would pass unseen, so only
# finite numbers are taken.
def read_slack(text, where, line):
    try:
        slack = float(text)
    except ValueError:
        fail(f"{where}: no number in '{line}'")
    if not math.isfinite(slack):
        fail(f"{where}: no finite slack in '{line}'")
    return slack


def read_flow(path):
    slacks = {}
    lines = path.read_text().splitlines() if path.is_file() else fail(f"{path} is missing")
    if not lines or lines[0].split("\t") != ["corner", "delay", "endpoint", "slack_ns"]:
        fail(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in CORNERS:
            fail(f"{path}:{number}: cannot read '{line}'")
        corner, _ = CORNERS[fields[1]]
        if fields[0] != corner:
            fail(f"{path}:{number}: {fields[1]} slack at the {fields[0]} corner, not the {corner} one")
        if (fields[1], fields[2]) in slacks:
            fail(f"{path}:{number}: a second {fields[1]} slack for {fields[2]}")
        slacks[(fields[1], fields[2])] = read_slack(fields[3], f"{path}:{number}", line)
    return slacks


def read_signoff(folder, delay):
    corner, _ = CORNERS[delay]
    found = sorted(folder.glob(f"{corner}_*/sta.tsv"))
    if len(found) != 1:
        fail(f"{folder}: expected one {corner} corner folder with sta.tsv, found {len(found)}")
    slacks = {}
    for number, line in enumerate(found[0].read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            fail(f"{found[0]}:{number}: cannot read '{line}'")
        if fields[1] != delay:
            continue
        slack = read_slack(fields[4], f"{found[0]}:{number}", line)
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{found[0]}: no {delay} slack lines")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow", required=True, type=pathlib.Path, help="the flow's 6_final_endpoints.tsv")
    parser.add_argument("--signoff", required=True, type=pathlib.Path,
                        help="a sign-off run's timing folder of the main mode (OUT/timing/func)")
    parser.add_argument("--count", type=int, default=200, help="worst sign-off endpoints compared, per check; 0 for all")
    parser.add_argument("--tolerance", type=float, default=0.03, help="largest difference allowed, ns")
    args = parser.parse_args()

    flow = read_flow(args.flow)
    worst_miss = 0.0
    print(f"{'check':<7} {'endpoints':>9} {'mean_ns':>8} {'worst_ns':>8}  worst endpoint (flow minus sign-off)")
    for delay, (corner, check) in CORNERS.items():
        signoff = read_signoff(args.signoff, delay)
        ranked = sorted(signoff.items(), key=lambda item: item[1])[: args.count or len(signoff)]
        if len(ranked) < args.count:
            fail(f"{check}: the sign-off has {len(ranked)} endpoints, fewer than {args.count}")
        differences = []
        for endpoint, slack in ranked:
            if (delay, endpoint) not in flow:
                fail(f"{check}: {endpoint} is not in {args.flow}")
            differences.append((flow[(delay, endpoint)] - slack, endpoint))
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(value for value, _ in differences) / len(differences)
        print(f"{check:<7} {len(differences):>9} {mean:>8.3f} {worst[0]:>8.3f}  {worst[1]}")
        worst_miss = max(worst_miss, abs(worst[0]))
    if worst_miss > args.tolerance:
        print(f"FAIL: the flow and the sign-off differ by {worst_miss:.3f} ns, over {args.tolerance:.3f}")
        return 1
    print(f"PASS: within {args.tolerance:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
