import argparse
import os
import random
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
STDCELL_LIB = f"{PLATFORM}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBS = [f"{PDK}/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_typ_1p20V_25C.lib"
             for size in ("512x64", "64x64", "512x32")]
IO_MODELS = f"{PDK}/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
CHAINS = 8
EXTRA_CYCLES = 256

# read_liberty leaves out the integrated clock gate, and the bond pad has no model in the kit
OWN_MODELS = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK, GATE, SCE;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module bondpad_70x70 (pad);
  inout pad;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read()[-3000:]
        fail(f"{command[0]} stopped with {result.returncode}, see {log}\n{tail}")


def read_chains(path):
    lengths = [0] * CHAINS
    inversions = [0] * CHAINS
    elements = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (4, 5) or (len(fields) == 5 and fields[4] != "inverted"):
                fail(f"{path}: unparsed line: {line.strip()}")
            chain, position = int(fields[0]), fields[1]
            elements.append((chain, fields[2], "GATE_N" if position == "-" else "CLK"))
            if position != "-":
                if int(position) != lengths[chain]:
                    fail(f"{path}: chain {chain} skips from {lengths[chain]} to {position}")
                lengths[chain] += 1
            if len(fields) == 5:
                inversions[chain] += 1
    if min(lengths) == 0:
        fail(f"{path}: an empty chain among {lengths}")
    return lengths, inversions, elements


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for names in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]+);", body, re.M):
                pins |= {pin.strip() for pin in names.split(",")}
            outputs[name] = pins
    return outputs


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_instances(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+mcrx_chip\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} holds no module mcrx_chip")
    instances = {}
    aliases = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign"):
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(3))}
            instances[net_name(found.group(2))] = (found.group(1), pins)
            continue
        found = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
        if found:
            aliases[net_name(found.group(1))] = net_name(found.group(2))
    return instances, aliases


# every chain flop and lockup latch must be clocked by clk in test mode, since tck is held through shift
# the trace passes buffers, inverters, clock gates and clock muxes, whose select is read with test_mode at 1
def check_clocks(netlist, elements, models):
    instances, aliases = read_instances(netlist)
    outputs = read_outputs(models)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()) or (cell.startswith("sg13g2_IOPad") and pin == "p2c"):
                drivers[net] = (name, cell, pins)

    def driver(net):
        for _ in range(100):
            if net not in aliases:
                break
            net = aliases[net]
        return drivers.get(net)

    def value(net):
        inverted = 0
        for _ in range(100):
            if net in ("1'b0", "1'b1"):
                return int(net[-1]) ^ inverted
            found = driver(net)
            if found is None:
                return None
            name, cell, pins = found
            if cell.startswith("sg13g2_IOPad"):
                return 1 ^ inverted if pins.get("pad") == "test_mode" else None
            if re.match(r"sg13g2_(buf|dlygate|clkbuf)", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_(inv|clkinv)", cell):
                net = pins.get("A")
                inverted ^= 1
            elif cell == "sg13g2_tiehi":
                return 1 ^ inverted
            elif cell == "sg13g2_tielo":
                return 0 ^ inverted
            else:
                return None
        return None

    def root(net):
        for _ in range(1000):
            found = driver(net)
            if found is None:
                return f"undriven net {net}"
            name, cell, pins = found
            if cell.startswith("sg13g2_IOPad"):
                return pins.get("pad")
            if re.match(r"sg13g2_(buf|dlygate|clkbuf|inv|clkinv)", cell):
                net = pins.get("A")
            elif re.match(r"sg13g2_s?lgcp", cell):
                net = pins.get("CLK")
            elif re.match(r"sg13g2_mux2", cell):
                select = value(pins.get("S"))
                if select is None:
                    return f"clock mux {name} with a select that test mode does not set"
                net = pins.get("A1" if select else "A0")
            else:
                return f"{cell} {name}"
        return f"a loop from {net}"

    roots = {}
    wrong = []
    for chain, name, pin in elements:
        # the stitching report keeps the database's escaped brackets
        name = name.replace("\\[", "[").replace("\\]", "]")
        if name not in instances:
            fail(f"{netlist} holds no instance {name} of chain {chain}")
        found = root(instances[name][1].get(pin))
        roots[found] = roots.get(found, 0) + 1
        if found != "clk":
            wrong.append(f"chain {chain}: {name} is clocked by {found}")
    print(f"scan_shift: clocks of chain flops and lockup latches in test mode: {roots}")
    if wrong:
        for line in wrong[:20]:
            print(line)
        fail(f"{len(wrong)} chain elements are not clocked by clk in test mode, and tck is held in shift")


def chip_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(r"^module\s+mcrx_chip\b(.*?);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{netlist} holds no module mcrx_chip")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width or "")
    if not ports:
        fail("mcrx_chip declares no ports")
    return ports


