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
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) not in (4, 5) or (len(fields) == 5 and fields[4] != "inverted"):
                fail(f"{path}: unparsed line: {line.strip()}")
            chain, position = int(fields[0]), fields[1]
            if position != "-":
                if int(position) != lengths[chain]:
                    fail(f"{path}: chain {chain} skips from {lengths[chain]} to {position}")
                lengths[chain] += 1
            if len(fields) == 5:
                inversions[chain] += 1
    if min(lengths) == 0:
        fail(f"{path}: an empty chain among {lengths}")
    return lengths, inversions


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
    lines += [
        "    test_mode = 1; scan_en = 1; rst_n = 1; trst_n = 1;",
        "    #20;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      bra_data = pattern[cycle];",
        "      #10;",
        '      $fwrite(out, "%b\\n", brb_data);',
        "      clk = 1; tck = 1;",
        "      #10;",
        "      clk = 0; tck = 0;",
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

    lengths, inversions = read_chains(options.chains)
    cycles = max(lengths) + EXTRA_CYCLES
    print(f"scan_shift: chain lengths from {options.chains}: {lengths}")

    # cell models from Liberty, the macros as empty boxes, the pads from the kit
    script = (f"read_liberty -ignore_miss_func {STDCELL_LIB}; write_verilog -noattr {folder}/cells.v; design -reset; "
              f"read_liberty -lib {' '.join(SRAM_LIBS)}; write_verilog -noattr -blackboxes {folder}/macros.v")
    run(["yosys", "-q", "-p", script], f"{folder}/models.log")
    with open(f"{folder}/own_models.v", "w") as handle:
        handle.write(OWN_MODELS)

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
