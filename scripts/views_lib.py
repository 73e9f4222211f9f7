#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def read_records(path):
    """The figures that port_paths.tcl wrote, one JSON object a line."""
    return [json.loads(line) for line in Path(path).read_text().splitlines() if line.strip()]


def check_values(path):
    """Worst setup and hold of each input, by clock port, clock edge and data transition."""
    records = read_records(path)
    sources = {}
    for record in records:
        if record["kind"] == "source":
            sources.setdefault(record["clock"], []).append(record["port"])
    values = {}
    for record in records:
        if record["kind"] != "input":
            continue
        role = "setup" if record["delay"] == "max" else "hold"
        edge = "rising" if record["edge"] == "rise" else "falling"
        for source in sources[record["clock"]]:
            key = (record["port"], source, edge, role, record["transition"])
            values[key] = max(values.get(key, record["value"]), record["value"])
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
