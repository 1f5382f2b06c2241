#!/usr/bin/env python3
import argparse
import json
import re
import sys

# FLOP NAMES
# Kinds as the testbench numbers them. The indices follow the name.
PATTERNS = [
    (0, re.compile(r"g_in_reg\[(\d+)\]\.in_reg\[(\d+)\]\$_DFF_P_")),
    (1, re.compile(r"g_skid\[(\d+)\]\.g_entry\[(\d+)\]\.skid_reg\[(\d+)\]\$_DFF_P_")),
    (2, re.compile(r"g_out_reg\[(\d+)\]\.out_reg\[(\d+)\]\$_DFF_P_")),
    (3, re.compile(r"in_enable\[(\d+)\]\$_DFF_P_")),
    (4, re.compile(r"out_load\[(\d+)\]\$_DFF_P_")),
    (5, re.compile(r"skid_read\[(\d+)\]\$_DFF_P_")),
    (6, re.compile(r"skid_write\[(\d+)\]\$_DFF_P_")),
    (7, re.compile(r"select\[(\d+)\]\[(\d+)\]\$_DFF_P_")),
]


def classify(name):
    for kind, pattern in PATTERNS:
        match = pattern.fullmatch(name)
        if match:
            indices = [int(group) for group in match.groups()]
            return [kind] + indices + [0] * (3 - len(indices))
    return None


# CHAIN FILE
# Rows are (scan_out parity, [(name, parity, fields)]). Chain n must use the
# ports scan_in[first_port + n] and scan_out[first_port + n].
def read_chains(path, count, classify, first_port=0):
    with open(path) as handle:
        definition = json.load(handle)

    errors = []
    chains = definition.get("chains", [])
    if len(chains) != count:
        errors.append(f"{len(chains)} chains, {count} expected")

    rows = []
    seen = set()
    for number, chain in enumerate(chains):
        port = first_port + number
        if chain.get("scan_in") != f"scan_in[{port}]" or chain.get("scan_out") != f"scan_out[{port}]":
            errors.append(f"chain {number}: ports {chain.get('scan_in')} and {chain.get('scan_out')}")
        flops = chain.get("flops", [])
        if not flops or chain.get("length") != len(flops):
            errors.append(f"chain {number}: length {chain.get('length')} for {len(flops)} flops")
            continue
        out_parity = chain.get("scan_out_parity")
        if out_parity not in (0, 1) or out_parity != (flops[-1][1] + 1) % 2:
            errors.append(f"chain {number}: scan_out parity {out_parity} after a last flop of parity {flops[-1][1]}")
        entries = []
        for position, flop in enumerate(flops):
            if len(flop) != 2 or flop[1] not in (0, 1):
                errors.append(f"chain {number} position {position}: entry {flop!r}")
                continue
            name, parity = flop
            fields = classify(name)
            if fields is None:
                errors.append(f"chain {number} position {position}: unknown flop {name}")
                continue
            if name in seen:
                errors.append(f"chain {number} position {position}: {name} is in two places")
            seen.add(name)
            entries.append((name, parity, fields))
        rows.append((out_parity, entries))
    return rows, seen, errors


def report_errors(errors):
    for error in errors[:20]:
        print(f"write_chain_table: {error}", file=sys.stderr)
    sys.exit(1)


# INCLUDE FILE
# Every name of the table starts with prefix.
def chain_table(rows, flop_count, prefix=""):
    longest = max(len(entries) for _, entries in rows)

    def table(values):
        return "'{\n" + ",\n".join("    '{" + ", ".join(row) + "}" for row in values) + "\n  }"

    def padded(entries, item, filler):
        return [item(entry) for entry in entries] + [filler] * (longest - len(entries))

    count = f"{prefix}CHAIN_COUNT"
    length = f"{prefix}LONGEST_CHAIN"
    lines = [
        f"localparam int {count} = {len(rows)};",
        f"localparam int {length} = {longest};",
        f"localparam int {prefix}FLOP_COUNT = {flop_count};",
        f"localparam int {prefix}CHAIN_LENGTH [{count}] = '{{" + ", ".join(str(len(entries)) for _, entries in rows) + "};",
        f"localparam bit {prefix}CHAIN_OUT_PARITY [{count}] = '{{" + ", ".join(str(parity) for parity, _ in rows) + "};",
        f"localparam bit {prefix}FLOP_PARITY [{count}][{length}] = "
        + table([padded(entries, lambda entry: str(entry[1]), "0") for _, entries in rows]) + ";",
        f"localparam int {prefix}FLOP_KIND [{count}][{length}] = "
        + table([padded(entries, lambda entry: str(entry[2][0]), "-1") for _, entries in rows]) + ";",
    ]
    for slot in range(1, 4):
        lines.append(f"localparam int {prefix}FLOP_INDEX_{slot} [{count}][{length}] = "
                     + table([padded(entries, lambda entry: str(entry[2][slot]), "0") for _, entries in rows]) + ";")
    lines.append(f"localparam string {prefix}FLOP_NAME [{count}][{length}] = "
                 + table([padded(entries, lambda entry: '"' + entry[0] + '"', '""') for _, entries in rows]) + ";")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the tile's scan chains as a SystemVerilog include file.")
    parser.add_argument("chains", help="scan_chains.json written by the scan stitch")
    parser.add_argument("output", help="include file to write")
    parser.add_argument("--count", type=int, default=12, help="chains the tile must have")
    args = parser.parse_args()

    rows, seen, errors = read_chains(args.chains, args.count, classify)
    if errors:
        report_errors(errors)

    lines = [f"// Generated by tests/scan_shift/write_chain_table.py from {args.chains}."]
    lines += chain_table(rows, len(seen))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"write_chain_table: {len(seen)} flops in {len(rows)} chains of "
          f"{min(len(entries) for _, entries in rows)} to {max(len(entries) for _, entries in rows)}, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
