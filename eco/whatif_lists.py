"""Change lists for eco/power_whatif.tcl: the ceiling of each ECO 2 method.

Reads a sign-off power folder (instances.tsv and clocks.log) and writes one
list a method, each line "instance from to":
  registers_rvt  every register on LVT or SLVT to RVT
  data_rvt       every other data cell on LVT or SLVT to RVT (clock network,
                 clock gates, fill and the clock-generation patterns left out)
  leaves_<cell>  every cell matching --leaf on --leaf-cell to <cell>
"""
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--power", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--generation", nargs="+", default=[])
parser.add_argument("--leaf", default="clock_leaf_*")
parser.add_argument("--leaf-cell", default="BUFx12_ASAP7_75t_L")
parser.add_argument("--leaf-to", nargs="+", default=["BUFx10_ASAP7_75t_L", "BUFx6f_ASAP7_75t_L", "BUFx4f_ASAP7_75t_L"])
args = parser.parse_args()

groups = {}
with open(f"{args.power}/clocks.log") as log:
    for line in log:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups.setdefault(fields[2], fields[1])
if not groups:
    sys.exit("whatif lists: clocks.log has no groups")

lists = {"registers_rvt": [], "data_rvt": []}
for cell in args.leaf_to:
    lists[f"leaves_{cell.split('_')[0]}"] = []
with open(f"{args.power}/instances.tsv") as table:
    if table.readline().split("\t")[0] != "instance":
        sys.exit("whatif lists: instances.tsv has no header")
    for line in table:
        name, cell = line.split("\t")[:2]
        if fnmatch.fnmatchcase(name, args.leaf) and cell == args.leaf_cell:
            for to in args.leaf_to:
                lists[f"leaves_{to.split('_')[0]}"].append((name, cell, to))
        twin = re.match(r"(.*)_75t_(L|SL)$", cell)
        if not twin or any(fnmatch.fnmatchcase(name, p) for p in args.generation):
            continue
        to = f"{twin.group(1)}_75t_R"
        if groups.get(name) == "sequential":
            lists["registers_rvt"].append((name, cell, to))
        elif groups.get(name) != "clock" and not re.match(r"(ICG|FILLER|DECAP|TAPCELL)", cell):
            lists["data_rvt"].append((name, cell, to))

os.makedirs(args.out, exist_ok=True)
for key, rows in lists.items():
    if not rows:
        sys.exit(f"whatif lists: {key} is empty")
    with open(f"{args.out}/{key}.lst", "w") as out:
        out.write(f"# {len(rows)} changes, {key}\n\n")
        for row in rows:
            out.write(" ".join(row) + "\n")
    print(f"{key}: {len(rows)}")
