#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_cells.py  Cell count by unit from a hierarchical synthesis
# ----------------------------------------------------------------------
"""Sums the cells of each unit over its instances in a yosys 'stat' report
of a hierarchical synthesis, buffers and the macros aside."""

import re
import sys
from collections import defaultdict


def main(path):
    text = open(path).read()
    blocks = re.split(r"^=== (.+?) ===$", text, flags=re.M)
    if len(blocks) < 3:
        sys.exit(f"{path}: no module sections")

    totals = defaultdict(lambda: [0, 0, 0])
    for name, body in zip(blocks[1::2], blocks[2::2]):
        if name == "design hierarchy":
            continue
        unit = name.split("$")[0].lstrip("\\")
        cells = re.search(r"^\s+(\d+)\s+\S+\s+cells$", body, flags=re.M)
        if not cells:
            sys.exit(f"{path}: no cell count for {name}")
        buffers = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+BUFx\S+$", body, flags=re.M))
        flops = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\S+\s+\S*DFF\S+$", body, flags=re.M))
        entry = totals[unit]
        entry[0] += 1
        entry[1] += int(cells.group(1)) - buffers
        entry[2] += flops

    logic = 0
    print(f"{'unit':<20} {'copies':>6} {'cells':>8} {'flops':>7}")
    for unit, (copies, cells, flops) in sorted(totals.items(), key=lambda item: -item[1][1]):
        if unit == "ecs_sram_1r1w":
            cells = 0
        logic += cells
        print(f"{unit:<20} {copies:>6} {cells:>8} {flops:>7}")
    print(f"{'total':<20} {'':>6} {logic:>8}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py STAT_REPORT")
    main(sys.argv[1])
