import sys

import pya

# the metal fill of the routed database on the kit's fill datatype, from the rectangles that fill_db.sh drew:
# Metal1 and Metal2, which fill_db.py keeps beside the database, and Metal3 to Metal5, which the stream wrote
# on the drawing datatype as wires of the fill net. Those are taken off the drawing datatype: there the drawing
# rules judged the fill pieces (r17: 93 M3.a markers on 5 nm steps of fill pieces, 75 M3.b and others), and
# the DEF that the stream reads leaves out every fill rectangle of odd width and odd height, which has no
# path centre on the grid (10,261 on Metal3 in r18).
LOWER = {8, 10}
UPPER = {30, 50, 67}
FILLER = 22

for name in ("input", "rects", "output"):
    if name not in globals():
        print("lower_fill: give -rd input=<gds> -rd rects=<text> -rd output=<gds>")
        sys.exit(1)

layout = pya.Layout()
layout.read(input)
if abs(layout.dbu - 0.001) > 1e-12:
    print(f"lower_fill: layout unit {layout.dbu} um, expected 0.001")
    sys.exit(1)
top = layout.top_cell()
holder = layout.create_cell("metal_fill")
fill = {number: layout.layer(number, FILLER) for number in LOWER | UPPER}
counts = {number: 0 for number in LOWER | UPPER}
upper = {number: set() for number in UPPER}
with open(rects) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or int(fields[0]) not in LOWER | UPPER:
            print(f"lower_fill: unparsed line: {line.strip()}")
            sys.exit(1)
        number, x0, y0, x1, y1 = (int(field) for field in fields)
        holder.shapes(fill[number]).insert(pya.Box(x0, y0, x1, y1))
        counts[number] += 1
        if number in UPPER:
            upper[number].add((x0, y0, x1, y1))

# the streamed fill wires leave the drawing datatype; the stream joins touching fill rectangles into polygons,
# so the fill is taken out as a region, which leaves the signal wires, whose spacing keeps them apart from it
for number in sorted(UPPER):
    drawing = layout.find_layer(number, 0)
    if drawing is None:
        print(f"lower_fill: no layer {number}/0 in {input}")
        sys.exit(1)
    shapes = top.shapes(drawing)
    streamed = pya.Region(shapes)
    wanted = pya.Region()
    for x0, y0, x1, y1 in upper[number]:
        wanted.insert(pya.Box(x0, y0, x1, y1))
    wanted.merge()
    kept = streamed - wanted
    left_out = wanted - streamed
    print(f"lower_fill: layer {number}: {(streamed.merged().area() - kept.area()) * 1e-6:.0f} um2 of fill taken off the"
          f" drawing datatype, {left_out.area() * 1e-6:.0f} um2 in {left_out.count()} pieces missing from the stream")
    shapes.clear()
    shapes.insert(kept)

for number in sorted(LOWER | UPPER):
    print(f"lower_fill: layer {number}: {counts[number]} rectangles")
    if counts[number] == 0:
        print(f"lower_fill: no fill on layer {number}")
        sys.exit(1)
top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
layout.write(output)
