# ==========================================================================
# kit_fill.py  The kit's metal fill on a copy of a final GDS
# ==========================================================================

import os
import re
import sys
import time

import pya

# Run as: klayout -zz -r scripts/kit_fill.py -rd fill_dir=DIR -rd def_file=FINAL.def FINAL.gds
# The GDS on the command line is opened as the active layout, which the
# kit's fill macros take as their source.

macros = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "macros")
sram_lef_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
site_height = 3780
sram_pattern = re.compile(r"RM_IHPSG13_1P_\d+x\d+_c2_bm_bist$")

METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
          ("TopMetal1", 126), ("TopMetal2", 134)]
FILLED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SRAM_NOFILL = ["Metal1", "Metal2", "Metal3", "Metal4"]
KEEP_OFF = {"Metal1": 420, "Metal2": 420, "Metal3": 420, "Metal4": 420, "Metal5": 420, "TopMetal1": 3000}
DRAWN, FILLER, NOFILL, SLIT = 0, 22, 23, 24
EDGE_SEAL = (39, 0)
BOUNDARY = (189, 4)


def fail(message):
    print(f"kit_fill: {message}", flush=True)
    sys.exit(1)


# ---- Inputs ---------------------------------------------------------------

try:
    fill_dir = os.path.realpath(fill_dir)
    def_file = os.path.realpath(def_file)
except NameError:
    fail("give -rd fill_dir=DIR -rd def_file=FINAL.def and the GDS to fill")

view = pya.CellView.active()
if view is None or not view.is_valid():
    fail("no GDS was opened; name it after the script's options")
start = os.path.realpath(view.filename())
if fill_dir == os.path.dirname(start):
    fail("fill_dir is the folder of the GDS; give the fill a folder of its own")
os.makedirs(fill_dir, exist_ok=True)

layout = view.layout()
if len(layout.top_cells()) != 1:
    fail(f"{start} has {len(layout.top_cells())} top cells, not one")
top = layout.top_cell()
dbu = layout.dbu
if abs(dbu - 0.001) > 1e-12:
    fail(f"{start} has a database unit of {dbu} um; the keep-outs and rows count in 1 nm")


def layer(number, datatype):
    return layout.layer(number, datatype)


def region(number, datatype):
    return pya.Region(top.begin_shapes_rec(layer(number, datatype)))


for name, number in METALS:
    for datatype in (FILLER, NOFILL):
        if not region(number, datatype).is_empty():
            fail(f"{start} already holds shapes on {name} {number}/{datatype}")
if not region(*EDGE_SEAL).is_empty():
    fail(f"{start} already holds a seal ring")

boundary = pya.Region(top.shapes(layer(*BOUNDARY)))
if boundary.count() != 1:
    fail(f"{start} has {boundary.count()} boundary shapes on {BOUNDARY[0]}/{BOUNDARY[1]} in its top cell, not one")
die = boundary.bbox()

# ---- Rows and core --------------------------------------------------------

rows = pya.Region()
with open(def_file) as text:
    for line in text:
        found = re.match(r"ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;", line)
        if found:
            x, y, count, step = map(int, found.groups())
            rows.insert(pya.Box(x, y, x + count * step, y + site_height))
        elif line.startswith("ROW"):
            fail(f"{def_file}: row not read: {line.strip()}")
if rows.is_empty():
    fail(f"{def_file} has no rows")
rows.merge()
core = pya.Region(rows.bbox())

# ---- SRAM obstructions ----------------------------------------------------

def lef_obstructions(path):
    """Obstruction rectangles of a macro by layer, in database units."""
    shapes = {}
    inside = False
    current = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "OBS":
                inside = True
            elif inside and words[0] == "END":
                break
            elif inside and words[0] == "LAYER":
                current = words[1]
            elif inside and words[0] == "RECT":
                xl, yl, xh, yh = (round(float(value) / dbu) for value in words[1:5])
                shapes.setdefault(current, pya.Region()).insert(pya.Box(xl, yl, xh, yh))
    if not shapes:
        fail(f"{path} has no obstructions")
    return shapes


srams = []
obstructions = {}
blocked = {name: pya.Region() for name, _ in METALS}
for instance in top.each_inst():
    name = instance.cell.name
    if not sram_pattern.match(name):
        continue
    if name not in obstructions:
        obstructions[name] = lef_obstructions(os.path.join(sram_lef_dir, f"{name}.lef"))
    srams.append(instance.bbox())
    for layer_name, shapes in obstructions[name].items():
        if layer_name in blocked:
            blocked[layer_name] += shapes.transformed(instance.cplx_trans)
if len(srams) != 7:
    fail(f"{start} places {len(srams)} SRAMs, not 7")
for shapes in blocked.values():
    shapes.merge()

# ---- Fill area and keep-outs ----------------------------------------------

# The kit's macros fill the holes of the seal ring, so a ring is drawn just
# outside the die and taken out again after the fill.
ring = pya.Region(die.enlarged(10000, 10000)) - pya.Region(die)
top.shapes(layer(*EDGE_SEAL)).insert(ring)

# TopMetal2 is the chip's, and the SRAMs' lower metals are their own. The
# kit's no-fill layers keep the fill out of both, and are taken out again.
top.shapes(layer(134, NOFILL)).insert(die)

# The fill also keeps the kit's own distance to metal (0.42 um, 3.0 um on
# TopMetal1) from the die's edge, where a neighbour's metal may lie, and from
# the SRAMs' outlines, to which their LEF obstructions reach.
numbers = dict(METALS)
for name in FILLED:
    keep_off = KEEP_OFF[name]
    edge = pya.Region(die) - pya.Region(die.enlarged(-keep_off, -keep_off))
    top.shapes(layer(numbers[name], NOFILL)).insert(edge)
    if name in SRAM_NOFILL:
        for box in srams:
            top.shapes(layer(numbers[name], NOFILL)).insert(box.enlarged(keep_off, keep_off))

