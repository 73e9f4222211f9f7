import argparse
import os
import re
import subprocess
import sys

# setup and hold of every mode at the slow and fast corners, on the final database extracted twice: as it is
# (Metal3 to Metal5 fill, as sign-off extracts it) and with the Metal1 and Metal2 fill added, which the
# database cannot hold (see flow/fill_db.py); both read at sign-off's capacitance scale of each corner

CORNERS = ("slow", "fast")
SCALE = {"slow": 1.12, "fast": 0.88}
MODES = {
    "func": ["mcrx_chip.func.sdc"],
    "shift": ["mcrx_chip.shift.sdc"],
    "mbist": ["mcrx_chip.func.sdc", "mcrx_chip.mbist.sdc"],
}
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

    # both extractions side by side
    plain = os.path.join(options.work, "plain.tcl")
    with open(plain, "w") as handle:
        handle.write(f"read_db {options.odb}\n"
                     "define_process_corner -ext_model_index 0 X\n"
                     f"extract_parasitics -ext_model_file {options.rules}\n"
                     f"write_spef {os.path.join(options.work, 'plain.spef')}\n")
    threads = str(max(1, options.threads // 2))
    wait([
        (log, run(command, log)) for log, command in [
            (os.path.join(options.work, "plain_extract.log"),
             ["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit", plain]),
            (os.path.join(options.work, "filled_extract.log"),
             ["openroad", "-python", "-no_splash", "-threads", threads, "-exit",
              os.path.join(here, "..", "flow", "fill_db.py"), "--odb", options.odb, "--lower", options.lower,
              "--rules", options.rules, "--spef", os.path.join(options.work, "filled.spef")]),
        ]
    ])
    for extraction in ("plain", "filled"):
        spef = os.path.join(options.work, f"{extraction}.spef")
        if not os.path.exists(spef) or os.path.getsize(spef) == 0:
            fail(f"no SPEF {spef}")
        for corner in CORNERS:
            scaled(spef, corner)

    # one session for each extraction and mode, each holding one thread
    sessions = []
    for extraction in ("plain", "filled"):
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
    print(f"{'mode':6} {'corner':6} {'setup':>8} {'filled':>8} {'hold':>8} {'filled':>8}   (ns; filled: Metal1 and Metal2 fill added)")
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = figures[("plain", mode, corner)]
            filled_setup, filled_hold = figures[("filled", mode, corner)]
            print(f"{mode:6} {corner:6} {setup:8.3f} {filled_setup:8.3f} {hold:8.3f} {filled_hold:8.3f}")
            if filled_setup < 0:
                failed.append(f"{mode} {corner} setup {filled_setup:.3f} ns")
            if filled_hold < options.hold_bound:
                failed.append(f"{mode} {corner} hold {filled_hold:.3f} ns, under {options.hold_bound} ns")
    if failed:
        fail("with the whole fill: " + "; ".join(failed))
    print("fill_timing: every mode meets setup and hold at both corners with the whole fill")


main()
