#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

from views_lib import read_records

DESIGN = "mcrx_chip"
ROOT = Path(__file__).resolve().parent.parent

# port groups of the functional constraints, each against its clock
GROUPS = [
    ("branch", "ddc_clk", ["bra_data[*]", "bra_frame", "brb_data[*]", "brb_frame"]),
    ("output", "clk", ["out_data[*]", "out_valid"]),
    ("out_clk", "clk", ["out_clk"]),
    ("jtag", "tck", ["tms", "tdi", "tdo"]),
    ("asynchronous", None, ["rst_n", "trst_n", "slot_strobe", "spi_sck", "spi_cs_n", "spi_mosi", "irq", "spi_miso"]),
]

QUANTITIES = ["input setup", "input hold", "clock to output max", "clock to output min"]

# derates of the functional constraints
EARLY = 0.95
LATE = 1.05

# models round their values to 0.01 ps, and every wrong model tried was 46 ps off or more
TOLERANCE_NS = 0.001


def group_of(port):
    base = re.sub(r"\[\d+\]$", "[*]", port)
    for name, clock, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) or base == pattern for pattern in patterns):
            return name
    return "other"


def group_clock(port):
    return {name: clock for name, clock, _ in GROUPS}.get(group_of(port))


def flow_variables(names):
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={os.environ.get('TMPDIR', '/tmp')}"]
    command += [f"print-{name}" for name in names]
    text = subprocess.run(command, cwd=ROOT, check=True, capture_output=True, text=True).stdout
    values = {}
    for line in text.splitlines():
        key, _, value = line.partition(": ")
        if key in names:
            values[key] = value.split()
    return values


def corner_libraries(config):
    flow = flow_variables(["SLOW_LIB_FILES", "TYP_LIB_FILES", "FAST_LIB_FILES"])
    roles = {"slow": "SLOW_LIB_FILES", "typical": "TYP_LIB_FILES", "fast": "FAST_LIB_FILES"}
    corners = {}
    for corner in config["corner"]:
        extra = [os.path.expandvars(lib) for lib in corner.get("extra_lib", [])]
        names = {os.path.basename(lib) for lib in extra}
        libs = [lib for lib in flow[roles[corner["role"]]] if os.path.basename(lib) not in names]
        corners[corner["name"]] = libs + extra
    return corners


