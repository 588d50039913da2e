#!/usr/bin/env python3
# ==========================================================================
# fill_compare.py  Slack with and without metal fill
# ==========================================================================
"""Usage: fill_compare.py FILL_DIR [OUTPUT.rst]

Reads the tables that flow/fill_timing.tcl wrote under FILL_DIR/base and
FILL_DIR/filled, setup at the slow corner and hold at the fast one, and
writes reStructuredText to OUTPUT.rst or to the standard output. Any
missing, cut or unreadable table stops it with a non-zero exit.
"""

import pathlib
import re
import sys

CASES = ("base", "filled")
CORNERS = (("slow", "setup"), ("fast", "hold"))
CLOCKS = ("clk_core", "clk_axi")
GROUP_COLUMNS = ["group", "wns_ns", "tns_ns", "failing", "endpoints"]
ENDPOINT_COLUMNS = ["rank", "slack_ns", "group", "endpoint", "startpoint"]
WORST = 10


class Broken(Exception):
    pass


def read_table(path, case, corner, check, columns):
    """Rows of one table as dicts, after its head line and column names are checked."""
    if not path.is_file():
        raise Broken(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    head = re.match(r"# case (\S+) corner (\S+) check (\S+) rows (\d+)\b", lines[0] if lines else "")
    if not head:
        raise Broken(f"{path}: no head line")
    if head.groups()[:3] != (case, corner, check):
        raise Broken(f"{path}: holds case {head[1]}, corner {head[2]}, check {head[3]}")
    if len(lines) < 2 or lines[1].split("\t") != columns:
        raise Broken(f"{path}: the column names are not {' '.join(columns)}")
    rows = [line.split("\t") for line in lines[2:]]
    if len(rows) != int(head[4]):
        raise Broken(f"{path}: {len(rows)} rows where the head line gives {head[4]}")
    for number, row in enumerate(rows, 3):
        if len(row) != len(columns):
            raise Broken(f"{path}, line {number}: {len(row)} fields, not {len(columns)}")
    return [dict(zip(columns, row)) for row in rows]


def number(path, row, key, kind=float):
    try:
        return kind(row[key])
    except ValueError:
        raise Broken(f"{path}: {key} '{row[key]}' is not a number") from None


def read_groups(folder, case, corner, check):
    path = folder / case / f"{corner}_groups.tsv"
    groups = {}
    for row in read_table(path, case, corner, check, GROUP_COLUMNS):
        groups[row["group"]] = (number(path, row, "wns_ns"), number(path, row, "tns_ns"),
                                number(path, row, "failing", int))
    missing = [clock for clock in CLOCKS if clock not in groups]
    if missing:
        raise Broken(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_endpoints(folder, case, corner, check, name):
    path = folder / case / f"{corner}_{name}.tsv"
    rows = read_table(path, case, corner, check, ENDPOINT_COLUMNS)
    if not rows:
        raise Broken(f"{path}: no endpoint")
    return [(row["group"], row["endpoint"], number(path, row, "slack_ns")) for row in rows]


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def change(before, after):
    return f"{round(after, 3) - round(before, 3):+.3f}".replace("-0.000", "+0.000")


def main(args):
    if len(args) not in (1, 2):
        raise SystemExit(__doc__)
    folder = pathlib.Path(args[0])
    try:
        groups = {(case, corner): read_groups(folder, case, corner, check)
                  for case in CASES for corner, check in CORNERS}
        worst = {corner: read_endpoints(folder, "filled", corner, check, "worst") for corner, check in CORNERS}
        base = {corner: {(group, endpoint): slack
                         for group, endpoint, slack in read_endpoints(folder, "base", corner, check, "endpoints")}
                for corner, check in CORNERS}
        for corner, _ in CORNERS:
            if set(groups["base", corner]) != set(groups["filled", corner]):
                raise Broken(f"the path groups at {corner} differ between base and filled")
            for group, endpoint, _ in worst[corner][:WORST]:
                if (group, endpoint) not in base[corner]:
                    raise Broken(f"{endpoint} ({group}) is not among the base endpoints at {corner}")
    except Broken as fault:
        print(f"fill_compare.py: {fault}", file=sys.stderr)
        return 1

    lines = ["Worst slack (WNS), total negative slack (TNS) and failing endpoints, in ns, by path group.",
             "Setup is taken at the slow corner and hold at the fast corner.", ""]
    rows = []
    for corner, check in CORNERS:
        ordered = list(CLOCKS) + sorted(set(groups["base", corner]) - set(CLOCKS))
        for group in ordered:
            wns_base, tns_base, failing_base = groups["base", corner][group]
            wns_fill, tns_fill, failing_fill = groups["filled", corner][group]
            rows.append([f"{corner} {check}", group,
                         f"{wns_base:.3f}", f"{wns_fill:.3f}", change(wns_base, wns_fill),
                         f"{tns_base:.3f}", f"{tns_fill:.3f}", change(tns_base, tns_fill),
                         f"{failing_base}", f"{failing_fill}"])
    lines += simple_table(["Corner", "Group", "WNS base", "WNS filled", "Change", "TNS base", "TNS filled",
                         "Change", "Failing base", "Failing filled"], rows)

    for corner, check in CORNERS:
        lines += ["", f"The {WORST} worst {check} endpoints at the {corner} corner after fill, slack in ns.", ""]
        rows = []
        for rank, (group, endpoint, slack) in enumerate(worst[corner][:WORST], 1):
            before = base[corner][group, endpoint]
            rows.append([f"{rank}", f"``{endpoint}``", group, f"{before:.3f}", f"{slack:.3f}", change(before, slack)])
        lines += simple_table(["Rank", "Endpoint", "Group", "Base", "Filled", "Change"], rows)

    text = "\n".join(lines) + "\n"
    if len(args) == 2:
        pathlib.Path(args[1]).write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
