#!/usr/bin/env python3
# ==========================================================================
# size_table.py  Size tables of the specification from the netlists
# ==========================================================================
"""Usage: size_table.py --units HIER.v --synth SYNTH.v --final FINAL.v [--before OLD.v]
                     [--lef FILE ...] [--out FILE]

HIER.v is a synthesis netlist written flat with the module path in front of
every cell name, SYNTH.v the flow's synthesis netlist and FINAL.v the final
netlist of the layout. OLD.v is the flow's synthesis netlist of an earlier
commit, against which the registers that SYNTH.v lacks are listed. The
tables are written as reStructuredText, to FILE only when all of them are
made.
"""

import argparse
import collections
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LEFS = [f"{FLOW_HOME}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"] + sorted(
    glob.glob(f"{PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef"))

FLOP = re.compile(r"sg13g2_s?df\w+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
PASS = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_PINS = {"SCD", "SCE"}

# ---- Units ----------------------------------------------------------------

UNITS = [
    ("Decode loop", ["u_loop"]),
    ("Front end", ["u_frontend"]),
    ("Payload derotator", ["u_payload_derot"]),
    ("Pilot re-estimator", ["u_reest"]),
    ("Header accumulator", ["u_accum"]),
    ("Payload delay line", ["u_delay"]),
    ("AXI4-Lite slave", ["u_axi"]),
    ("Core shadows, events and statistics", ["u_regs"]),
    ("Header port", ["u_header_out"]),
    ("SRAM wrappers", ["u_dly0", "u_dly1", "u_sum0", "u_sum1", "u_raw0", "u_raw1", "u_pilot"]),
    ("Reset synchronizers", ["u_rst_core", "u_rst_axi"]),
    ("Across unit borders", [""]),
]

# ---- Kinds of layout cells ------------------------------------------------

# Cells that the layout adds, by the names that the flow scripts and the
# repair commands give them. The first pattern that fits counts.
KINDS = [
    ("Spare cells", r"spare_.*"),
    ("Port buffers", r"(input|output)\d+|(scan_en|scan_mode)_buffer\d+|scan_out_buffer_\d+"),
    ("``scan_en`` tree", r"scan_en_buffer_\d+_\d+"),
    ("Clock tree buffers", r"clkbuf_.*|clkload\d+|clk_axi_(split|delay)\d+"),
    ("Hold buffers", r"hold\d+"),
    ("Repair buffers", r"(rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+"),
    ("Rebuilt logic", r"remap\d+"),
    ("Tie cells at SRAM pins", r"u_\w+\.u_macro_\d+"),
    ("Tie cells by their loads", r"tie_(low|high)_\d+"),
    ("Reset trees", r"rst_\w+_tree(_n)*_buffer_\d+_\d+"),
    ("Antenna diodes", r"sram_diode_\d+|ANTENNA_.*"),
    ("Fill", r"FILLER_.*"),
]


# ---- Readers --------------------------------------------------------------

def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            outputs = set()
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add(pin.group(1).split("[")[0])
            masters[name] = (float(size.group(1)) * float(size.group(2)), outputs)
    if not masters:
        raise SystemExit("no LEF macro read")
    return masters


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhHoO][\w]+|\d+|\S")


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    ports = {}
    cells = {}
    aliases = []

    def word(at):
        return tokens[at][1:] if tokens[at].startswith("\\") else tokens[at]

    def bits(at):
        if tokens[at] == "{":
            found = []
            at += 1
            while tokens[at] != "}":
                if tokens[at] == ",":
                    at += 1
                    continue
                more, at = bits(at)
                found += more
            return found, at + 1
        if tokens[at] == ")":
            return [], at
        if "'" in tokens[at]:
            return [None], at + 1
        base = word(at)
        if tokens[at + 1] != "[":
            return [base], at + 1
        high = int(tokens[at + 2])
        if tokens[at + 3] != ":":
            return [f"{base}[{high}]"], at + 4
        low = int(tokens[at + 4])
        step = -1 if high >= low else 1
        return [f"{base}[{k}]" for k in range(high, low + step, step)], at + 6

    at = tokens.index(";", tokens.index("module")) + 1
    while tokens[at] != "endmodule":
        head = tokens[at]
        if head in ("input", "output", "inout"):
            at += 1
            span = None
            if tokens[at] == "[":
                span = sorted((int(tokens[at + 1]), int(tokens[at + 3])))
                at += 5
            while tokens[at] != ";":
                if tokens[at] != ",":
                    names = [word(at)] if span is None else [f"{word(at)}[{k}]" for k in range(span[0], span[1] + 1)]
                    ports.update((name, head) for name in names)
                at += 1
        elif head == "wire":
            at = tokens.index(";", at)
        elif head == "assign":
            left, at = bits(at + 1)
            right, at = bits(at + 1)
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
        elif re.match(r"[A-Za-z_\\]", tokens[at + 1]) and tokens[at + 2] == "(":
            master, name, at = head, word(at + 1), at + 3
            pins = {}
            while tokens[at] != ")":
                if tokens[at] == ".":
                    pins[tokens[at + 1]], at = bits(at + 3)
                at += 1
            cells[name] = (master, pins)
            at += 1
            if tokens[at] != ";":
                raise SystemExit(f"{path}: unparsed instance {name}")
        else:
            raise SystemExit(f"{path}: unparsed statement at '{' '.join(tokens[at:at + 6])}'")
        at += 1
    return ports, cells, aliases


