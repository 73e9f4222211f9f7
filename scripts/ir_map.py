#!/usr/bin/env python3

import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 400
MARGIN = 12
BAR_WIDTH = 16
TEXT_SCALE = 2
LEVELS = 200

# palette: background, outline, no instance, supply pad, then the drop ramp
WHITE, BLACK, EMPTY, PAD, RAMP = 0, 1, 2, 3, 4

GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "V": "10001 10001 10001 01010 01010 00100 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

# viridis at five points
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]


class Failure(Exception):
    pass


def read_summary(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*(\S+)\s*V", text)
    if not supply or not worst:
        raise Failure(f"{path}: no supply voltage or worst-case drop")
    return float(supply.group(1)), float(worst.group(1))


def read_voltages(path):
    points = []
    pads = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Failure(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                instance, terminal, _, x, y, volts = row
                x, y, volts = float(x), float(y), float(volts)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise Failure(f"{path}:{number}: cannot read {row}")
            points.append((x, y, volts))
            if terminal == "pad":
                pads.append((x, y))
    if not points:
        raise Failure(f"{path} holds no instance")
    return np.array(points), pads


def read_die(folder):
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        figures = json.load(open(path))["figures"]
        return float(figures["die_width_um"]), float(figures["die_height_um"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"no die size in {path} ({error}); give --die")


def palette():
    colours = [(255, 255, 255), (0, 0, 0), (215, 215, 215), (220, 20, 60)]
    for level in range(LEVELS):
        position = level / (LEVELS - 1) * (len(ANCHORS) - 1)
        low = min(int(position), len(ANCHORS) - 2)
        share = position - low
        colours.append(tuple(round(a + (b - a) * share) for a, b in zip(ANCHORS[low], ANCHORS[low + 1])))
    return bytes(value for colour in colours for value in colour)


def write_png(path, pixels, colours):
    height, width = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours)
                     + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top):
    for character in text:
        rows = GLYPHS.get(character, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    y = top + row * TEXT_SCALE
                    x = left + column * TEXT_SCALE
                    pixels[y:y + TEXT_SCALE, x:x + TEXT_SCALE] = BLACK
        left += 6 * TEXT_SCALE


def draw_map(net, points, drop_mv, pads, die, path):
    die_width, die_height = die
    scale = MAP_PIXELS / max(die_width, die_height)
    map_width = round(die_width * scale)
    map_height = round(die_height * scale)
    worst_mv = float(drop_mv.max())
    top_mv = worst_mv if worst_mv > 0 else 1.0

    # worst drop of every instance terminal in each pixel
    columns = np.clip((points[:, 0] * scale).astype(int), 0, map_width - 1)
    rows = np.clip(((die_height - points[:, 1]) * scale).astype(int), 0, map_height - 1)
    worst = np.full((map_height, map_width), -1.0)
    np.maximum.at(worst, (rows, columns), drop_mv)

    # a pixel is about two cell rows high, so a few pixels between rows catch no terminal;
    # they take the worst of their neighbours
    padded = np.pad(worst, 1, constant_values=-1.0)
    around = np.max([padded[1 + dy:1 + dy + map_height, 1 + dx:1 + dx + map_width]
                     for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    gaps = (worst < 0) & (around >= 0)
    worst[gaps] = around[gaps]

    labels = [f"{top_mv:.2f} mV", f"{top_mv / 2:.2f} mV", "0.00 mV"]
    text_height = 7 * TEXT_SCALE
    label_width = 6 * TEXT_SCALE * max(len(label) for label in labels)
    width = MARGIN + map_width + 2 + 3 * MARGIN + BAR_WIDTH + MARGIN + label_width + MARGIN
    height = MARGIN + text_height + MARGIN + map_height + 2 + MARGIN
    pixels = np.full((height, width), WHITE, dtype=np.int32)

    top = MARGIN + text_height + MARGIN
    left = MARGIN
    area = pixels[top + 1:top + 1 + map_height, left + 1:left + 1 + map_width]
    filled = worst >= 0
    area[~filled] = EMPTY
    area[filled] = RAMP + np.minimum((worst[filled] / top_mv * (LEVELS - 1)).round().astype(int), LEVELS - 1)

    # die outline
    pixels[top, left:left + map_width + 2] = BLACK
    pixels[top + map_height + 1, left:left + map_width + 2] = BLACK
    pixels[top:top + map_height + 2, left] = BLACK
    pixels[top:top + map_height + 2, left + map_width + 1] = BLACK

    for x, y in pads:
        column = left + 1 + min(int(x * scale), map_width - 1)
        row = top + 1 + min(int((die_height - y) * scale), map_height - 1)
        pixels[max(row - 3, top + 1):row + 4, max(column - 3, left + 1):column + 4] = PAD

    # colour bar, zero at the bottom
    bar_left = left + map_width + 2 + 3 * MARGIN
    for row in range(map_height):
        pixels[top + 1 + row, bar_left:bar_left + BAR_WIDTH] = RAMP + round((map_height - 1 - row) / (map_height - 1)
                                                                             * (LEVELS - 1))
    pixels[top, bar_left - 1:bar_left + BAR_WIDTH + 1] = BLACK
    pixels[top + map_height + 1, bar_left - 1:bar_left + BAR_WIDTH + 1] = BLACK
    pixels[top:top + map_height + 2, bar_left - 1] = BLACK
    pixels[top:top + map_height + 2, bar_left + BAR_WIDTH] = BLACK

    label_left = bar_left + BAR_WIDTH + MARGIN
    draw_text(pixels, labels[0], label_left, top)
    draw_text(pixels, labels[1], label_left, top + map_height // 2 - text_height // 2)
    draw_text(pixels, labels[2], label_left, top + map_height + 2 - text_height)
    draw_text(pixels, net, left, MARGIN)

    write_png(path, pixels, palette())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the sign-off ir folder, with NET.voltage.csv and NET.log")
    parser.add_argument("--out", required=True, help="prefix of the pictures, PREFIX_net.png")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um; default: the sign-off report beside the folder")
    args = parser.parse_args()

    die = tuple(args.die) if args.die else read_die(args.folder)
    for net in args.nets:
        supply, reported = read_summary(os.path.join(args.folder, f"{net}.log"))
        points, pads = read_voltages(os.path.join(args.folder, f"{net}.voltage.csv"))
        drop_mv = np.abs(supply - points[:, 2]) * 1000.0
        worst_mv = float(drop_mv.max())

        # the log rounds to three digits, so a larger difference means the wrong file or supply
        if abs(worst_mv - reported * 1000.0) > 0.01 * max(worst_mv, 1.0):
            raise Failure(f"{net}: worst drop {worst_mv:.3f} mV from the voltages, "
                          f"{reported * 1000.0:.3f} mV in the log")

        path = f"{args.out}_{net.lower()}.png"
        draw_map(net, points, drop_mv, pads, die, path)
        print(f"ir_map: {net} worst {worst_mv:.2f} mV over {len(points)} terminals, wrote {path} "
              f"({os.path.getsize(path)} bytes)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