def run_session(name, environment, log):
    environment = {**os.environ, **environment}
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 str(ROOT / "scripts/views_check.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"session {name} failed, see {log}")
    return name


def port_figures(path):
    """Worst figure of each port and quantity, in ns, at the pins, and the figures against a wrong clock."""
    values = {}
    wrong = []

    def merge(port, quantity, value, worst):
        key = (port, quantity)
        values[key] = worst(values[key], value) if key in values else value

    for record in read_records(path):
        port, value = record["port"], record["value"]
        if record.get("clock") and group_clock(port) and record["clock"] != group_clock(port):
            wrong.append(f"{port} {record['kind']} {record['delay']} against {record['clock']}")
        if record["kind"] == "clock" and record["delay"] == "max":
            merge(port, "clock to output min", value, min)
        elif record["kind"] == "clock":
            merge(port, "clock to output max", value, max)
        elif record["kind"] == "input":
            quantity = "input setup" if record["delay"] == "max" else "input hold"
            merge(port, quantity, value, max)
        elif record["delay"] == "max":
            merge(port, "clock to output max", value, max)
            merge(port, f"late {record['transition']}", value, max)
        else:
            merge(port, "clock to output min", value, min)
    return values, sorted(set(wrong))


def single_table(flat_free, port):
    """Clock to output min of a model with one table an arc, which holds the late arrival, derated early."""
    late = [flat_free[(port, f"late {transition}")] for transition in ("rise", "fall")
            if (port, f"late {transition}") in flat_free]
    if not late:
        return flat_free.get((port, "clock to output max"), 0.0) * EARLY / LATE
    return min(late) * EARLY / LATE


def compare(corner, results, out):
    flat, model, flat_free, model_free = (results[kind][0] for kind in ("flat", "model", "flat_free", "model_free"))
    ports = sorted({port for port, _ in flat} | {port for port, _ in model})
    order = [name for name, _, _ in GROUPS] + ["other"]
    rows = {}
    failures = [f"{corner}: {kind} times {text}" for kind in results for text in results[kind][1]]
    for port in ports:
        for quantity in QUANTITIES:
            key = (port, quantity)
            if key not in flat and key not in model:
                continue
            row = rows.setdefault((group_of(port), quantity), {"residual": 0.0, "ports": []})
            row["ports"].append(port)
            if any(key not in values for values in (flat, model, flat_free, model_free)):
                side = "model" if key not in model or key not in model_free else "flat"
                failures.append(f"{corner}: {port} {quantity} has no {side} path")
                row["missing"] = True
                continue
            expected = flat_free[key]
            if quantity == "clock to output min":
                expected = single_table(flat_free, port)
            residual = model_free[key] - expected
            if abs(residual) > abs(row["residual"]):
                row["residual"] = residual
            if abs(residual) > TOLERANCE_NS:
                failures.append(f"{corner}: {port} {quantity} is {residual * 1000:+.1f} ps off")

    lines = [f"corner {corner}",
             f"{'group':<13} {'quantity':<20} {'flat':>8} {'model':>8} {'diff':>8} {'driver':>8} {'table':>8} "
             f"{'rest':>8} {'result':>7}"]
    for (group, quantity), row in sorted(rows.items(), key=lambda item: (order.index(item[0][0]),
                                                                          QUANTITIES.index(item[0][1]))):
        worst = max if quantity in ("input setup", "input hold", "clock to output max") else min

        def aggregate(values):
            found = [values[(port, quantity)] for port in row["ports"] if (port, quantity) in values]
            return worst(found) if found else float("nan")

        flat_value, model_value = aggregate(flat), aggregate(model)
        difference = model_value - flat_value
        driver = difference - (aggregate(model_free) - aggregate(flat_free))
        table = 0.0
        if quantity == "clock to output min":
            table = worst(single_table(flat_free, port) for port in row["ports"]) - aggregate(flat_free)
        ok = not row.get("missing") and abs(row["residual"]) <= TOLERANCE_NS
        lines.append(f"{group:<13} {quantity:<20} {flat_value:8.3f} {model_value:8.3f} {difference:8.3f} "
                     f"{driver:8.3f} {table:8.3f} {row['residual']:8.3f} {'ok' if ok else 'FAIL':>7}")
    text = "\n".join(lines + failures)
    print(text + "\n", flush=True)
    (out / f"{corner}.txt").write_text(text + "\n")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="compare the hand-off timing models with the flat timing")
    parser.add_argument("--results", required=True, help="folder with 6_final.odb")
    parser.add_argument("--views", required=True, help="folder written by scripts/views.sh")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--corners", nargs="*", help="a subset of sign-off's corners")
    args = parser.parse_args()

    config = tomllib.load(open(ROOT / f"signoff/{DESIGN}.toml", "rb"))
    libraries = corner_libraries(config)
    corners = args.corners or list(libraries)
    sdc = [ROOT / path for path in config["mode"][0]["sdc"]]
    results = Path(args.results).resolve()
    views = Path(args.views).resolve()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    tech_lef = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

    # the functional constraints as committed, and the same without the board's driver
    text = "".join(path.read_text() for path in sdc)
    (out / "func.sdc").write_text(text)
    free = [line for line in text.splitlines(keepends=True) if not re.match(r"\s*set_driving_cell\b", line)]
    (out / "func_free.sdc").write_text("".join(free))

    for name in [results / "6_final.odb", views / f"{DESIGN}.lef", tech_lef] + [
            views / f"{DESIGN}.{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]:
        if not Path(name).is_file():
            sys.exit(f"views-check: {name} is missing")

    sessions = {}
    for corner in corners:
        for sdc_name, suffix in (("func.sdc", ""), ("func_free.sdc", "_free")):
            sessions[(corner, "flat" + suffix)] = {
                "CHECK_STEP": "flat", "CHECK_LIBS": " ".join(libraries[corner]),
                "CHECK_ODB": str(results / "6_final.odb"), "CHECK_SPEF": str(views / f"{DESIGN}.{corner}.spef"),
                "CHECK_SDC": str(out / sdc_name), "CHECK_OUT": str(out / f"{corner}_flat{suffix}.txt")}
            sessions[(corner, "model" + suffix)] = {
                "CHECK_STEP": "model", "CHECK_LIBS": " ".join(libraries[corner] + [str(views / f"{DESIGN}.{corner}.lib")]),
                "CHECK_TECH_LEF": str(tech_lef), "CHECK_LEF": str(views / f"{DESIGN}.lef"), "CHECK_CELL": DESIGN,
                "CHECK_SDC": str(out / sdc_name), "CHECK_OUT": str(out / f"{corner}_model{suffix}.txt")}

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, f"{corner} {kind}", environment, out / f"{corner}_{kind}.log")
                   for (corner, kind), environment in sessions.items()]
        for future in concurrent.futures.as_completed(futures):
            print(f"views-check: {future.result()} done", flush=True)

    print("views-check: diff is model minus flat, driver the share of the board's driver, table the share of the "
          "model's one table an arc, and rest what is left at the worst port, which fails beyond "
          f"{TOLERANCE_NS * 1000:g} ps\n")
    failures = 0
    for corner in corners:
        values = {kind: port_figures(sessions[(corner, kind)]["CHECK_OUT"])
                  for kind in ("flat", "flat_free", "model", "model_free")}
        failures += compare(corner, values, out)
    if failures:
        sys.exit(f"views-check: FAIL, {failures} findings")
    print("views-check: PASS")


if __name__ == "__main__":
    main()
