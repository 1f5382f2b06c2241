#!/usr/bin/env python3
"""Bump sources for the shift-window IR runs, and their table of worst drops against the limit."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

import numpy as np

from ir_map import draw_map


class CheckError(Exception):
    pass


def write_sources(args):
    try:
        with open(args.toml, "rb") as handle:
            points = tomllib.load(handle)["power"]["sources"][args.net]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{args.toml}: no sources for {args.net} ({error})")
    if not points:
        raise CheckError(f"{args.toml}: no sources for {args.net}")
    lines = []
    for point in points:
        if len(point) != 3 or point[0] != args.layer:
            raise CheckError(f"{args.toml}: source {point} of {args.net} is not a point on {args.layer}")
        lines.append(f"{float(point[1]):.4f}, {float(point[2]):.4f}, {args.size_um:.4f}, {args.voltage}\n")
    Path(args.output).write_text("".join(lines))
    print(f"shift_ir: {len(lines)} sources of {args.net} on {args.layer}, written to {args.output}")


def read_pins(path, supply, ground):
    instances, xs, ys, drops = [], [], [], []
    try:
        with open(path, newline="") as table:
            for number, row in enumerate(csv.DictReader(table), start=2):
                try:
                    voltage = float(row["Voltage"])
                    xs.append(float(row["X location"]))
                    ys.append(float(row["Y location"]))
                except (KeyError, TypeError, ValueError):
                    raise CheckError(f"{path}:{number}: unreadable row {row}")
                instances.append(row["Instance"])
                drops.append(voltage if ground else supply - voltage)
    except OSError as error:
        raise CheckError(str(error))
    if not drops:
        raise CheckError(f"{path}: no pins")
    return instances, np.array(xs), np.array(ys), np.array(drops)


def load_summary(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise CheckError(f"{path}: {error}")


def check_phases(summaries):
    # Every register and tile fires in exactly one window, and every window
    # fires a tile.
    fired = {}
    for windows, summary in summaries:
        if not summary["firing_tiles"]:
            raise CheckError(f"window {windows}: no tile fires")
        for tile in summary["firing_tiles"]:
            fired.setdefault(tile, []).append(windows)
    registers = {summary["registers"] - summary["test_clock_registers"] for _, summary in summaries}
    firing = sum(summary["firing_registers"] for _, summary in summaries)
    if len(registers) != 1 or firing != registers.pop():
        raise CheckError(f"{firing} registers fire over the windows, not every phase register once")
    tiles = {tile["instance"] for _, summary in summaries for tile in summary["tiles"]}
    for tile in sorted(tiles):
        if len(fired.get(tile, [])) != 1:
            raise CheckError(f"{tile} fires in windows {fired.get(tile, [])}, not in exactly one")


def report(args):
    rails = [(args.power_net, False), (args.ground_net, True)]
    summaries = [(windows, load_summary(path)) for windows, path, _ in args.run]
    if args.level == "core":
        check_phases(summaries)

    rows, notes = [], []
    for (windows, path, image), (_, summary) in zip(args.run, summaries):
        supply = float(summary["supply"])
        limit_v = supply * args.limit_pct / 100.0
        power_w = float(summary["power_w"]) + float(summary.get("tile_power_w", 0.0))
        tiles = {tile["instance"]: tile for tile in summary.get("tiles", [])}
        for net, ground in rails:
            if net not in summary["voltages"]:
                raise CheckError(f"{path}: no voltages of {net}")
            instances, xs, ys, drops = read_pins(summary["voltages"][net], supply, ground)
            worst = int(drops.argmax())
            passed = drops[worst] <= limit_v
            rows.append([args.level, windows, net, f"{drops[worst] * 1000:.2f}",
                         f"{100.0 * drops[worst] / supply:.3f}", f"{args.limit_pct:.2f}",
                         "pass" if passed else "FAIL", f"{power_w * 1000:.2f}", instances[worst]])

            tile_pins, keep = [], np.ones(len(drops), bool)
            for index, instance in enumerate(instances):
                if instance in tiles:
                    tile_pins.append((drops[index], instance))
                    keep[index] = False
            if len(tile_pins) != len(tiles):
                raise CheckError(f"{path}: {len(tiles) - len(tile_pins)} tiles have no {net} pin voltage")
            if tile_pins:
                drop, holder = max(tile_pins)
                notes.append(f"window {windows} {net}: worst at the tiles' pins {drop * 1000:.2f} mV "
                             f"({100.0 * drop / supply:.3f}%) at {holder}")
            areas = [(*tiles[instance]["box"], drop) for drop, instance in tile_pins]
            output = Path(f"{image}_{net.lower()}.png")
            output.parent.mkdir(parents=True, exist_ok=True)
            draw_map(xs[keep], ys[keep], drops[keep], limit_v, args.bin_um, output, areas)
        notes.append(f"window {windows}: layout {summary['layout']}, parasitics {summary['parasitics']}, "
                     f"{power_w * 1000:.2f} mW in {summary['window_ps']} ps, maps {image}_*.png")

    header = ["level", "window", "rail", "worst_mV", "worst_pct", "limit_pct", "result", "power_mW", "worst_pin"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    text = "\n".join(lines + [""] + notes) + "\n"
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    Path(args.table).write_text(text)
    print(text, end="")
    failed = [row for row in rows if row[6] != "pass"]
    if failed:
        print(f"shift_ir: FAIL, {len(failed)} of {len(rows)} window rails over {args.limit_pct}%")
        return 1
    print(f"shift_ir: PASS, {len(rows)} window rails within {args.limit_pct}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    sources = commands.add_parser("sources", help="bump feed points as a voltage source file")
    sources.add_argument("--toml", required=True, help="power sources written by the bump script")
    sources.add_argument("--net", required=True)
    sources.add_argument("--voltage", type=float, required=True)
    sources.add_argument("--layer", required=True, help="layer that every point must be on")
    sources.add_argument("--size-um", type=float, required=True, help="side of each source's square")
    sources.add_argument("--output", required=True)

    table = commands.add_parser("report", help="worst drop of each window and rail against the limit")
    table.add_argument("--level", choices=["tile", "core"], required=True)
    table.add_argument("--run", nargs=3, action="append", required=True, metavar=("WINDOWS", "SUMMARY", "IMAGE"),
                       help="windows that a run stands for, its summary, and the stem of its maps")
    table.add_argument("--limit-pct", type=float, required=True)
    table.add_argument("--power-net", default="VDD")
    table.add_argument("--ground-net", default="VSS")
    table.add_argument("--bin-um", type=float, default=0.5)
    table.add_argument("--table", required=True)

    args = parser.parse_args()
    try:
        if args.command == "sources":
            write_sources(args)
            return 0
        return report(args)
    except CheckError as error:
        print(f"shift_ir: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
