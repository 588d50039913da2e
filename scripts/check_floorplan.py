#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Placed layout against floorplan and scan targets
# ==========================================================================
"""Usage: check_floorplan.py --def PLACED.def --setup flow/setup.tcl [SETTINGS.tcl] --spec doc/spec.rst
                          --interface doc/interface.rst [--lef FILE ...]"""

import argparse
import collections
import math
import os
import re
import sys

# ---- Readers --------------------------------------------------------------


def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
            block = re.search(r"CLASS\s+BLOCK", body) is not None
            masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins, "block": block}
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "special_layers": collections.Counter()}
    section = None
    buffer = ""
    with open(path) as handle:
        for line in handle:
            word = line.split()[0] if line.split() else ""
            if word == "UNITS":
                design["dbu"] = int(line.split()[3])
            elif word == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif word == "ROW":
                parts = line.split()
                design["rows"].append((int(parts[3]), int(parts[4]), int(parts[7]), int(parts[9]), int(parts[11])))
            elif word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
                section = word
                buffer = ""
            elif word == "END" and len(line.split()) > 1 and line.split()[1] == section:
                section = None
            elif section:
                buffer += line
                if line.rstrip().endswith(";"):
                    parse_statement(design, section, buffer)
                    buffer = ""
    return design


