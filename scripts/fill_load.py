#!/usr/bin/env python3

import argparse
import ast
import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fill_coupling  # noqa: E402

FILL_SCRIPT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "metal_fill.py"))
LAYER = re.compile(r"^Metal(\d+)$")


class Failure(Exception):
    pass


# {metal number: um} from WIRE_SPACE in the fill script
def fill_clearance():
    try:
        with open(FILL_SCRIPT) as handle:
            tree = ast.parse(handle.read())
    except (OSError, SyntaxError) as error:
        raise Failure(f"cannot read {FILL_SCRIPT}: {error}")
    for node in tree.body:
        if isinstance(node, ast.Assign) and [getattr(target, "id", "") for target in node.targets] == ["WIRE_SPACE"]:
            try:
                found = ast.literal_eval(node.value)
                clearance = {int(name[len("metal"):]): float(value) for name, value in found.items()}
            except (ValueError, AttributeError, TypeError):
                raise Failure(f"{FILL_SCRIPT}: WIRE_SPACE is not a table of metal and space")
            missing = [metal for metal in fill_coupling.METALS if metal not in clearance]
            if missing:
                raise Failure(f"{FILL_SCRIPT}: WIRE_SPACE gives no space for Metal{missing[0]}")
            return clearance
    raise Failure(f"no WIRE_SPACE in {FILL_SCRIPT}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# routed length of every signal net on each metal, from the wire shapes less their end extensions
def wire_lengths(path):
    if not os.path.exists(path):
        raise Failure(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise Failure(f"{path} holds no design")
    block = chip.getBlock()
    scale = block.getDbUnitsPerMicron()
    lengths = {}
    route = odb.dbWirePath()
    item = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        per_layer = collections.Counter()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(route):
                while paths.getNextShape(item):
                    match = LAYER.match(item.layer.getName())
                    if match and not item.shape.isVia():
                        box = item.shape.getBox()
                        per_layer[int(match.group(1))] += abs(box.dx() - box.dy()) / scale
        lengths[plain(net.getName())] = per_layer
    return lengths


# the added capacitance is written in the file's own unit less its scale, so that the corner's scale
# (1.12 PF at the slow corner) applies to it as it does to the extracted capacitance
def spef_unit(line):
    fields = line.split()
    if len(fields) != 3 or fields[2] not in ("FF", "PF"):
        raise Failure(f"cannot read '{line.strip()}'")
    return 1e-3 if fields[2] == "FF" else 1.0


# the added capacitance goes onto the net's grounded nodes in proportion to what they hold, which
# follows the wire length along the net, and onto its first node when none holds any
def load_net(lines, added):
    ground = []
    section = None
    for at, line in enumerate(lines):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*CAP" and len(fields) == 3:
            ground.append((at, fields, float(fields[2])))
    if not ground:
        raise Failure(f"net {lines[0].split()[1]} has no grounded node")
    held = sum(value for _, _, value in ground)
    for at, fields, value in ground:
        share = value / held if held > 0 else (1.0 if at == ground[0][0] else 0.0)
        lines[at] = f"{fields[0]} {fields[1]} {value + added * share:.6g}\n"
    head = lines[0].split()
    lines[0] = f"{head[0]} {head[1]} {float(head[2]) + added:.6g}\n"


def rewrite(source, target, lengths, per_um):
    names = {}
    unit = None
    loaded = collections.Counter()
    missing = []
    nets = 0
    total = 0.0
    with open(source) as reader, open(target, "w") as writer:
        block = None
        mapping = False
        for line in reader:
            if block is not None:
                block.append(line)
                if line.startswith("*END"):
                    name = block[0].split()[1]
                    name = plain(names.get(name, name.lstrip("*")))
                    if name not in lengths:
                        missing.append(name)
                    else:
                        added = sum(length * per_um[metal] for metal, length in lengths[name].items())
                        for metal, length in lengths[name].items():
                            loaded[metal] += length
                        if added > 0:
                            load_net(block, added / unit)
                            total += added
                    nets += 1
                    writer.writelines(block)
                    block = None
                continue
            fields = line.split()
            if line.startswith("*C_UNIT"):
                unit = spef_unit(line)
            elif line.startswith("*D_NET"):
                if unit is None:
                    raise Failure(f"{source} gives no *C_UNIT ahead of its nets")
                block = [line]
                continue
            elif line.startswith("*NAME_MAP"):
                mapping = True
            elif mapping and len(fields) == 2 and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            elif fields:
                mapping = False
            writer.write(line)
        if block is not None:
            raise Failure(f"{source} ends inside a net")
    if nets == 0:
        raise Failure(f"{source} holds no *D_NET")
    if missing:
        raise Failure(f"{len(missing)} of {nets} nets in {source} are not in the database, such as {missing[0]}")
    return nets, total, loaded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--clearance", type=float,
                        help="um from fill to wire on every layer, WIRE_SPACE of the fill script if not given")
    parser.add_argument("--rules", help="extraction rules, the platform's if not given")
    args = parser.parse_args()

    try:
        if args.clearance is not None:
            clearance = {metal: args.clearance for metal in fill_coupling.METALS}
        else:
            clearance = fill_clearance()
        tables = fill_coupling.read_rules(args.rules or fill_coupling.default_rules())
        per_um = {metal: max(fill_coupling.bound(tables, metal, clearance[metal])[0], 0.0)
                  for metal in fill_coupling.METALS}
        if not os.path.exists(args.spef):
            raise Failure(f"no SPEF {args.spef}")
        lengths = wire_lengths(args.odb)
        unknown = {metal for per_layer in lengths.values() for metal in per_layer if metal not in per_um}
        if unknown:
            raise Failure(f"signal wires on Metal{min(unknown)}, which the rules table leaves out")
        nets, total, loaded = rewrite(args.spef, args.out, lengths, per_um)
    except (Failure, fill_coupling.Failure) as error:
        print(f"fill_load: {error}", file=sys.stderr)
        if os.path.exists(args.out):
            os.remove(args.out)
        return 1

    print(f"fill_load: {nets} nets, {total:.1f} pF added before the corner's scale")
    print(f"{'layer':<8}{'space um':>9}{'aF/um':>8}{'length mm':>12}{'added pF':>10}")
    for metal in fill_coupling.METALS:
        print(f"Metal{metal:<3}{clearance[metal]:9.2f}{per_um[metal] * 1e6:8.1f}{loaded[metal] / 1e3:12.1f}"
              f"{loaded[metal] * per_um[metal]:10.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
