#!/usr/bin/env python3
"""Writes the scan chain definitions of the switch core for chip test."""
import argparse
import json
import sys

TILES = 8
TILE_CHAINS = 12
TOP_CHAINS = 10
FIRST_TOP_PORT = TILES * TILE_CHAINS


class ChainError(Exception):
    pass


def read_chains(path, design, count):
    with open(path) as handle:
        data = json.load(handle)
    if data.get("design") != design:
        raise ChainError(f"{path}: design {data.get('design')!r}, expected {design!r}")
    chains = data.get("chains")
    if not isinstance(chains, list) or len(chains) != count:
        raise ChainError(f"{path}: {0 if not isinstance(chains, list) else len(chains)} chains, expected {count}")
    for chain in chains:
        for key in ("scan_in", "scan_out", "length", "scan_out_parity", "flops"):
            if key not in chain:
                raise ChainError(f"{path}: chain {chain.get('scan_in')} has no {key}")
        if chain["length"] != len(chain["flops"]):
            raise ChainError(f"{path}: chain {chain['scan_in']} gives length {chain['length']} "
                             f"and lists {len(chain['flops'])} flops")
    return sorted(chains, key=lambda chain: port_index(chain["scan_in"]))


def port_index(name):
    if not (name.startswith("scan_in[") and name.endswith("]")):
        raise ChainError(f"scan input {name!r} is not scan_in[N]")
    return int(name[len("scan_in["):-1])


def definitions(tile_chains, core_chains):
    rows = []
    for tile in range(TILES):
        for number, chain in enumerate(tile_chains):
            if port_index(chain["scan_in"]) != number:
                raise ChainError(f"tile chains are not numbered 0 to {TILE_CHAINS - 1}")
            port = tile * TILE_CHAINS + number
            rows.append({
                "chain": port,
                "scan_in": f"scan_in[{port}]",
                "scan_out": f"scan_out[{port}]",
                "partition": f"u_tile{tile}",
                "phase": tile // 2,
                "length": chain["length"],
                "scan_out_parity": chain["scan_out_parity"],
                "flops": [(f"u_tile{tile}/{name}", parity) for name, parity in chain["flops"]],
            })
    for chain in core_chains:
        port = port_index(chain["scan_in"])
        if not FIRST_TOP_PORT <= port < FIRST_TOP_PORT + TOP_CHAINS:
            raise ChainError(f"top chain on scan_in[{port}], outside {FIRST_TOP_PORT} to {FIRST_TOP_PORT + TOP_CHAINS - 1}")
        rows.append({
            "chain": port,
            "scan_in": chain["scan_in"],
            "scan_out": chain["scan_out"],
            "partition": "top",
            "phase": 0,
            "length": chain["length"],
            "scan_out_parity": chain["scan_out_parity"],
            "flops": list(chain["flops"]),
        })
    ports = [row["chain"] for row in rows]
    if sorted(ports) != list(range(FIRST_TOP_PORT + TOP_CHAINS)):
        raise ChainError("the chains do not cover scan_in[0] to scan_in[105] once each")
    return sorted(rows, key=lambda row: row["chain"])


def write(rows, path):
    lines = [
        "# Scan chains of xbar_core, written by scripts/write_chain_definitions.py",
        "# Shift on the chain's phase with scan_en high; the first four edges of",
        "# every phase after the release of rst_n capture. Position 0 is next to",
        "# scan_in. Parity: inversions from scan_in to the flop's stored value,",
        "# modulo 2; scan_out adds one more where the chain's scan_out parity is 1.",
        "#",
        "# Shift clocks (interface specification, Test mode):",
        "# - test_mode = 1 replaces clk and pclk with four shift phases from",
        "#   u_shift_clk_gen: each is test_clk divided by four, and phase n rises",
        "#   2.5 ns (one test_clk period) after phase n-1.",
        "# - Phase 0 clocks the top (both domains), u_tile0 and u_tile1; phase 1",
        "#   u_tile2 and u_tile3; phase 2 u_tile4 and u_tile5; phase 3 u_tile6 and",
        "#   u_tile7. Phases 1 to 3 also clock the top's scan_en retiming flop of",
        "#   their tiles.",
        "# - rst_n is a synchronous input to test_clk and must stay high through",
        "#   shift and capture; the phases stand still while it is low. Released",
        "#   before test_clk edge n, phase 0 first rises at edge n+2 and phases",
        "#   1, 2, 3 at edges n+3, n+4, n+5. The core leaves reset at phase-0",
        "#   edge 4.",
        "# - scan_en is sampled by phase 0 and reaches the flops of phases 1, 2",
        "#   and 3 at their next rising edge, in that order: a value sampled at",
        "#   phase-0 edge k (k >= 4) governs edge k+1 of every phase. The",
        "#   retiming flops are cleared by the core reset, so the first four",
        "#   edges of every phase after the release capture.",
        "# - Each chain's scan_in is sampled, and its scan_out changes, on the",
        "#   chain's phase. Capture uses the same clocks with scan_en low.",
        "",
        "chain  scan_in       scan_out       partition  phase  length  scan_out_parity",
    ]
    for row in rows:
        lines.append(f"{row['chain']:5d}  {row['scan_in']:<12s}  {row['scan_out']:<13s}  {row['partition']:<9s}  "
                     f"{row['phase']:5d}  {row['length']:6d}  {row['scan_out_parity']:15d}")
    for row in rows:
        lines.append("")
        lines.append(f"chain {row['chain']} ({row['partition']}, phase {row['phase']}, {row['length']} flops)")
        for position, (name, parity) in enumerate(row["flops"]):
            lines.append(f"  {position:4d} {parity} {name}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tile-chains", required=True, help="the tile's scan_chains.json")
    parser.add_argument("--core-chains", required=True, help="the top's scan_chains.json")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        rows = definitions(read_chains(args.tile_chains, "xbar_tile", TILE_CHAINS),
                           read_chains(args.core_chains, "xbar_core", TOP_CHAINS))
    except (ChainError, OSError, ValueError) as error:
        print(f"write_chain_definitions: FAIL, {error}", file=sys.stderr)
        return 1
    write(rows, args.output)
    flops = sum(row["length"] for row in rows)
    print(f"write_chain_definitions: {len(rows)} chains, {flops} flops, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
