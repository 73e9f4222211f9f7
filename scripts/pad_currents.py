#!/usr/bin/env python3

import argparse
import collections
import csv
import math
import os
import re
import subprocess
import sys

NETS = ("VDD", "VSS")
PAD_MASTERS = {"VDD": "sg13g2_IOPadVdd", "VSS": "sg13g2_IOPadVss"}
SCALE = 1.25
TOLERANCE = 0.01
SETTINGS = ("volts", "ohms", "watts", "sources")
KINDS = ("ITermNode", "BPinNode", "Node")
HEADER = [
    "Node0 Layer", "Node0 X location", "Node0 Y location",
    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current",
]

NETLIST_SCRIPT = """\
namespace eval ::so {{}}
{settings}
if {{[catch {{
read_db {{{odb}}}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet {net}]

# supply pads before the pins are changed
set pads [open {net}.pads w]
puts $pads "dbu [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    if {{[$master isPad]}} {{
        set box [$inst getBBox]
        puts $pads "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
}}
close $pads

# the grid as the sign-off ir check builds it
dict for {{layer ohms}} $::so::ohms {{ [$tech findLayer $layer] setResistance $ohms }}
foreach other [$block getNets] {{
    if {{[$other getSigType] eq "POWER"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage $::so::volts }}
    if {{[$other getSigType] eq "GROUND"}} {{ set_pdnsim_net_voltage -net [$other getName] -voltage 0 }}
}}

# write_pg_spice looks up a current for every pin on the net, and the solver keeps one only for instances
# given a power, so the instances that the workload leaves out are given zero
foreach inst [$block getInsts] {{
    set name [string map {{\\\\ {{}}}} [$inst getName]]
    if {{[dict exists $::so::watts $name]}} {{
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $::so::watts $name]
    }} else {{
        psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }}
}}

set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {{ foreach pin [$port getBPins] {{
    foreach box [$pin getBoxes] {{
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }}
    odb::dbBPin_destroy $pin
}} }}
set port [lindex [$net getBTerms] 0]
if {{$port eq ""}} {{ set port [odb::dbBTerm_create $net signoff_source] }}
set pin [odb::dbBPin_create $port]
foreach source $::so::sources {{ odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {{*}}[lindex $source 1] }}
$pin setPlacementStatus FIRM

# write_pg_spice takes its sink currents from a solution, so the grid is solved first
analyze_power_grid -net {net}
write_pg_spice -net {net} {net}.sp
}} error]}} {{ puts "Error: $error"; exit 1 }}
"""


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_settings(path):
    lines = {}
    for line in read_text(path).splitlines():
        match = re.match(r"set ::so::(\w+) ", line)
        if match and match.group(1) in SETTINGS:
            lines[match.group(1)] = line
    missing = [name for name in SETTINGS if name not in lines]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")

    layers = re.findall(r'"(\w+)" "[0-9.eE+-]+"', lines["ohms"])
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', lines["sources"])
    if not layers or not boxes:
        fail(f"{path}: cannot read the layer resistances or the source boxes")
    sources = [(layer, *(int(value) for value in box)) for layer, *box in boxes]
    return lines, set(layers), sources


def read_summary(path):
    text = read_text(path)
    resistors = re.search(r"Number of resistors\s*:\s*(\d+)", text)
    if not resistors or "SCRIPT FINISHED" not in text:
        fail(f"{path}: no finished EM analysis")
    return int(resistors.group(1))


def read_currents(path, layers):
    segments = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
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
            if not all(math.isfinite(value) for value in (x0, y0, x1, y1, current)):
                fail(f"{path}:{number}: cannot read {row}")
            if layer0 not in layers or layer1 not in layers:
                fail(f"{path}:{number}: unknown layer in {row}")
            segments.append(((layer0, x0, y0), (layer1, x1, y1), current))
    return segments


