#!/usr/bin/env python3
"""Worst static IR drop of the top's full-load estimate, per rail, against the limit."""

import argparse
import csv
import json
import sys
from pathlib import Path

import numpy as np

from ir_map import draw_map


class CheckError(Exception):
    pass


def read_pins(path, supply, ground):
    rows = []
    try:
        with open(path, newline="") as table:
            for number, row in enumerate(csv.DictReader(table), start=2):
                try:
                    voltage = float(row["Voltage"])
                    x = float(row["X location"])
                    y = float(row["Y location"])
                except (KeyError, TypeError, ValueError):
                    raise CheckError(f"{path}:{number}: unreadable row {row}")
                rows.append((row["Instance"], x, y, voltage if ground else supply - voltage))
    except OSError as error:
        raise CheckError(str(error))
    if not rows:
        raise CheckError(f"{path}: no pins")
    return rows


def report(args):
    try:
        summary = json.loads(Path(args.summary).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{args.summary}: {error}")
    supply = float(summary["supply"])
    limit_v = supply * args.limit_pct / 100.0
    tiles = {tile["instance"]: tile["box"] for tile in summary["tiles"]}
    power_mw = 1000.0 * (float(summary["top_power_w"]) + len(tiles) * float(summary["tile_power_w"]))

    rows, notes = [], []
    for net, ground in ((args.power_net, False), (args.ground_net, True)):
        if net not in summary["voltages"]:
            raise CheckError(f"{args.summary}: no voltages of {net}")
        pins = read_pins(summary["voltages"][net], supply, ground)
        cells = [pin for pin in pins if pin[0] not in tiles]
        tile_pins = [pin for pin in pins if pin[0] in tiles]
        if len({pin[0] for pin in tile_pins}) != len(tiles):
            raise CheckError(f"{net}: {len(tiles) - len({pin[0] for pin in tile_pins})} tiles have no pin voltage")
        worst = max(cells, key=lambda pin: pin[3])
        worst_tile = max(tile_pins, key=lambda pin: pin[3])
        passed = worst[3] <= limit_v and worst_tile[3] <= limit_v
        rows.append([net, f"{worst[3] * 1000:.2f}", f"{100.0 * worst[3] / supply:.3f}",
                     f"{worst[1]:.1f}", f"{worst[2]:.1f}", worst[0],
                     f"{100.0 * worst_tile[3] / supply:.3f}", worst_tile[0],
                     f"{args.limit_pct:.2f}", "pass" if passed else "FAIL"])

        areas = [(*tiles[pin[0]], pin[3]) for pin in tile_pins]
        output = Path(f"{args.image}_{net.lower()}.png")
        output.parent.mkdir(parents=True, exist_ok=True)
        draw_map(np.array([pin[1] for pin in cells]), np.array([pin[2] for pin in cells]),
                 np.array([pin[3] for pin in cells]), limit_v, args.bin_um, output, areas)
    notes.append(f"layout {summary['layout']}, {power_mw:.2f} mW ({1000.0 * float(summary['top_power_w']):.2f} mW "
                 f"in the top's cells at activity {float(summary['activity']):.4f}), maps {args.image}_*.png")

    header = ["rail", "worst_mV", "worst_pct", "x_um", "y_um", "worst_pin",
              "tile_pct", "worst_tile", "limit_pct", "result"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    text = "\n".join(lines + [""] + notes) + "\n"
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(text)
    print(text, end="")
    failed = [row for row in rows if row[-1] != "pass"]
    if failed:
        print(f"core_ir: FAIL, {len(failed)} of {len(rows)} rails over {args.limit_pct}%")
        return 1
    print(f"core_ir: PASS, both rails within {args.limit_pct}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="summary written by scripts/core_ir.tcl")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--power-net", default="VDD")
    parser.add_argument("--ground-net", default="VSS")
    parser.add_argument("--bin-um", type=float, default=0.5)
    parser.add_argument("--image", required=True, help="stem of the maps")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    try:
        return report(args)
    except CheckError as error:
        print(f"core_ir: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
