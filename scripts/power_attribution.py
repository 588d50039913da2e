#!/usr/bin/env python3
# ==========================================================================
# power_attribution.py  Power by unit and pipeline stage
# ==========================================================================

import argparse
import collections
import csv
import os
import re
import sys

from power_table import KINDS
from size_table import LEFS, read_lef, read_netlist

TOP = "hdc"
SPARES = "Spare cells"
FIXED = "Ties, diodes, scan enable and reset trees"
SHARED_LEAVES = "Leaves shared by several units"
UPPER_TREE = "Clock tree above the leaves"
ONE_UNIT_LEAVES = "Leaves of one unit"
ONE_UNIT_UPPER = "Buffers above the leaves of one unit"
UNRESOLVED = ""

# ---- Stages of the decode loop --------------------------------------------

# Registers of hdc_loop by name. An entry ending in "." or "[" is a prefix
# (a sub-unit or a generate block), any other entry a whole register name.
LOOP_STAGES = [
    ("control and events",  ["loop_busy", "reading", "read_slot", "first_iteration", "iterations_done",
                             "dec_load", "dec_last", "loop_end_evt", "loop_abort_evt", "loop_iters",
                             "filling", "fill_count", "fill_evt", "fill_cycles",
                             "owner_count", "owner_pilot", "atan_block"]),
    ("slot pipeline",       ["slot_valid", "read_slot_d", "slot_pipe", "block_done", "done_block"]),
    ("coefficients",        ["block_phase", "coef_cos", "coef_sin", "u_sincos."]),
    ("products",            ["product_i", "product_q"]),
    ("demapped values",     ["demapped"]),
    ("lane transform",      ["lane_transform"]),
    ("block transform",     ["transform"]),
    ("u_max",               ["u_max."]),
    ("u_decide",            ["u_decide."]),
    ("raw block line",      ["raw_line"]),
    ("partial sums",        ["partial_i", "partial_q", "partial_block", "partial_valid"]),
    ("correlation",         ["corr_i", "corr_q", "corr_block", "corr_valid"]),
    ("u_cordic",            ["u_cordic."]),
    ("phase table",         ["g_phase["]),
    ("decision register",   ["dec_pls", "dec_vlsnr", "dec_conf", "phi_hdr"]),
]

# ---- Idle signals ---------------------------------------------------------

# A group idles in the cycles where none of its signals is high, taken as
# 1 - the highest duty of them. A signal is a register (the Q pin of its
# flop) or a port. An empty list marks a group that works in every cycle,
# None one that never works (spare flops wait for an ECO).
IDLE_SIGNALS = {
    "u_rst_core":                  [],
    "u_rst_axi":                   [],
    "u_axi":                       ["u_axi.s_axi_rvalid", "u_axi.s_axi_bvalid"],
    "u_regs":                      [],
    "u_frontend":                  ["u_frontend.in_valid"],
    "u_accum":                     ["u_accum.s1_valid", "u_accum.pend_valid"],
    "u_loop: control and events":  ["u_loop.loop_busy"],
    "u_loop: slot pipeline":       ["u_loop.reading", "u_loop.slot_valid[5]"],
    "u_loop: coefficients":        ["u_loop.slot_valid[1]"],
    "u_loop: products":            ["u_loop.slot_valid[2]"],
    "u_loop: demapped values":     ["u_loop.slot_valid[3]"],
    "u_loop: lane transform":      ["u_loop.slot_valid[4]"],
    "u_loop: block transform":     ["u_loop.slot_valid[5]"],
    "u_loop.u_max":                ["u_loop.block_done", "u_loop.u_max.out_valid"],
    "u_loop.u_decide":             ["u_loop.block_done", "u_loop.u_decide.scan_active"],
    "u_loop: raw block line":      ["u_loop.slot_valid[2]"],
    "u_loop: partial sums":        ["u_loop.u_max.out_valid"],
    "u_loop: correlation":         ["u_loop.partial_valid"],
    "u_loop.u_cordic":             ["u_loop.u_cordic.stage_valid[0]", "u_loop.u_cordic.out_valid"],
    "u_loop: phase table":         ["u_loop.u_cordic.out_valid"],
    "u_loop: decision register":   ["u_loop.dec_load"],
    "u_reest":                     ["u_frontend.plt_valid", "u_reest.reading", "u_reest.atan_waiting"],
    "u_delay":                     [],
    "u_payload_derot":             ["u_payload_derot.rot_valid"],
    "u_header_out":                ["u_header_out.take"],
    "u_dly0":                      ["u_dly0.read_done"],
    "u_dly1":                      ["u_dly1.read_done"],
    "u_sum0":                      ["u_sum0.read_done"],
    "u_sum1":                      ["u_sum1.read_done"],
    "u_raw0":                      ["u_raw0.read_done"],
    "u_raw1":                      ["u_raw1.read_done"],
    "u_pilot":                     ["u_pilot.read_done"],
    SPARES:                        None,
}

