#!/usr/bin/env python3
"""Draws the global route's congestion report over the top's outline as a PNG."""
import argparse
import re
import struct
import sys
import zlib

VIOLATION = re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
DIE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.MULTILINE)
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)", re.MULTILINE)
TILE = re.compile(r"^\s*-\s+(\S+)\s+xbar_tile\s+\+\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.MULTILINE)

BACKGROUND = (40, 40, 40)
TILE_FILL = (120, 120, 140)


def read_outline(def_path, tile_size):
    text = open(def_path).read()
    units = UNITS.search(text)
    die = DIE.search(text)
    if not units or not die:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    tiles = [(int(x) / dbu, int(y) / dbu, int(x) / dbu + tile_size[0], int(y) / dbu + tile_size[1])
             for _, x, y in TILE.findall(text)]
    if not tiles:
        sys.exit(f"{def_path}: no xbar_tile instances")
    return (x0, y0, x1, y1), tiles


def colour(overflow, worst):
    # Yellow at one track over, red at the worst.
    share = max(0.0, min(1.0, overflow / worst)) if worst else 1.0
    return (255, int(230 * (1.0 - share)), 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF, for the outline and the tiles")
    parser.add_argument("--tile-size", nargs=2, type=float, default=[74.304, 79.92], metavar=("W", "H"))
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per micron")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    (x0, y0, x1, y1), tiles = read_outline(args.def_path, args.tile_size)
    violations = [(int(congestion), *map(float, box))
                  for _, _, congestion, *box in VIOLATION.findall(open(args.report).read())]
    width = int((x1 - x0) * args.scale) + 1
    height = int((y1 - y0) * args.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, rgb):
        left, bottom, right, top = box
        for row in range(max(0, int((y1 - top) * args.scale)), min(height, int((y1 - bottom) * args.scale) + 1)):
            start = max(0, int((left - x0) * args.scale))
            end = min(width, int((right - x0) * args.scale) + 1)
            pixels[(row * width + start) * 3:(row * width + end) * 3] = bytes(rgb) * (end - start)

    for tile in tiles:
        fill(tile, TILE_FILL)
    worst = max((overflow for overflow, *_ in violations), default=0)
    for overflow, *box in sorted(violations):
        fill(box, colour(overflow, worst))
    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {len(violations)} gcell edges over capacity, worst {worst} tracks over, {len(tiles)} tiles")


if __name__ == "__main__":
    main()
