"""Layers of the signal wiring in a routed database.

usage: openroad -python -exit scripts/check_layers.py --odb 6_final.odb
"""

import argparse
import os
import sys
from collections import Counter

import odb
from openroad import Design, Tech

LOWEST = "Metal1"
HIGHEST = "Metal5"
LISTED = 10

Decoder = odb.dbWireDecoder
STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)
VIAS = (Decoder.TECH_VIA, Decoder.VIA)

wires = Counter()
patches = Counter()
vias = Counter()
faults = []


def fail(message):
    print(f"check_layers: {message}", file=sys.stderr)
    sys.exit(1)


def fault(net, text):
    faults.append(f"{net.getName()}: {text}")


def microns(x, y, dbu):
    return f"({x / dbu:.3f}, {y / dbu:.3f})"


def cut_layer(via):
    return via.getBottomLayer().getUpperLayer()


def decode(net, allowed, dbu):
    decoder = Decoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != Decoder.END_DECODE:
        if opcode in STARTS:
            layer = decoder.getLayer()
            last = None
        elif opcode in POINTS:
            point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
            if layer is None:
                raise ValueError("wire point before any layer")
            if last is not None:
                wires[layer.getName()] += 1
                if layer.getName() not in allowed:
                    fault(net, f"wire on {layer.getName()} from {microns(*last, dbu)} to {microns(*point, dbu)}")
            last = point
        elif opcode in VIAS:
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            vias[cut_layer(via).getName()] += 1
            if via.getBottomLayer().getName() not in allowed or via.getTopLayer().getName() not in allowed:
                where = microns(*last, dbu) if last is not None else "the path start"
                fault(net, f"via {via.getName()} from {via.getBottomLayer().getName()} "
                           f"to {via.getTopLayer().getName()} at {where}")
            layer = decoder.getLayer()
        elif opcode == Decoder.RECT:
            patch = decoder.getLayer()
            patches[patch.getName()] += 1
            if patch.getName() not in allowed:
                fault(net, f"patch on {patch.getName()}")
        opcode = decoder.next()


def special(net, allowed, dbu):
    count = 0
    for swire in net.getSWires():
        for box in swire.getWires():
            count += 1
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                vias[cut_layer(via).getName()] += 1
                if via.getBottomLayer().getName() not in allowed or via.getTopLayer().getName() not in allowed:
                    fault(net, f"special via {via.getName()} from {via.getBottomLayer().getName()} "
                               f"to {via.getTopLayer().getName()}")
            else:
                layer = box.getTechLayer()
                wires[layer.getName()] += 1
                if layer.getName() not in allowed:
                    fault(net, f"special wire on {layer.getName()} from {microns(box.xMin(), box.yMin(), dbu)} "
                               f"to {microns(box.xMax(), box.yMax(), dbu)}")
    return count


def on_pad(net):
    return any(term.getInst().getMaster().isPad() for term in net.getITerms())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"no database {args.odb}")
    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        fail(f"no block in {args.odb}")
    layers = list(block.getDataBase().getTech().getLayers())
    names = [layer.getName() for layer in layers]
    if LOWEST not in names or HIGHEST not in names:
        fail(f"{LOWEST} or {HIGHEST} missing from the technology")
    allowed = set(names[names.index(LOWEST):names.index(HIGHEST) + 1])
    dbu = block.getDbUnitsPerMicron()

    routed = 0
    unread = []
    special_shapes = 0
    pins = Counter()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        try:
            if net.getWire() is not None:
                decode(net, allowed, dbu)
                routed += 1
            special_shapes += special(net, allowed, dbu)
        except Exception as error:
            unread.append(f"{net.getName()}: {error}")
            continue

        # bond pads are the only signal shapes allowed above the routing layers
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    layer = box.getTechLayer()
                    pins[layer.getName()] += 1
                    if layer.getName() not in allowed and not on_pad(net):
                        fault(net, f"port pin on {layer.getName()} without a bond pad")

    # layer table, routing and cut layers from the lowest signal layer up
    print(f"check_layers: {args.odb}")
    print(f"{routed} routed signal nets, {special_shapes} special shapes on signal nets")
    print(f"{'layer':<10} {'wires':>9} {'patches':>9} {'vias':>9} {'port pins':>10}")
    for layer in layers[names.index(LOWEST):]:
        name = layer.getName()
        if layer.getType() == "CUT":
            print(f"{name:<10} {'':>9} {'':>9} {vias[name]:>9} {'':>10}")
        else:
            print(f"{name:<10} {wires[name]:>9} {patches[name]:>9} {'':>9} {pins[name]:>10}")
    listed = set(names[names.index(LOWEST):])
    for name in sorted(set(wires) | set(patches) | set(vias) | set(pins)):
        if name not in listed:
            print(f"{name:<10} {wires[name]:>9} {patches[name]:>9} {vias[name]:>9} {pins[name]:>10}")

    if routed == 0:
        fail("no routed signal net")
    for text in unread:
        print(f"unreadable {text}")
    for text in faults[:LISTED]:
        print(f"outside {LOWEST} to {HIGHEST} {text}")
    if len(faults) > LISTED:
        print(f"and {len(faults) - LISTED} more")
    if unread or faults:
        fail(f"{len(faults)} signal shapes outside {LOWEST} to {HIGHEST}, {len(unread)} nets unreadable")
    print(f"check_layers: every signal wire and via is on {LOWEST} to {HIGHEST}, port pins above are bond pads")


main()
