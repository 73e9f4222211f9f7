#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import os
import re
import sys

import odb

SCALE = 1.25
SHARE = 0.70
BUCKET = 50.0
HEADER = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_limits(path):
    limits = {}
    kinds = {}
    layer = None
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
            continue
        if layer is None:
            continue
        if re.match(rf"END\s+{re.escape(layer)}\b", line):
            layer = None
            continue
        match = re.match(r"TYPE\s+(\w+)", line)
        if match:
            kinds[layer] = match.group(1)
        match = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if match:
            limits[layer] = float(match.group(1))
    if not limits:
        fail(f"no DCCURRENTDENSITY in {path}")
    return limits, kinds


class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, rect, item):
        x0, y0, x1, y1 = rect
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[(i, j)].append((rect, item))

    def at(self, x, y, slack=0.002):
        found = []
        for rect, item in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            x0, y0, x1, y1 = rect
            if x0 - slack <= x <= x1 + slack and y0 - slack <= y <= y1 + slack:
                found.append((rect, item))
        return found


def via_cuts(box):
    via = box.getBlockVia()
    if via is not None and via.hasParams():
        params = via.getViaParams()
        cuts = params.getNumCutRows() * params.getNumCutCols()
        return via.getBottomLayer().getName(), via.getTopLayer().getName(), cuts
    via = via or box.getTechVia()
    cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
    return via.getBottomLayer().getName(), via.getTopLayer().getName(), cuts


def read_layout(path, nets):
    db = odb.dbDatabase.create()
    if not os.path.exists(path):
        fail(f"no database {path}")
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    scale = block.getDbUnitsPerMicron()
    layers = {layer.getName(): layer for layer in tech.getLayers()}
    wires = {}
    vias = {}
    cells = {}
    for name in nets:
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name} in {path}")
        wire_index = collections.defaultdict(Index)
        via_index = Index()
        for swire in net.getSWires():
            for box in swire.getWires():
                rect = (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)
                if box.isVia():
                    bottom, top, cuts = via_cuts(box)
                    via_index.add(rect, (bottom, top, cuts, rect))
                    # pdnsim also runs short segments through the metal of a via stack
                    wire_index[bottom].add(rect, "via")
                    wire_index[top].add(rect, "via")
                else:
                    wire_index[box.getTechLayer().getName()].add(rect, "grid")
        cell_index = Index()
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if master.isPad() or master.isBlock():
                for layer, shape in iterm.getGeometries():
                    rect = (shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale)
                    wire_index[layer.getName()].add(rect, master.getName())
            box = iterm.getInst().getBBox()
            label = "standard cells" if master.getType().startswith("CORE") else master.getName()
            cell_index.add((box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale), label)
        wires[name] = wire_index
        vias[name] = via_index
        cells[name] = cell_index
    return wires, vias, cells, layers


def cut_between(layers, bottom, top):
    for layer in layers.values():
        if layer.getType() == "CUT" and layer.getUpperLayer() is not None and layer.getLowerLayer() is not None:
            if layer.getLowerLayer().getName() == bottom and layer.getUpperLayer().getName() == top:
                return layer.getName()
    fail(f"no cut layer between {bottom} and {top}")


