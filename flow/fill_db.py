import argparse
import sys

import odb
from openroad import Design, Tech

# the fill is a ground net of its own, which extraction takes as ground like the supplies, which the power
# grid analysis of VDD and VSS never sees, and which has no pin for LVS to compare
FILL_NET = "metal_fill"
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5"}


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def-out", help="write the database without fill as DEF")
    parser.add_argument("--rects", help="fill rectangles to draw: GDS layer, x0, y0, x1, y1 in database units")
    parser.add_argument("--out", help="database with the fill drawn")
    options = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    removed = remove_fill(block)
    print(f"fill_db: {removed} fill rectangles removed from {options.odb}")

    if options.def_out:
        odb.write_def(block, options.def_out)

    if options.rects:
        if not options.out:
            fail("--rects needs --out")
        db_tech = block.getDb().getTech()
        layers = {}
        for number, name in LAYERS.items():
            layers[number] = db_tech.findLayer(name)
            if layers[number] is None:
                fail(f"no layer {name} in the technology")
        net = odb.dbNet_create(block, FILL_NET)
        net.setSpecial()
        net.setSigType("GROUND")
        net.setWildConnected()
        swire = odb.dbSWire_create(net, "ROUTED")
        counts = {number: 0 for number in LAYERS}
        with open(options.rects) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 5:
                    fail(f"{options.rects}: unparsed line: {line.strip()}")
                number, x0, y0, x1, y1 = (int(field) for field in fields)
                if number not in layers or x1 <= x0 or y1 <= y0:
                    fail(f"{options.rects}: bad rectangle: {line.strip()}")
                odb.dbSBox_create(swire, layers[number], x0, y0, x1, y1, "FILLWIRE")
                counts[number] += 1
        for number, name in LAYERS.items():
            print(f"fill_db: {name} {counts[number]} rectangles")
        if sum(counts.values()) == 0:
            fail("no fill rectangle to draw")
        design.writeDb(options.out)
    elif options.out:
        design.writeDb(options.out)


main()
