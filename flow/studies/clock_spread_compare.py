"""Compare two tables of flow/studies/clock_spread.tcl: the tree stage's and the
final database's clock arrivals at the core_clk port registers.

Prints the spread of each table, the registers whose clock path differs between
them, the range of the final-minus-tree difference at each stage counted from the
register, and the arrivals of each branch (the stage four levels from the clock
port). Usage: python3 clock_spread_compare.py TREE.tsv FINAL.tsv
"""
import collections
import csv
import sys


def load(path):
    paths = collections.defaultdict(list)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            paths[row["register"]].append((row["pin"], float(row["arrival_ps"])))
    if not paths:
        sys.exit(f"{path}: no register")
    return paths


def span(values):
    return f"{max(values) - min(values):.1f} ps ({min(values):.1f} to {max(values):.1f})"


tree, final = load(sys.argv[1]), load(sys.argv[2])
if set(tree) != set(final):
    sys.exit("the two tables list different registers")
registers = sorted(final)
same = [r for r in registers if [p for p, _ in tree[r]] == [p for p, _ in final[r]]]
moved = [r for r in registers if r not in same]
print(f"port registers {len(registers)}, same clock path {len(same)}, path changed {len(moved)}")
print("spread, tree stage:  " + span([tree[r][-1][1] for r in registers]))
print("spread, final:       " + span([final[r][-1][1] for r in registers]))
print("same path, tree:     " + span([tree[r][-1][1] for r in same]))
print("same path, final:    " + span([final[r][-1][1] for r in same]))
if moved:
    print("path changed, final: " + span([final[r][-1][1] for r in moved]))
depth = min(len(final[r]) for r in same)
for back in range(1, depth + 1):
    change = [final[r][-back][1] - tree[r][-back][1] for r in same]
    print(f"final less tree, stage {back} from the register: {min(change):.1f} to {max(change):.1f} ps")
branches = collections.defaultdict(list)
for r in same:
    branches[final[r][3][0] if len(final[r]) > 3 else "-"].append(r)
for branch, members in sorted(branches.items()):
    print(f"{branch:40s} {len(members):5d}  tree {span([tree[r][-1][1] for r in members])}"
          f"  final {span([final[r][-1][1] for r in members])}")
