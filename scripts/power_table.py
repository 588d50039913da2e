#!/usr/bin/env python3
# ==========================================================================
# power_table.py  Power by kind of cell from sign-off reports
# ==========================================================================
"""Usage: power_table.py LABEL=INSTANCES.tsv [LABEL=INSTANCES.tsv ...]

Each INSTANCES.tsv is the per-instance table of a sign-off run's power
check (power/instances.tsv). Cells are sorted into kinds by their master
and by the names that the layout scripts and repair give them, and the
table is written as reStructuredText, one pair of columns a run.
"""

import csv
import re
import sys

# The first kind that fits counts. Fill and decap cells are left out.
KINDS = [
    ("SRAMs", lambda name, cell: cell.startswith("RM_")),
    ("Flops", lambda name, cell: re.match(r"sg13g2_s?df", cell)),
    ("Clock gates", lambda name, cell: re.match(r"sg13g2_s?lgcp", cell)),
    ("Clock tree buffers", lambda name, cell: re.match(r"clkbuf_|clkload\d|clk_axi_(split|delay)\d", name)),
    ("Repair buffers", lambda name, cell: re.match(r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d", name)),
    ("Hold buffers", lambda name, cell: re.match(r"hold\d", name)),
    ("Spare gates and their ties", lambda name, cell: name.startswith("spare_")),
    ("Ties, diodes, scan_en and reset trees",
     lambda name, cell: re.match(r"sg13g2_(tie|antenna)", cell) or re.match(r"(scan_en_buffer|rst_\w+_tree)", name)),
    ("Logic and port buffers", lambda name, cell: True),
]


def read_run(path):
    totals = {label: [0, 0.0] for label, _ in KINDS}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"].split("/")[-1].lstrip("\\")
            cell = row["cell"]
            if re.match(r"sg13g2_(fill|decap)", cell):
                continue
            for label, fits in KINDS:
                if fits(name, cell):
                    totals[label][0] += 1
                    totals[label][1] += float(row["total_w"]) * 1e3
                    break
    return totals


def main(args):
    if not args or any("=" not in arg for arg in args):
        raise SystemExit(__doc__)
    runs = [(arg.split("=", 1)[0], read_run(arg.split("=", 1)[1])) for arg in args]
    header = ["Kind"] + [f"{label} {what}" for label, _ in runs for what in ("cells", "mW")]
    rows = []
    for kind, _ in KINDS:
        rows.append([kind] + [value for _, totals in runs
                              for value in (f"{totals[kind][0]:,}", f"{totals[kind][1]:.1f}")])
    rows.append(["Total"] + [value for _, totals in runs
                             for value in (f"{sum(v[0] for v in totals.values()):,}",
                                           f"{sum(v[1] for v in totals.values()):.1f}")])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