def write_netlists(folder, work, settings):
    odb = os.path.abspath(os.path.join(folder, "layout", "final.odb"))
    jobs = {}
    for net in NETS:
        for suffix in (".sp", ".pads"):
            if os.path.exists(os.path.join(work, net + suffix)):
                os.remove(os.path.join(work, net + suffix))
        script = NETLIST_SCRIPT.format(settings="\n".join(settings[net].values()), odb=odb, net=net)
        with open(os.path.join(work, f"{net}.tcl"), "w") as handle:
            handle.write(script)

        # one thread each, with both nets at once
        command = ["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", f"{net}.tcl"]
        log = open(os.path.join(work, f"{net}.log"), "w")
        try:
            jobs[net] = (subprocess.Popen(command, cwd=work, stdout=log, stderr=subprocess.STDOUT), log)
        except OSError as error:
            fail(f"cannot run openroad: {error}")
    stopped = []
    for net, (process, log) in jobs.items():
        if process.wait() != 0:
            stopped.append(log.name)
        log.close()
    if stopped:
        fail(f"openroad failed, see {' and '.join(stopped)}")


def parse_node(name, layers):
    kind, _, rest = name.partition("_")
    parts = rest.rsplit("_", 2)
    if kind not in KINDS or len(parts) != 3 or parts[0] not in layers:
        return None
    try:
        return kind, parts[0], int(parts[1]), int(parts[2])
    except ValueError:
        return None


