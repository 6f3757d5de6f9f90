#!/usr/bin/env python3
"""Draw the global route's overflow over the blocks of a placed DEF, as a PNG."""

import argparse
import re
import struct
import zlib
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    return units, die, text


def block_boxes(text, units, sizes):
    boxes = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+).*?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the blocks and macros to draw")
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels a micron")
    arguments = parser.parse_args()

    units, die, text = read_def(arguments.def_file)
    scale = arguments.scale
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        for row in range(max(0, height - 1 - y1), min(height, height - y0)):
            for column in range(max(0, x0), min(width, x1)):
                offset = 3 * (row * width + column)
                pixels[offset:offset + 3] = bytes(colour)

    for box in block_boxes(text, units, lef_sizes(arguments.lef)):
        fill(box, (70, 90, 110))

    # overflow of every gcell, summed over its layers and directions
    overflow = {}
    report = Path(arguments.report).read_text()
    for value, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", report):
        key = (float(x0), float(y0), float(x1), float(y1))
        overflow[key] = overflow.get(key, 0) + int(value)
    for box, value in overflow.items():
        level = min(1.0, value / 8.0)
        fill(box, (255, int(220 * (1 - level)), 0))
    write_png(arguments.out, pixels, width, height)
    print(f"congestion_map: {len(overflow)} gcells over capacity, worst {max(overflow.values(), default=0)} tracks, "
          f"{arguments.out}")


if __name__ == "__main__":
    main()