def check_net(path, net, limits, wires, vias, cells, layers, worst):
    if not os.path.exists(path):
        fail(f"no current file {path}")
    rows = 0
    unmatched = collections.Counter()
    arrays = collections.defaultdict(float)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), abs(float(current))
            except ValueError:
                fail(f"{path}:{number}: cannot read {row}")
            if math.isnan(current) or layer0 not in layers or layer1 not in layers:
                fail(f"{path}:{number}: cannot read {row}")
            rows += 1
            amps = SCALE * current

            # wire segment: current over the width of the widest shape that holds it
            if layer0 == layer1:
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                found = [rect for rect, _ in wires[net][layer0].at(*middle)]
                if not found:
                    owner = cells[net].at(*middle)
                    unmatched[(layer0, owner[0][1] if owner else "none")] += 1
                    continue
                if y0 == y1 and x0 != x1:
                    width = max(rect[3] - rect[1] for rect in found)
                elif x0 == x1 and y0 != y1:
                    width = max(rect[2] - rect[0] for rect in found)
                else:
                    width = max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in found)
                if layer0 not in limits:
                    fail(f"{path}:{number}: the LEF gives {layer0} no DC limit")
                density = amps * 1000.0 / width
                ratio = density / (SHARE * limits[layer0])
                if ratio > worst[layer0][0]:
                    worst[layer0] = (ratio, density, f"{width:.2f} um", net, middle)
                continue

            # via: rows in one array share its cuts, so their currents add
            bottom, top = sorted((layer0, layer1), key=lambda name: layers[name].getRoutingLevel())
            found = []
            for x, y in ((x0, y0), (x1, y1), ((x0 + x1) / 2, (y0 + y1) / 2)):
                found = [item for _, item in vias[net].at(x, y) if item[0] == bottom and item[1] == top]
                if found:
                    break
            if not found:
                owner = cells[net].at(x0, y0)
                unmatched[(f"{bottom}-{top}", owner[0][1] if owner else "none")] += 1
                continue
            arrays[found[0]] += amps

    if rows == 0:
        fail(f"{path} holds no segment")
    for (bottom, top, cuts, rect), amps in arrays.items():
        cut = cut_between(layers, bottom, top)
        if cut not in limits:
            fail(f"the LEF gives {cut} no DC limit")
        density = amps * 1000.0 / cuts
        ratio = density / (SHARE * limits[cut])
        if ratio > worst[cut][0]:
            worst[cut] = (ratio, density, f"{cuts} cuts", net, ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2))
    return rows, unmatched


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the database that the currents were solved on")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("currents", nargs="+", help="NET.current.csv files, or the sign-off ir folder")
    args = parser.parse_args()

    limits, kinds = read_limits(args.lef)
    # a folder stands for both supply nets of the sign-off ir check
    paths = []
    for path in args.currents:
        if os.path.isdir(path):
            paths += [os.path.join(path, "VDD.current.csv"), os.path.join(path, "VSS.current.csv")]
        else:
            paths.append(path)
    nets = {os.path.basename(path).split(".")[0]: path for path in paths}
    wires, vias, cells, layers = read_layout(args.odb, nets)

    worst = collections.defaultdict(lambda: (0.0, 0.0, "", "", (0.0, 0.0)))
    total = 0
    unmatched = collections.Counter()
    for net, path in nets.items():
        rows, missed = check_net(path, net, limits, wires, vias, cells, layers, worst)
        total += rows
        unmatched.update(missed)
        print(f"em_check: {net}: {rows} segments from {path}")

    # segments inside a cell, pad or macro lie on its own pins and are the cell's own concern
    inside = {key: count for key, count in unmatched.items() if key[1] != "none"}
    lost = {key: count for key, count in unmatched.items() if key[1] == "none"}
    for (layer, owner), count in sorted(inside.items()):
        print(f"  left to the cell: {count} {layer} segments inside {owner}")
    if not worst:
        fail("FAIL, no segment lies on the grid")

    print(f"em_check: {SCALE:g} times the solved current against {SHARE:.0%} of the LEF's DC limits")
    print(f"  {'layer':<10} {'worst':>10} {'limit':>10} {'unit':<7} {'use':>7}  {'net':<4} {'size':<10} at")
    failed = False
    for layer in sorted(worst, key=lambda name: layers[name].getNumber()):
        ratio, density, size, net, (x, y) = worst[layer]
        unit = "mA/cut" if kinds.get(layer) == "CUT" else "mA/um"
        limit = SHARE * limits[layer]
        print(f"  {layer:<10} {density:>10.4f} {limit:>10.3f} {unit:<7} {ratio:>7.1%}  {net:<4} {size:<10} "
              f"({x:.2f}, {y:.2f})")
        failed |= ratio > 1.0
    if lost:
        for (layer, _), count in sorted(lost.items()):
            print(f"  {count} {layer} segments lie on no supply shape of the database")
        fail("FAIL, some segments could not be matched to the layout")
    if failed:
        fail("FAIL, current density over the limit")
    print(f"em_check: PASS, {total} segments")
    return 0


if __name__ == "__main__":
    try:
        code = main()
    except Failure as error:
        print(f"em_check: {error}")
        code = 1
    except SystemExit as error:
        code = error.code if isinstance(error.code, int) else 1
    # openroad's interpreter reports SystemExit as an error, so the code leaves by os._exit
    sys.stdout.flush()
    os._exit(code)