def testbench(ports, cycles, folder):
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines += [
        f"  mcrx_chip dut ({connections});",
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle, out;",
        "  initial begin",
        f'    $readmemb("{folder}/pattern.mem", pattern);',
        f'    out = $fopen("{folder}/observed.txt", "w");',
    ]
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = 0;")
    # clk alone is pulsed, and tck keeps the 0 that every input starts at
    lines += [
        "    test_mode = 1; scan_en = 1; rst_n = 1; trst_n = 1;",
        "    #20;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      bra_data = pattern[cycle];",
        "      #10;",
        '      $fwrite(out, "%b\\n", brb_data);',
        "      clk = 1;",
        "      #10;",
        "      clk = 0;",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(f"{folder}/scan_tb.v", "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()
    for path in (options.netlist, options.chains, STDCELL_LIB, IO_MODELS, *SRAM_LIBS):
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    os.makedirs(options.work, exist_ok=True)
    folder = os.path.abspath(options.work)

    lengths, inversions, elements = read_chains(options.chains)
    cycles = max(lengths) + EXTRA_CYCLES
    print(f"scan_shift: chain lengths from {options.chains}: {lengths}")

    # cell models from Liberty, the macros as empty boxes, the pads from the kit
    script = (f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {folder}/cells.v; design -reset; "
              f"read_liberty -lib {' '.join(SRAM_LIBS)}; write_verilog -noattr -blackboxes {folder}/macros.v")
    run(["yosys", "-q", "-p", script], f"{folder}/models.log")
    with open(f"{folder}/own_models.v", "w") as handle:
        handle.write(OWN_MODELS)
    check_clocks(options.netlist, elements, [f"{folder}/cells.v", f"{folder}/own_models.v", IO_MODELS])

    generator = random.Random(options.seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAINS)]
    with open(f"{folder}/pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    testbench(chip_ports(options.netlist), cycles, folder)

    run(["iverilog", "-g2012", "-o", f"{folder}/scan_tb.vvp", "-s", "scan_tb", f"{folder}/scan_tb.v",
         os.path.abspath(options.netlist), f"{folder}/cells.v", f"{folder}/own_models.v", f"{folder}/macros.v", IO_MODELS],
        f"{folder}/compile.log")
    run(["vvp", "-n", f"{folder}/scan_tb.vvp"], f"{folder}/simulate.log")

    with open(f"{folder}/observed.txt") as handle:
        observed = [line.strip() for line in handle if line.strip()]
    if len(observed) != cycles:
        fail(f"{len(observed)} cycles observed of {cycles}")

    # each chain must return its own pattern exactly its length later, with every bit known
    failures = 0
    for chain in range(CHAINS):
        bits = [row[CHAINS - 1 - chain] for row in observed]
        length = lengths[chain]
        expected = [str(bit ^ (inversions[chain] % 2)) for bit in pattern[chain]]
        compared = range(length, cycles)
        wrong = [cycle for cycle in compared if bits[cycle] != expected[cycle - length]]
        delays = [delay for delay in range(cycles - 16)
                  if all(bits[cycle] == expected[cycle - delay] for cycle in range(max(delay, length), cycles))]
        found = f"the pattern returns after {delays[0]} cycles" if delays else "the pattern never returns"
        if wrong:
            failures += 1
            print(f"chain {chain}: FAIL {len(wrong)} of {len(compared)} bits wrong after {length} shifts "
                  f"(first at cycle {wrong[0]}: {bits[wrong[0]]} for {expected[wrong[0] - length]}); {found}")
        else:
            polarity = f", inverted by {inversions[chain]} element(s)" if inversions[chain] else ""
            print(f"chain {chain}: ok, {len(compared)} bits returned after exactly {length} shifts{polarity}")
    if failures:
        fail(f"{failures} of {CHAINS} chains")
    print(f"scan_shift: PASS, {CHAINS} chains, {sum(lengths)} flops")


main()