# ---- Densities before fill ------------------------------------------------

def material(number, filled):
    shapes = region(number, DRAWN)
    if filled:
        shapes += region(number, FILLER)
    return shapes.merged() - region(number, SLIT)


def densities(filled):
    result = {}
    for name, number in METALS:
        shapes = material(number, filled)
        open_area = core - blocked[name]
        result[name] = {
            "die": shapes.area() / die.area(),
            "open": (shapes & open_area).area() / open_area.area(),
            "rows": (shapes & rows).area() / rows.area(),
            "blocked": blocked[name].area(),
            "open_area": open_area.area(),
        }
    for name, parts in (("Activ", [(1, DRAWN), (1, FILLER), (1, 20)]), ("GatPoly", [(5, DRAWN), (5, FILLER)])):
        shapes = pya.Region()
        for part in parts:
            shapes += region(*part)
        shapes.merge()
        open_area = core - blocked["Metal1"]
        result[name] = {
            "die": shapes.area() / die.area(),
            "open": (shapes & open_area).area() / open_area.area(),
            "rows": (shapes & rows).area() / rows.area(),
            "blocked": blocked["Metal1"].area(),
            "open_area": open_area.area(),
        }
    return result


began = time.time()
before = densities(False)
print(f"kit_fill: densities before fill, {time.time() - began:.0f} s", flush=True)

# ---- Fill -----------------------------------------------------------------

# The kit's metal and top-metal macros run as they lie. No Activ or GatPoly
# fill is drawn, because the rows are full of filler cells.
for macro in ("sg13g2_filler_Metal.lym", "sg13g2_filler_TopMetal.lym"):
    began = time.time()
    pya.Macro(os.path.join(macros, macro)).run()
    print(f"kit_fill: {macro}, {time.time() - began:.0f} s", flush=True)

# ---- Keep-outs out again --------------------------------------------------

top.shapes(layer(*EDGE_SEAL)).clear()
for name, number in METALS:
    top.shapes(layer(number, NOFILL)).clear()
if not region(134, FILLER).is_empty():
    fail("the kit's fill drew TopMetal2 despite its no-fill layer")

# The sign-off takes fill only as shapes in the design's top cell, so the
# kit's fill cells are flattened into it.
fill_boxes = {}
for name, number in METALS:
    walk = top.begin_shapes_rec(layer(number, FILLER))
    boxes = []
    while not walk.at_end():
        if not walk.shape().is_box():
            fail(f"fill shape on {name} is not a rectangle: {walk.shape()}")
        boxes.append(walk.shape().box.transformed(walk.trans()))
        walk.next()
    fill_boxes[name] = boxes
for cell in list(layout.each_cell()):
    if re.match(r"(Met\d|TM\d)_(S_|M_)?FILL_CELL$", cell.name):
        layout.delete_cell(cell.cell_index())
for name, number in METALS:
    if not region(number, FILLER).is_empty():
        fail(f"fill on {name} is left in cells that are not the kit's fill cells")
    shapes = top.shapes(layer(number, FILLER))
    for box in fill_boxes[name]:
        shapes.insert(box)

# ---- Fill shapes ----------------------------------------------------------

counts = {}
with open(os.path.join(fill_dir, "fill_shapes.txt"), "w") as out:
    for name, number in METALS:
        counts[name] = 0
        for box in fill_boxes[name]:
            out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            counts[name] += 1
        if counts[name] and name not in FILLED:
            fail(f"fill on {name}")

layout.write(os.path.join(fill_dir, "filled.gds"))

# ---- Densities after fill -------------------------------------------------

after = densities(True)

# ---- Report ---------------------------------------------------------------

with open(os.path.join(fill_dir, "kit_fill_report.txt"), "w") as report:
    report.write(f"start     {start}\n")
    report.write(f"macros    {macros}\n")
    report.write(f"die       {die.area() * dbu * dbu:.0f} um2\n")
    report.write(f"core      {core.area() * dbu * dbu:.0f} um2\n")
    report.write(f"rows      {rows.area() * dbu * dbu:.0f} um2\n")
    report.write("\n")
    report.write("Material is drawn and filler shapes, less slits. Die is the density that the kit's global\n")
    report.write("rules take. Open is the core less the SRAMs' LEF obstructions on the layer, as in\n")
    report.write("the layout tool's fill analysis. Rows are the placement rows, which leave out the SRAMs.\n")
    report.write("\n")
    columns = "%-10s %8s %10s %10s %8s %8s %8s %8s %8s %8s\n"
    report.write(columns % ("layer", "fills", "blocked", "open", "die_%", "die_%", "open_%", "open_%",
                            "rows_%", "rows_%"))
    report.write(columns % ("", "", "um2", "um2", "before", "after", "before", "after", "before", "after"))
    for name in [name for name, _ in METALS] + ["Activ", "GatPoly"]:
        old, new = before[name], after[name]
        report.write(columns % (name, counts.get(name, 0), f"{new['blocked'] * dbu * dbu:.0f}",
                                f"{new['open_area'] * dbu * dbu:.0f}",
                                f"{100 * old['die']:.1f}", f"{100 * new['die']:.1f}",
                                f"{100 * old['open']:.1f}", f"{100 * new['open']:.1f}",
                                f"{100 * old['rows']:.1f}", f"{100 * new['rows']:.1f}"))

print(open(os.path.join(fill_dir, "kit_fill_report.txt")).read())
print("kit_fill: done", flush=True)
