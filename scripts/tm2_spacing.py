#!/usr/bin/env python3

import argparse
import sys

import klayout.db as kdb

TOP_METAL2 = [(134, 0), (134, 2), (134, 22)]
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def top_cell(layout, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"tm2_spacing: no cell {name} in the GDS")
        return cell
    tops = list(layout.top_cells())
    if not tops:
        sys.exit("tm2_spacing: the GDS has no top cell")
    return max(tops, key=lambda cell: cell.bbox().area())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--limit", type=int, default=20, help="violations printed")
    args = parser.parse_args()

    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"tm2_spacing: cannot read {args.gds}: {error}")
    top = top_cell(layout, args.top)
    dbu = layout.dbu

    metal = kdb.Region()
    for layer, datatype in TOP_METAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"tm2_spacing: no TopMetal2 shape in {top.name}")
        return 1

    # wide parts survive an opening by just over half the width limit
    half = int(round(WIDE_UM / 2 / dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # narrow shapes against wide lines, then wide lines against each other and their own notches
    pairs = wide.separation_check(metal - wide, space, False, kdb.Metrics.Projection, None, run)
    pairs += wide.space_check(space, False, kdb.Metrics.Projection, None, run)

    seen = set()
    violations = []
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        first, second = pair.first, pair.second
        length = max(first.length(), second.length()) * dbu
        violations.append((pair.distance() * dbu, length, box))

    print(f"tm2_spacing: {top.name}, {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um")
    for gap, length, box in sorted(violations, key=lambda item: item[0])[: args.limit]:
        print(
            f"  gap {gap:.3f} um over {length:.1f} um at "
            f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) - ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
        )
    if violations:
        print(f"tm2_spacing: FAIL, {len(violations)} places under {SPACE_UM:g} um beside a wide line "
              f"for over {RUN_UM:g} um")
        return 1
    print(f"tm2_spacing: PASS, no wide line within {SPACE_UM:g} um of a shape over {RUN_UM:g} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
