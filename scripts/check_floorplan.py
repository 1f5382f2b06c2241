#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the plan."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

NUM_PORTS = 16
SLICE_BITS = 64
FLIT_BITS = 512
NUM_TILES = 8
CHAIN_MAX_FLOPS = 400
CHAIN_BALANCE_PCT = 10.0
SLVT_MAX_PCT = 28.0
CHANNEL_MAX_UM = 12.0
TILE_GAP_MAX_UM = 2.0
INNER_CHANNELS = {2: "inner_west", 4: "inner_east"}
ASPECT_RANGE = (5.0, 7.0)
TILE_UTILISATION_PCT = 50.0
UTILISATION_TOLERANCE_PCT = 2.0
VERTICAL_PIN_LAYERS = {"M3", "M5", "M7"}
LEVEL_TOP_LAYER = {"tile": "M5", "core": "M7"}
TILE_SCAN_CHAINS = 12
TOP_SCAN_CHAINS = 10
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
WEST_PORTS = re.compile(r"^(clk|pclk|test_clk|rst_n|presetn|test_mode|apb_|scan_)")


class CheckError(Exception):
    pass


# DEF READING
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {
        "die": [int(value) / scale for value in die.groups()],
        "pins": {},
        "components": {},
    }

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        raise CheckError(f"{path}: no PINS section")
    for statement in pins.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        name = statement.split()[1].replace("\\", "")
        if "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            raise CheckError(f"{path}: pin {name} has no layer or place")
        design["pins"][name] = {
            "layer": layer.group(1),
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
        }

    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not components:
        raise CheckError(f"{path}: no COMPONENTS section")
    for statement in components.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement.startswith("- "):
            continue
        words = statement.split()
        words[1] = words[1].replace("\\", "")
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        design["components"][words[1]] = {
            "master": words[2],
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "orient": place.group(3) if place else None,
        }
    return design


def row_area(path):
    text = Path(path).read_text()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ \S+ -?\d+ (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) \d+", text, re.M)
    if len(rows) < 2:
        raise CheckError(f"{path}: fewer than two rows")
    heights = sorted({int(row[0]) for row in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:])) / scale
    return sum(int(count) * int(lines) * int(step) for _, count, lines, step in rows) / scale * row_height


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_make_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# CHECKS
class Report:
    def __init__(self):
        self.results = []

    def add(self, name, passed, detail):
        self.results.append((name, passed, detail))

    def print(self):
        for name, passed, detail in self.results:
            print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        failed = sum(1 for result in self.results if not result[1])
        print(f"{len(self.results) - failed} passed, {failed} failed")
        return failed