def read_netlist(path, layers):
    ties = collections.defaultdict(set)
    nodes = set()
    resistors = 0
    sinks = 0.0
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, start=1):
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            if words[0].startswith("."):
                ended |= words[0].upper() == ".END"
                continue
            if words[0][0] not in "RIV" or len(words) < 4:
                fail(f"{path}:{number}: cannot read {line.strip()}")
            first = parse_node(words[1], layers)
            if first is None:
                fail(f"{path}:{number}: unknown node {words[1]}")
            if words[0][0] == "R":
                second = parse_node(words[2], layers)
                if second is None:
                    fail(f"{path}:{number}: unknown node {words[2]}")
                nodes.update((first, second))
                resistors += 1
                # the solver reports no current through pin ties, so tied nodes count as one
                if first[0] != "Node" or second[0] != "Node":
                    ties[first].add(second)
                    ties[second].add(first)
            elif words[0][0] == "I":
                try:
                    sinks += abs(float(words[4]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: cannot read {line.strip()}")
    if not ended or resistors == 0:
        fail(f"{path} is incomplete")
    return nodes, ties, resistors, sinks


def read_pads(path, master):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith("dbu "):
        fail(f"{path}: no database units")
    pads = []
    for line in lines:
        try:
            if line.startswith("dbu "):
                dbu = int(line.split()[1])
                continue
            name, cell, *box = line.split()
            if cell == master:
                pads.append((name, *(int(value) for value in box)))
        except ValueError:
            fail(f"{path}: cannot read {line}")
    if not pads:
        fail(f"{path}: no {master} pad")
    return dbu, pads


def nearest_pad(pads, x, y):
    def distance(pad):
        _, x0, y0, x1, y1 = pad
        return math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
    return min(pads, key=distance)[0]


def net_currents(net, segments, nodes, ties, sources, pads, dbu):
    def node(layer, x, y):
        key = ("Node", layer, round(x * dbu), round(y * dbu))
        if key not in nodes:
            fail(f"{net}: the current file names node {layer} ({x}, {y}), which is not in the netlist")
        return key

    segments = [(node(*first), node(*second), current) for first, second, current in segments]

    feeds = []
    for layer, x0, y0, x1, y1 in sources:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        seed = {item for item in nodes
                if item[0] == "Node" and item[1] == layer and x0 <= item[2] <= x1 and y0 <= item[3] <= y1}
        if not seed:
            fail(f"{net}: the source box on {layer} at ({x / dbu:.2f}, {y / dbu:.2f}) holds no node of the netlist")
        members = set(seed)
        stack = list(seed)
        while stack:
            for other in ties.get(stack.pop(), ()):
                if other not in members:
                    members.add(other)
                    stack.append(other)
        feeds.append((nearest_pad(pads, x, y), layer, x / dbu, y / dbu, members))

    names = [feed[0] for feed in feeds]
    repeated = sorted({name for name in names if names.count(name) > 1})
    unfed = sorted({pad[0] for pad in pads} - set(names))
    if repeated or unfed:
        fail(f"{net}: source boxes do not map one to one onto the pads (shared {repeated}, unfed {unfed})")

    # the pad's current is all that leaves its feed node and the pins tied to it
    owner = {}
    for index, feed in enumerate(feeds):
        for item in feed[4]:
            if owner.setdefault(item, index) != index:
                fail(f"{net}: the feeds of {feeds[owner[item]][0]} and {feed[0]} share nodes")
    amps = [0.0] * len(feeds)
    for first, second, current in segments:
        inside, outside = owner.get(first), owner.get(second)
        if inside != outside:
            if inside is not None:
                amps[inside] += current
            if outside is not None:
                amps[outside] += current
    return [(name, layer, x, y, current) for (name, layer, x, y, _), current in zip(feeds, amps)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the design, with ir/ and layout/")
    parser.add_argument("--work", required=True, help="folder for the netlists and openroad logs")
    args = parser.parse_args()

    ir = os.path.join(args.signoff, "ir")
    odb = os.path.join(args.signoff, "layout", "final.odb")
    if not os.path.isfile(odb):
        fail(f"no database {odb}")
    os.makedirs(args.work, exist_ok=True)

    # the sign-off files are checked first, so that a bad one fails before the long solve
    settings = {}
    layers = {}
    sources = {}
    segments = {}
    for net in NETS:
        settings[net], layers[net], sources[net] = read_settings(os.path.join(ir, f"{net}.tcl"))
        path = os.path.join(ir, f"{net}.current.csv")
        segments[net] = read_currents(path, layers[net])
        expected = read_summary(os.path.join(ir, f"{net}.log"))
        if len(segments[net]) != expected:
            fail(f"{path} holds {len(segments[net])} segments, the solver reported {expected}")
        print(f"pad_currents: {net}: {len(segments[net])} segments from {path}")

    write_netlists(args.signoff, args.work, settings)

    rows = []
    totals = {}
    for net in NETS:
        path = os.path.join(args.work, f"{net}.sp")
        nodes, ties, resistors, sinks = read_netlist(path, layers[net])
        dbu, pads = read_pads(os.path.join(args.work, f"{net}.pads"), PAD_MASTERS[net])
        print(f"pad_currents: {net}: {resistors} resistors and {sinks * 1e3:.3f} mA of sinks in {path}")
        rows += [(net, *row) for row in net_currents(net, segments[net], nodes, ties, sources[net], pads, dbu)]
        totals[net] = sinks

    print(f"  {'pad':<14} {'net':<4} {'feed':<30} {'workload (mA)':>14} {f'{SCALE:g} times (mA)':>16}")
    failed = []
    for net in NETS:
        total = 0.0
        for name, layer, x, y, current in (row[1:] for row in rows if row[0] == net):
            feed = f"{layer} ({x:.2f}, {y:.2f})"
            print(f"  {name:<14} {net:<4} {feed:<30} {current * 1e3:>14.3f} {SCALE * current * 1e3:>16.3f}")
            total += current
        sinks = totals[net]
        print(f"  {net + ', all pads':<50} {total * 1e3:>14.3f} {SCALE * total * 1e3:>16.3f}")
        print(f"  {net + ', all sinks':<50} {sinks * 1e3:>14.3f} {SCALE * sinks * 1e3:>16.3f}")
        if sinks <= 0 or abs(total - sinks) > TOLERANCE * sinks:
            failed.append(net)
    if failed:
        fail(f"FAIL, the pads of {', '.join(failed)} do not carry the sink current within {TOLERANCE:.0%}")
    print(f"pad_currents: PASS, each net's pads carry its sink current within {TOLERANCE:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"pad_currents: {error}")
        sys.exit(1)
