import argparse
import os
import sys

import odb
from openroad import Design, Tech

CORNERS = ("slow", "fast")
# a tree wire counts as crossing an SRAM when it runs this far inside the macro's outline, so that a
# wire ending on the macro's clock pin at its edge does not
INSIDE = 2.0

Decoder = odb.dbWireDecoder
STARTS = (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE)
POINTS = (Decoder.POINT, Decoder.POINT_EXT)


def fail(message):
    print(f"clock_report: {message}", file=sys.stderr)
    sys.exit(1)


def overlap(segment, box):
    x0, y0, x1, y1 = segment
    left, bottom, right, top = box
    width = min(x1, right) - max(x0, left)
    height = min(y1, top) - max(y0, bottom)
    if width < 0 or height < 0:
        return 0.0
    return max(width, height)


def pin_point(iterm):
    inst = iterm.getInst()
    box = iterm.getBBox() if inst.getMaster().isBlock() else inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def segment_hits(x0, y0, x1, y1, macros):
    left, right, bottom, top = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
    return {name for name, box in macros if left < box[2] and box[0] < right and bottom < box[3] and box[1] < top}


# the SRAMs in the way of a driver and a load when both L-shaped paths between them meet one
def blocking(driver, load, macros):
    (x0, y0), (x1, y1) = driver, load
    first = segment_hits(x0, y0, x1, y0, macros) | segment_hits(x1, y0, x1, y1, macros)
    second = segment_hits(x0, y0, x0, y1, macros) | segment_hits(x0, y1, x1, y1, macros)
    return first | second if first and second else set()


