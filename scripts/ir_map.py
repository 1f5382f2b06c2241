#!/usr/bin/env python3
"""Draw a static IR-drop map from the sign-off's per-pin voltage table."""

import argparse
import csv
import struct
import sys
import zlib
from pathlib import Path

import numpy as np


def read_voltages(path, supply, ground):
    xs, ys, drops = [], [], []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage if ground else supply - voltage)
    if not drops:
        raise ValueError(f"{path}: no rows")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(values):
    # Blue for no drop through green and yellow to red at the scale's top
    stops = np.array([[0, 0, 128], [0, 128, 255], [0, 200, 0], [255, 230, 0], [230, 0, 0]], float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    fraction = (position - low)[..., None]
    return (stops[low] * (1 - fraction) + stops[low + 1] * fraction).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                           chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(xs, ys, drops, limit_v, bin_um, output, areas=()):
    """Write the map of the worst drop in each bin; areas are (x0, y0, x1, y1, drop) painted whole."""
    right = max([xs.max() if len(xs) else 0.0] + [area[2] for area in areas])
    top = max([ys.max() if len(ys) else 0.0] + [area[3] for area in areas])
    columns = int(np.ceil(right / bin_um)) + 1
    rows = int(np.ceil(top / bin_um)) + 1
    grid = np.full((rows, columns), np.nan)
    for x0, y0, x1, y1, drop in areas:
        row_slice = slice(rows - 1 - int(y1 / bin_um), rows - int(y0 / bin_um))
        column_slice = slice(int(x0 / bin_um), int(x1 / bin_um) + 1)
        grid[row_slice, column_slice] = np.fmax(grid[row_slice, column_slice], drop)
    column = (xs / bin_um).astype(int)
    row = rows - 1 - (ys / bin_um).astype(int)
    np.fmax.at(grid, (row, column), drops)

    pixels = colour(np.nan_to_num(grid, nan=0.0) / limit_v)
    pixels[np.isnan(grid)] = 0
    scale = max(1, 400 // max(rows, columns))
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)
    write_png(output, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltages", required=True, help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground net")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit, top of the colour scale")
    parser.add_argument("--bin-um", type=float, default=0.5)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        xs, ys, drops = read_voltages(args.voltages, args.supply, args.ground)
    except (OSError, KeyError, ValueError) as error:
        print(f"ir_map: FAIL, {error}")
        sys.exit(1)

    draw_map(xs, ys, drops, args.supply * args.limit_pct / 100.0, args.bin_um, args.output)

    worst = drops.max()
    print(f"ir_map: {len(drops)} pins, worst drop {worst * 1000:.2f} mV "
          f"({100.0 * worst / args.supply:.3f}% of {args.supply} V), limit {args.limit_pct}%, "
          f"map {args.output}")


if __name__ == "__main__":
    main()