def bus_bit(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def tile_port_of(bus, index, skid_depth):
    if bus in ("in_flit", "out_flit"):
        return index // SLICE_BITS
    if bus in ("ctl_in_en", "ctl_xbar_valid", "ctl_out_load"):
        return index
    if bus == "ctl_xbar_port":
        return index // 4
    if bus in ("ctl_skid_read", "ctl_skid_write"):
        return index // skid_depth
    return None


def check_tile_pins(design, report):
    pins = design["pins"]
    x0, y0, x1, y1 = design["die"]
    skid_depth = sum(1 for name in pins if name.startswith("ctl_skid_read[")) // NUM_PORTS
    if skid_depth not in (1, 2):
        report.add("pins.skid_depth", False, f"ctl_skid_read gives SKID_DEPTH {skid_depth}")
        return

    expected = {f"in_flit[{i}]" for i in range(NUM_PORTS * SLICE_BITS)}
    expected |= {f"out_flit[{i}]" for i in range(NUM_PORTS * SLICE_BITS)}
    for bus, width in (("ctl_in_en", 16), ("ctl_xbar_valid", 16), ("ctl_xbar_port", 64),
                       ("ctl_out_load", 16), ("ctl_skid_read", 16 * skid_depth),
                       ("ctl_skid_write", 16 * skid_depth), ("scan_in", TILE_SCAN_CHAINS),
                       ("scan_out", TILE_SCAN_CHAINS)):
        expected |= {f"{bus}[{i}]" for i in range(width)}
    expected |= {"clk", "scan_en", "test_mode"}
    missing = sorted(expected - set(pins))
    extra = sorted(set(pins) - expected)
    report.add("pins.present", not missing and not extra,
               f"{len(pins)} signal pins, missing {missing[:4]}, unexpected {extra[:4]}")

    wrong_side = []
    for name, pin in pins.items():
        bus, index = bus_bit(name)
        port = tile_port_of(bus, index, skid_depth)
        north = abs(pin["y"] - y1) < 0.5
        south = abs(pin["y"] - y0) < 0.5
        want_north = port is not None and port < NUM_PORTS // 2
        if (want_north and not north) or (not want_north and not south):
            wrong_side.append(name)
    report.add("pins.sides", not wrong_side,
               f"{len(wrong_side)} pins off their edge {wrong_side[:4]}")

    bad_layer = sorted(name for name, pin in pins.items() if pin["layer"] not in VERTICAL_PIN_LAYERS - {"M7"})
    report.add("pins.layers", not bad_layer, f"{len(bad_layer)} pins off M3/M5 {bad_layer[:4]}")

    for edge, ports in (("north", range(0, 8)), ("south", range(8, 16))):
        keys = []
        for bit in range(SLICE_BITS):
            for port in ports:
                for bus in ("in_flit", "out_flit"):
                    keys.append(f"{bus}[{port * SLICE_BITS + bit}]")
        xs = [pins[key]["x"] for key in keys if key in pins]
        ordered = len(xs) == len(keys) and all(a < b for a, b in zip(xs, xs[1:]))
        report.add(f"pins.order_{edge}", ordered,
                   f"{len(xs)} flit pins, bit-major order {'kept' if ordered else 'broken'}")


def check_core_pins(design, report):
    pins = design["pins"]
    x0, y0, x1, y1 = design["die"]
    tiles = tile_boxes(design)
    if len(tiles) != NUM_TILES:
        return
    centre_lo = tiles[2][0] + tiles[2][2]
    centre_hi = tiles[5][0]
    wrong = []
    for name, pin in pins.items():
        bus, index = bus_bit(name)
        north = abs(pin["y"] - y1) < 0.5
        south = abs(pin["y"] - y0) < 0.5
        west = abs(pin["x"] - x0) < 0.5
        if bus in ("in_flit", "out_flit"):
            port, bit = divmod(index, FLIT_BITS)
            tile = bit // SLICE_BITS
            on_stretch = tiles[tile][0] <= pin["x"] <= tiles[tile][0] + tiles[tile][2]
            good = on_stretch and (north if port < 8 else south)
        elif bus in ("out_valid", "gnt_valid"):
            good = (north if index < 8 else south) and centre_lo <= pin["x"] <= centre_hi
        elif bus in ("out_class", "gnt_vc"):
            good = (north if index // 2 < 8 else south) and centre_lo <= pin["x"] <= centre_hi
        elif bus in ("req_valid", "credit_return"):
            good = (north if index // 4 < 8 else south) and centre_lo <= pin["x"] <= centre_hi
        elif bus == "req_dest":
            good = (north if index // 16 < 8 else south) and centre_lo <= pin["x"] <= centre_hi
        elif bus == "req_class":
            good = (north if index // 8 < 8 else south) and centre_lo <= pin["x"] <= centre_hi
        elif WEST_PORTS.match(name):
            good = west
        else:
            good = False
        if not good:
            wrong.append(name)
    report.add("pins.sides", not wrong, f"{len(wrong)} of {len(pins)} pins off their stretch {wrong[:4]}")


def tile_boxes(design):
    boxes = []
    for index in range(NUM_TILES):
        component = design["components"].get(f"u_tile{index}")
        if component is None or component["x"] is None:
            return []
        boxes.append([component["x"], component["y"], design["tile_size"][0], design["tile_size"][1],
                      component["orient"]])
    return boxes


def check_core_floorplan(design, report):
    x0, y0, x1, y1 = design["die"]
    tiles = tile_boxes(design)
    report.add("macros.tiles", len(tiles) == NUM_TILES, f"{len(tiles)} of {NUM_TILES} tiles placed")
    if len(tiles) != NUM_TILES:
        return
    ordered = all(a[0] < b[0] for a, b in zip(tiles, tiles[1:]))
    report.add("macros.order", ordered, "u_tile0 to u_tile7 west to east" if ordered else "tiles out of order")
    orients = sorted({tile[4] for tile in tiles})
    report.add("macros.orientation", orients == ["N"], f"orientations {orients}")

    west = tiles[0][0] - x0
    east = x1 - (tiles[7][0] + tiles[7][2])
    centre = tiles[4][0] - (tiles[3][0] + tiles[3][2])
    north = min(y1 - (tile[1] + tile[3]) for tile in tiles)
    south = min(tile[1] - y0 for tile in tiles)
    # The gaps west of u_tile3 and east of u_tile4 are the loop region's
    # inner channels; every other pair of neighbours abuts.
    spacing = [tiles[i + 1][0] - (tiles[i][0] + tiles[i][2]) for i in range(NUM_TILES - 1)]
    gaps = [width for i, width in enumerate(spacing) if i != 3 and i not in INNER_CHANNELS]
    channels = {"west": west, "centre": centre, "north": north, "south": south}
    channels.update({name: spacing[i] for i, name in INNER_CHANNELS.items()})
    wide = {name: width for name, width in channels.items() if width > CHANNEL_MAX_UM + 1e-6}
    report.add("channels.width", not wide,
               ", ".join(f"{name} {width:.2f} um" for name, width in channels.items()))
    report.add("channels.tile_gaps", max(gaps) <= TILE_GAP_MAX_UM and east <= TILE_GAP_MAX_UM,
               f"largest gap between neighbours outside the channels {max(gaps):.2f} um, east edge {east:.2f} um")
    aspect = (x1 - x0) / (y1 - y0)
    report.add("outline.aspect", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1],
               f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f}:1")


def netlist_masters(path):
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S+\s*\(", re.M)
    return cell.findall(Path(path).read_text())


def check_utilisation(masters, core, sizes, report):
    area = 0.0
    unknown = set()
    if not masters:
        report.add("utilisation.floorplan", False, "no cells in the synthesized netlist")
        return
    for master in masters:
        if PHYSICAL_ONLY.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    if unknown:
        report.add("utilisation.floorplan", False, f"no LEF size for {sorted(unknown)[:4]}")
        return
    percent = 100.0 * area / core
    good = abs(percent - TILE_UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT
    report.add("utilisation.floorplan", good,
               f"{area:.1f} um2 of synthesized cells in {core:.1f} um2 of core: {percent:.1f}%")


def check_slvt(design, report):
    cells = [c["master"] for c in design["components"].values() if not PHYSICAL_ONLY.match(c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    percent = 100.0 * slvt / max(len(cells), 1)
    report.add("cells.slvt_share", percent <= SLVT_MAX_PCT, f"{slvt} of {len(cells)} cells SLVT: {percent:.1f}%")


def check_chains(design, chains_path, expected_chains, report):
    chains = json.loads(Path(chains_path).read_text())["chains"]
    lengths = [len(chain["flops"]) for chain in chains]
    stated = [chain.get("length") for chain in chains]
    report.add("scan.count", len(chains) == expected_chains, f"{len(chains)} chains, {expected_chains} planned")
    if not chains:
        return
    report.add("scan.length", max(lengths) <= CHAIN_MAX_FLOPS and lengths == stated,
               f"longest {max(lengths)} flops, limit {CHAIN_MAX_FLOPS}")
    balance = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    report.add("scan.balance", balance <= CHAIN_BALANCE_PCT, f"{min(lengths)} to {max(lengths)} flops, {balance:.1f}% apart")

    listed = [flop for chain in chains for flop, _ in chain["flops"]]
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    outside = sorted(set(listed) - scan_flops)
    left_out = sorted(scan_flops - set(listed))
    twice = len(listed) - len(set(listed))
    report.add("scan.partition", not outside and not left_out and twice == 0,
               f"{len(set(listed))} flops in chains, {len(outside)} not scan flops of this level, "
               f"{len(left_out)} scan flops in no chain, {twice} listed twice")


def check_settings(settings, level, report):
    layer = settings.get("MAX_ROUTING_LAYER")
    report.add("settings.top_layer", layer == LEVEL_TOP_LAYER[level],
               f"MAX_ROUTING_LAYER {layer}, plan {LEVEL_TOP_LAYER[level]}")
    if level == "tile":
        utilisation = settings.get("TILE_UTILIZATION")
        report.add("settings.utilisation", utilisation is not None and float(utilisation) == TILE_UTILISATION_PCT,
                   f"TILE_UTILIZATION {utilisation}, plan {TILE_UTILISATION_PCT:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "core"], required=True)
    parser.add_argument("--floorplan-def", required=True, help="DEF after the floorplan, before placement")
    parser.add_argument("--placed-def", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--synth-netlist", required=True, help="netlist that the outline was sized from")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, and the tile LEF for the core")
    args = parser.parse_args()

    report = Report()
    try:
        sizes = read_macro_sizes(args.lef)
        settings = read_make_settings(args.config)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed_def)
        check_settings(settings, args.level, report)
        if args.level == "tile":
            check_utilisation(netlist_masters(args.synth_netlist), row_area(args.floorplan_def), sizes, report)
            check_tile_pins(placed, report)
            check_chains(placed, args.chains, TILE_SCAN_CHAINS, report)
        else:
            if "xbar_tile" not in sizes:
                raise CheckError("no tile LEF given")
            placed["tile_size"] = sizes["xbar_tile"]
            check_core_floorplan(placed, report)
            check_core_pins(placed, report)
            check_chains(placed, args.chains, TOP_SCAN_CHAINS, report)
        check_slvt(placed, report)
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        report.add("inputs", False, str(error))
    sys.exit(1 if report.print() else 0)


if __name__ == "__main__":
    main()
