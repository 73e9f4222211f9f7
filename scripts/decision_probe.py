"""Decision pass length when the slot strobe comes inside a period's last frame, measured on the RTL testbench."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time
import tomllib

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc
import mcrx_model as mm
from stimulus import DPMR_FS2, Timeline, pattern_to_symbols, random_symbols

PERIOD = 1152
LAST = PERIOD - 1
TRAILING = 3
DPMR_TIMING = 14
DPMR_LAST_SYMBOL = 19
SCENARIOS = ("dmr9", "dmr10", "dmr11", "dpmr", "dmr1-commit", "dmr9-commit", "dpmr-commit")
LEADS = (6, 7, 8, 9, 10, 11, 12, 13, 25, 100, 300, 600)
SPACINGS = (2200, 3000)
RUN_SECONDS = 900

# functional models of the kit cells in the RTL, as the bench's build has them
CELLS = """
module sg13g2_IOPadIOVdd();
endmodule
module sg13g2_IOPadIOVss();
endmodule
module sg13g2_IOPadVdd();
endmodule
module sg13g2_IOPadVss();
endmodule
module sg13g2_IOPadIn(output wire p2c, input wire pad);
  assign p2c = pad;
endmodule
module sg13g2_IOPadInOut16mA(inout wire pad, output wire p2c, input wire c2p, input wire c2p_en);
  assign pad = ~c2p_en ? 1'bz : c2p;
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA(output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_buf_4(output wire X, input wire A);
  assign X = A;
endmodule
module sg13g2_mux2_2(output wire X, input wire A0, input wire A1, input wire S);
  assign X = (~S & A0) | (S & A1);
endmodule
module sg13g2_slgcp_1(output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic state;
  always_latch if (~CLK) state = GATE | SCE;
  assign GCLK = CLK & state;
endmodule
"""

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--cc", "--main", "--exe",
    "--prefix", "Vbench", "-o", "bench", "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "3",
    "--output-split-cfuncs", "1000",
]


class ProbeError(Exception):
    pass


class ProbeCase(gc.Case):

    def last_frame(self, words, lead, spacing, counted, label):
        """The period's last frame with the strobe lead cycles after its first byte, and the next frame at the
        frame spacing. A frame that is not counted belongs to the next period."""
        self._flush()
        self.settle()
        self.frames.append(np.asarray(words, dtype=np.int64))
        if counted:
            self.pending.append(words)
        self._command(gc.FRAME, lead)
        self.cycles += lead
        self._flush()
        result = self.model.boundary()
        self.unchecked.append(result)
        self.passes.append((label, result))
        self._command(gc.STROBE, spacing - lead)
        self.strobe_cycle = self.cycles
        self.cycles += spacing - lead
        if not counted:
            self.pending.append(words)
        self.last_frame_command = None


def play(case, timeline, frames, spacing, lead, counted):
    length = timeline.lengths[0]
    for index in range(length - 1):
        case.frame(frames[index], after=spacing)
    case.last_frame(frames[length - 1], lead, spacing, counted, (timeline, 0))
    for index in range(length, length + TRAILING):
        case.frame(frames[index], after=spacing)
    case.end()


def dmr_case(case, offset, spacing, lead, counted, commit_last):
    """Every carrier DMR with a burst whose symbol 131 is sampled in frame 1,151, at timing 1,151 - 8 (OFFSET + 131),
    so every carrier commits a sync in the period and the last frame stores its last symbol. The period may
    instead end on the frame of the commits, which write the records and start the compaction of the first
    halves, since the timeslot is idle. Offsets below 9 then take timing 31."""
    timing = min(31, LAST - 8 * (offset + 131))
    commit = 8 * (offset + 77) + timing + 4
    length = commit + 1 if commit_last else PERIOD
    rng = np.random.default_rng(7300 + offset)
    timeline = Timeline([length, TRAILING], seed=7310 + offset)
    for carrier in range(mm.CARRIERS):
        amplitude = gc.branch_amplitudes(float(rng.uniform(10000, 20000)), float(rng.uniform(-6.0, 6.0)))
        timeline.dmr_burst(
            carrier, 0, offset, timing, sync=gc.dmr_pattern(int(rng.integers(4))), amplitude=amplitude,
            offset_hz=float(rng.uniform(-100, 100)),
            start_phase=(float(rng.uniform(0, 6.3)), float(rng.uniform(0, 6.3))))
        if counted and not commit_last:
            case.require(timeline, 0, carrier, valid=1, found=1, parity=0, second_half=0)
        elif counted or not commit_last:
            case.require(timeline, 0, carrier, valid=1, found=1, parity=0)
    frames = timeline.frames(range(mm.CARRIERS), seed=7320 + offset)
    gc.ready(case)
    case.write(mm.BURST_OFFSET, offset)
    play(case, timeline, frames, spacing, lead, counted)
    synced = {carrier for period, carrier, _, phase in case.model.commits if period == 0 and phase == timing}
    if (counted or not commit_last) and len(synced) != mm.CARRIERS:
        raise ProbeError(f"DMR at BURST_OFFSET {offset}: d = {timing} committed on carriers {sorted(synced)} alone")
    return timeline


def dpmr_case(case, spacing, lead, counted, commit_last):
    """Every carrier dPMR with FS2 early in the period, sampled at phase 14. The period ends on the frame that
    stores symbol 19, or on the frame of the commits, which writes the records and no symbol."""
    rng = np.random.default_rng(7400)
    candidate = 16 * 16 + DPMR_TIMING
    length = candidate + 8 + 1 if commit_last else 16 * DPMR_LAST_SYMBOL + DPMR_TIMING + 1
    timeline = Timeline([length, TRAILING], seed=7410)
    for carrier in range(mm.CARRIERS):
        symbols = random_symbols(rng, 5) + pattern_to_symbols(DPMR_FS2, 12) + random_symbols(rng, 20)
        amplitude = gc.branch_amplitudes(float(rng.uniform(10000, 20000)), float(rng.uniform(-6.0, 6.0)))
        timeline.dpmr_transmission(carrier, 0, 0, DPMR_TIMING, symbols, amplitude=amplitude,
                                   offset_hz=float(rng.uniform(-100, 100)), noise=40.0)
        if counted or not commit_last:
            case.require(timeline, 0, carrier, valid=1, found=1, dpmr=1, parity=0)
    frames = timeline.frames(range(mm.CARRIERS), seed=7420)
    gc.ready(case)
    case.write(mm.CARRIER_DPMR, 0xFFFFFFFF)
    gc.program_dpmr_patterns(case)
    play(case, timeline, frames, spacing, lead, counted)
    commits = {carrier: (frame, phase) for period, carrier, frame, phase in case.model.commits if period == 0}
    if (counted or not commit_last) and any(commits.get(carrier) != (candidate, DPMR_TIMING)
                                            for carrier in range(mm.CARRIERS)):
        raise ProbeError(f"dPMR: commits at {commits}, not candidate frame {candidate} with d = {DPMR_TIMING}")

    # the first symbols after the filter has settled may differ, but the last frame's symbol must be decided
    if counted and not commit_last:
        for fields, decided, _ in mm.decode_pass(case.passes[-1][1]):
            sent = timeline.expected[(0, fields["carrier"])][DPMR_LAST_SYMBOL]
            if sent is None or decided[DPMR_LAST_SYMBOL] != sent:
                raise ProbeError(f"dPMR carrier {fields['carrier']}: symbol {DPMR_LAST_SYMBOL} of the last frame "
                                 f"is {decided[DPMR_LAST_SYMBOL]}, sent {sent}")
    return timeline


def build_case(scenario, spacing, lead, counted, folder):
    case = ProbeCase("decision", "")
    if scenario.startswith("dmr"):
        dmr_case(case, int(scenario[3:].split("-")[0]), spacing, lead, counted, scenario.endswith("-commit"))
    else:
        dpmr_case(case, spacing, lead, counted, scenario == "dpmr-commit")
    _, failures = case.check()

    # with its last frame in the next period, the commits of dpmr-commit move there too
    if not counted:
        moved = ("commit of a candidate from the previous period", "dPMR sync candidate pending at the slot boundary")
        failures = [text for text in failures if not any(part in text for part in moved)]
    if failures:
        raise ProbeError(f"{scenario}: the model does not give the intended pass: {failures[:4]}")
    case.save(folder / "decision")


# build

def build(out, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    config = tomllib.loads((ROOT / "signoff" / "mcrx_chip.toml").read_text())
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise ProbeError("PDK_ROOT is not set")
    models = []
    for macro in config["macro"]:
        for path in macro["model"]:
            path = path.replace("$PDK_ROOT", pdk)
            path = str(ROOT / path) if not os.path.isabs(path) else path
            if path not in models:
                models.append(path)
    model_file = out / "models.sv"
    model_file.write_text("".join(f'`include "{path}"\n' for path in models) + CELLS)

    sources = [ROOT / path for path in design["files"]]
    bench = [ROOT / path for path in design["bench"]["files"]]
    packages = [path for path in sources + bench if path.name.endswith("_pkg.sv")]
    files = packages + [model_file] + [path for path in sources + bench if path not in packages]
    objects = out / "obj"
    command = (["verilator"] + VERILATOR_FLAGS + ["--Mdir", str(objects), "--top-module", design["bench"]["top"]]
               + [f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}"] + [str(path) for path in files])
    log = out / "build.log"
    with log.open("w") as handle:
        for step in (command, ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                               "OPT_GLOBAL=-O1", "OBJCACHE="]):
            handle.write(" ".join(step) + "\n")
            handle.flush()
            if subprocess.run(step, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode:
                raise ProbeError(f"build failed, see {log}")
    return objects / "bench"


# runs

def simulate(binary, test, cases, log):
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+cases={cases}", "+period_ns=8.6806"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired:
        text, code = "", None
    log.write_text(text)
    if code is None:
        raise ProbeError(f"{log}: no end within {RUN_SECONDS} s")
    lines = text.splitlines()
    errors = [line.split("ERROR: ", 1)[1] for line in lines if "ERROR: " in line]
    errors += [line for line in lines if "%Error" in line]
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines and code == 0 and not errors
    return passed, errors, text


def point(binary, out, scenario, spacing, lead):
    try:
        return measure(binary, out, scenario, spacing, lead)
    except ProbeError as error:
        return {"scenario": scenario, "spacing": spacing, "lead": lead, "error": str(error)}


def measure(binary, out, scenario, spacing, lead):
    """One point of the sweep: the pass with the last frame counted in the ended period, or, when the RTL puts
    that frame into the next period, the pass of that boundary instead."""
    name = f"{scenario}-{spacing}-{lead}"
    for counted in (True, False):
        folder = out / "cases" / (name + ("" if counted else "-next"))
        build_case(scenario, spacing, lead, counted, folder)
        log = out / "runs" / (folder.name + ".log")
        passed, errors, text = simulate(binary, "decision", folder, log)
        passes = re.findall(r"^decision pass (\d+): (\d+) clk cycles", text, re.M)
        strobes = re.findall(r"^strobe \d+: ([\d.]+) clk cycles after", text, re.M)
        if passed:
            if len(passes) != 1 or len(strobes) != 1:
                raise ProbeError(f"{log}: {len(passes)} timed passes and {len(strobes)} strobes, not one each")
            return {"scenario": scenario, "spacing": spacing, "lead": lead, "counted": counted,
                    "cycles": int(passes[0][1]), "strobe": float(strobes[0])}
        if not counted or not errors or not all(error.startswith("EXPECT") for error in errors):
            raise ProbeError(f"{log}: the run failed: {errors[:3] or text.splitlines()[-3:]}")
    raise ProbeError(f"{name}: no run passed")


def workload(binary, out):
    passed, errors, text = simulate(binary, "workload", ROOT / "tests" / "cases", out / "runs" / "workload.log")
    if not passed:
        raise ProbeError(f"the bench's workload run fails on the probe's build: {errors[:3]}")
    return dict(re.findall(r"^FIGURE (\w+) (\d+)", text, re.M))


def report(results):
    """The sweep's table, and the points that could not be measured."""
    lines = []
    failed = [row for row in results if "error" in row]
    results = [row for row in results if "error" not in row]
    for scenario in dict.fromkeys(row["scenario"] for row in results):
        for spacing in sorted({row["spacing"] for row in results if row["scenario"] == scenario}):
            rows = sorted((row for row in results if row["scenario"] == scenario and row["spacing"] == spacing),
                          key=lambda row: row["lead"])
            counted = [row for row in rows if row["counted"]]
            lines.append(f"{scenario} at {spacing} cycles a frame")
            for row in rows:
                where = "ended period" if row["counted"] else "next period"
                lines.append(f"  lead {row['lead']:>4}  strobe {row['strobe']:>6.1f} after the first byte  "
                             f"{row['cycles']:>5} cycles  last frame in the {where}")
            if not counted:
                failed.append({"scenario": scenario, "spacing": spacing, "lead": None,
                               "error": "the last frame never fell in the ended period"})
                continue
            if any(row["lead"] > counted[0]["lead"] for row in rows if not row["counted"]):
                failed.append({"scenario": scenario, "spacing": spacing, "lead": None,
                               "error": "a later strobe put the last frame in the next period"})
            worst = max(counted, key=lambda row: row["cycles"])
            lines.append(f"  longest {worst['cycles']} cycles, strobe {worst['strobe']:.1f} cycles after the last "
                         f"frame's first byte (lead {worst['lead']})")
    for row in failed:
        lines.append(f"not measured: {row['scenario']} at {row['spacing']}, lead {row['lead']}: {row['error']}")
    return "\n".join(lines), len(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "decision_probe")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--scenario", action="append", choices=SCENARIOS)
    parser.add_argument("--spacing", action="append", type=int)
    parser.add_argument("--lead", action="append", type=int)
    parser.add_argument("--no-build", action="store_true", help="reuse the testbench built by an earlier run")
    arguments = parser.parse_args()
    started = time.time()
    out = arguments.out.resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)
    scenarios = arguments.scenario or list(SCENARIOS)
    spacings = arguments.spacing or list(SPACINGS)
    leads = arguments.lead or list(LEADS)
    for spacing in spacings:
        if spacing < 2200 or any(lead < 0 or lead >= spacing for lead in leads):
            raise ProbeError(f"spacing {spacing} below 2,200 or a lead outside it")

    binary = out / "obj" / "bench"
    if not arguments.no_build:
        binary = build(out, arguments.jobs)
    if not binary.exists():
        raise ProbeError(f"no testbench at {binary}")
    print(f"testbench built in {time.time() - started:.0f} s")

    points = [(scenario, spacing, lead) for scenario in scenarios for spacing in spacings for lead in leads]
    results = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        figures = pool.submit(workload, binary, out)
        futures = [pool.submit(point, binary, out, *entry) for entry in points]
        try:
            for future in concurrent.futures.as_completed(futures):
                results.append(future.result())
            figures = figures.result()
        except BaseException:
            pool.shutdown(wait=False, cancel_futures=True)
            raise
    text, failures = report(results)
    text += (f"\nworkload run on the same build: decision_cycles {figures.get('decision_cycles')}, "
             f"filter_cycles {figures.get('filter_cycles')}")
    text += f"\n{len(points)} points in {time.time() - started:.0f} s"
    (out / "summary.txt").write_text(text + "\n")
    print(text)
    if failures:
        raise ProbeError(f"{failures} of the sweep's points or scenarios could not be measured")


if __name__ == "__main__":
    try:
        main()
    except ProbeError as error:
        sys.exit(f"decision probe: {error}")