# ---- Netlist figures ------------------------------------------------------

def area_of(masters, master):
    if master not in masters:
        raise SystemExit(f"cell {master} is in no LEF read")
    return masters[master][0]


def drivers_of(cells, aliases, masters):
    drivers = {}
    for name, (master, pins) in cells.items():
        outputs = masters[master][1]
        for pin, nets in pins.items():
            if pin in outputs:
                drivers.update((net, name) for net in nets if net)
    for left, right in aliases:
        if right in drivers:
            drivers[left] = drivers[right]
    return drivers


# Cells that an output port or an SRAM pin needs, through every input pin
# but those in skip.
def needed(cells, masters, drivers, outputs, skip):
    found = set()
    stack = [name for name, (master, pins) in cells.items() if master.startswith("RM_")]
    found.update(stack)
    for port in outputs:
        if port in drivers and drivers[port] not in found:
            found.add(drivers[port])
            stack.append(drivers[port])
    while stack:
        master, pins = cells[stack.pop()]
        for pin, nets in pins.items():
            if pin in masters[master][1] or pin in skip:
                continue
            for net in nets:
                source = drivers.get(net)
                if source and source not in found:
                    found.add(source)
                    stack.append(source)
    return found


# Tie levels through buffers and inverters, by net.
def tie_levels(cells, masters, drivers):
    levels = {}

    def level(net, depth=0):
        if net in levels or depth > 64:
            return levels.get(net)
        source = drivers.get(net)
        value = None
        if source is not None:
            master, pins = cells[source]
            if TIE.match(master):
                value = 1 if master.endswith("hi") else 0
            elif PASS.match(master) or INVERTER.match(master):
                value = level(pins["A"][0], depth + 1)
                if value is not None and INVERTER.match(master):
                    value ^= 1
        levels[net] = value
        return value

    for net in list(drivers):
        level(net)
    return levels


# A flop holds a constant when its D pin is tied and it is never reset to
# the other value.
def constant_flops(cells, levels):
    found = []
    for name, (master, pins) in cells.items():
        if not FLOP.match(master) or name.startswith("spare_"):
            continue
        data = levels.get(pins["D"][0])
        reset = levels.get(pins["RESET_B"][0]) if "RESET_B" in pins else 1
        if data == 0 or (data == 1 and reset == 1):
            found.append(name)
    return found


def tie_carriers(cells, levels):
    return [name for name, (master, pins) in cells.items()
            if (PASS.match(master) or INVERTER.match(master)) and not name.startswith("spare_")
            and levels.get(pins["A"][0]) is not None]


# ---- Tables ---------------------------------------------------------------

def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


def count(value):
    return f"{value:,}"


def signed(value):
    return f"{value:+,}" if value else "0"


