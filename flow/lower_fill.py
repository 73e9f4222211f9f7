import sys

import pya

# Metal1 and Metal2 fill of the routed database (fill_db.py keeps it beside the database), placed on the
# kit's fill datatype in a cell of its own
LAYERS = {8, 10}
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
holder = layout.create_cell("metal_fill_lower")
indexes = {number: layout.layer(number, FILLER) for number in LAYERS}
counts = {number: 0 for number in LAYERS}
with open(rects) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 5 or int(fields[0]) not in LAYERS:
            print(f"lower_fill: unparsed line: {line.strip()}")
            sys.exit(1)
        number, x0, y0, x1, y1 = (int(field) for field in fields)
        holder.shapes(indexes[number]).insert(pya.Box(x0, y0, x1, y1))
        counts[number] += 1
for number in sorted(LAYERS):
    print(f"lower_fill: layer {number}: {counts[number]} rectangles")
    if counts[number] == 0:
        print(f"lower_fill: no fill on layer {number}")
        sys.exit(1)
top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
layout.write(output)
