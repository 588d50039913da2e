#!/usr/bin/env python3
# ==========================================================================
# power_table.py  Power by kind of cell from sign-off reports
# ==========================================================================
"""Usage: power_table.py [--lef LEF ...] LABEL=INSTANCES.tsv [LABEL=INSTANCES.tsv ...]

Each INSTANCES.tsv is the per-instance table of a sign-off run's power
check (power/instances.tsv). Cells are sorted into kinds by their master
and by the names that the layout scripts and repair give them, and the
table is written as reStructuredText, one pair of columns a run. With the
cells' LEF files, each run also gets a column of area.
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


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def read_run(path, sizes):
    totals = {label: [0, 0.0, 0.0] for label, _ in KINDS}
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
                    if sizes:
                        if cell not in sizes:
                            raise SystemExit(f"power_table: no LEF size for {cell}")
                        totals[label][2] += sizes[cell]
                    break
    return totals


def main(args):
    lefs = []
    while args[:1] == ["--lef"] and len(args) > 1:
        lefs.append(args[1])
        args = args[2:]
    if not args or any("=" not in arg for arg in args):
        raise SystemExit(__doc__)
    sizes = read_sizes(lefs)
    runs = [(arg.split("=", 1)[0], read_run(arg.split("=", 1)[1], sizes)) for arg in args]
    columns = [("cells", 0, "{:,}"), ("um2", 2, "{:,.0f}"), ("mW", 1, "{:.1f}")] if sizes else \
              [("cells", 0, "{:,}"), ("mW", 1, "{:.1f}")]
    header = ["Kind"] + [f"{label} {what}" for label, _ in runs for what, _, _ in columns]
    rows = []
    for kind, _ in KINDS:
        rows.append([kind] + [form.format(totals[kind][index]) for _, totals in runs for _, index, form in columns])
    rows.append(["Total"] + [form.format(sum(value[index] for value in totals.values()))
                             for _, totals in runs for _, index, form in columns])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
