#!/usr/bin/env python3
"""Chain lengths for the flush testbench, and the broken chain it must catch."""

import argparse
import re
import sys


def read_report(path):
    """Rows of the chain table, and each chain's registers in shift order."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"chain report: {error}")
    if not lines or lines[0].split()[:4] != ["chain", "scan_in", "scan_out", "length"]:
        sys.exit(f"{path}: no chain table")
    rows = {}
    index = 1
    while index < len(lines) and lines[index].strip():
        fields = lines[index].split()
        if len(fields) != 7 or not fields[0].isdigit() or not fields[3].isdigit():
            sys.exit(f"{path}: cannot read '{lines[index]}'")
        bit = int(fields[0])
        if fields[1] != f"scan_in[{bit}]" or fields[2] != f"scan_out[{bit}]":
            sys.exit(f"{path}: chain {bit} is not on scan_in[{bit}] and scan_out[{bit}]")
        rows[bit] = int(fields[3])
        index += 1
    orders = {bit: [] for bit in rows}
    for line in lines[index:]:
        match = re.match(r"^(\d+) (\S+)$", line)
        if match and int(match.group(1)) in orders:
            orders[int(match.group(1))].append(match.group(2))
    for bit, length in rows.items():
        if len(orders[bit]) != length:
            sys.exit(f"{path}: chain {bit} lists {len(orders[bit])} registers for a length of {length}")
    if not rows:
        sys.exit(f"{path}: no chains")
    return rows, orders


def port_width(netlist, module):
    text = open(netlist).read()
    match = re.search(rf"^module {module}\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"{netlist}: no module {module}")
    declared = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", match.group(0), re.M)
    if not declared:
        sys.exit(f"{netlist}: {module} has no scan_in bus")
    return int(declared.group(1)) + 1, match.group(0)


def header(arguments):
    width, body = port_width(arguments.netlist, arguments.level)
    lengths = {}
    own, _ = read_report(arguments.chains)
    lengths.update(own)

    # The top's RTL connects partition u_branch_N to the N-th group of
    # scan_in and scan_out bits, one bit for each of its chains.
    if arguments.level == "pimc_top":
        partition, _ = read_report(arguments.partition_chains)
        count = len(partition)
        branches = sorted(int(number) for number in re.findall(r"^\s*pimc_branch\s+u_branch_(\d+)\b", body, re.M))
        if not branches:
            sys.exit(f"{arguments.netlist}: no partition instances")
        for branch in branches:
            for bit, length in partition.items():
                lengths[branch * count + bit] = length

    missing = [bit for bit in range(width) if bit not in lengths]
    extra = [bit for bit in lengths if bit >= width]
    if missing or extra:
        sys.exit(f"scan_in has {width} bits; no chain on {missing}, chains beyond it on {extra}")
    with open(arguments.out, "w") as out:
        out.write(f"localparam int WIDTH = {width};\n")
        out.write(f"localparam int LONGEST = {max(lengths.values())};\n")
        out.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for bit in range(width):
            out.write(f"    {bit}: return {lengths[bit]};\n")
        out.write("    default: return 0;\n  endcase\nendfunction\n")
        if arguments.level == "pimc_top":
            out.write("`define SCAN_TOP\n")
    print(f"{width} chains, lengths {min(lengths.values())} to {max(lengths.values())}")


def break_chain(arguments):
    """Swaps the scan inputs of the second and third register of the first
    chain, which drops one register from the chain."""
    rows, orders = read_report(arguments.chains)
    chain = min(rows)
    if rows[chain] < 3:
        sys.exit(f"chain {chain} is too short to break")
    text = open(arguments.netlist).read()
    nets = []
    spans = []
    for name in orders[chain][1:3]:
        if re.search(r"[^A-Za-z0-9_]", name):
            instance = re.compile(r"\s" + re.escape("\\" + name) + r"\s+\(")
        else:
            instance = re.compile(r"\s" + name + r"\s*\(")
        found = instance.search(text)
        if not found:
            sys.exit(f"{arguments.netlist}: no instance {name}")
        end = text.find(");", found.end())
        pin = re.compile(r"\.SI\(([^()]*)\)").search(text, found.end(), end)
        if not pin:
            sys.exit(f"{arguments.netlist}: {name} has no SI connection")
        nets.append(pin.group(1))
        spans.append(pin.span(1))
    (first_start, first_end), (second_start, second_end) = sorted(spans)
    first_net, second_net = (nets if spans[0] < spans[1] else nets[::-1])
    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
    open(arguments.out, "w").write(text)
    print(f"chain {chain}: scan inputs of {orders[chain][1]} and {orders[chain][2]} swapped")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    make_header = commands.add_parser("header")
    make_header.add_argument("--level", required=True, choices=["pimc_branch", "pimc_top"])
    make_header.add_argument("--netlist", required=True)
    make_header.add_argument("--chains", required=True)
    make_header.add_argument("--partition-chains")
    make_header.add_argument("--out", required=True)
    make_fault = commands.add_parser("break")
    make_fault.add_argument("--netlist", required=True)
    make_fault.add_argument("--chains", required=True)
    make_fault.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "header":
        if arguments.level == "pimc_top" and not arguments.partition_chains:
            sys.exit("the top needs the partition's chain report")
        header(arguments)
    else:
        break_chain(arguments)


if __name__ == "__main__":
    main()