def unit_table(path, masters):
    ports, cells, aliases = read_netlist(path)
    prefix = {}
    for label, names in UNITS:
        prefix.update((name, label) for name in names)
    figures = collections.OrderedDict((label, [0, 0, 0.0]) for label, names in UNITS)
    sram_area = 0.0
    srams = 0
    unnamed = 0
    for name, (master, pins) in cells.items():
        if master.startswith("RM_"):
            srams += 1
            sram_area += area_of(masters, master)
            continue
        head = name.split(".")[0] if "." in name else ""
        if head not in prefix:
            raise SystemExit(f"{path}: {name} belongs to no unit of the table")
        unnamed += head == ""
        entry = figures[prefix[head]]
        entry[0] += 1
        entry[1] += bool(FLOP.match(master))
        entry[2] += area_of(masters, master)
    total = [sum(entry[k] for entry in figures.values()) for k in range(3)]
    if unnamed > 0.05 * total[0]:
        raise SystemExit(f"{path}: {unnamed} of {total[0]} cells carry no module path; "
                         "write the netlist with the hierarchy kept and the paths in the names")
    instances = {label: ", ".join(f"``{name}``" for name in names if name) for label, names in UNITS}
    rows = [[label, instances[label], count(cells), count(flops), f"{area:,.0f}"]
            for label, (cells, flops, area) in figures.items()]
    rows.append(["Total", "", count(total[0]), count(total[1]), f"{total[2]:,.0f}"])
    rows.append(["SRAM macros", "", count(srams), "", f"{sram_area:,.0f}"])
    return list_table(["Unit", "Instances", "Cells", "Flops", "Area (um2)"], rows, [30, 34, 12, 10, 14])


def growth_tables(synth_path, final_path, masters):
    synth_ports, synth, synth_aliases = read_netlist(synth_path)
    ports, final, aliases = read_netlist(final_path)
    kinds = collections.OrderedDict((label, re.compile(pattern + "$")) for label, pattern in KINDS)
    added = collections.OrderedDict((label, [0, 0.0]) for label in kinds)
    unknown = collections.Counter()
    swapped = [0, 0.0]
    resized = [0, 0.0]
    for name, (master, pins) in final.items():
        if master.startswith("RM_"):
            continue
        if name in synth:
            before = synth[name][0]
            if before != master:
                entry = swapped if FLOP.match(before) and FLOP.match(master) else resized
                entry[0] += 1
                entry[1] += area_of(masters, master) - area_of(masters, before)
            continue
        for label, pattern in kinds.items():
            if pattern.match(name):
                added[label][0] += 1
                added[label][1] += area_of(masters, master)
                break
        else:
            unknown[re.sub(r"\d+", "N", name)] += 1
    if unknown:
        found = ", ".join(f"{name} ({n})" for name, n in unknown.most_common(10))
        raise SystemExit(f"cells of no known kind: {found}")

    synth_cells = [name for name, (master, pins) in synth.items() if not master.startswith("RM_")]
    synth_area = sum(area_of(masters, synth[name][0]) for name in synth_cells)
    gone = [name for name in synth_cells if name not in final]
    gone_area = sum(area_of(masters, synth[name][0]) for name in gone)

    rows = [["Synthesis netlist", count(len(synth_cells)), f"{synth_area:,.0f}"],
            [f"Flops swapped for their scan twins ({count(swapped[0])})", "0", f"{swapped[1]:+,.0f}"],
            [f"Cells resized by repair ({count(resized[0])})", "0", f"{resized[1]:+,.0f}"],
            ["Cells removed by repair", signed(-len(gone)), f"{-gone_area:+,.0f}"]]
    final_cells = len(synth_cells) - len(gone)
    final_area = synth_area + swapped[1] + resized[1] - gone_area
    for label, (cells, area) in added.items():
        if label == "Fill":
            continue
        rows.append([label, signed(cells), f"{area:+,.0f}"])
        final_cells += cells
        final_area += area
    rows.append(["Final netlist", count(final_cells), f"{final_area:,.0f}"])
    rows.append(["Fill, not counted", count(added["Fill"][0]), f"{added['Fill'][1]:,.0f}"])
    growth = list_table(["Kind", "Cells", "Area (um2)"], rows, [50, 16, 18])

    # What each cell of the final netlist serves
    drivers = drivers_of(final, aliases, masters)
    function_outputs = [port for port, way in ports.items() if way == "output" and not port.startswith("scan_out")]
    scan_outputs = [port for port, way in ports.items() if way == "output"]
    function = needed(final, masters, drivers, function_outputs, SCAN_PINS)
    shift = needed(final, masters, drivers, scan_outputs, set()) - function
    counted = [name for name, (master, pins) in final.items()
               if not master.startswith("RM_") and not kinds["Fill"].match(name)
               and not kinds["Antenna diodes"].match(name)]
    spares = [name for name in counted if name.startswith("spare_")]
    working = [name for name in counted if not name.startswith("spare_")]
    idle = [name for name in working if name not in function and name not in shift]
    levels = tie_levels(final, masters, drivers)
    carriers = [name for name in tie_carriers(final, levels) if name in function]
    constants = [name for name in constant_flops(final, levels) if name in function]
    purpose = [["Functional mode", count(sum(name in function for name in working))],
               ["Among them, buffers and inverters that pass a tie level", count(len(carriers))],
               ["Among them, flops that hold a constant", count(len(constants))],
               ["Scan shift only", count(sum(name in shift for name in working))],
               ["Spare cells", count(len(spares))],
               ["Antenna diodes", count(added["Antenna diodes"][0])],
               ["Other cells that reach no output", count(len(idle))],
               ["Final netlist", count(len(counted) + added["Antenna diodes"][0])]]
    served = list_table(["Serves", "Cells"], purpose, [60, 20])
    synth_levels = tie_levels(synth, masters, drivers_of(synth, synth_aliases, masters))
    idle_kinds = collections.Counter(re.sub(r"\d+", "N", name) for name in idle)
    notes = [f"constant flops in the synthesis netlist: {len(constant_flops(synth, synth_levels))}",
             "cells that reach no output: " + ", ".join(f"{name} ({n})" for name, n in idle_kinds.most_common(6))]
    return growth, served, notes


