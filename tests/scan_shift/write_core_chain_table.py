#!/usr/bin/env python3
import argparse
import re

from write_chain_table import chain_table, classify, read_chains, report_errors

TILE_CHAINS = 12
TOP_CHAINS = 10
FIRST_TOP_PORT = 96
NUM_PORTS = 16
HALF_PORTS = 8
PORT_BITS = 4
CLASS_BITS = 2
SKID_DEPTH = 2

# TOP FLOP KINDS
# As the testbench numbers them. FLOP_INDEX_1 and FLOP_INDEX_2 hold sources as
# chain * CORE_LONGEST_CHAIN + position.
OTHER = 0    # not predicted, only required to be known after the capture
COPY = 1     # takes the value of source 1
LOAD_IF = 2  # takes source 2 where source 1 is 1, else holds

REGISTER_NAME = re.compile(r"(.+)\$_[A-Z0-9]+_[A-Z0-9]*_?")

# NETLIST FLOPS
# Flops and latches by cell name, scan flops first. The top's non-scan flops
# are the reset synchronisers and their copies, the shift-clock generator's
# phase flops and the scan_en retiming.
SEQUENTIAL_CELL = re.compile(r"^\s*((?:SDF|DFF|DHL|DLL)\w*)\s+\\?(\S+)\s*\(", re.MULTILINE)
TOP_NON_SCAN = re.compile(r"(u_rst_sync|u_apb_regs\.u_preset_sync_pclk|u_shift_clk_gen\.u_test_rst_sync)"
                          r"\.(first_stage|rst_n_sync)\$.*"
                          r"|u_apb_regs\.u_preset_sync_clk\.(first_stage|q)\$.*"
                          r"|u_shift_clk_gen\.phase_source\[[0-3]\]\$.*|u_rst_copy_\w+\.\w+\$.*|u_scan_en_retime[0-3]\.\w+\$.*")


def register_of(name):
    match = REGISTER_NAME.fullmatch(name)
    return match.group(1) if match else None


def netlist_flops(path):
    with open(path) as handle:
        text = handle.read()
    scan, other = set(), set()
    for cell, name in SEQUENTIAL_CELL.findall(text):
        (scan if cell.startswith("SDF") else other).add(name)
    return scan, other


def check_netlist(path, chained, allowed, level):
    scan, other = netlist_flops(path)
    errors = [f"{level} flop {name} of the chain file is no scan flop of {path}" for name in sorted(chained - scan)]
    errors += [f"{level} scan flop {name} is in no chain" for name in sorted(scan - chained)]
    errors += [f"{level} flop {name} is not a scan flop" for name in sorted(other) if not allowed.fullmatch(name)]
    return errors, len(scan), len(other)


def classify_top(name):
    return [OTHER, 0, 0, 0] if register_of(name) else None


# REGISTER TRANSFERS
# Transfers of the top that need no logic but a register, so the capture
# value follows from the loaded pattern while core_rst_n is high.
def transfers():
    relations = {}
    for half, side in enumerate(("north", "south")):
        for local in range(HALF_PORTS):
            port = half * HALF_PORTS + local
            control = f"u_flit_ctrl_{side}.g_output[{local}].u_skid_ctrl"
            schedule = f"u_allocator.g_output[{port}].u_sched"
            relations[f"u_flit_ctrl_{side}.ctl_in_en[{local}]"] = (COPY, f"u_allocator.g_input[{port}].u_accept.gnt_valid", None)
            relations[f"{control}.flit_valid"] = (COPY, f"{schedule}.match_valid", None)
            relations[f"{control}.ctl_xbar_valid"] = (COPY, f"{control}.flit_valid", None)
            relations[f"{control}.loading_valid"] = (COPY, f"{control}.ctl_out_load", None)
            relations[f"{control}.out_valid_reg"] = (COPY, f"{control}.loading_valid", None)
            for bit in range(PORT_BITS):
                relations[f"{control}.flit_input[{bit}]"] = (COPY, f"{schedule}.match_input[{bit}]", None)
                relations[f"{control}.ctl_xbar_port[{bit}]"] = (LOAD_IF, f"{control}.flit_valid", f"{control}.flit_input[{bit}]")
            for bit in range(CLASS_BITS):
                relations[f"{control}.flit_class[{bit}]"] = (COPY, f"{schedule}.match_class[{bit}]", None)
                relations[f"{control}.loading_class[{bit}]"] = (COPY, f"{control}.load_class[{bit}]", None)
                relations[f"{control}.out_class_reg[{bit}]"] = (COPY, f"{control}.loading_class[{bit}]", None)
    for sync, source in (("u_request_sync", "request"), ("u_acknowledge_sync", "acknowledge")):
        relations[f"u_apb_regs.{sync}.first_stage"] = (COPY, f"u_apb_regs.{source}", None)
        relations[f"u_apb_regs.{sync}.q"] = (COPY, f"u_apb_regs.{sync}.first_stage", None)
    return relations


