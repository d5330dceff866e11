#!/usr/bin/env python3
import argparse
import re
import struct
import zlib
from pathlib import Path


def read_report(path):
    cells = []
    kind = None
    ratio = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("violation type:"):
            kind = "horizontal" if "Horizontal" in line else "vertical"
        match = re.search(r"capacity:(\d+) usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            ratio = usage / capacity if capacity else 4.0
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match:
            cells.append((kind, ratio, *map(float, match.groups())))
    return cells


def read_blocks(def_path, lef_paths):
    sizes = {}
    for lef in lef_paths:
        pattern = r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)"
        for name, width, height in re.findall(pattern, Path(lef).read_text(), re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = Path(def_path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    side = int(die.group(3)) / units, int(die.group(4)) / units
    blocks = []
    pattern = r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)"
    for _, master, x, y, orient in re.findall(pattern, text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((int(x) / units, int(y) / units, width, height))
    return side, blocks


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    (die_x, die_y), blocks = read_blocks(args.def_path, args.lef)
    width = int(die_x * args.scale) + 1
    height = int(die_y * args.scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(x1, y1, x2, y2, colour, blend=False):
        for py in range(max(0, int(y1 * args.scale)), min(height, int(y2 * args.scale) + 1)):
            row = (height - 1 - py) * width
            for px in range(max(0, int(x1 * args.scale)), min(width, int(x2 * args.scale) + 1)):
                at = (row + px) * 3
                for channel in range(3):
                    value = colour[channel]
                    if blend:
                        value = max(value, pixels[at + channel])
                    pixels[at + channel] = value

    for x, y, w, h in blocks:
        fill(x, y, x + w, y + h, (40, 40, 40))
        for edge in ((x, y, x + w, y), (x, y + h, x + w, y + h), (x, y, x, y + h), (x + w, y, x + w, y + h)):
            fill(*edge, (120, 120, 120))

    # full colour at twice the capacity
    for kind, ratio, x1, y1, x2, y2 in read_report(args.report):
        level = min(255, int(128 * ratio))
        colour = (level, 0, 0) if kind == "horizontal" else (0, level // 2, level)
        fill(x1, y1, x2, y2, colour, blend=True)

    write_png(args.out, pixels, width, height)


if __name__ == "__main__":
    main()
