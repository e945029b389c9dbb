#!/usr/bin/env python3
# ----------------------------------------------------------------------
# hold_model.py  Earliest-arrival copy of a block timing model
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# The model's arc at the pin's own capacitance and the latest arrival listed
# from the same session agreed within 0.01 ps on the frozen views
TOLERANCE_PS = 1.0

LIBRARY = re.compile(r'^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\)\s*\{\s*)$')
OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$')
TABLE = re.compile(r'^(\s*(index_1|values)\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')
EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


def read_arrivals(path):
    arrivals = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            port, clock, edge, transition = fields[:4]
            arrivals[(port, clock, edge, transition)] = (float(fields[4]), float(fields[5]))
    return arrivals


def at_load(axis, values, load):
    if len(axis) == 1:
        return values[0]
    segment = next((index for index in range(len(axis) - 2) if load < axis[index + 1]), len(axis) - 2)
    x0, x1, y0, y1 = axis[segment], axis[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def early_model(lines, arrivals, name):
    stack = []
    pin = capacitance = related = kind = axis = None
    used = set()
    largest = 0.0
    output = []
    for number, line in enumerate(lines, 1):
        found = LIBRARY.match(line)
        if found and not stack:
            line = f"{found.group(1)}{name}{found.group(3)}"
            stack.append("library")
            output.append(line)
            continue

        found = OPEN.match(line)
        if found:
            group = found.group(1)
            stack.append(group)
            if group == "pin":
                pin, capacitance = found.group(2), None
            elif group == "timing":
                related = kind = None
            elif group in ("cell_rise", "cell_fall"):
                axis = None
            output.append(line)
            continue
        if line.strip() == "}":
            if not stack:
                raise ValueError(f"line {number}: unmatched brace")
            stack.pop()
            output.append(line)
            continue

        found = ATTRIBUTE.match(line)
        if found and stack:
            key, value = found.groups()
            if stack[-1] == "pin" and key == "capacitance":
                capacitance = float(value)
            elif stack[-1] == "timing" and key == "related_pin":
                related = value
            elif stack[-1] == "timing" and key == "timing_type":
                kind = value
            output.append(line)
            continue

        found = TABLE.match(line)
        table = stack[-1] if stack else None
        if found and table in ("cell_rise", "cell_fall") and kind in EDGES:
            numbers = [float(value) for value in found.group(3).replace(",", " ").split()]
            if found.group(2) == "index_1":
                axis = numbers
            else:
                transition = table.split("_")[1]
                key = (pin, related, EDGES[kind], transition)
                if key not in arrivals:
                    raise ValueError(f"line {number}: no arrivals listed for {' '.join(key)}")
                if capacitance is None:
                    raise ValueError(f"line {number}: pin {pin} has no capacitance ahead of its arcs")
                latest, earliest = arrivals[key]
                model = at_load(axis or [0.0], numbers, capacitance)
                if abs(model - latest) > TOLERANCE_PS:
                    raise ValueError(f"{' '.join(key)}: model arc {model:.2f} ps, latest arrival {latest:.2f} ps")
                if earliest > latest:
                    raise ValueError(f"{' '.join(key)}: earliest arrival {earliest:.2f} ps after the latest")
                largest = max(largest, abs(model - latest))
                lowered = ",".join(f"{value - (latest - earliest):.5f}" for value in numbers)
                line = f"{found.group(1)}{lowered}{found.group(4)}"
                used.add(key)
        output.append(line)

    if stack:
        raise ValueError(f"the model ends inside {stack[-1]}")
    unused = sorted(set(arrivals) - used)
    if unused:
        raise ValueError(f"{len(unused)} listed arrivals have no model arc, first {' '.join(unused[0])}")
    return output, len(used), largest


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of a timing model with the earliest clock-to-output arrivals")
    parser.add_argument("model", help="model from write_timing_model")
    parser.add_argument("arrivals", help="port, clock, edge, transition, latest and earliest arrival in ps")
    parser.add_argument("output", help="earliest-arrival model to write")
    options = parser.parse_args()

    lines = open(options.model).read().split("\n")
    names = [LIBRARY.match(line).group(2) for line in lines if LIBRARY.match(line)]
    if len(names) != 1:
        print(f"hold_model: {options.model} has no single library group")
        return 1
    try:
        output, arcs, largest = early_model(lines, read_arrivals(options.arrivals), names[0] + "_early")
    except ValueError as error:
        print(f"hold_model: {error}")
        return 1
    with open(options.output + ".tmp", "w") as sink:
        sink.write("\n".join(output))
    os.replace(options.output + ".tmp", options.output)
    print(f"hold_model: {arcs} clock-to-output tables lowered, model within {largest:.2f} ps of the latest arrivals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
