#!/usr/bin/env python3
# ==========================================================================
# sram_budget.py  SRAM read timing and access power from Liberty
# ==========================================================================

import argparse
import bisect
import os
import re

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SRAM_LIB = f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{{}}_c2_bm_bist_{{}}.lib"
CELL_LIB = f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_{{}}.lib"
CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
           "fast": ("fast_1p32V_m55C", "fast_1p32V_m40C")}

# ---- Design figures -------------------------------------------------------

PERIOD = 7.142
SETUP_UNCERTAINTY = 0.21
HOLD_UNCERTAINTY = 0.05
LATE = 1.05
CLOCK_SLEW = 0.15
DATA_SLEW = 0.15
WIRE_CAP = 1.73e-4                 # pF/um, signal wire of the platform's RC
UNSHARED = (0.5, 1.0)
VDD_TYP = 1.2

KINDS = ["512x64", "512x32", "256x48", "256x64"]
FLOPS = ["sg13g2_dfrbpq_1", "sg13g2_sdfrbpq_1"]
INPUTS = ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BM"]
READ = "A_MEN  & !A_WEN & A_REN"
WRITE = "A_MEN  & A_WEN  & !A_REN"
WRITE_IDLE = "!A_MEN  & A_WEN  & !A_REN"
IDLE = "!A_MEN  & !A_WEN & !A_REN"

# ---- Schedules ------------------------------------------------------------

# Frames of 33,000 cycles (SEG_LEN 1,440, 21 pilot blocks) and the bench
# workload's frames of 4,878 cycles (1,890 header, 2,880 payload, 3 pilot
# blocks). Every pilot block is taken as read back, which is an upper bound.
FRAMES = {33000: 21, 4878: 3}


def schedules(cycles, pilots):
    """Reads, writes, idle edges with A_WEN high and A_DIN bit toggles of a frame."""
    # Half the bits of a changed word toggle, on every macro that shares the
    # bus. C1's delay banks take two changed slots a cycle on one bus, and
    # their A_WEN follows the bank select whatever A_MEN is.
    loop = 3 * 512
    sums = (495 + loop, 495, 0, 495 * 24 * 2)
    pilot = (9 * pilots, 9 * pilots, 0, 9 * pilots * 32)
    return {"D0": [("u_dly", "512x64", 1, (cycles / 4, cycles / 4, 0, 8 * cycles)),
                   ("u_raw", "512x32", 1, (loop, 495, 0, 495 * 16)),
                   ("u_sum0, u_sum1", "256x48", 2, sums),
                   ("u_pilot", "256x64", 1, pilot)],
            "C1": [("u_dly0, u_dly1", "256x64", 2, (cycles / 4, cycles / 4, 0.75 * cycles, 32 * cycles)),
                   ("u_raw0, u_raw1", "256x32", 2, (loop, 495, 0, 495 * 16 * 2)),
                   ("u_sum0, u_sum1", "256x48", 2, sums),
                   ("u_pilot", "256x64", 1, pilot)]}


# ---- Liberty reading ------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:]|[^\s{}();:"]+')
NEXT = re.compile(r"\s*([:({])")


