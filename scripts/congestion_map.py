#!/usr/bin/env python3
"""Congestion map of a trial global route: python3 congestion_map.py PLACED.def ROUTE.guide OUT.png [CAPTION]

Each bin of 2.16 um shows the larger of its horizontal and vertical track use, the length of the route guides on
M2 to M7 over the tracks that the router may fill (three quarters of them, the flow's layer adjustment). Macros
block M1 to M4, so over them only M5 to M7 count. The figures are the guides' demand, an estimate of the routes.
"""

import os
import re
import struct
import sys
import zlib

BIN = 2.16
PIXELS = 6
USABLE = 0.75
LAYERS = {"M2": ("h", 0.036), "M3": ("v", 0.036), "M4": ("h", 0.048), "M5": ("v", 0.048), "M6": ("h", 0.064),
          "M7": ("v", 0.064)}
BLOCKED_OVER_MACROS = {"M2", "M3", "M4"}
MACROS = ["fakeram_256x128", "fakeram7_256x256", "fakeram7_256x32", "fakeregfile_64x64", "fakeram_256x64"]


def read_def(path):
    units, die, macros = None, None, []
    sizes = {}
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
    for macro in MACROS:
        text = open(platform + macro + ".lef").read()
        width, height = re.search(r"SIZE (\S+) BY (\S+)", text).groups()
        sizes[macro] = (float(width), float(height))
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            else:
                found = re.match(r"\s*- \S+ (\S+) .*(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(1) in sizes:
                    width, height = sizes[found.group(1)]
                    x, y = int(found.group(2)) / units, int(found.group(3)) / units
                    macros.append((x, y, x + width, y + height))
    if units is None or die is None or len(macros) != 13:
        sys.exit(f"congestion map: {path} gave units {units}, die {die} and {len(macros)} macros, not 13")
    return units, die, macros


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[0])
    units, (die_x, die_y), macros = read_def(sys.argv[1])
    columns, rows = int(die_x / BIN) + 1, int(die_y / BIN) + 1
    demand = {direction: [[0.0] * columns for _ in range(rows)] for direction in "hv"}
    capacity = {direction: [[0.0] * columns for _ in range(rows)] for direction in "hv"}

    def over_macro(row, column):
        x, y = (column + 0.5) * BIN, (row + 0.5) * BIN
        return any(left <= x < right and bottom <= y < top for left, bottom, right, top in macros)

    for row in range(rows):
        for column in range(columns):
            blocked = over_macro(row, column)
            for layer, (direction, pitch) in LAYERS.items():
                if blocked and layer in BLOCKED_OVER_MACROS:
                    continue
                capacity[direction][row][column] += BIN / pitch * USABLE * BIN

    guides = 0
    with open(sys.argv[2]) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            direction = LAYERS[words[4]][0]
            x1, y1, x2, y2 = (int(value) / units for value in words[:4])
            guides += 1
            # Length along the layer's direction, shared out over the bins that the guide crosses
            start, end = (x1, x2) if direction == "h" else (y1, y2)
            across = (y1 + y2) / 2 if direction == "h" else (x1 + x2) / 2
            index = min(int(across / BIN), (rows if direction == "h" else columns) - 1)
            limit = (columns if direction == "h" else rows) - 1
            for along in range(int(start / BIN), min(int(end / BIN), limit) + 1):
                step = min(end, (along + 1) * BIN) - max(start, along * BIN)
                if step <= 0:
                    continue
                row, column = (index, along) if direction == "h" else (along, index)
                demand[direction][row][column] += step
    if guides == 0:
        sys.exit(f"congestion map: no guide on M2 to M7 in {sys.argv[2]}")

    use = [[max((demand[d][row][column] / capacity[d][row][column]) if capacity[d][row][column] else 0.0
                for d in "hv") for column in range(columns)] for row in range(rows)]
    hottest = sorted(((use[row][column], column, row) for row in range(rows) for column in range(columns)),
                     reverse=True)[:5]
    for value, column, row in hottest:
        print(f"congestion map: {value:.0%} at ({column * BIN:.1f}, {row * BIN:.1f}) um")
    print(f"congestion map: {sum(1 for line in use for value in line if value > 0.8)} bins over 80%, "
          f"{sum(1 for line in use for value in line if value > 1.0)} over 100%")

    # Picture: white at 0, through yellow at 50% to red at 100% and over, macros outlined
    width, height = columns * PIXELS, rows * PIXELS
    pixels = bytearray()
    for picture_row in range(height):
        row = rows - 1 - picture_row // PIXELS
        pixels.append(0)
        for picture_column in range(width):
            column = picture_column // PIXELS
            value = min(use[row][column], 1.0)
            red = 255
            green = int(255 if value < 0.5 else 255 * (1.0 - value) * 2)
            blue = int(255 * (1.0 - value * 2)) if value < 0.5 else 0
            x, y = (picture_column + 0.5) * BIN / PIXELS, (height - picture_row - 0.5) * BIN / PIXELS
            edge = any((left <= x < right and bottom <= y < top)
                       and (x - left < 0.4 or right - x < 0.4 or y - bottom < 0.4 or top - y < 0.4)
                       for left, bottom, right, top in macros)
            pixels.extend((48, 48, 48) if edge else (red, green, blue))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(sys.argv[3], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(pixels), 9)))
        out.write(chunk(b"IEND", b""))
    print(f"congestion map: {sys.argv[3]}, {width} x {height} pixels, {BIN} um bins")


if __name__ == "__main__":
    main()
