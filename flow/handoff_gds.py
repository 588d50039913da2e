#!/usr/bin/env python3
# ==========================================================================
# handoff_gds.py  Hand-off GDS read back: outline and SRAMs
# ==========================================================================
import collections
import os
import pathlib
import re
import sys

import klayout.db as db

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
from compare_base_layers import CannotRun, kit_folder, kit_layers  # noqa: E402

folder = pathlib.Path(sys.argv[1])
record = pathlib.Path(sys.argv[2])
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
sram_lefs = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
faults = []


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    found = re.search(rf"MACRO {macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise CannotRun(f"{path} gives no size for {macro}")
    return float(found.group(1)), float(found.group(2))


# ---- Layout ---------------------------------------------------------------

try:
    base = kit_layers(kit_folder())[2]
    layout = db.Layout()
    layout.read(str(folder / "hdc.gds"))
    width, height = lef_size(folder / "hdc.lef", "hdc")
except (CannotRun, RuntimeError, OSError) as problem:
    print(f"gds: cannot check: {problem}")
    sys.exit(2)

tops = [cell.name for cell in layout.top_cells()]
if tops != ["hdc"]:
    faults.append(f"top cells {', '.join(tops)}")
top = layout.cell("hdc")

# ---- Outline --------------------------------------------------------------

# The die area is streamed on the layer that the flow's map gives DIEAREA.
die_layer = None
for line in (platform / "sg13g2.map").read_text().splitlines():
    words = line.split()
    if len(words) == 4 and words[0] == "DIEAREA":
        die_layer = layout.find_layer(int(words[2]), int(words[3]))
outline = top.dbbox_per_layer(die_layer) if die_layer is not None and top else db.DBox()
if outline.empty() or abs(outline.width() - width) > 1e-3 or abs(outline.height() - height) > 1e-3 \
        or abs(outline.left) > 1e-3 or abs(outline.bottom) > 1e-3:
    faults.append(f"outline {outline} against the LEF's {width} x {height} um")

# ---- SRAMs ----------------------------------------------------------------

netlist = collections.Counter(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", (folder / "hdc.v").read_text(), re.M))
placed = collections.Counter(instance.cell.name for instance in top.each_inst()) if top else collections.Counter()
base_numbers = {layer for layer, _ in base}
drawn_cells = 0
for master, count in sorted(netlist.items()):
    cell = layout.cell(master)
    if cell is None:
        faults.append(f"no cell {master}")
        continue
    if placed[master] != count:
        faults.append(f"{placed[master]} of {count} {master} placed")
    sram_width, sram_height = lef_size(sram_lefs / f"{master}.lef", master)
    box = cell.dbbox()
    if abs(box.width() - sram_width) > 1e-3 or abs(box.top - sram_height) > 1e-3:
        faults.append(f"{master} spans {box} against the LEF's {sram_width} x {sram_height} um")
    base_shapes = sum(1 for index in layout.layer_indexes()
                      if layout.get_info(index).layer in base_numbers and not cell.begin_shapes_rec(index).at_end())
    if not cell.child_cells() or not base_shapes:
        faults.append(f"{master} holds no drawn layout")
    else:
        drawn_cells += 1
if not netlist:
    faults.append("the netlist names no SRAM")

# ---- Result ---------------------------------------------------------------

sizes = {master: master.split("_")[3] for master in netlist}
srams = ", ".join(f"{count} {sizes[master]}" for master, count in sorted(netlist.items()))
if faults:
    state, text = "fail", "; ".join(faults)
else:
    state, text = "pass", (f"top hdc, outline {width:.2f} x {height:.2f} um as the LEF, "
                           f"{sum(netlist.values())} SRAMs placed as the netlist ({srams}), "
                           f"all {drawn_cells} SRAM cells drawn down to the base layers")
with open(record, "a") as out:
    out.write(f"{'gds':9s} {'hdc.gds':15s} {'KLayout':7s} {state:5s} {text}\n")
print(f"gds: {state}: {text}")
sys.exit(0 if state == "pass" else 1)