# TILE COMMANDS
# The top registers that drive each bit of the tiles' ctl_* inputs.
def commands():
    table = {name: [] for name in ("IN_EN", "XBAR_VALID", "XBAR_PORT", "OUT_LOAD", "SKID_READ", "SKID_WRITE")}
    for half, side in enumerate(("north", "south")):
        for local in range(HALF_PORTS):
            control = f"u_flit_ctrl_{side}.g_output[{local}].u_skid_ctrl"
            table["IN_EN"].append(f"u_flit_ctrl_{side}.ctl_in_en[{local}]")
            table["XBAR_VALID"].append(f"{control}.ctl_xbar_valid")
            table["OUT_LOAD"].append(f"{control}.ctl_out_load")
            table["XBAR_PORT"] += [f"{control}.ctl_xbar_port[{bit}]" for bit in range(PORT_BITS)]
            table["SKID_READ"] += [f"{control}.ctl_skid_read[{entry}]" for entry in range(SKID_DEPTH)]
            table["SKID_WRITE"] += [f"{control}.ctl_skid_write[{entry}]" for entry in range(SKID_DEPTH)]
    return table


SIZES = {
    "IN_EN": "NUM_PORTS",
    "XBAR_VALID": "NUM_PORTS",
    "XBAR_PORT": "NUM_PORTS*PORT_BITS",
    "OUT_LOAD": "NUM_PORTS",
    "SKID_READ": "NUM_PORTS*SKID_DEPTH",
    "SKID_WRITE": "NUM_PORTS*SKID_DEPTH",
}


def main():
    parser = argparse.ArgumentParser(description="Write the core's scan chains, with its tiles', as a SystemVerilog include file.")
    parser.add_argument("tile_chains", help="scan_chains.json of the tile")
    parser.add_argument("core_chains", help="scan_chains.json of the top level")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--tile-netlist", required=True, help="netlist of the tile, whose scan flops must all be in its chains")
    parser.add_argument("--core-netlist", required=True, help="netlist of the top level, likewise")
    args = parser.parse_args()

    tile_rows, tile_seen, errors = read_chains(args.tile_chains, TILE_CHAINS, classify)
    core_rows, core_seen, core_errors = read_chains(args.core_chains, TOP_CHAINS, classify_top, FIRST_TOP_PORT)
    errors += [f"top {error}" for error in core_errors]
    if errors:
        report_errors(errors)

    tile_errors, tile_scan, tile_other = check_netlist(args.tile_netlist, tile_seen, re.compile(r"(?!)"), "tile")
    top_errors, top_scan, top_other = check_netlist(args.core_netlist, core_seen, TOP_NON_SCAN, "top")
    errors += tile_errors + top_errors
    if errors:
        report_errors(errors)

    # Flat place of every top register
    longest = max(len(entries) for _, entries in core_rows)
    place = {}
    for chain, (_, entries) in enumerate(core_rows):
        for position, (name, _, _) in enumerate(entries):
            place[register_of(name)] = chain * longest + position

    relations = transfers()
    for register, (_, first, second) in relations.items():
        for needed in (register, first, second):
            if needed is not None and needed not in place:
                errors.append(f"top register {needed} is in no chain")
    table = commands()
    for names in table.values():
        errors += [f"top register {name} is in no chain" for name in names if name not in place]
    if errors:
        report_errors(errors)

    for _, entries in core_rows:
        for name, _, fields in entries:
            relation = relations.get(register_of(name))
            if relation:
                kind, first, second = relation
                fields[:3] = [kind, place[first], place[second] if second else 0]

    lines = [f"// Generated by tests/scan_shift/write_core_chain_table.py from {args.tile_chains} and {args.core_chains}."]
    lines += chain_table(tile_rows, len(tile_seen), "TILE_")
    lines += chain_table(core_rows, len(core_seen), "CORE_")
    for name, registers in table.items():
        lines.append(f"localparam int CTL_{name}_FLOP [{SIZES[name]}] = '{{"
                     + ", ".join(str(place[register]) for register in registers) + "};")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    def lengths(rows):
        return f"{min(len(entries) for _, entries in rows)} to {max(len(entries) for _, entries in rows)}"

    print(f"write_core_chain_table: tile {len(tile_seen)} flops in {len(tile_rows)} chains of {lengths(tile_rows)}, "
          f"top {len(core_seen)} flops in {len(core_rows)} chains of {lengths(core_rows)}, "
          f"{len(relations)} top registers predicted from the pattern, written to {args.output}")
    print(f"write_core_chain_table: the netlists hold {tile_scan} and {top_scan} scan flops, all in chains, "
          f"and {tile_other} and {top_other} other flops")


if __name__ == "__main__":
    main()
