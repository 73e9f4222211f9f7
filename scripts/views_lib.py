#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def read_reports(path):
    """The JSON reports of a file, each after a line '### words'."""
    records = []
    header = None
    lines = []
    for line in Path(path).read_text().splitlines() + ["### end"]:
        if line.startswith("### "):
            if header is not None and "".join(lines).strip():
                records.append((header.split(), json.loads("\n".join(lines))))
            header = line[4:]
            lines = []
        else:
            lines.append(line)
    return records


def input_figure(check, delay):
    """Setup (max) or hold (min) at the pins in ns, against the clock's edge at its own pin.

    Arrivals in a report leave out the edge's time. Every set_max_delay of the constraints ignores clock
    latency, so a path that one times counts from the edge itself."""
    source = check["source_path"]
    data = (source[-1]["arrival"] - source[0]["arrival"]) * 1e9
    target = check.get("target_clock_path", [])
    latency = target[-1]["arrival"] * 1e9 if target and check["type"] != "path_delay" else 0.0
    margin = check["margin"] * 1e9
    crpr = check["crpr"] * 1e9
    if delay == "max":
        return data - latency - crpr + margin
    return latency + crpr + margin - data


def output_figure(check):
    """Clock to output in ns, from the launching edge at the clock pin."""
    launch = check.get("source_clock_path", [])
    start = launch[0]["arrival"] if launch else 0.0
    return (check["source_path"][-1]["arrival"] - start) * 1e9


def check_values(path):
    """Worst setup and hold of each input, by clock port, clock edge and data transition."""
    sources = {}
    values = {}
    for header, report in read_reports(path):
        if header[0] == "clock":
            sources[header[1]] = report["sources"]
            continue
        _, port, transition, delay = header
        role = "setup" if delay == "max" else "hold"
        for check in report.get("checks", []):
            if check["type"] == "output_delay":
                continue
            # ends without a clock, such as an antenna diode's pin, give the model no arc
            clock = check.get("target_clock")
            if clock is None:
                continue
            edge = "rising" if check["target_clock_edge"] == "rise" else "falling"
            for source in sources[clock]:
                key = (port, source, edge, role, transition)
                value = input_figure(check, delay)
                values[key] = max(values.get(key, value), value)
    return values


def main():
    parser = argparse.ArgumentParser(description="setup and hold of a timing model from its session's paths")
    parser.add_argument("lib")
    parser.add_argument("paths")
    args = parser.parse_args()

    values = check_values(args.paths)
    pin = related = timing_type = transition = None
    lines = []
    changed = 0
    for line in Path(args.lib).read_text().splitlines(keepends=True):
        if match := re.match(r'\s*pin\("([^"]+)"\)', line):
            pin = match.group(1)
        elif re.match(r"\s*timing\(\)", line):
            related = timing_type = transition = None
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line):
            related = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            timing_type = match.group(1)
        elif match := re.match(r"\s*(rise|fall)_constraint\(", line):
            transition = match.group(1)
        elif (match := re.match(r'(\s*values\(")([^"]+)("\).*)', line, re.S)) and transition:
            role, _, edge = timing_type.partition("_")
            value = values.get((pin, related, edge, role, transition))
            if value is None:
                sys.exit(f"views_lib: no path for {role} of {pin} {transition} against {related} {edge}")
            line = f"{match.group(1)}{value:.5f}{match.group(3)}"
            transition = None
            changed += 1
        lines.append(line)
    Path(args.lib).write_text("".join(lines))
    print(f"views_lib: {changed} setup and hold values of {args.lib} set from {args.paths}")


if __name__ == "__main__":
    main()
