import argparse
import os
import sys

from openroad import Design, Tech

CORNERS = ("slow", "fast")


def fail(message):
    print(f"clock_report: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--spef", nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-skew", nargs="+", default=[], metavar="CLOCK=NS",
                        help="largest skew at the slow corner for each named clock")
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
        source = "extracted parasitics"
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
    for clock in sorted({clock for clock, _ in rows}):
        if not all((clock, corner) in rows for corner in CORNERS):
            fail(f"{clock} has no latency at every corner")
    failures = []
    for clock, limit in sorted(limits.items()):
        if (clock, "slow") not in rows:
            failures.append(f"{clock} has no sink, so its skew limit of {limit:.3f} ns cannot be judged")
            continue
        times = [time for time, _ in rows[(clock, "slow")]]
        skew = max(times) - min(times)
        verdict = "FAIL" if skew > limit else "pass"
        lines.append(f"{clock} skew at the slow corner {skew:.3f} ns against {limit:.3f} ns: {verdict}")
        if skew > limit:
            failures.append(f"{clock} skew {skew:.3f} ns over {limit:.3f} ns")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail("; ".join(failures))


main()