COLUMNS = ["gated_flops", "free_flops", "gated_mw", "free_mw", "gates_mw", "tree_mw", "logic_mw", "sram_mw",
           "total_mw"]


def fail(message):
    raise SystemExit(f"power_attribution: {message}")


# ---- Readers --------------------------------------------------------------

def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                fail(f"{path}:{number}: unreadable line '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: {words[0]} has parts that do not add up to its total")
            rows[words[0]] = (words[1], internal * 1e3, total * 1e3)
    if not rows:
        fail(f"{path}: no instances")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    duties = {}
    complete = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith('set "::so::activity('):
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: unreadable line '{line}'")
            try:
                duties[match.group(1).replace("\\", "")] = float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: unreadable line '{line}'")
        elif line.startswith("foreach {objects setter}"):
            complete = True
    # The annotation loop closes the file, so a copy cut short lacks it.
    if not complete or not duties:
        fail(f"{path}: no annotation loop at the end, the file is incomplete")
    return duties


SRAM_ROW = re.compile(r"^(\S+)\s+(\d+x\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")
SRAM_TOTAL = re.compile(r"^total\s+([\d.]+)\s+([\d.]+)$")


def read_sram_power(path):
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    if not lines or lines[0].split()[:2] != ["instance", "macro"]:
        fail(f"{path}: no table of SRAM access power")
    found = {}
    total = None
    for line in lines[1:]:
        row = SRAM_ROW.match(line)
        end = SRAM_TOTAL.match(line)
        if row:
            found[row.group(1)] = (float(row.group(6)), float(row.group(7)))
        elif end and total is None:
            total = (float(end.group(1)), float(end.group(2)))
        else:
            fail(f"{path}: unreadable line '{line}'")
    if total is None or not found:
        fail(f"{path}: the table has no total line")
    for index in (0, 1):
        if abs(sum(value[index] for value in found.values()) - total[index]) > 0.002 * len(found):
            fail(f"{path}: the rows do not add up to the total line")
    return found


