import math
import sys

import pya

METALS = [("metal1", 8), ("metal2", 10), ("metal3", 30), ("metal4", 50), ("metal5", 67)]
DRAWN = 0
FILLER = 22
NOFILL = 23
SLIT = 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)

# fill rules and drawing grid
MIN_WIDTH = 1.0
MAX_WIDTH = 5.0
SPACE = 0.42
TRANS_SPACE = 1.0
GRID = 0.005

# the extracted parasitics hold no fill, so fill keeps WIRE_SPACE from the signal wires of its own layer,
# on each layer the widest space that kept it inside the density rules on the last full layout
WIRE_SPACE = {"metal1": 1.68, "metal2": 0.63, "metal3": 0.84, "metal4": 1.26, "metal5": 1.68}
# metal at least this wide is taken as supply or macro metal and keeps SPACE only
STRAP_WIDTH = 2.0

# open ground gets squares at 35% coverage, and the channels between wires get pieces cut to fit,
# but only in tiles that drawn metal and squares leave under the target
SQUARE = 1.6
PITCH = 2.71
TARGET = 0.4
# tiles are a whole number of cutting cells (and of square sites, two to a cell), both counted from the
# frame's corner, so that no piece crosses a tile's edge: a piece that did was cut there when its
# neighbouring tile took no pieces, and one such half, 0.9999 um across a corner, broke M2Fil.a1 in r09
TILE = round(37 * (MAX_WIDTH + SPACE), 3)
THREADS = 3

if "input" not in globals() or "output" not in globals():
    print("metal_fill: give -rd input=<gds> and -rd output=<gds>")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index))


inside = region(*EDGE_SEAL).merged().holes()
if inside.is_empty():
    print("metal_fill: no seal ring in the layout")
    sys.exit(1)
frame = inside.bbox()

# candidate sites, two grid steps apart so that they do not merge
lattice_layout = pya.Layout()
lattice_layout.dbu = dbu
lattice = lattice_layout.create_cell("lattice")
candidate = lattice_layout.create_cell("candidate")
lattice_layer = lattice_layout.layer(1, 0)
pitch = units(PITCH)
site_gap = 2 * units(GRID)
site = pya.Box(0, 0, pitch - site_gap, pitch - site_gap)
candidate.shapes(lattice_layer).insert(site)
lattice.insert(pya.CellInstArray(candidate.cell_index(), pya.Trans(frame.left, frame.bottom),
                                 pya.Vector(pitch, 0), pya.Vector(0, pitch),
                                 math.ceil(frame.width() / pitch), math.ceil(frame.height() / pitch)))

# cutting cells, one grid step apart
cells = pya.Region()
step = units(MAX_WIDTH + SPACE)
grid_step = units(GRID)
for x in range(frame.left, frame.right, step):
    for y in range(frame.bottom, frame.top, step):
        cells.insert(pya.Box(x, y, x + step - grid_step, y + step - grid_step))

holder = layout.create_cell("metal_fill")
for name, number in METALS:
    drawn_layer = layout.find_layer(number, DRAWN)
    if drawn_layer is None:
        print(f"metal_fill: no drawn {name} in the layout")
        sys.exit(1)
    # the processor does not hold its inputs, so each region stays in a variable until it has run
    keepout = (region(number, FILLER).sized(units(SPACE / 2))
               + region(*TRANS).sized(units(TRANS_SPACE - SPACE / 2))
               + region(number, NOFILL) + region(number, SLIT) + region(*NO_METAL_FILLER))

    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    wire_space = WIRE_SPACE[name]
    border = 2 * max(TRANS_SPACE, wire_space)
    processor.tile_border(border, border)
    processor.tile_origin(frame.left * dbu, frame.bottom * dbu)
    processor.input("drawn", top.begin_shapes_rec(drawn_layer))
    processor.input("keepout", keepout)
    processor.input("inside", inside)
    processor.input("candidates", lattice.begin_shapes_rec(lattice_layer))
    processor.input("cells", cells)
    processor.var("half_space", units(SPACE / 2))
    processor.var("wire_reach", units(wire_space - SPACE / 2))
    processor.var("half_strap", units(STRAP_WIDTH / 2))
    processor.var("half_width", units(MIN_WIDTH / 2))
    processor.var("space", units(SPACE))
    processor.var("min_width", units(MIN_WIDTH))
    processor.var("grid", grid_step)
    processor.var("square_margin", (site.width() - units(SQUARE)) // 2)
    processor.var("site_reach", max(units(wire_space) - (site.width() - units(SQUARE)) // 2, units(SPACE / 2)))
    processor.var("target", TARGET)
    squares = pya.Region()
    pieces = pya.Region()
    processor.output("squares", squares)
    processor.output("pieces", pieces)

    # every fill edge stays half a space inside the ground, so that neighbours keep a full space;
    # a piece that still breaks a space, width or grid rule, or follows a slanted edge, is dropped; each
    # marker is taken one unit larger, since a marker between two corners (two inner corners of one piece
    # 0.9998 um apart diagonally in r12, M2Fil.a1 at 737.8, 576.3) is a pair of points whose polygon has
    # no area and touches nothing;
    # a square sits square_margin inside its site, so the site may come that much nearer a wire
    processor.queue("""
        var ground = (inside & _tile) - keepout;
        var metal = drawn.merged;
        var wires = metal - metal.sized(-half_strap).sized(half_strap);
        var block = metal.sized(half_space) + wires.sized(wire_reach);
        var chosen = candidates.inside(ground).not_overlapping(metal.sized(half_space) + wires.sized(site_reach));
        var rest = (ground - block - chosen) & cells;
        var cut = rest.sized(-half_space - half_width).sized(half_width);
        var faults = cut.space_check(space).polygons(1) + cut.width_check(min_width).polygons(1)
                     + cut.grid_check(grid, grid).polygons(1) + cut.non_rectilinear;
        var covered = metal.area(_tile.bbox) + chosen.sized(-square_margin).area;
        _output(squares, chosen);
        _output(pieces, covered < target * ground.area ? cut.not_interacting(faults) : Region.new);
    """)
    processor.execute(f"{name} fill")

    # squares as arrays
    fill_layer = layout.layer(number, FILLER)
    square_cell = layout.create_cell(f"{name}_fill_square")
    margin = (site.width() - units(SQUARE)) // 2
    square_cell.shapes(fill_layer).insert(pya.Box(margin, margin, margin + units(SQUARE), margin + units(SQUARE)))
    holder.fill_region(squares.sized(site_gap // 2), square_cell.cell_index(), site,
                       pya.Vector(pitch, 0), pya.Vector(0, pitch), pya.Point(frame.left, frame.bottom),
                       None, pya.Vector(0, 0), None)
    placed = sum(instance.cell_inst.size() for instance in holder.each_inst()
                 if instance.cell_index == square_cell.cell_index())
    if placed != squares.count():
        print(f"metal_fill: {name} has {squares.count()} sites but {placed} squares")
        sys.exit(1)
    pieces.merged_semantics = False
    holder.shapes(fill_layer).insert(pieces)

    filled = placed * SQUARE * SQUARE + pieces.area() * dbu * dbu
    print(f"metal_fill: {name} {placed} squares and {pieces.count()} pieces, {filled / 1e6:.3f} mm2")
    if placed + pieces.count() == 0:
        print(f"metal_fill: no {name} fill placed")
        sys.exit(1)

top.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))
layout.write(output)
