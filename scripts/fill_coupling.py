#!/usr/bin/env python3

import argparse
import os
import re
import sys

METALS = [1, 2, 3, 4, 5]
SPACINGS = [0.42, 0.63, 0.84, 1.05, 1.26, 1.68]
LIMIT = 0.05
HEADER = re.compile(r"^Metal (\d+) (OVER \d+ UNDER \d+|OVER \d+|UNDER \d+)$")


class Failure(Exception):
    pass


def default_rules():
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        raise Failure("FLOW_HOME is not set, so give the rules file")
    return os.path.join(flow, "platforms", "ihp-sg13g2", "rcx_patterns.rules")


def read_rules(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")

    # one table per metal, context and wire width, of which the narrowest stands for a minimum wire
    tables = {}
    at = 0
    while at < len(lines):
        match = HEADER.match(lines[at])
        if not match:
            at += 1
            continue
        metal, context = int(match.group(1)), match.group(2)
        head = lines[at + 1].split() if at + 1 < len(lines) else []
        if len(head) != 5 or head[:2] != ["DIST", "count"] or head[3] != "width":
            raise Failure(f"{path}:{at + 2}: no DIST line under '{lines[at]}'")
        try:
            count, width = int(head[2]), float(head[4])
        except ValueError:
            raise Failure(f"{path}:{at + 2}: bad DIST line '{lines[at + 1]}'")
        rows = []
        for number in range(at + 2, at + 2 + count):
            fields = lines[number].split() if number < len(lines) else []
            try:
                spacing, coupling, fringe, _ = (float(field) for field in fields)
            except ValueError:
                raise Failure(f"{path}:{number + 1}: bad row '{' '.join(fields)}' in '{lines[at]}'")
            rows.append((spacing, coupling + fringe))
        end = at + 2 + count
        if end >= len(lines) or lines[end] != "END DIST":
            raise Failure(f"{path}:{end + 1}: '{lines[at]}' does not end after {count} rows")
        if count < 2 or any(later[0] <= earlier[0] for earlier, later in zip(rows, rows[1:])):
            raise Failure(f"{path}:{at + 1}: '{lines[at]}' needs two or more rows of rising spacing")
        key = (metal, context)
        if key not in tables or width < tables[key][0]:
            tables[key] = (width, rows)
        at = end + 1

    missing = [metal for metal in METALS if not any(key[0] == metal for key in tables)]
    if missing:
        raise Failure(f"{path}: no OVER, UNDER or OVER-UNDER table for Metal{', Metal'.join(map(str, missing))}")
    return tables


# each row holds one side of the wire, its coupling to the neighbour at that spacing and its share of the
# ground capacitance, so with the neighbour grounded both count and the widest spacing is the isolated wire
def side(rows, spacing):
    if spacing <= rows[0][0]:
        return rows[0][1]
    for (near, low), (far, high) in zip(rows, rows[1:]):
        if spacing <= far:
            return low + (high - low) * (spacing - near) / (far - near)
    return rows[-1][1]


def added(rows, spacing):
    return 2 * (side(rows, spacing) - rows[-1][1])


def own(rows):
    return 2 * rows[-1][1]


# worst context of one metal: the largest added capacitance and the largest share of the wire's own
def bound(tables, metal, spacing):
    contexts = [rows for (number, _), (_, rows) in tables.items() if number == metal]
    return max(added(rows, spacing) for rows in contexts), max(added(rows, spacing) / own(rows) for rows in contexts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules", nargs="?")
    parser.add_argument("--spacing", type=float, nargs="+", default=SPACINGS, help="um")
    parser.add_argument("--contexts", action="store_true", help="print every context, not only the worst")
    args = parser.parse_args()

    try:
        path = args.rules or default_rules()
        tables = read_rules(path)
    except Failure as error:
        print(f"fill_coupling: {error}", file=sys.stderr)
        return 1

    print(f"rules {path}")
    print("capacitance added to a minimum-width wire by a grounded neighbour on each side at spacing d, "
          "against the widest spacing in its table, aF/um (share of the wire's own)")
    print(f"{'layer':<8}{'context':<18}{'width':>6}{'own':>7}" + "".join(f"{d:>18.2f}" for d in args.spacing))
    for metal in METALS:
        keys = sorted(key for key in tables if key[0] == metal)
        if args.contexts:
            for key in keys:
                width, rows = tables[key]
                cells = "".join(f" {added(rows, d) * 1e6:8.1f} ({added(rows, d) / own(rows):6.1%})"
                                for d in args.spacing)
                print(f"Metal{metal:<3}{key[1]:<18}{width:>6.2f}{own(rows) * 1e6:7.1f}{cells}")
        width = min(tables[key][0] for key in keys)
        least = min(own(tables[key][1]) for key in keys)
        cells = ""
        for d in args.spacing:
            most, share = bound(tables, metal, d)
            cells += f" {most * 1e6:8.1f} ({share:6.1%})"
        print(f"Metal{metal:<3}{'worst':<18}{width:>6.2f}{least * 1e6:7.1f}{cells}")

    print(f"smallest spacing under {LIMIT:.0%} of the wire's own")
    for metal in METALS:
        passing = [d for d in args.spacing if bound(tables, metal, d)[1] < LIMIT]
        print(f"Metal{metal:<3}" + (f"{min(passing):.2f} um" if passing else "none listed"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
