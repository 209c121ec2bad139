"""Workload power of one level by group, from the sign-off's power analysis.

Reads the sign-off's instances.tsv and clocks.log (its register and clock
groups) and the registers' clock-pin power from power_split.tcl.
"""
import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True, help="sign-off power folder")
parser.add_argument("--split", required=True, help="registers' clock-pin power")
parser.add_argument("--generation", nargs="+", required=True, help="clock-generation cells, as patterns")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"power breakdown: {message}")


groups = {}
with open(f"{args.power}/clocks.log") as log:
    for line in log:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups.setdefault(fields[2], fields[1])
if "sequential" not in groups.values() or "clock" not in groups.values():
    fail("clocks.log has no register or clock group")

clock_pin = {}
with open(args.split) as split:
    if split.readline().split() != ["instance", "clock_internal_w"]:
        fail(f"{args.split} has no header")
    for line in split:
        name, watts = line.rstrip("\n").split("\t")
        clock_pin[name] = float(watts)

# cells at the ports and drivers of the partitions' inputs
wires = {}
with open(args.split + ".nets") as table:
    if table.readline().split() != ["instance", "kind"]:
        fail(f"{args.split}.nets has no header")
    order = {"history": 0, "partition": 1, "port": 2}
    for line in table:
        name, kind = line.rstrip("\n").split("\t")
        if name not in wires or order[kind] < order[wires[name]]:
            wires[name] = kind
WIRE_GROUPS = {
    "history": "drivers of the history bits into the partitions",
    "partition": "drivers of the partitions' other inputs",
    "port": "cells at the level's ports",
}

rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
leakage = collections.defaultdict(lambda: [0, 0.0])
instances = collections.defaultdict(float)
total = 0.0
count = 0
with open(f"{args.power}/instances.tsv") as table:
    if table.readline().split("\t")[0] != "instance":
        fail("instances.tsv has no header")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line: {line.strip()}")
        name, cell = fields[0], fields[1]
        internal, switching, leak, watts = map(float, fields[2:])
        count += 1
        total += watts
        threshold = re.search(r"_75t_(R|L|SL)$", cell)
        if threshold:
            entry = leakage[threshold.group(1)]
            entry[0] += 1
            entry[1] += leak
        if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
            group = "fill, decap and tap cells"
        elif not threshold:
            group = f"macro {cell}"
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in args.generation):
            group = "clock generation (dividers, muxes, root)"
        elif cell.startswith("ICG"):
            group = "clock gates"
        elif groups.get(name) == "clock":
            group = "clock buffers and clock nets"
        elif groups.get(name) == "sequential":
            if name not in clock_pin:
                fail(f"register {name} has no clock-pin figure")
            clock = min(clock_pin[name], internal)
            row = rows["registers, clock pin"]
            row[0] += 1
            row[1] += clock
            row = rows["registers, data and outputs"]
            row[0] += 1
            row[1] += internal - clock
            row[2] += switching
            row[3] += leak
            top = name.split(".")[0] if "." in name else "(top level)"
            instances[top] += watts
            continue
        elif name in wires:
            group = WIRE_GROUPS[wires[name]]
        elif re.match(r"HB\d", cell):
            group = "hold cells"
        elif re.match(r"(BUF|INV)", cell):
            group = "buffers and inverters, data"
        else:
            group = "combinational logic"
        row = rows[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leak
        top = name.split(".")[0] if "." in name else "(top level)"
        instances[top] += watts

if count == 0:
    fail("instances.tsv is empty")

with open(args.out, "w") as out:
    out.write(f"power by group, {count} instances, {total * 1e3:.3f} mW\n\n")
    out.write(f"{'group':44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}\n")
    for group, (cells, internal, switching, leak) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
        out.write(f"{group:44s} {cells:7d} {internal * 1e3:9.3f} {switching * 1e3:9.3f} {leak * 1e3:8.4f} "
                  f"{(internal + switching + leak) * 1e3:8.3f}\n")
    out.write("\nleakage by threshold voltage, mW\n")
    for threshold in ("SL", "L", "R"):
        cells, leak = leakage[threshold]
        out.write(f"{threshold:4s} {cells:7d} {leak * 1e3:8.4f}\n")
    out.write("\npower by top-level instance or module, mW (macros and partitions as named; cells that\n"
              "synthesis named without a module, and the flow's own cells, count as the level's own)\n")
    for name, watts in sorted(instances.items(), key=lambda item: -item[1])[:25]:
        out.write(f"{name:44s} {watts * 1e3:8.3f}\n")
