import argparse
import math
import re
import sys

import odb
from openroad import Design, Tech

UTILISATION = 54.7
UTILISATION_TOLERANCE = 1.0
KEEPOUT = 250.0
SUPPLY_CLEARANCE = 400.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_LAYER = "Metal5"
SCAN_CHAINS = 8

# the pin table of the specification
SIDES = {
    "west": ["ddc_clk", "bra_data", "bra_frame"],
    "north": ["brb_data", "brb_frame", "clk", "rst_n", "slot_strobe"],
    "east": ["out_clk", "out_data", "out_valid", "irq"],
    "south": ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "tck", "tms", "tdi", "tdo", "trst_n", "test_mode", "scan_en"],
}
SUPPLIES = {
    "west": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 1},
    "north": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "east": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "south": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 1},
}
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd", "sg13g2_IOPadIOVss": "iovss",
}

misses = []


def report(ok, text):
    print(f"{'ok  ' if ok else 'MISS'} {text}")
    if not ok:
        misses.append(text)


def microns(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def covers(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return math.hypot(dx, dy)


def side_of(box, die):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    gaps = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(gaps, key=gaps.get)


def check_utilisation(block, core, keepout, dbu):
    prop = odb.dbDoubleProperty.find(block, "floorplan_cell_area_um2")
    if prop is None:
        report(False, "utilisation: the floorplan's cell area is not recorded in the database")
        return
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                     for inst in block.getInsts() if inst.getMaster().isBlock())
    free = (core[2] - core[0]) * (core[3] - core[1]) - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    value = 100.0 * (prop.getValue() + macro_area) / free
    width = core[2] - core[0]
    height = core[3] - core[1]
    report(abs(value - UTILISATION) <= UTILISATION_TOLERANCE,
           f"utilisation at the floorplan {value:.1f}% (target {UTILISATION:.1f} +- {UTILISATION_TOLERANCE:.0f}), "
           f"cells {prop.getValue():.0f} um2, macros {macro_area:.0f} um2")
    report(abs(width - height) <= 4.0, f"core {width:.2f} x {height:.2f} um is square")


def check_keepout(block, keepout, dbu):
    hard = [microns(b.getBBox(), dbu) for b in block.getBlockages() if not b.isSoft()]
    report(any(covers(b, keepout) for b in hard), "keep-out has a hard placement blockage")
    for layer in SIGNAL_LAYERS:
        blocked = [microns(o.getBBox(), dbu) for o in block.getObstructions()
                   if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer]
        report(any(covers(b, keepout) for b in blocked), f"keep-out has a routing blockage on {layer}")
    inside = [inst.getName() for inst in block.getInsts()
              if inst.isPlaced() and not inst.getMaster().isPad() and overlaps(microns(inst.getBBox(), dbu), keepout)]
    report(not inside, f"keep-out holds no cell ({len(inside)} found{': ' + ', '.join(inside[:5]) if inside else ''})")


def check_pads(block, die, keepout, dbu):
    found = {side: {kind: 0 for kind in SUPPLIES[side]} for side in SUPPLIES}
    signals = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not master.startswith("sg13g2_IOPad"):
            continue
        box = microns(inst.getBBox(), dbu)
        side = side_of(box, die)
        if not inst.isPlaced():
            report(False, f"{inst.getName()} is not placed")
            continue
        if master in SUPPLY_MASTERS:
            kind = SUPPLY_MASTERS[master]
            found[side][kind] += 1
            gap = distance(box, keepout)
            report(gap >= SUPPLY_CLEARANCE, f"{inst.getName()} ({kind}, {side}) lies {gap:.0f} um from the keep-out")
            continue
        pad = inst.findITerm("pad")
        net = pad.getNet() if pad else None
        ports = [bterm.getName() for bterm in net.getBTerms()] if net else []
        if len(ports) != 1:
            report(False, f"{inst.getName()} has no single port on its pad pin")
            continue
        port = re.sub(r"\[\d+\]$", "", ports[0])
        planned = [name for name, group in SIDES.items() if port in group]
        signals += 1
        if planned != [side]:
            report(False, f"{ports[0]} is on the {side} side, planned {planned[0] if planned else 'nowhere'}")
    report(signals == sum(len(group) for group in SIDES.values()) + 3 * 7,
           f"{signals} signal pads, each on its planned side unless listed above")
    for side, kinds in SUPPLIES.items():
        report(found[side] == kinds, f"{side} supply pads {found[side]}, planned {kinds}")


def check_macros(block):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report(len(macros) > 0, f"{len(macros)} macros")
    for inst in macros:
        orient = inst.getOrient()
        report(orient in ("R0", "MX") and inst.isPlaced(), f"{inst.getName()} {orient}, {inst.getPlacementStatus()}")


def check_layers(block, tech, config):
    with open(config) as handle:
        settings = dict(re.findall(r"^\s*export\s+(\w+)\s*\??=\s*(\S+)", handle.read(), re.M))
    report(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
           f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} in {config}")
    level = block.getMaxRoutingLayer()
    layer = tech.findRoutingLayer(level) if level > 0 else None
    name = layer.getName() if layer else "unset"
    report(name == TOP_LAYER, f"the database routes signals up to {name}")


def check_topmetal2(block, dbu):
    # wide-line rule of the kit: 5 um beside a line wider than 5 um over a run of more than 50 um
    lines = []
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    lines.append(microns(box, dbu))
    if not lines:
        report(False, "no TopMetal2 supply lines to measure")
        return
    close = 0
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > 5.0
            if not wide:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_x = max(a[0], b[0]) - min(a[2], b[2])
            gap_y = max(a[1], b[1]) - min(a[3], b[3])
            if run_x > 50.0 and 0.0 < gap_y < 5.0 or run_y > 50.0 and 0.0 < gap_x < 5.0:
                close += 1
    report(close == 0, f"TopMetal2: {len(lines)} supply lines, {close} pairs closer than 5 um beside a wide line")


def check_chains(block):
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    stitched = [inst for inst in scan if inst.findITerm("SCD").getNet() is not None]
    if not stitched:
        print(f"note scan chains are not stitched yet: {len(scan)} scan flops, chain count not judged")
        return
    heads = set()
    for inst in stitched:
        net = inst.findITerm("SCD").getNet()
        if any(bterm.getName().startswith("bra_data") for bterm in net.getBTerms()):
            heads.add(net.getName())
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName() == "sg13g2_IOPadIn" and iterm.getInst().getName().startswith("u_pad_bra_data"):
                heads.add(iterm.getInst().getName())
    report(len(heads) == SCAN_CHAINS and len(stitched) == len(scan),
           f"{len(heads)} scan chains from bra_data, {len(stitched)} of {len(scan)} scan flops stitched")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    options = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(options.odb)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)
    core = microns(block.getCoreArea(), dbu)
    keepout = (core[2] - KEEPOUT, core[3] - KEEPOUT, core[2], core[3])

    check_utilisation(block, core, keepout, dbu)
    check_keepout(block, keepout, dbu)
    check_pads(block, die, keepout, dbu)
    check_macros(block)
    check_layers(block, block.getDataBase().getTech(), options.config)
    check_topmetal2(block, dbu)
    check_chains(block)

    print(f"check_placed: {len(misses)} misses")
    sys.exit(1 if misses else 0)


main()
