import argparse
import os
import sys

import odb
from openroad import Design, Tech

# the fill is a ground net of its own, which extraction takes as ground like the supplies, which the power
# grid analysis of VDD and VSS never sees, and which has no pin for LVS to compare
FILL_NET = "metal_fill"
LAYERS = {30: "Metal3", 50: "Metal4", 67: "Metal5"}

# Metal1 and Metal2 fill stays out of the database: the placement check takes a special wire on those layers
# over a cell as a blocked cell (36,323 cells in r17, sign-off's placement check too). It goes to a file of
# its own, which the GDS and the extractions with the whole fill read.
LOWER = {8: "Metal1", 10: "Metal2"}


def fail(message):
    print(f"fill_db: {message}")
    sys.exit(1)


def remove_fill(block):
    net = block.findNet(FILL_NET)
    if net is None:
        return 0
    boxes = sum(len(swire.getWires()) for swire in net.getSWires())
    odb.dbNet_destroy(net)
    return boxes


def fill_net(block):
    net = block.findNet(FILL_NET)
    if net is None:
        net = odb.dbNet_create(block, FILL_NET)
        net.setSpecial()
        net.setSigType("GROUND")
        net.setWildConnected()
    return net


def draw(block, path, wanted, other):
    db_tech = block.getDb().getTech()
    layers = {}
    for number, name in wanted.items():
        layers[number] = db_tech.findLayer(name)
        if layers[number] is None:
            fail(f"no layer {name} in the technology")
    swires = {number: odb.dbSWire_create(fill_net(block), "ROUTED") for number in wanted}
    counts = {number: 0 for number in wanted}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unparsed line: {line.strip()}")
            number, x0, y0, x1, y1 = (int(field) for field in fields)
            if x1 <= x0 or y1 <= y0 or (number not in wanted and number not in other):
                fail(f"{path}: bad rectangle: {line.strip()}")
            if number in wanted:
                odb.dbSBox_create(swires[number], layers[number], x0, y0, x1, y1, "FILLWIRE")
                counts[number] += 1
            else:
                other[number].write(line)
    for number, name in wanted.items():
        print(f"fill_db: {name} {counts[number]} rectangles")
    if min(counts.values()) == 0:
        fail(f"a layer without fill in {path}")


def extract(design, block, options):
    if not options.lower or not options.rules or options.rects or options.out:
        fail("--spef needs --lower and --rules, and neither --rects nor --out")
    if block.findNet(FILL_NET) is None:
        fail(f"{options.odb} holds no fill")
    draw(block, options.lower, LOWER, {})
    design.evalTclString("define_process_corner -ext_model_index 0 X")
    design.evalTclString(f"extract_parasitics -ext_model_file {options.rules}")
    if os.path.exists(options.spef):
        os.remove(options.spef)
    design.evalTclString(f"write_spef {options.spef}")
    if not os.path.exists(options.spef) or os.path.getsize(options.spef) == 0:
        fail(f"no SPEF written to {options.spef}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def-out", help="write the database without fill as DEF")
    parser.add_argument("--rects", help="fill rectangles to draw: GDS layer, x0, y0, x1, y1 in database units")
    parser.add_argument("--lower", help="Metal1 and Metal2 fill rectangles: written with --rects, read with --spef")
    parser.add_argument("--out", help="database with the fill drawn")
    parser.add_argument("--spef", help="extract the database with the Metal1 and Metal2 fill added, to this SPEF")
    parser.add_argument("--rules", help="extraction rules for --spef")
    options = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    if options.spef:
        extract(design, block, options)
        return
    removed = remove_fill(block)
    print(f"fill_db: {removed} fill rectangles removed from {options.odb}")

    if options.def_out:
        odb.write_def(block, options.def_out)

    if options.rects:
        if not options.out or not options.lower:
            fail("--rects needs --out and --lower")
        with open(options.lower, "w") as lower:
            draw(block, options.rects, LAYERS, {number: lower for number in LOWER})
        design.writeDb(options.out)
    elif options.out:
        design.writeDb(options.out)


main()
