import sys

import pya

# rectangles of the metal fill cell, with squares taken out of their arrays and pieces cut into rectangles
METALS = [8, 10, 30, 50, 67]
FILLER = 22

# Metal3 to Metal5 go into the database, whose DEF writes a fill rectangle as a path and leaves out one of odd
# width and odd height, which has no centre on the grid (30,171 in r18, whose GDS then held 5 nm slivers
# where they were missing: 93 M3.a, 75 M3.b, 43 M4.a, 21 M4.b and 1 M5.a markers). Those layers' fill is
# snapped to 10 nm, so that every side is even, and must then keep the drawing rules' width and space.
SNAPPED = {30, 50, 67}
GRID = 10
DRAWING_SPACE = 240

if "input" not in globals() or "output" not in globals():
    print("fill_rects: give -rd input=<gds> and -rd output=<text>")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
cells = [cell for cell in layout.each_cell() if cell.name == "metal_fill"]
if len(cells) != 1:
    print("fill_rects: no single metal_fill cell in the layout")
    sys.exit(1)
holder = cells[0]
scale = layout.dbu * 1000
if abs(scale - 1.0) > 1e-9:
    print(f"fill_rects: layout unit {layout.dbu} um, expected 0.001")
    sys.exit(1)

total = 0
with open(output, "w") as handle:
    for number in METALS:
        index = layout.find_layer(number, FILLER)
        if index is None:
            print(f"fill_rects: no fill on layer {number}")
            sys.exit(1)
        region = pya.Region(holder.begin_shapes_rec(index))
        if number in SNAPPED:
            region = region.merged().snapped(GRID, GRID)
            faults = region.width_check(DRAWING_SPACE).count() + region.space_check(DRAWING_SPACE).count()
            if faults:
                print(f"fill_rects: layer {number}: {faults} width or space markers under {DRAWING_SPACE} nm after snapping")
                sys.exit(1)
        region.merged_semantics = False
        count = 0
        for polygon in region.each():
            if polygon.is_box():
                boxes = [polygon.bbox()]
            else:
                pieces = pya.Region(polygon).decompose_trapezoids_to_region(pya.Polygon.TD_htrapezoids)
                boxes = []
                for piece in pieces.each():
                    if not piece.is_box():
                        print(f"fill_rects: piece on layer {number} at {polygon.bbox()} is not rectilinear")
                        sys.exit(1)
                    boxes.append(piece.bbox())
            for box in boxes:
                if number in SNAPPED and box.width() % 2 and box.height() % 2:
                    print(f"fill_rects: rectangle {box} on layer {number} has odd sides")
                    sys.exit(1)
                handle.write(f"{number} {box.left} {box.bottom} {box.right} {box.top}\n")
                count += 1
        print(f"fill_rects: layer {number}: {count} rectangles")
        total += count
if total == 0:
    print("fill_rects: no fill")
    sys.exit(1)
