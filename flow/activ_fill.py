import sys

import pya

EDGE_SEAL = (39, 0)
FILLS = [("Activ", (1, 22)), ("GatPoly", (5, 22))]
SQUARE = 4.0
# GFil.c between GatPoly squares; no rule spaces Activ fill from GatPoly fill, so the same gap serves there
GAP = 0.8
# cell outlines and the seal ring grow by this much, which clears the wells and devices drawn up to their edges
CLEARANCE = 2.0

if "input" not in globals() or "output" not in globals():
    print("activ_fill: give -rd input=<gds> and -rd output=<gds>")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


seal_layer = layout.find_layer(*EDGE_SEAL)
if seal_layer is None:
    print("activ_fill: no seal ring in the layout")
    sys.exit(1)
seal = pya.Region(top.begin_shapes_rec(seal_layer)).merged()
inside = seal.holes()
if inside.is_empty():
    print("activ_fill: the seal ring encloses nothing")
    sys.exit(1)

# fill goes only where no cell is placed
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("sealring"):
        continue
    outlines.insert(instance.bbox())
free = inside.sized(-units(CLEARANCE)) - outlines.sized(units(CLEARANCE))

# Activ and GatPoly squares alternate like a checkerboard, each on a diagonal lattice of its own
pitch = units(SQUARE + GAP)
site = pya.DBox(-GAP / 2, -GAP / 2, SQUARE + GAP / 2, SQUARE + GAP / 2).to_itype(dbu)
counts = {}
for offset, (name, layer) in enumerate(FILLS):
    fill_layer = layout.layer(*layer)
    fill_cell = layout.create_cell(f"{name.lower()}_fill_tile")
    fill_cell.shapes(fill_layer).insert(pya.DBox(0, 0, SQUARE, SQUARE).to_itype(dbu))
    top.fill_region(free, fill_cell.cell_index(), site, pya.Vector(pitch, -pitch), pya.Vector(pitch, pitch),
                    pya.Point(offset * pitch, 0), None, pya.Vector(0, 0), None, pya.Box())
    counts[name] = pya.Region(top.begin_shapes_rec(fill_layer)).count()

area = free.area() * dbu * dbu
die = top.bbox().area() * dbu * dbu
summary = " and ".join(f"{count} {name} ({SQUARE * SQUARE * count / die:.1%} of the die)"
                       for name, count in counts.items())
print(f"activ_fill: {summary} squares of {SQUARE} um in {area / 1e6:.3f} mm2 free of cells")
if min(counts.values()) == 0:
    print("activ_fill: a fill layer got no square")
    sys.exit(1)
layout.write(output)
