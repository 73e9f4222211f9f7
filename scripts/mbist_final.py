import argparse
import os
import re
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
UDP_MODELS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v"
STDCELL_MODELS = f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
IO_MODELS = f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"
SRAM_FOLDER = f"{KIT}/sg13g2_sram/verilog"
SRAM_CORE = f"{SRAM_FOLDER}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "mbist_final_tb.sv")
FLOP_DELAY = "0.1"
MACRO_PATTERN = re.compile(r"^\s*(RM_IHPSG13_1P_(\d+)x(\d+)_c2_bm_bist)\s+\\(\S+)\s*\(", re.M)
BUSY_PATTERN = re.compile(r"^\s*sg13g2_\w+\s+\\u_core\.u_mbist\.busy\S*\s*\(\.Q\(([^)]*)\)", re.M)
SEQUENTIAL_UDP = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)\s*\(", re.M)


def fail(message):
    print(f"mbist_final: FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    macros = []
    for module, words, bits, instance in MACRO_PATTERN.findall(text):
        macros.append({"module": module, "words": int(words), "instance": instance})
    if not macros:
        fail(f"{path} holds no SRAM macro")
    busy = BUSY_PATTERN.findall(text)
    if len(busy) != 1:
        fail(f"{path}: found {len(busy)} MBIST busy flops, expected one")
    return text, macros, busy[0]


# result bits: lane i filter 3i, correlator 3i + 1, slot 3i + 2, then loop state and output buffer
def result_bits(macros):
    lanes = sorted({int(lane) for macro in macros for lane in re.findall(r"u_lane\[(\d+)\]", macro["instance"])})
    if lanes != list(range(len(lanes))) or not lanes:
        fail(f"lane macros found for lanes {lanes}")
    for macro in macros:
        name = macro["instance"]
        match = re.fullmatch(r"u_core\.u_lane\[(\d+)\]\.u_(filter|corr|slot)_ram\.u_macro", name)
        if match:
            macro["bit"] = 3 * int(match.group(1)) + ("filter", "corr", "slot").index(match.group(2))
        elif name == "u_core.u_loop_ram.u_macro":
            macro["bit"] = 3 * len(lanes)
        elif name == "u_core.u_out_ram.u_macro":
            macro["bit"] = 3 * len(lanes) + 1
        else:
            fail(f"macro instance {name} has no MBIST_RESULT bit")
        macro["label"] = name.replace("u_core.", "").replace(".u_macro", "")
    bits = sorted(macro["bit"] for macro in macros)
    if bits != list(range(3 * len(lanes) + 2)):
        fail(f"MBIST_RESULT bits {bits} are not one per macro")
    return sorted(macros, key=lambda macro: macro["bit"])


def write_probes(macros, busy_net, path):
    lines = [f"assign run_busy = dut.{busy_net.strip()} ;"]
    for index, macro in enumerate(macros):
        pins = f"dut.\\{macro['instance']} "
        lines += [
            f"assign probe_enable[{index}] = {pins}.A_BIST_EN;",
            f"assign probe_access[{index}] = {pins}.A_BIST_MEN;",
            f"assign probe_write[{index}] = {pins}.A_BIST_WEN;",
        ]
    lines.append("initial begin")
    for index, macro in enumerate(macros):
        lines += [
            f'  macro_name[{index}] = "{macro["label"]}";',
            f"  macro_bit[{index}] = {macro['bit']};",
            f"  macro_words[{index}] = {macro['words']};",
        ]
    lines.append("end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# the kit's flops switch Q in the same time step as their clock, so a flop deeper in the
# clock tree can take the new value of an earlier one; a small clock-to-Q delay on every
# sequential primitive of a run-time copy keeps each capture on the old value
def delayed_cell_models(folder):
    with open(STDCELL_MODELS) as handle:
        text = handle.read()
    text, count = SEQUENTIAL_UDP.subn(rf"\1\2 #({FLOP_DELAY}) (", text)
    if count < 10:
        fail(f"only {count} sequential primitives found in {STDCELL_MODELS}")
    path = f"{folder}/sg13g2_stdcell_delayed.v"
    with open(path, "w") as handle:
        handle.write(text)
    return path, count


# a run-time copy of the macro's model, renamed, with one bit of its read data held at a value
def stuck_macro_model(module, bit, value, folder):
    source = f"{SRAM_FOLDER}/{module}.v"
    with open(source) as handle:
        text = handle.read()
    stuck = f"{module}_stuck"
    text, renamed = re.subn(rf"\bmodule\s+{module}\b", f"module {stuck}", text)
    text, rewired = re.subn(r"\.A_DOUT\(A_DOUT\)", ".A_DOUT(array_dout)", text)
    if renamed != 1 or rewired == 0:
        fail(f"{source} is not laid out as expected ({renamed} module lines, {rewired} A_DOUT connections)")
    width = int(re.search(r"output\s*\[(\d+):0\]\s*A_DOUT", text).group(1)) + 1
    if bit >= width:
        fail(f"bit {bit} is outside the {width}-bit word of {module}")
    mask = f"{width}'h{1 << bit:x}"
    held = mask if value else f"{width}'h0"
    body = (f"    wire [{width - 1}:0] array_dout;\n"
            f"    assign A_DOUT = (array_dout & ~{mask}) | {held};\n\n")
    text = re.sub(r"\n`ifdef FUNCTIONAL", lambda match: "\n" + body + match.group(0), text, count=1)
    path = f"{folder}/{stuck}.v"
    with open(path, "w") as handle:
        handle.write(text)
    return path, stuck


def stuck_netlist(text, macro, stuck, path):
    pattern = re.compile(rf"^(\s*){macro['module']}(\s+\\{re.escape(macro['instance'])}\s)", re.M)
    text, count = pattern.subn(rf"\1{stuck}\2", text)
    if count != 1:
        fail(f"instance {macro['instance']} found {count} times")
    with open(path, "w") as handle:
        handle.write(text)


def start(command, log):
    handle = open(log, "w")
    try:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT), handle
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")


def finish(jobs, deadline):
    results = {}
    for name, (process, handle, log) in jobs.items():
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
        handle.close()
        with open(log) as reader:
            results[name] = reader.read()
        if process.returncode != 0:
            for other, _, _ in jobs.values():
                if other.poll() is None:
                    other.kill()
                    other.wait()
            ending = "ran out of time" if process.returncode < 0 else f"stopped with {process.returncode}"
            fail(f"{name}: {process.args[0]} {ending}, see {log}\n{results[name][-3000:]}")
    return results


def parse(name, log, macros, expected):
    if not re.search(r"^MBIST_FINAL PASS", log, re.M) or re.search(r"FAIL|^error", log, re.M):
        lines = [line for line in log.splitlines() if "FAIL" in line or line.startswith("error")]
        fail(f"{name}: " + ("; ".join(lines[:8]) or "the simulation ended without a verdict"))
    rows = {}
    for port in ("jtag", "spi"):
        found = re.findall(rf"^MACRO {port} bit (\d+) (\S+) (pass|fail) words (\d+) window (\d+) operations (\d+)", log, re.M)
        busy = re.search(rf"^RUN {port} busy_cycles (\d+)", log, re.M)
        if len(found) != len(macros) or not busy:
            fail(f"{name}: {len(found)} macro lines for {port}, expected {len(macros)}")
        for bit, label, verdict, words, window, operations in found:
            if (verdict == "fail") != (int(bit) in expected):
                fail(f"{name}: {label} reads {verdict} over {port}")
            rows.setdefault(label, {})[port] = (verdict, int(window), int(operations))
        rows.setdefault("run", {})[port] = int(busy.group(1))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default="build/mcrx_chip/mbist_final")
    parser.add_argument("--stuck-macro", default="u_core.u_lane[1].u_corr_ram.u_macro")
    parser.add_argument("--stuck-bit", type=int, default=37)
    parser.add_argument("--stuck-value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--max-cycles", type=int, default=40000)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for both simulations")
    options = parser.parse_args()
    for path in (options.netlist, UDP_MODELS, STDCELL_MODELS, IO_MODELS, SRAM_CORE, TESTBENCH):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    folder = os.path.abspath(options.work)
    os.makedirs(folder, exist_ok=True)
    began = time.time()

    text, macros, busy_net = read_netlist(options.netlist)
    macros = result_bits(macros)
    write_probes(macros, busy_net, f"{folder}/mbist_probes.vh")
    cells, primitives = delayed_cell_models(folder)
    print(f"mbist_final: {len(macros)} macros, {primitives} sequential primitives delayed by {FLOP_DELAY} ns")

    # the fault run swaps in the stuck copy for one instance alone
    target = [macro for macro in macros if macro["instance"] == options.stuck_macro]
    if len(target) != 1:
        fail(f"{options.stuck_macro} is not a macro instance of the netlist")
    target = target[0]
    stuck_model, stuck_module = stuck_macro_model(target["module"], options.stuck_bit, options.stuck_value, folder)
    os.makedirs(f"{folder}/stuck", exist_ok=True)
    stuck_netlist(text, target, stuck_module, f"{folder}/stuck/6_final_stuck.v")
    print(f"mbist_final: fault run holds bit {options.stuck_bit} of {target['label']} at {options.stuck_value}")

    sram_models = sorted({f"{SRAM_FOLDER}/{macro['module']}.v" for macro in macros})
    runs = {
        "good": (os.path.abspath(options.netlist), [], set()),
        "stuck": (f"{folder}/stuck/6_final_stuck.v", [stuck_model], {target["bit"]}),
    }
    compiles = {}
    for name, (netlist, extra, expected) in runs.items():
        os.makedirs(f"{folder}/{name}", exist_ok=True)
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-I", folder, "-P", f"mbist_final_tb.MACROS={len(macros)}",
                   "-o", f"{folder}/{name}/sim.vvp", "-s", "mbist_final_tb", os.path.abspath(TESTBENCH), netlist,
                   UDP_MODELS, cells, IO_MODELS, SRAM_CORE, *sram_models, *extra]
        log = f"{folder}/{name}/compile.log"
        compiles[name] = (*start(command, log), log)
    finish(compiles, began + options.timeout)
    compiled = time.time()

    simulations = {}
    for name, (netlist, extra, expected) in runs.items():
        mask = sum(1 << bit for bit in expected)
        command = ["vvp", "-n", f"{folder}/{name}/sim.vvp", f"+expect_fail={mask:x}", f"+max_cycles={options.max_cycles}"]
        log = f"{folder}/{name}/simulate.log"
        simulations[name] = (*start(command, log), log)
    logs = finish(simulations, began + options.timeout)
    simulated = time.time()

    table = {name: parse(name, logs[name], macros, runs[name][2]) for name in runs}
    lines = ["| macro | bit | words | good run (jtag, spi) | stuck run (jtag, spi) | BIST_EN cycles | operations |",
             "|---|---|---|---|---|---|---|"]
    for macro in macros:
        label = macro["label"]
        good = table["good"][label]
        stuck = table["stuck"][label]
        lines.append(f"| {label} | {macro['bit']} | {macro['words']} | {good['jtag'][0]}, {good['spi'][0]} | "
                     f"{stuck['jtag'][0]}, {stuck['spi'][0]} | {good['jtag'][1]} | {good['jtag'][2]} |")
    lines.append(f"| whole run (busy) | | | {table['good']['run']['jtag']}, {table['good']['run']['spi']} | "
                 f"{table['stuck']['run']['jtag']}, {table['stuck']['run']['spi']} | | |")
    lines.append(f"compile {compiled - began:.0f} s, simulation {simulated - compiled:.0f} s")
    report = "\n".join(lines)
    with open(f"{folder}/report.txt", "w") as handle:
        handle.write(report + "\n")
    print(report)
    print(f"mbist_final: PASS, {len(macros)} macros pass on the routed netlist and {target['label']} alone fails with a stuck bit")


main()