# each clock net whose routed wires run inside an SRAM outline (length in um), or whose driver reaches one of
# its loads only over an SRAM, since both L-shaped paths between their pins meet one; such a net either crosses
# the SRAM or is routed around it
def sram_crossings(block, clock_nets):
    dbu = block.getDbUnitsPerMicron()
    inside = int(INSIDE * dbu)
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((inst.getName(), (box.xMin() + inside, box.yMin() + inside,
                                            box.xMax() - inside, box.yMax() - inside)))
    if not macros:
        fail("the database holds no SRAM")
    found = {}
    for net in clock_nets:
        length = 0.0
        names = set()
        wire = net.getWire()
        if wire is not None:
            decoder = Decoder()
            decoder.begin(wire)
            last = None
            opcode = decoder.next()
            while opcode != Decoder.END_DECODE:
                if opcode in STARTS:
                    last = None
                elif opcode in POINTS:
                    point = decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext()[:2]
                    if last is not None:
                        segment = (min(last[0], point[0]), min(last[1], point[1]),
                                   max(last[0], point[0]), max(last[1], point[1]))
                        for name, box in macros:
                            inner = overlap(segment, box)
                            if inner > 0:
                                length += inner / dbu
                                names.add(name)
                    last = point
                opcode = decoder.next()
        driver = None
        loads = []
        for iterm in net.getITerms():
            if iterm.getIoType() == "OUTPUT":
                driver = pin_point(iterm)
            elif iterm.getIoType() == "INPUT":
                loads.append(pin_point(iterm))
        around = set()
        if driver is not None:
            for load in loads:
                around.update(blocking(driver, load, macros))
        if names or around:
            found[net.getName()] = (length, sorted(names), sorted(around - names))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-skew", nargs="+", default=[], metavar="CLOCK=NS",
                        help="largest skew at either corner for each named clock")
    parser.add_argument("--no-crossing", action="store_true",
                        help="fail where a clock tree net crosses an SRAM")
    options = parser.parse_args()
    limits = {}
    for item in options.max_skew:
        clock, _, value = item.partition("=")
        try:
            limits[clock] = float(value)
        except ValueError:
            fail(f"unparsed skew limit {item}")
    for path in [options.odb, options.sdc, *options.slow, *options.fast, *(options.spef or [])]:
        if not os.path.exists(path):
            fail(f"{path} does not exist")

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    tcl(f"define_corners {' '.join(CORNERS)}")
    for corner, libraries in zip(CORNERS, (options.slow, options.fast)):
        for library in libraries:
            tcl(f"read_liberty -corner {corner} {library}")
    design.readDb(options.odb)
    block = design.getBlock()
    buffers = sum(1 for inst in block.getInsts() if inst.getName().startswith("clkbuf") or "clkbuf" in inst.getMaster().getName())
    if buffers == 0:
        fail(f"{options.odb} holds no clock buffer, so the tree is not built")

    platform = os.environ.get("FLOW_HOME", "") + "/platforms/ihp-sg13g2/setRC.tcl"
    if not os.path.exists(platform):
        fail(f"{platform} does not exist")
    tcl(f"source {platform}")
    tcl("set ::clock_tree_built 1")
    tcl(f"source {options.sdc}")
    tcl("set_propagated_clock [all_clocks]")
    if options.spef:
        for corner, spef in zip(CORNERS, options.spef):
            tcl(f"read_spef -corner {corner} {spef}")
        source = "parasitics " + " and ".join(f"{corner} {spef}" for corner, spef in zip(CORNERS, options.spef))
    else:
        tcl("estimate_parasitics -placement")
        source = "placement estimate"

    # latency of every register clock pin at each corner, midway between early and late
    tcl("source /opt/signoff/sdc.tcl")
    found = tcl(
        "set result {}\n"
        "dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {\n"
        "  dict for {pin corners} $pins {\n"
        "    dict for {corner time} $corners {\n"
        "      lappend result [join [list $clock $corner [sta::time_sta_ui $time] [sta::get_full_name $pin] [[[$pin instance] cell] name]] \\t]\n"
        "    }\n"
        "  }\n"
        "}\n"
        "join $result \\n"
    )
    # the lockup latches open on the falling edge, half a period from the flops' rising edge, so their
    # latency is listed apart and left out of the skew, which the plan bounds between edge-triggered registers
    rows = {}
    latches = {}
    for line in found.splitlines():
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed latency line: {line}")
        clock, corner, time, pin, cell = fields
        target = latches if cell.startswith("sg13g2_dl") else rows
        target.setdefault((clock, corner), []).append((float(time), pin))
    if not rows:
        fail("no register clock pin has a propagated latency")

    # slew at every input of the trees' own cells (buffers, inverters, gates and muxes), by clock and corner
    clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    if not clock_nets:
        fail("no net of the database is marked as a clock net")
    tree_pins = []
    for net in clock_nets:
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if iterm.isInputSignal() and not master.isBlock() and not master.isSequential():
                tree_pins.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
    listing = os.path.join(os.path.dirname(os.path.abspath(options.out)), "clock_tree_pins.txt")
    with open(listing, "w") as handle:
        handle.write("\n".join(tree_pins) + "\n")
    slews = tcl(
        "set result {}\n"
        f"set handle [open {listing} r]\n"
        "foreach name [split [string trim [read $handle]] \\n] {\n"
        "  set pin [get_pins -quiet [string map {\\\\ {}} $name]]\n"
        "  if { $pin eq {} } { lappend result [join [list - - - $name] \\t]; continue }\n"
        "  set vertex [lindex [$pin vertices] 0]\n"
        "  set clocks [dict keys [::clock_arrival::at_vertex $vertex rise]]\n"
        "  foreach corner {" + " ".join(CORNERS) + "} {\n"
        "    set worst 0.0\n"
        "    foreach edge {rise fall} {\n"
        "      set worst [expr { max($worst, [$vertex slew_scenes_string $edge [sta::find_scenes_matching $corner] max 0 4]) }]\n"
        "    }\n"
        "    foreach clock $clocks { lappend result [join [list $clock $corner $worst $name] \\t] }\n"
        "  }\n"
        "}\n"
        "close $handle\n"
        "join $result \\n"
    )
    tree_slew = {}
    unfound = []
    for line in slews.splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"unparsed slew line: {line}")
        clock, corner, value, pin = fields
        if clock == "-":
            unfound.append(pin)
            continue
        key = (clock, corner)
        if key not in tree_slew or float(value) > tree_slew[key][0]:
            tree_slew[key] = (float(value), pin)
    if unfound:
        fail(f"{len(unfound)} clock tree pins not found by the timer, such as {unfound[0]}")

    lines = [f"clock tree of {options.odb} ({source}), latencies at the register clock pins in ns",
             f"{'clock':10s} {'corner':6s} {'sinks':>6s} {'min':>7s} {'mean':>7s} {'max':>7s} {'skew':>7s}  latest sink"]
    for (clock, corner), values in sorted(rows.items()):
        times = [time for time, _ in values]
        latest = max(values)
        lines.append(f"{clock:10s} {corner:6s} {len(values):6d} {min(times):7.3f} {sum(times) / len(times):7.3f} "
                     f"{max(times):7.3f} {max(times) - min(times):7.3f}  {latest[1]}")
    for (clock, corner), values in sorted(latches.items()):
        times = [time for time, _ in values]
        lines.append(f"{clock:10s} {corner:6s} {len(values):6d} latches, falling edge, {min(times):.3f} to {max(times):.3f}")
    lines.append("worst slew at an input of the tree's own cells, ns")
    for (clock, corner), (value, pin) in sorted(tree_slew.items()):
        lines.append(f"{clock:10s} {corner:6s} {value:7.3f}  {pin}")
    for clock in sorted({clock for clock, _ in rows}):
        if not all((clock, corner) in rows for corner in CORNERS):
            fail(f"{clock} has no latency at every corner")

    crossings = sram_crossings(block, clock_nets)
    lines.append(f"clock nets over an SRAM: {len(crossings)} of {len(clock_nets)}")
    for name, (length, over, around) in sorted(crossings.items(), key=lambda item: -item[1][0]):
        parts = []
        if over:
            parts.append(f"{length:.1f} um of wire inside {', '.join(over)}")
        if around:
            parts.append(f"a load beyond {', '.join(around)}")
        lines.append(f"  {name}: {'; '.join(parts)}")

    failures = []
    for clock, limit in sorted(limits.items()):
        for corner in CORNERS:
            if (clock, corner) not in rows:
                failures.append(f"{clock} has no sink at the {corner} corner, so its skew limit cannot be judged")
                continue
            times = [time for time, _ in rows[(clock, corner)]]
            skew = max(times) - min(times)
            verdict = "FAIL" if skew > limit else "pass"
            lines.append(f"{clock} skew at the {corner} corner {skew:.3f} ns against {limit:.3f} ns: {verdict}")
            if skew > limit:
                failures.append(f"{clock} skew {skew:.3f} ns over {limit:.3f} ns at the {corner} corner")
    if options.no_crossing:
        verdict = "FAIL" if crossings else "pass"
        lines.append(f"clock nets over an SRAM: {verdict}")
        if crossings:
            failures.append(f"{len(crossings)} clock nets cross an SRAM")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail("; ".join(failures))


main()