def parse(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    root = {"type": "file", "name": path, "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while match := TOKEN.search(text, position):
        word, position = match.group(), match.end()
        if word == "}":
            stack.pop()
            continue
        follow = NEXT.match(text, position)
        if word in "{();:" or not follow or follow.group(1) == "{":
            continue
        if follow.group(1) == ":":
            value = TOKEN.search(text, follow.end())
            stack[-1]["attrs"][word] = value.group().strip('"')
            position = value.end()
            continue
        close = text.index(")", follow.end())
        args = text[follow.end():close].strip()
        opening = NEXT.match(text, close + 1)
        if opening and opening.group(1) == "{":
            group = {"type": word, "name": args.strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
            position = opening.end()
        else:
            stack[-1]["attrs"][word] = args
            position = close + 1
    if len(stack) != 1:
        raise SystemExit(f"sram_budget: unbalanced groups in {path}")
    return root["groups"][0]


def children(group, kind, **attrs):
    return [child for child in group["groups"] if child["type"] == kind
            and all(child["attrs"].get(key) == value for key, value in attrs.items())]


def one(found, what):
    if len(found) != 1:
        raise SystemExit(f"sram_budget: {len(found)} groups for {what}, expected one")
    return found[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


class Library:
    def __init__(self, path):
        self.path = path
        self.group = parse(path)
        self.templates = {group["name"]: group for group in self.group["groups"] if "template" in group["type"]}

    def cell(self, name):
        return one([cell for cell in children(self.group, "cell") if cell["name"] == name], f"{name} in {self.path}")

    def pin(self, cell, name):
        return one([pin for pin in cell["groups"] if pin["type"] in ("pin", "bus") and pin["name"] == name], name)

    def slew_span(self):
        attrs = self.group["attrs"]
        span = float(attrs["slew_upper_threshold_pct_rise"]) - float(attrs["slew_lower_threshold_pct_rise"])
        return span / 100 / float(attrs.get("slew_derate_from_library", 1))

    def timings(self, cell, pin, timing_type, **attrs):
        found = []
        for group in cell["groups"]:
            if group["type"] in ("pin", "bus") and group["name"] == pin:
                for holder in [group] + children(group, "pin"):
                    found += children(holder, "timing", timing_type=timing_type, **attrs)
        return found

    def lookup(self, table, point):
        """Bilinear in the table, or its largest entry when point is None."""
        values = numbers(table["attrs"]["values"])
        if point is None or len(values) == 1:
            return max(values)
        template = self.templates[table["name"]]["attrs"]
        axes = []
        for number in ("1", "2"):
            if f"variable_{number}" in template:
                index = numbers(table["attrs"].get(f"index_{number}") or template[f"index_{number}"])
                axes.append((index, point[template[f"variable_{number}"]]))
        spots = []
        for index, value in axes:
            low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            spots.append((low, (value - index[low]) / (index[low + 1] - index[low])))
        if len(spots) == 1:
            (low, weight), = spots
            return values[low] * (1 - weight) + values[low + 1] * weight
        (row, down), (column, across) = spots
        width = len(axes[1][0])
        corner = [values[(row + r) * width + column + c] for r in (0, 1) for c in (0, 1)]
        return (corner[0] * (1 - down) * (1 - across) + corner[1] * (1 - down) * across
                + corner[2] * down * (1 - across) + corner[3] * down * across)

    def worst(self, timing, names, point):
        return max(self.lookup(one(children(timing, name), name), point) for name in names)

    def energy(self, cell, pin, when):
        holders = [group for group in cell["groups"] if group["name"] == pin]
        holders += [child for holder in holders for child in children(holder, "pin")]
        powers = [group for holder in holders for group in children(holder, "internal_power")
                  if group["attrs"].get("when") == when]
        power = one(powers, f"{pin} internal_power when {when!r}")
        return [self.lookup(one(children(power, edge), edge), None) for edge in ("rise_power", "fall_power")]


# ---- Tables ---------------------------------------------------------------

def table(intro, header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([intro, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""])


def read_path(srams, cells, loads):
    clock_at_sram = CLOCK_SLEW * srams["slow"][KINDS[0]][0].slew_span() / cells.slew_span()
    rows, leads = [], {}
    for kind in KINDS:
        library, cell = srams["slow"][kind]
        arc = one(library.timings(cell, "A_DOUT", "rising_edge", related_pin="A_CLK"), f"A_DOUT of {kind}")
        smallest = numbers(one(children(arc, "cell_rise"), "cell_rise")["attrs"]["index_1"])[0]
        for load in loads:
            delays = [library.worst(arc, ["cell_rise", "cell_fall"],
                                    {"input_net_transition": slew, "total_output_net_capacitance": load})
                      for slew in (smallest, clock_at_sram)]
            dout_slew = library.worst(arc, ["rise_transition", "fall_transition"],
                                      {"total_output_net_capacitance": load})
            data_slew = dout_slew * cells.slew_span() / library.slew_span()
            setups = []
            for flop in FLOPS:
                check = one(cells.timings(cells.cell(flop), "D", "setup_rising", related_pin="CLK"), f"D of {flop}")
                setups.append(cells.worst(check, ["rise_constraint", "fall_constraint"],
                                          {"related_pin_transition": CLOCK_SLEW,
                                           "constrained_pin_transition": data_slew}))
            slack = PERIOD - SETUP_UNCERTAINTY - LATE * delays[1] - max(setups)
            deficit = max(0.0, -slack)
            lead = [max(0.0, 0.10 * unshared - slack) for unshared in UNSHARED]
            leads.setdefault(kind, lead[-1])
            rows.append([kind, f"{load:.4f}", *(f"{value:.3f}" for value in delays + [dout_slew] + setups),
                         f"{slack:+.3f}", f"{deficit:.3f}", *(f"{value:.3f}" for value in lead)])
    text = table(
        f"The following table gives the read path of each macro at the slow corner, in ns, with ideal clocks.\n"
        f"Slack is {PERIOD} - {SETUP_UNCERTAINTY} - {LATE} x t(CLK-DOUT) - setup, at a clock slew of "
        f"{CLOCK_SLEW} ns ({clock_at_sram:.2f} ns on the macro's own scale).\n"
        f"The clock lead L for a non-shared insertion delay D is L >= deficit + 0.10 x D.",
        ["Macro", "Load pF", f"CLK-DOUT {smallest}", f"CLK-DOUT {CLOCK_SLEW}", "DOUT slew", "Setup dfrbpq_1",
         "Setup sdfrbpq_1", "Slack", "L, D = 0"] + [f"L, D = {value}" for value in UNSHARED], rows)
    return text, leads


def inputs(srams, cells, corner, leads):
    scale = srams[corner][KINDS[0]][0].slew_span() / cells.slew_span()
    slews = {"related_pin_transition": CLOCK_SLEW * scale, "constrained_pin_transition": DATA_SLEW * scale}
    rows = []
    for kind in KINDS:
        library, cell = srams[corner][kind]
        lead = leads[kind]
        for pin in INPUTS:
            setup_timing, hold_timing = (one(library.timings(cell, pin, check, related_pin="A_CLK"), f"{check} {pin}")
                                         for check in ("setup_rising", "hold_rising"))
            setup, hold = ([library.worst(timing, ["rise_constraint", "fall_constraint"], point)
                            for point in (None, slews)] for timing in (setup_timing, hold_timing))
            when = setup_timing["attrs"].get("when")
            when = f'``"{when}"``' if when else "none"
            budget = PERIOD - SETUP_UNCERTAINTY - setup[1]
            need = hold[1] + HOLD_UNCERTAINTY
            rows.append([kind, pin, when, *(f"{value:.3f}" for value in setup + hold),
                         f"{budget:.3f}", f"{budget - lead:.3f}", f"{need:+.3f}", f"{need - lead:+.3f}"])
    return table(
        f"The following table gives the input checks against A_CLK at the {corner} corner, in ns. The {CLOCK_SLEW} "
        f"columns take clock and data slews\nof {CLOCK_SLEW} ns ({CLOCK_SLEW * scale:.2f} ns on the "
        f"macro's own scale). The path columns give the longest derated path from a register\nthat meets setup "
        f"and the shortest that meets hold, with no lead and with the slow corner's lead L for "
        f"D = {UNSHARED[-1]} ns.",
        ["Macro", "Pin", "when", "Setup worst", f"Setup {CLOCK_SLEW}", "Hold worst", f"Hold {CLOCK_SLEW}",
         "Longest, L = 0", "Longest, L", "Shortest, L = 0", "Shortest, L"], rows)


def power(srams):
    energies = {}
    rows = []
    for kind in KINDS + ["256x32"]:
        library, cell = srams["typ"][kind]
        read, write, write_idle, idle = (library.energy(cell, "A_CLK", state)[0]
                                         for state in (READ, WRITE, WRITE_IDLE, IDLE))
        din = sum(library.energy(cell, "A_DIN", "A_MEN")) / 2
        leakage = float(cell["attrs"]["cell_leakage_power"])
        clock = float(library.pin(cell, "A_CLK")["attrs"]["capacitance"])
        energies[kind] = (read, write, write_idle, din, leakage)
        rows.append([kind, f"{read:.2f}", f"{write:.2f}", f"{write_idle:.3f}", f"{idle:.3f}", f"{din:.3f}",
                     f"{leakage:.1f}", f"{clock * VDD_TYP ** 2 * 1e3 / PERIOD:.2f}"])
    energy_table = table(
        "The following table gives the energy of each macro at the typical corner, from the rising edge of\n"
        "A_CLK in each state. The clock pin column is the switching power of its capacitance at 140 MHz.",
        ["Macro", "Read pJ", "Write pJ", "Idle, A_WEN pJ", "Idle pJ", "A_DIN bit pJ", "Leakage nW",
         "Clock pin uW"], rows)

    figures = {}
    for cycles, pilots in FRAMES.items():
        for revision, groups in schedules(cycles, pilots).items():
            for instance, kind, count, (reads, writes, write_idles, toggles) in groups:
                read, write, write_idle, din, leakage = energies[kind]
                clocked = (reads * read + writes * write + write_idles * write_idle) / cycles / PERIOD
                pins = toggles * din / cycles / PERIOD
                figures.setdefault((revision, instance, kind), []).extend(
                    [clocked, pins, clocked + pins + count * leakage / 1e6])
                if len(figures[(revision, instance, kind)]) == 3 * len(FRAMES):
                    figures[(revision, instance, kind)].append(count * leakage / 1e3)
    rows, totals = [], {}
    for (revision, instance, kind), values in figures.items():
        totals[revision] = [a + b for a, b in zip(totals.get(revision, [0.0] * len(values)), values)]
        rows.append([revision, instance, kind, *(f"{value:.3f}" for value in values[:-1]), f"{values[-1]:.2f}"])
    for revision, values in totals.items():
        rows.append([revision, "All", "", *(f"{value:.3f}" for value in values[:-1]), f"{values[-1]:.2f}"])
    change = [new - old for new, old in zip(totals["D0"], totals["C1"])]
    rows.append(["D0 - C1", "", "", *(f"{value:+.3f}" for value in change[:-1]), f"{change[-1]:+.2f}"])
    names = [f"{cycles:,}" for cycles in FRAMES]
    power_table = table(
        "The following table gives the power of the macros at 140 MHz and the typical corner, in mW, for frames\n"
        f"of {names[0]} cycles and for the bench workload's frames of {names[1]} cycles. Totals include leakage.",
        ["Revision", "Instances", "Macro"]
        + [f"{part}, {name}" for name in names for part in ("A_CLK", "A_DIN", "Total")] + ["Leakage uW"], rows)
    return energy_table, power_table


def sources():
    clock = 'pin(A_CLK) internal_power() rise_power("scalar")'
    constraint = "rise_constraint, fall_constraint"
    rows = [["CLK-DOUT", 'bus(A_DOUT) timing() rising_edge, "A_CLK", cell_rise, cell_fall', "none",
             "bilinear, first row at 0.008 ns"],
            ["DOUT slew", "bus(A_DOUT) timing() rise_transition, fall_transition", "none", "linear in load"],
            ["Flop setup", f'pin (D) timing () setup_rising, "CLK", {constraint}', "none", "bilinear"],
            ["Input setup", f'timing() setup_rising, "A_CLK", {constraint}', "as listed", "largest entry, bilinear"],
            ["Input hold", f'timing() hold_rising, "A_CLK", {constraint}', "as listed", "largest entry, bilinear"],
            ["Read", clock, f'``"{READ}"``', "scalar"],
            ["Write", clock, f'``"{WRITE}"``', "scalar"],
            ["Idle, A_WEN", clock, f'``"{WRITE_IDLE}"``', "scalar"],
            ["Idle", clock, f'``"{IDLE}"``', "scalar"],
            ["A_DIN bit", 'pin(A_DIN[..]) internal_power() rise_power, fall_power', '``"A_MEN"``', "mean of the two"],
            ["Leakage", "cell_leakage_power", "none", "scalar"],
            ["Clock pin", "pin(A_CLK) capacitance", "none", "C V^2 f at 1.2 V"]]
    return table("The following table gives the Liberty groups that each figure is taken from.",
                 ["Figure", "Group", "when", "Lookup"], rows)


def main():
    parser = argparse.ArgumentParser(description="Prints the SRAM read budget and access power tables")
    parser.add_argument("--loads", type=float, nargs=2, default=None,
                        help="A_DOUT loads in pF, by default the D pin of sdfrbpq_1 with 10 um of wire, and 0.012 as routed")
    args = parser.parse_args()

    srams = {corner: {} for corner in CORNERS}
    for corner, (sram_corner, _) in CORNERS.items():
        for kind in KINDS + ["256x32"]:
            library = Library(SRAM_LIB.format(kind, sram_corner))
            srams[corner][kind] = (library, library.cell(f"RM_IHPSG13_1P_{kind}_c2_bm_bist"))
    cells = {corner: Library(CELL_LIB.format(cell_corner)) for corner, (_, cell_corner) in CORNERS.items()}

    flop_pin = cells["slow"].pin(cells["slow"].cell("sg13g2_sdfrbpq_1"), "D")
    loads = args.loads or [float(flop_pin["attrs"]["capacitance"]) + 10 * WIRE_CAP, 0.012]
    text, leads = read_path(srams, cells["slow"], loads)
    texts = [text] + [inputs(srams, cells[corner], corner, leads) for corner in ("slow", "fast")]
    print("\n".join(texts + list(power(srams)) + [sources()]))


if __name__ == "__main__":
    main()