def parse_statement(design, section, text):
    text = text.strip()
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?", text, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = {"master": master, "status": status,
                                          "x": int(x or 0), "y": int(y or 0), "orient": orient or "N"}
    elif section == "PINS":
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", text)
        if not match:
            return
        layers = re.findall(r"LAYER\s+(\S+)", text)
        placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        direction = re.search(r"DIRECTION\s+(\w+)", text)
        design["pins"][match.group(1)] = {"net": match.group(2), "layers": layers,
                                          "xy": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                                          "direction": direction.group(1) if direction else ""}
    elif section == "NETS":
        match = re.match(r"-\s+(\S+)(.*)", text, re.S)
        if match:
            design["nets"][match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    elif section == "SPECIALNETS":
        # Wires have two points; a single point with a via name is a via.
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+[^()]*\([^)]*\)\s*\(", text):
            design["special_layers"][layer] += 1
    elif section == "BLOCKAGES":
        match = re.match(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.S)
        if match:
            design["blockages"].append(tuple(int(n) for n in match.groups()))


def read_setup(paths):
    """The flow's settings: each 'set NAME VALUE' with a one-word or braced value, later files over earlier."""
    text = "\n".join(open(path).read() for path in paths)
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+(\{.*?\}|\S+)", text, re.S | re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_table(lines, start):
    """An RST simple table from the ruler at lines[start]: a list of rows of cells."""
    ruler = lines[start]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", ruler)]
    rows = []
    index = start + 1
    rulers = 1
    while index < len(lines) and rulers < 3:
        line = lines[index]
        if re.fullmatch(r"[= ]+", line.rstrip()) and line.strip():
            rulers += 1
        elif line.strip():
            cells = []
            for number, (begin, end) in enumerate(spans):
                stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                cells.append(line[begin:stop].strip())
            if rulers == 2:
                if cells[0]:
                    rows.append(cells)
                elif rows:
                    rows[-1] = [a + (" " + b if b else "") for a, b in zip(rows[-1], cells)]
        index += 1
    return rows


def port_edges(path):
    lines = open(path).read().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("====") and number + 1 < len(lines) and lines[number + 1].startswith("Port "):
            return {row[0].strip("`"): row[4] for row in read_table(lines, number)}
    raise SystemExit(f"no port table in {path}")


def sram_rows(path, heading=None):
    lines = open(path).read().splitlines()
    first = 0
    if heading:
        found = [number for number, line in enumerate(lines) if line.strip() == heading]
        if len(found) != 1:
            raise SystemExit(f"{len(found)} headings '{heading}' in {path}")
        first = found[0]
    for number, line in enumerate(lines):
        if number < first:
            continue
        if line.startswith("====") and number + 1 < len(lines) and lines[number + 1].startswith("Row "):
            rows = []
            for row in read_table(lines, number):
                rows.append({"row": row[0].split()[0].lower(), "instances": re.findall(r"``(\w+)``", row[1]),
                             "orient": row[2], "face": row[3].split(",")[0].strip()})
            return rows
    raise SystemExit(f"no SRAM row table in {path}")


# ---- Checks ---------------------------------------------------------------


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(design, masters, name):
    part = design["components"][name]
    width, height = masters[part["master"]]["size"]
    dbu = design["dbu"]
    w, h = round(width * dbu), round(height * dbu)
    if part["orient"] in ("E", "W", "FE", "FW"):
        w, h = h, w
    return part["x"], part["y"], part["x"] + w, part["y"] + h


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True, nargs="+", help="flow settings, later files over earlier")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--rows-heading", help="the specification's heading above the revision's SRAM row table")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + [
            os.path.join(sram, f"RM_IHPSG13_1P_{size}_c2_bm_bist.lef") for size in ("256x64", "256x48", "256x32", "512x64", "512x32")]
    masters = read_lef(lefs)
    design = read_def(args.def_file)
    settings = read_setup(args.setup)
    edges = port_edges(args.interface)
    rows = sram_rows(args.spec, args.rows_heading)
    report = Report()
    dbu = design["dbu"]
    um = lambda value: value / dbu

    unknown = sorted({part["master"] for part in design["components"].values()} - masters.keys())
    if unknown:
        raise SystemExit(f"no LEF for {', '.join(unknown)}")

    # ---- Outline and utilization ----
    die = design["die"]
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] * r[4] for r in design["rows"]),
            max(r[1] for r in design["rows"]) + round(masters["sg13g2_inv_1"]["size"][1] * dbu))
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    cell_area = macro_area = 0.0
    for name, part in design["components"].items():
        width, height = masters[part["master"]]["size"]
        if masters[part["master"]]["block"]:
            macro_area += width * height
        else:
            cell_area += width * height
    utilization = 100 * (cell_area + macro_area) / core_area
    target = 100 * float(settings["utilization"])
    report.check("utilization", target - 1 <= utilization <= target + 4,
                 f"{utilization:.2f}% of a {um(core[2] - core[0]):.2f} x {um(core[3] - core[1]):.2f} um core "
                 f"(cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2; planned {target:.0f}%, repairs may add 4 points)")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    wanted = float(settings["aspect"])
    report.check("outline", abs(aspect - wanted) <= 0.1 * wanted,
                 f"core {aspect:.2f}:1, die {um(die[2] - die[0]):.2f} x {um(die[3] - die[1]):.2f} um")

    # ---- SRAM rows ----
    srams = {name: part for name, part in design["components"].items() if masters[part["master"]]["block"]}
    def sram(instance):
        found = [name for name in srams if re.match(rf"{instance}[./\\]", name)]
        return found[0] if len(found) == 1 else None
    orient_names = {"R0": "N", "MX": "FS"}
    problems = []
    row_boxes = {}
    for row in rows:
        boxes = []
        for instance in row["instances"]:
            name = sram(instance)
            if not name:
                problems.append(f"{instance} missing")
                continue
            if srams[name]["orient"] != orient_names[row["orient"]]:
                problems.append(f"{instance} is {srams[name]['orient']}, not {row['orient']}")
            if srams[name]["status"] != "FIXED":
                problems.append(f"{instance} not fixed")
            boxes.append((instance,) + box_of(design, masters, name))
        if [b[0] for b in sorted(boxes, key=lambda b: b[1])] != [b[0] for b in boxes]:
            problems.append(f"{row['row']} row not in order west to east")
        # Macros of one height share both edges, and of mixed heights one
        if len({b[2] for b in boxes}) > 1 and len({b[4] for b in boxes}) > 1:
            problems.append(f"{row['row']} row not aligned")
        row_boxes[row["row"]] = boxes
    if row_boxes.get("north") and any(b[4] != core[3] for b in row_boxes["north"]):
        problems.append("north row off the core's north edge")
    if row_boxes.get("south") and any(b[2] != core[1] for b in row_boxes["south"]):
        problems.append("south row off the core's south edge")
    if all(row_boxes.get(r) for r in ("north", "middle", "south")):
        if not (row_boxes["south"][0][4] < row_boxes["middle"][0][2] and row_boxes["middle"][0][4] < row_boxes["north"][0][2]):
            problems.append("middle row not between the others")
    for a in srams:
        for b in srams:
            if a < b:
                ax0, ay0, ax1, ay1 = box_of(design, masters, a)
                bx0, by0, bx1, by1 = box_of(design, masters, b)
                if ax0 < bx1 and bx0 < ax1 and ay0 < by1 and by0 < ay1:
                    problems.append(f"{a} overlaps {b}")
    report.check("sram rows", not problems and len(srams) == sum(len(r["instances"]) for r in rows),
                 "; ".join(problems) or f"{len(srams)} SRAMs in {len(rows)} rows as the floorplan table gives")

    # ---- Keep-outs ----
    channel = round(float(settings["channel"]) * dbu)
    keepouts = []
    for row in rows:
        for instance, x0, y0, x1, y1 in row_boxes.get(row["row"], []):
            keepouts.append((instance, (x0, y0 - channel, x1, y0) if row["face"] == "south" else (x0, y1, x1, y1 + channel)))
        boxes = row_boxes.get(row["row"], [])
        if row["row"] == "middle":
            for left, right in zip(boxes, boxes[1:]):
                keepouts.append((f"gap {left[0]}-{right[0]}", (left[3], left[2], right[1], left[4])))
    problems = []
    for label, (x0, y0, x1, y1) in keepouts:
        if not any(b[0] <= x0 and b[1] <= y0 and x1 <= b[2] and y1 <= b[3] for b in design["blockages"]):
            problems.append(f"{label} has no placement blockage")
    intruders = 0
    for name, part in design["components"].items():
        if masters[part["master"]]["block"]:
            continue
        x0, y0, x1, y1 = box_of(design, masters, name)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if any(k[0] < cx < k[2] and k[1] < cy < k[3] for _, k in keepouts):
            intruders += 1
    if intruders:
        problems.append(f"{intruders} cells stand in keep-outs")
    report.check("keep-outs", not problems,
                 "; ".join(problems) or f"{len(keepouts)} keep-outs of {um(channel):.0f} um channels and middle-row gaps, all clear")

    # ---- Pins ----
    sides = {"north": [], "south": [], "east": [], "west": []}
    problems = []
    horizontal, vertical = settings["pin_layer_hor"], settings["pin_layer_ver"]
    for name, pin in design["pins"].items():
        if pin["net"] in ("VDD", "VSS"):
            if set(pin["layers"]) != {"TopMetal1"}:
                problems.append(f"supply pin {name} on {' '.join(sorted(set(pin['layers'])))}")
            continue
        base = name.split("[")[0]
        if base not in edges:
            problems.append(f"{name} is not in the port table")
            continue
        x, y = pin["xy"]
        distance = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distance, key=distance.get)
        if side != edges[base]:
            problems.append(f"{name} on the {side} edge, not {edges[base]}")
        layer = horizontal if side in ("east", "west") else vertical
        if pin["layers"] != [layer]:
            problems.append(f"{name} on {' '.join(pin['layers'])}, not {layer}")
        sides[side].append(name)
    missing = sorted(set(edges) - {name.split("[")[0] for name in design["pins"]})
    if missing:
        problems.append(f"ports missing: {' '.join(missing)}")
    report.check("pins", not problems,
                 "; ".join(problems[:6]) or ", ".join(f"{side} {len(names)}" for side, names in sides.items()))

    # ---- Layers ----
    top_signal = settings["signal_layers"].split("-")[-1]
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    grid_layers = {layer for layer in design["special_layers"] if layer in order}
    problems = []
    if order.index(top_signal) > order.index("Metal5"):
        problems.append(f"signals reach {top_signal}")
    if grid_layers - {"Metal1", "Metal5", "TopMetal1"}:
        problems.append(f"grid wires on {' '.join(sorted(grid_layers - {'Metal1', 'Metal5', 'TopMetal1'}))}")
    if not {"Metal1", "Metal5", "TopMetal1"} <= grid_layers:
        problems.append(f"grid lacks {' '.join(sorted({'Metal1', 'Metal5', 'TopMetal1'} - grid_layers))}")
    report.check("layers", not problems,
                 "; ".join(problems) or f"signals up to {top_signal}, grid on {' '.join(sorted(grid_layers, key=order.index))}, none on TopMetal2")

    # ---- Connectivity ----
    pin_of = collections.defaultdict(dict)
    port_net = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port_net[pin] = net
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            if owner not in design["components"]:
                continue
            pin_of[owner][pin] = net
            direction = masters[design["components"][owner]["master"]]["pins"].get(pin, ("INPUT",))[0]
            if direction == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                loads[net].append((owner, pin))

    def clock_of(owner):
        net = pin_of[owner].get("CLK")
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            net = pin_of[source].get("CLK") or pin_of[source].get("A")
        return None

    # ---- Scan chains ----
    twins = settings["scan_twins"].split()
    scan_masters = set(twins[1::2])
    flops = {name for name, part in design["components"].items() if part["master"] in scan_masters}
    synchronizers = settings["synchronizers"].split()
    first_stages = set()
    for flop in flops:
        if any(re.match(rf"{sync}[./\\]", flop) for sync in synchronizers):
            q = pin_of[flop].get("Q")
            if any(owner in flops and pin == "D" and re.match(rf"{flop.split('.')[0]}[./\\]", owner)
                   for owner, pin in loads.get(q, [])):
                first_stages.add(flop)
    chains = int(settings["core_chains"]) + 1
    seen = set()
    problems = []
    lengths = []
    # A link may pass through buffers, which repair puts on long nets.
    def buffered(net):
        found, queue = [], [net]
        while queue:
            current = queue.pop()
            found.append(current)
            for owner, pin in loads.get(current, []):
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate)", design["components"][owner]["master"]):
                    after = pin_of[owner].get("X")
                    if after is not None and after not in found:
                        queue.append(after)
        return found

    for chain in range(chains):
        net = port_net.get(f"scan_in[{chain}]")
        members = []
        while net is not None:
            following = [owner for reach in buffered(net) for owner, pin in loads.get(reach, [])
                         if pin == "SCD" and owner in flops]
            if len(following) != 1:
                break
            flop = following[0]
            if flop in seen or flop in members:
                problems.append(f"chain {chain} revisits {flop}")
                break
            members.append(flop)
            net = pin_of[flop].get("Q")
        seen.update(members)
        lengths.append(len(members))
        end = members[-1] if members else None
        out = port_net.get(f"scan_out[{chain}]")
        reached = out is not None and net is not None and out in buffered(net)
        if not members or not reached:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        clock = "clk_axi" if chain == chains - 1 else "clk_core"
        strangers = [flop for flop in members if clock_of(flop) != clock]
        if strangers:
            problems.append(f"chain {chain} holds {len(strangers)} flops not on {clock}, such as {strangers[0]}")
        if end in first_stages:
            problems.append(f"chain {chain} ends on the synchronizer stage {end}")
    if flops - seen:
        problems.append(f"{len(flops - seen)} scan flops in no chain, such as {sorted(flops - seen)[0]}")
    report.check("scan chains", not problems,
                 "; ".join(problems[:6]) or f"{chains} chains of {' '.join(map(str, lengths))} flops, every scan flop once")

    # ---- scan_en tree ----
    problems = []
    limit = int(settings["scan_en_fanout"])
    reached = set()
    pending = [port_net.get("scan_en")]
    buffers = 0
    while pending:
        net = pending.pop()
        if net is None:
            problems.append("scan_en is not connected")
            break
        if len(loads[net]) > limit:
            problems.append(f"net {net} drives {len(loads[net])} pins")
        for owner, pin in loads[net]:
            if pin == "A" and design["components"][owner]["master"].startswith("sg13g2_buf"):
                buffers += 1
                pending.append(pin_of[owner].get("X"))
            else:
                reached.add((owner, pin))
    unreached = [flop for flop in flops if (flop, "SCE") not in reached]
    if unreached:
        problems.append(f"{len(unreached)} scan enables off the tree, such as {unreached[0]}")
    report.check("scan_en tree", not problems,
                 "; ".join(problems[:4]) or f"{len(reached)} enables under {buffers} buffers, fanout {limit} at most")

    # ---- Spares ----
    clusters = collections.defaultdict(list)
    for name in design["components"]:
        match = re.match(r"(spare_\d+_\d+)_", name)
        if match:
            clusters[match.group(1)].append(name)
    problems = []
    mixes = [set(settings[kind].split()) for kind in settings["spare_kinds"].split()]
    spare_area = 0.0
    centres = []
    axi_flops = core_flops = 0
    for cluster, names in sorted(clusters.items()):
        kinds = {design["components"][name]["master"] for name in names}
        if not any(mix <= kinds for mix in mixes):
            lacking = min((mix - kinds for mix in mixes), key=len)
            problems.append(f"{cluster} lacks {' '.join(sorted(lacking))}")
        xs, ys = [], []
        for name in names:
            part = design["components"][name]
            width, height = masters[part["master"]]["size"]
            spare_area += width * height
            if part["status"] != "FIXED":
                problems.append(f"{name} not fixed")
            x0, y0, x1, y1 = box_of(design, masters, name)
            xs += [x0, x1]
            ys += [y0, y1]
            for pin, (direction, use) in masters[part["master"]]["pins"].items():
                if direction != "INPUT" or use != "SIGNAL":
                    continue
                net = pin_of[name].get(pin)
                if pin in ("SCD", "SCE"):
                    continue
                if pin == "CLK":
                    clock = clock_of(name)
                    axi_flops += clock == "clk_axi"
                    core_flops += clock == "clk_core"
                    if clock not in ("clk_core", "clk_axi"):
                        problems.append(f"{name} clock not from a clock port")
                elif net is None or net not in drivers or not design["components"].get(drivers[net][0], {}).get("master", "").startswith("sg13g2_tie"):
                    problems.append(f"{name}/{pin} not tied")
        centres.append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    share = 100 * spare_area / cell_area if cell_area else 0
    farthest = 0.0
    for index, (x, y) in enumerate(centres):
        nearest = min((math.hypot(x - u, y - v) for other, (u, v) in enumerate(centres) if other != index), default=math.inf)
        farthest = max(farthest, nearest)
    pitch = float(settings["spare_pitch"])
    if share < 100 * float(settings["spare_share"]):
        problems.append(f"spares take {share:.1f}% of the cell area")
    if um(farthest) > pitch:
        problems.append(f"a cluster stands {um(farthest):.0f} um from its nearest neighbour")
    if not axi_flops or not core_flops:
        problems.append(f"spare flops: {core_flops} on clk_core, {axi_flops} on clk_axi")
    report.check("spares", not problems and bool(clusters),
                 "; ".join(problems[:6]) or f"{len(clusters)} clusters, {share:.1f}% of the cell area, "
                 f"neighbours {um(farthest):.0f} um apart at most, flops {core_flops} on clk_core and {axi_flops} on clk_axi")

    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