def read_top_instances(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    body = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path}: no module {TOP}")
    names = re.findall(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*([A-Za-z_]\w*)\s*\(\s*\.",
                       body.group(1))
    units = [instance for module, instance in names if module not in ("module", "function", "task")]
    if not units:
        fail(f"{path}: no instances in module {TOP}")
    return units


# ---- Groups ---------------------------------------------------------------

def loop_stage(rest):
    base = re.match(r"[^\[.$]*", rest).group(0)
    for stage, entries in LOOP_STAGES:
        for entry in entries:
            if (entry[-1] in ".[" and rest.startswith(entry)) or entry == base:
                return stage
    return None


def group_label(unit, stage):
    if stage is None:
        return unit
    return f"{unit}.{stage}" if stage.startswith("u_") else f"{unit}: {stage}"


def named_group(name, units):
    if name.startswith("spare_"):
        return SPARES
    unit = name.split(".")[0]
    if unit not in units:
        return None
    if unit != "u_loop":
        return unit
    stage = loop_stage(name[len(unit) + 1:])
    if stage is None:
        fail(f"{name}: no stage of the decode loop fits (add it to LOOP_STAGES)")
    return group_label(unit, stage)


def unit_of(group):
    if group in (SPARES, FIXED, SHARED_LEAVES, UPPER_TREE):
        return group
    return re.split(r"[.:]", group)[0]


def add(weights, more, scale=1.0):
    for key, value in more.items():
        weights[key] = weights.get(key, 0.0) + value * scale


def mean(parts):
    weights = {}
    for part in parts:
        add(weights, part, 1.0 / len(parts))
    return weights


# ---- Netlist --------------------------------------------------------------

class Design:
    def __init__(self, netlist, masters):
        self.ports, self.cells, aliases = read_netlist(netlist)
        if aliases:
            fail(f"{netlist}: assign statements are not read")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            if master not in masters:
                fail(f"{name}: cell {master} is in no LEF read")
            outputs = masters[master][1]
            for pin, nets in pins.items():
                for net in nets:
                    if net is None:
                        continue
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
            else:
                self.loads[port].append((None, port))
        self.masters = masters

    def master(self, name):
        return self.cells[name][0]

    def inputs(self, name):
        master, pins = self.cells[name]
        outputs = self.masters[master][1]
        return [net for pin, nets in pins.items() if pin not in outputs for net in nets if net is not None]

    def outputs(self, name):
        master, pins = self.cells[name]
        outputs = self.masters[master][1]
        return [net for pin, nets in pins.items() if pin in outputs for net in nets if net is not None]


KIND_OF = dict(KINDS)


def is_flop(master):
    return bool(KIND_OF["Flops"]("", master))


def is_gate(master):
    return bool(KIND_OF["Clock gates"]("", master))


def is_sram(master):
    return bool(KIND_OF["SRAMs"]("", master))


def is_repeater(master):
    return re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", master) is not None


def is_physical(master):
    return re.match(r"sg13g2_(fill|decap)", master) is not None


def is_diode(master):
    return master.startswith("sg13g2_antenna")


# ---- Weights over a graph -------------------------------------------------

def propagate(start, memo, items):
    """Weights of cell start, the mean of what its items lead to. An item
    gives either weights of its own or a further cell, solved first."""
    stack = [start]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        parts = []
        waiting = False
        for part, further in items(top):
            if further is None:
                parts.append(part)
            elif further in memo:
                parts.append(memo[further])
            else:
                stack.append(further)
                waiting = True
        if waiting:
            if len(stack) > 2_000_000:
                fail(f"{top}: a loop of cells")
            continue
        memo[top] = mean(parts) if parts else {UNRESOLVED: 1.0}
        stack.pop()
    return memo[start]


def real_loads(design, cell):
    return [(load, pin) for net in design.outputs(cell) for load, pin in design.loads[net]
            if load is None or not is_diode(design.master(load))]


# ---- Clock network --------------------------------------------------------

def clock_pin(master):
    if is_sram(master):
        return "A_CLK"
    if is_flop(master) or is_gate(master):
        return "CLK"
    return None


def clock_network(design, groups):
    tree = set()
    gated = set()
    roots = set()
    for name, (master, pins) in design.cells.items():
        pin = clock_pin(master)
        if pin is None:
            continue
        net = pins[pin][0] if pin in pins else None
        if net is None:
            fail(f"{name}: clock pin {pin} is not connected")
        behind_gate = False
        while True:
            source, out = design.driver.get(net, (None, None))
            if source is None:
                if out is None:
                    fail(f"{name}: clock net {net} has no driver")
                roots.add(out)
                break
            source_master = design.master(source)
            tree.add(source)
            if is_gate(source_master):
                behind_gate = True
                net = design.cells[source][1]["CLK"][0]
            elif is_repeater(source_master):
                net = design.inputs(source)[0]
            else:
                fail(f"{name}: clock passes through {source} ({source_master})")
        if behind_gate and is_flop(master):
            gated.add(name)

    def items(cell):
        found = []
        for load, pin in real_loads(design, cell):
            if load is None:
                fail(f"{cell}: clock reaches port {pin}")
            if load in tree:
                found.append((None, load))
            elif clock_pin(design.master(load)) == pin:
                found.append(({groups[load]: 1.0}, None))
            else:
                fail(f"{cell}: clock drives pin {pin} of {load} ({design.master(load)})")
        if not found:
            fail(f"{cell}: clock cell drives nothing")
        return found

    weights = {}
    for cell in tree:
        propagate(cell, weights, items)
    return tree, gated, roots, weights


def is_leaf(design, cell, tree):
    return any(load not in tree or is_gate(design.master(load)) for load, pin in real_loads(design, cell))


# ---- Logic ----------------------------------------------------------------

def logic_split(design, logic, groups, gate_weights):
    forward = {}
    backward = {}

    def forward_items(cell):
        found = []
        for load, pin in real_loads(design, cell):
            if load is None:
                found.append(({UNRESOLVED: 1.0}, None))
            elif load in logic:
                found.append((None, load))
            elif load in gate_weights:
                found.append((gate_weights[load], None))
            elif is_flop(design.master(load)) or load.startswith("spare_"):
                found.append(({groups[load]: 1.0}, None))
            else:
                found.append(({UNRESOLVED: 1.0}, None))
        return found

    def backward_items(cell):
        found = []
        for net in design.inputs(cell):
            source = design.driver.get(net, (None, None))[0]
            if source in logic:
                found.append((None, source))
            elif source in groups:
                found.append(({groups[source]: 1.0}, None))
            else:
                found.append(({UNRESOLVED: 1.0}, None))
        return found

    split = {}
    for cell in logic:
        weights = dict(propagate(cell, forward, forward_items))
        open_share = weights.pop(UNRESOLVED, 0.0)
        if open_share > 0:
            back = dict(propagate(cell, backward, backward_items))
            back.pop(UNRESOLVED, 0.0)
            known = sum(back.values())
            if known > 0:
                add(weights, back, open_share / known)
            else:
                weights[UNRESOLVED] = open_share
        split[cell] = weights
    return split


def area_by_unit(path, masters, units):
    _, cells, _ = read_netlist(path)
    areas = collections.defaultdict(float)
    for name, (master, pins) in cells.items():
        if is_flop(master) or is_gate(master) or is_sram(master) or is_physical(master) or "_tie" in master:
            continue
        if master not in masters:
            fail(f"{path}: cell {master} is in no LEF read")
        module = name.rsplit(".", 1)[0] if "." in name else TOP
        unit = module.split(".")[0]
        if unit != TOP and unit not in units:
            fail(f"{path}: {name} lies in no unit of {TOP}")
        below = module.split(".")[1] if module.count(".") else ""
        if unit == "u_loop" and below in ("u_cordic", "u_max", "u_decide"):
            unit = f"u_loop.{below}"
        areas[unit] += masters[master][0]
    if not areas:
        fail(f"{path}: no logic cells")
    return areas


def duty_of(signal, duties, flops):
    if signal in duties:
        return duties[signal]
    found = [name for name in flops if name.startswith(signal + "$")]
    if len(found) != 1:
        fail(f"idle signal {signal} names {len(found)} flops and no port")
    pin = f"{found[0]}.Q"
    if pin not in duties:
        fail(f"idle signal {signal}: {pin} has no activity")
    return duties[pin]


# ---- Tables ---------------------------------------------------------------

def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


# ---- Main -----------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit and pipeline stage")
    parser.add_argument("--revision", required=True, help="label, such as C2")
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout")
    parser.add_argument("--rtl", required=True, help="RTL folder of the revision")
    parser.add_argument("--units", required=True, help="synthesis netlist with module paths in the names")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the workload")
    parser.add_argument("--sram-power", required=True, help="table printed by sram_power.py")
    parser.add_argument("--lef", nargs="+", default=LEFS)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    args = parser.parse_args()

    power = read_instances(args.instances)
    duties = read_activity(args.activity)
    accesses = read_sram_power(args.sram_power)
    units = read_top_instances(os.path.join(args.rtl, f"{TOP}.sv"))
    masters = read_lef(args.lef)
    design = Design(args.netlist, masters)
    run = os.path.basename(os.path.dirname(os.path.dirname(os.path.abspath(args.instances))))

    # ---- Run against netlist
    missing = sorted(set(design.cells) - set(power))
    extra = sorted(set(power) - set(design.cells))
    if missing or extra:
        fail(f"netlist and power table differ: {len(missing)} cells lack power (such as {missing[:3]}), "
             f"{len(extra)} rows name no cell (such as {extra[:3]})")
    for name, (cell, _, _) in power.items():
        if design.master(name) != cell:
            fail(f"{name} is {design.master(name)} in the netlist and {cell} in the power table")

    # ---- Kinds and named groups
    kind = {}
    groups = {}
    for name, (cell, internal, total) in power.items():
        if is_physical(cell):
            if total != 0.0:
                fail(f"{name} ({cell}) draws {total} mW")
            continue
        kind[name] = next(label for label, fits in KINDS if fits(name, cell))
        if is_flop(cell) or is_sram(cell) or name.startswith("spare_"):
            groups[name] = named_group(name, units)
            if groups[name] is None:
                fail(f"{name} ({cell}) belongs to no unit of {TOP}")
    srams = {name: groups[name].split(".")[0] for name in groups if is_sram(power[name][0])}
    if sorted(srams.values()) != sorted(accesses):
        fail(f"the SRAM access table lists {sorted(accesses)}, the netlist {sorted(srams.values())}")

    # ---- Clock network
    tree, gated, roots, tree_weights = clock_network(design, groups)
    gates = {name for name in tree if is_gate(power[name][0])}
    for name in power:
        if is_gate(power[name][0]) and name not in gates:
            fail(f"{name}: clock gate drives no register")

    # ---- Logic
    logic_kinds = ("Logic and port buffers", "Repair buffers", "Hold buffers")
    logic = {name for name, label in kind.items() if label in logic_kinds and name not in tree}
    split = logic_split(design, logic, groups, {name: tree_weights[name] for name in gates})

    # ---- Sums
    table = collections.OrderedDict()

    def row(group):
        if group not in table:
            table[group] = dict.fromkeys(COLUMNS, 0.0)
        return table[group]

    for unit in units:
        if unit == "u_loop":
            for stage, _ in LOOP_STAGES:
                row(group_label(unit, stage))
        else:
            row(unit)
    for group in (SPARES, FIXED, SHARED_LEAVES, UPPER_TREE):
        row(group)

    done = collections.Counter()
    free_internal = collections.defaultdict(float)
    leaf_free = collections.defaultdict(float)
    tree_parts = {part: [0, 0.0] for part in (ONE_UNIT_LEAVES, ONE_UNIT_UPPER, SHARED_LEAVES, UPPER_TREE)}
    unresolved = 0.0
    for name, label in kind.items():
        cell, internal, total = power[name]
        if name in gates:
            for group, share in tree_weights[name].items():
                row(group)["gates_mw"] += total * share
        elif name in tree:
            weights = tree_weights[name]
            leaf = is_leaf(design, name, tree)
            if len({unit_of(group) for group in weights}) == 1:
                for group, share in weights.items():
                    row(group)["tree_mw"] += total * share
                part = ONE_UNIT_LEAVES if leaf else ONE_UNIT_UPPER
            else:
                part = SHARED_LEAVES if leaf else UPPER_TREE
                row(part)["tree_mw"] += total
            tree_parts[part][0] += 1
            tree_parts[part][1] += total
            if leaf:
                loads = real_loads(design, name)
                for load, pin in loads:
                    if load not in tree and is_flop(design.master(load)) and load not in gated:
                        leaf_free[groups[load]] += total / len(loads)
        elif name in groups:
            entry = row(groups[name])
            if is_flop(cell):
                column = "gated" if name in gated else "free"
                entry[f"{column}_flops"] += 1
                entry[f"{column}_mw"] += total
                if name not in gated:
                    free_internal[groups[name]] += internal
            elif is_sram(cell):
                entry["sram_mw"] += total
            else:
                entry["logic_mw"] += total
        elif name in logic:
            for group, share in split[name].items():
                if group == UNRESOLVED:
                    unresolved += total * share
                    group = FIXED
                row(group)["logic_mw"] += total * share
        elif label == "Ties, diodes, scan_en and reset trees":
            row(FIXED)["logic_mw"] += total
        else:
            continue
        done[name] += 1
    left = sorted(name for name in kind if done[name] != 1)
    if left:
        fail(f"{len(left)} instances not attributed, such as {', '.join(left[:5])}")

    # ---- SRAM accesses
    access_sum = 0.0
    for name, unit in srams.items():
        exact, independent = accesses[unit]
        row(groups[name])["sram_mw"] += exact - independent
        access_sum += exact - independent
    for entry in table.values():
        entry["total_mw"] = sum(entry[column] for column in COLUMNS[2:-1])

    # ---- Checks
    run_total = sum(total for _, _, total in power.values())
    expected = run_total + access_sum
    found = sum(entry["total_mw"] for entry in table.values())
    if abs(found - expected) > 1e-3 * expected:
        fail(f"groups add up to {found:.4f} mW, the run and the SRAM accesses to {expected:.4f} mW")
    quiet = sorted(group for group, entry in table.items() if entry["free_flops"] and group not in IDLE_SIGNALS)
    if quiet:
        fail(f"no idle signal listed for {', '.join(quiet)}")

    # ---- Ranking
    flops = [name for name in groups if is_flop(power[name][0])]
    ranking = []
    for group, signals in IDLE_SIGNALS.items():
        if group not in table:
            fail(f"idle signal table names {group}, which is no group")
        if not table[group]["free_flops"]:
            continue
        busy = [duty_of(signal, duties, flops) for signal in signals or []]
        idle = 1.0 if signals is None else 1.0 - max(busy) if busy else 0.0
        clock_part = free_internal[group] + leaf_free[group]
        ranking.append((clock_part * idle, group, signals, busy, idle, clock_part))
    ranking.sort(key=lambda entry: (-entry[0], entry[1]))

    # ---- Logic by cone and by area
    logic_total = sum(power[name][2] for name in logic)
    areas = area_by_unit(args.units, masters, units)
    area_total = sum(areas.values())
    by_cone = collections.defaultdict(float)
    for group, entry in table.items():
        if unit_of(group) in units:
            by_cone[group if group.startswith("u_loop.u_") else unit_of(group)] += entry["logic_mw"]

    # ---- Tables
    title = f"Power attribution of revision {args.revision}"
    lines = [title, "=" * len(title), "",
             f"Power is read from the per-instance table of the sign-off run {run} (workload activity, typical "
             f"corner, {os.path.relpath(args.instances)}), with the final netlist {os.path.relpath(args.netlist)} "
             f"and the run's activity {os.path.relpath(args.activity)}. Every figure is in mW.", ""]

    lines += section("1. Power by group")
    lines += [f"The run draws {mw(run_total)} mW, and the SRAM accesses add {mw(access_sum)} mW that the run "
              f"misses, because it takes the enables of an SRAM as independent. The groups below add up to "
              f"{mw(found)} mW. Each unit of {TOP} has a row, and the decode loop (``u_loop``) has one for each "
              "pipeline stage and sub-unit, sorted by register name. An SRAM's row holds its wrapper, macro "
              "and access power. The logic column is an estimate (section 3).", ""]
    header = ["Group", "Flops gated", "Flops free", "Gated flops", "Free flops", "Clock gates", "Clock tree",
              "Logic (estimate)", "SRAM with accesses", "Total"]
    rows = []
    for group, entry in table.items():
        rows.append([group_text(group), f"{int(entry['gated_flops']):,}", f"{int(entry['free_flops']):,}"]
                    + [mw(entry[column]) for column in COLUMNS[2:]])
    sums = {column: sum(entry[column] for entry in table.values()) for column in COLUMNS}
    rows.append(["Total", f"{int(sums['gated_flops']):,}", f"{int(sums['free_flops']):,}"]
                + [mw(sums[column]) for column in COLUMNS[2:]])
    lines += [list_table(header, rows, [30, 8, 8, 9, 9, 9, 9, 9, 9, 9]), ""]

    lines += section("2. Possible saving by gating")
    lines += ["Groups are ranked below by what clock gates on their free flops could save: the free flops' "
              "internal power and their share of the leaf buffers, times the idle fraction of the group's "
              "signals in the workload. The gates' own power is not taken off.", ""]
    header = ["Group", "Free flops", "Clock power", "Signals (duty)", "Idle", "Possible saving"]
    rows = []
    for saving, group, signals, busy, idle, clock_part in ranking:
        named = ", ".join(f"``{signal}`` ({duty:.3f})" for signal, duty in zip(signals or [], busy)) \
            or ("none, never busy" if signals is None else "none, busy in every cycle")
        rows.append([group_text(group), f"{int(table[group]['free_flops']):,}", mw(clock_part), named,
                     f"{idle:.3f}", mw(saving)])
    lines += [list_table(header, rows, [26, 8, 9, 40, 7, 9]), ""]

    lines += section("3. Logic split")
    lines += [f"The logic, repair, hold and port buffers draw {mw(logic_total)} mW. Each cell's own power is "
              "split evenly over the pins it drives and followed through further logic to the registers and "
              "clock gate enables it ends at. Shares that end at an SRAM input or an output port go to the "
              "registers and SRAMs that drive the cell, and "
              f"{mw(unresolved)} mW with neither end in a unit is counted in the row of ties, diodes, scan "
              "enable and reset trees. A split by combinational area, from a synthesis of the revision's RTL "
              f"with the hierarchy kept ({os.path.relpath(args.units)}), is given beside it for comparison. It "
              "was not used, because area takes no account of activity: logic that idles with its unit is "
              "given as much power as logic that switches in every cycle.", ""]
    header = ["Unit", "By registers driven (used)", "By area (comparison)", "Combinational area (um2)"]
    rows = []
    for unit in sorted(set(by_cone) | set(areas), key=lambda unit: -by_cone.get(unit, 0.0)):
        rows.append([f"``{unit}``" if unit != TOP else "top level", mw(by_cone.get(unit, 0.0)),
                     mw(logic_total * areas.get(unit, 0.0) / area_total), f"{areas.get(unit, 0.0):,.0f}"])
    lines += [list_table(header, rows, [30, 12, 12, 14]), ""]

    lines += section("4. Clock network")
    lines += [f"The clock network is traced back from every clock pin to {' and '.join(sorted(roots))}. A flop "
              "counts as gated where a clock gate lies on that path. A clock buffer whose sinks all lie in one "
              "unit, through any buffers and gates below it, is counted in that unit and split over the "
              "unit's groups by its sinks. The other buffers go to the two rows of their own, by whether they "
              "drive a flop, SRAM or clock gate directly (leaves) or not. The buffers draw the following.", ""]
    rows = [[part, f"{count:,}", mw(value)] for part, (count, value) in tree_parts.items()]
    rows.append(["Clock gates", f"{len(gates):,}", mw(sum(power[name][2] for name in gates))])
    lines += [list_table(["Cells", "Count", "Power"], rows, [44, 10, 12]), ""]
    text = "\n".join(lines)

    os.makedirs(os.path.dirname(os.path.abspath(args.rst)), exist_ok=True)
    with open(args.tsv, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["group"] + COLUMNS + ["idle", "saving_mw"])
        savings = {group: (idle, saving) for saving, group, _, _, idle, _ in ranking}
        for group, entry in table.items():
            idle, saving = savings.get(group, ("", ""))
            writer.writerow([group] + [f"{entry[column]:.6f}" if column.endswith("_mw") else int(entry[column])
                                       for column in COLUMNS]
                            + [f"{idle:.4f}" if idle != "" else "", f"{saving:.6f}" if saving != "" else ""])
    with open(args.rst, "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0


def section(title):
    return [title, "-" * len(title), ""]


def group_text(group):
    if unit_of(group) == group and group.startswith("u_"):
        return f"``{group}``"
    if group.startswith("u_"):
        unit, _, stage = group.partition(": ")
        return f"``{unit}`` {stage}" if stage else f"``{group}``"
    return group


if __name__ == "__main__":
    sys.exit(main())
