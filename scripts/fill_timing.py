import argparse
import os
import re
import subprocess
import sys

# setup and hold of every mode at the slow and fast corners, on the final database extracted three times:
# with the fill net taken out, as it is (Metal3 to Metal5 fill, as sign-off extracts it) and with the Metal1
# and Metal2 fill added, which the database cannot hold (see flow/fill_db.py); each read at sign-off's
# capacitance scale of each corner

CORNERS = ("slow", "fast")
SCALE = {"slow": 1.12, "fast": 0.88}
MODES = {
    "func": ["mcrx_chip.func.sdc"],
    "shift": ["mcrx_chip.shift.sdc"],
    "mbist": ["mcrx_chip.func.sdc", "mcrx_chip.mbist.sdc"],
}
EXTRACTIONS = ("bare", "plain", "filled")
RESULT = re.compile(r"^fill_timing (\w+) (\w+) (\w+) setup (\S+) hold (\S+)$", re.M)


def fail(message):
    print(f"fill_timing: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)


def wait(processes):
    for log, process in processes:
        if process.wait() != 0:
            fail(f"{log} ended with exit code {process.returncode}")


def scaled(spef, corner):
    copy = spef.replace(".spef", f".{corner}.spef")
    with open(spef) as source, open(copy, "w") as target:
        head = True
        found = False
        for line in source:
            if head and line.strip() == "*C_UNIT 1 PF":
                line = f"*C_UNIT {SCALE[corner]} PF\n"
                found = True
                head = False
            target.write(line)
    if not found:
        fail(f"no *C_UNIT 1 PF line in {spef}")
    return copy


def net_capacitance(spef):
    names = {}
    totals = {}
    with open(spef) as handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                section = None
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{spef}: unparsed line: {line.strip()}")
                totals[names.get(fields[1], fields[1])] = float(fields[2])
            elif section == "names" and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif line.startswith("*PORTS"):
                section = None
    if not totals:
        fail(f"{spef}: no nets")
    return totals


def compare_nets(bare_spef, filled_spef):
    bare = net_capacitance(bare_spef)
    filled = net_capacitance(filled_spef)
    filled.pop("metal_fill", None)
    if set(bare) != set(filled):
        fail(f"the extractions hold different nets ({len(bare)} and {len(filled)})")
    rose = [net for net in bare if filled[net] > bare[net] * 1.001]
    fell = [net for net in bare if filled[net] < bare[net] * 0.999]
    held = [net for net in bare if net not in rose and net not in fell]
    total_bare = sum(bare.values())
    total_filled = sum(filled.values())
    print(f"net capacitance with the whole fill against none: {len(rose)} of {len(bare)} nets rose, {len(fell)} fell,"
          f" {len(held)} held within 0.1%; total {total_bare:.1f} -> {total_filled:.1f} pF"
          f" ({100 * (total_filled / total_bare - 1):+.1f}%)")
    if not rose:
        fail("no net's capacitance rose with the fill")
    largest_rise = max(rose, key=lambda net: filled[net] - bare[net])
    print(f"  largest rise: {largest_rise} {bare[largest_rise]:.4f} -> {filled[largest_rise]:.4f} pF")
    if held:
        largest_held = max(held, key=lambda net: bare[net])
        print(f"  largest net that held: {largest_held} {bare[largest_held]:.4f} -> {filled[largest_held]:.4f} pF")


def timing_script(options, work, extraction, mode):
    lines = [f"define_corners {' '.join(CORNERS)}"]
    for corner, libraries in zip(CORNERS, (options.slow, options.fast)):
        lines += [f"read_liberty -corner {corner} {library}" for library in libraries]
    lines += [f"read_db {options.odb}", "set ::clock_tree_built 1"]
    lines += [f"source {os.path.join(options.constraints, sdc)}" for sdc in MODES[mode]]
    lines.append("set_propagated_clock [all_clocks]")
    for corner in CORNERS:
        lines.append(f"read_spef -corner {corner} {os.path.join(work, f'{extraction}.{corner}.spef')}")
    for corner in CORNERS:
        lines.append(f"puts \"fill_timing {extraction} {mode} {corner} setup [sta::worst_slack -max -corner {corner}]"
                     f" hold [sta::worst_slack -min -corner {corner}]\"")
        lines.append(f"report_checks -path_delay max -corner {corner} -fields {{slew cap}} -digits 3")
        lines.append(f"report_checks -path_delay min -corner {corner} -fields {{slew cap}} -digits 3")
    path = os.path.join(work, f"{extraction}_{mode}.tcl")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lower", required=True, help="Metal1 and Metal2 fill rectangles of the database")
    parser.add_argument("--rules", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--slow", nargs="+", required=True)
    parser.add_argument("--fast", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--hold-bound", type=float, default=0.03)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    for path in [options.odb, options.lower, options.rules, *options.slow, *options.fast]:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    os.makedirs(options.work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))

    # the three extractions side by side
    for extraction in ("bare", "plain"):
        take_out = ""
        if extraction == "bare":
            take_out = ("set fill [[ord::get_db_block] findNet metal_fill]\n"
                        "if {$fill == \"NULL\"} { error \"the database holds no fill net\" }\n"
                        "odb::dbNet_destroy $fill\n")
        with open(os.path.join(options.work, f"{extraction}.tcl"), "w") as handle:
            handle.write(f"read_db {options.odb}\n" + take_out +
                         "define_process_corner -ext_model_index 0 X\n"
                         f"extract_parasitics -ext_model_file {options.rules}\n"
                         f"write_spef {os.path.join(options.work, extraction + '.spef')}\n")
    threads = str(max(1, options.threads // 3))
    wait([
        (log, run(command, log)) for log, command in [
            (os.path.join(options.work, "bare_extract.log"),
             ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
              os.path.join(options.work, "bare.tcl")]),
            (os.path.join(options.work, "plain_extract.log"),
             ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
              os.path.join(options.work, "plain.tcl")]),
            (os.path.join(options.work, "filled_extract.log"),
             ["openroad", "-python", "-no_splash", "-threads", threads, "-exit",
              os.path.join(here, "..", "flow", "fill_db.py"), "--odb", options.odb, "--lower", options.lower,
              "--rules", options.rules, "--spef", os.path.join(options.work, "filled.spef")]),
        ]
    ])
    for extraction in EXTRACTIONS:
        spef = os.path.join(options.work, f"{extraction}.spef")
        if not os.path.exists(spef) or os.path.getsize(spef) == 0:
            fail(f"no SPEF {spef}")
        for corner in CORNERS:
            scaled(spef, corner)

    # one session for each extraction and mode, each holding one thread
    compare_nets(os.path.join(options.work, "bare.spef"), os.path.join(options.work, "filled.spef"))
    sessions = []
    for extraction in EXTRACTIONS:
        for mode in MODES:
            script = timing_script(options, options.work, extraction, mode)
            log = os.path.join(options.work, f"{extraction}_{mode}.log")
            sessions.append((log, ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script]))
    for start in range(0, len(sessions), options.threads):
        wait([(log, run(command, log)) for log, command in sessions[start:start + options.threads]])

    figures = {}
    for log, _ in sessions:
        with open(log) as handle:
            text = handle.read()
        found = RESULT.findall(text)
        if len(found) != len(CORNERS):
            fail(f"{log}: {len(found)} result lines, expected {len(CORNERS)}")
        for extraction, mode, corner, setup, hold in found:
            try:
                figures[(extraction, mode, corner)] = (float(setup), float(hold))
            except ValueError:
                fail(f"{log}: unparsed slack {setup} {hold}")

    failed = []
    print("slack in ns; no fill: the fill net taken out; sign-off: Metal3 to Metal5 fill; whole: every layer's fill")
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'':>8} {'':>8} {'hold':>8}")
    print(f"{'':13} {'no fill':>8} {'sign-off':>8} {'whole':>8} {'no fill':>8} {'sign-off':>8} {'whole':>8}")
    for mode in MODES:
        for corner in CORNERS:
            bare_setup, bare_hold = figures[("bare", mode, corner)]
            setup, hold = figures[("plain", mode, corner)]
            filled_setup, filled_hold = figures[("filled", mode, corner)]
            print(f"{mode:6} {corner:6} {bare_setup:8.3f} {setup:8.3f} {filled_setup:8.3f}"
                  f" {bare_hold:8.3f} {hold:8.3f} {filled_hold:8.3f}")
            if filled_setup < 0:
                failed.append(f"{mode} {corner} setup {filled_setup:.3f} ns")
            if filled_hold < options.hold_bound:
                failed.append(f"{mode} {corner} hold {filled_hold:.3f} ns, under {options.hold_bound} ns")
    if failed:
        fail("with the whole fill: " + "; ".join(failed))
    print("fill_timing: every mode meets setup and hold at both corners with the whole fill")


main()