def dropped_table(before_path, synth_path, masters):
    old_ports, old, old_aliases = read_netlist(before_path)
    new_ports, new, new_aliases = read_netlist(synth_path)
    old_flops = {name for name, (master, pins) in old.items() if FLOP.match(master)}
    new_flops = {name for name, (master, pins) in new.items() if FLOP.match(master)}
    if not old_flops or not new_flops:
        raise SystemExit(f"no flops in {before_path if not old_flops else synth_path}")
    gone = old_flops - new_flops
    if any(name.startswith("spare_") for name in old_flops | new_flops):
        raise SystemExit("spare flops in a synthesis netlist: give the netlists of synthesis")

    # A register that went is tied when its data input holds a tie level, and
    # a twin when a register that stayed has the same cell and inputs.
    def inputs_of(name):
        master, pins = old[name]
        return master, tuple(sorted((pin, tuple(nets)) for pin, nets in pins.items() if pin not in masters[master][1]))

    levels = tie_levels(old, masters, drivers_of(old, old_aliases, masters))
    tied = set(constant_flops(old, levels))
    kept = {inputs_of(name) for name in old_flops - gone}
    groups = collections.OrderedDict()
    for name in sorted(gone, key=lambda name: re.sub(r"\$.*", "", name)):
        group = re.sub(r"\[\d+\]", "", re.sub(r"\$.*", "", name))
        entry = groups.setdefault(group, [0, 0, 0, 0])
        entry[0] += 1
        entry[1 if name in tied else 2 if inputs_of(name) in kept else 3] += 1

    rows = [[f"``{group}``"] + [count(value) if value else "" for value in entry] for group, entry in groups.items()]
    total = [sum(entry[k] for entry in groups.values()) for k in range(4)]
    rows.append(["Total"] + [count(value) for value in total])
    table = list_table(["Register", "Flops gone", "Data input tied", "Twin of a kept flop", "Through logic"],
                       rows, [40, 12, 16, 16, 16])
    notes = [f"flops before {len(old_flops)}, now {len(new_flops)}, gone {len(gone)}, "
             f"added {len(new_flops - old_flops)}"]
    return table, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--units", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--before")
    parser.add_argument("--lef", action="append", default=None)
    parser.add_argument("--out")
    args = parser.parse_args()

    masters = read_lef(args.lef or LEFS)
    tables = [unit_table(args.units, masters)]
    growth, served, notes = growth_tables(args.synth, args.final, masters)
    tables += [growth, served]
    if args.before:
        dropped, more = dropped_table(args.before, args.synth, masters)
        tables.append(dropped)
        notes += more

    text = "\n\n".join(tables) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    for note in notes:
        print(f"# {note}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
