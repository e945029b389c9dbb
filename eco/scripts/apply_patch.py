# ----------------------------------------------------------------------
# apply_patch.py  Stale-tag logic patch applied to the frozen netlist
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from derive_patch import PatchError, read_netlist  # noqa: E402


BUSES = set()


def escape(name):
    bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_]*)\[\d+\]", name)
    if bus and bus.group(1) in BUSES:
        return name
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def read_bindings(path):
    inputs = {}
    outputs = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) < 4 or fields[0] not in ("input", "output"):
            raise PatchError(f"unparsed binding: {line}")
        direction, port, kind, target = fields[:4]
        source = fields[4] if len(fields) > 4 else ""
        (inputs if direction == "input" else outputs)[port] = (kind, target, source)
    if not inputs or not outputs:
        raise PatchError(f"no bindings in {path}")
    return inputs, outputs


def read_patch(path):
    """Ports and cells of the mapped patch module"""
    text = Path(path).read_text()
    ports = {}
    for kind, name in re.findall(r"^\s*(input|output)\s+(\S+);", text, flags=re.M):
        ports[name] = kind
    if re.search(r"^\s*assign\s", text, flags=re.M):
        raise PatchError(f"{path} holds an assign statement")
    cells, driver, loads = read_netlist(path)
    return ports, cells


def plan(frozen, patch, bindings):
    """New cells with their connections in frozen net names, and the rewired pins"""
    frozen_cells, frozen_driver, frozen_loads = frozen
    ports, patch_cells = patch
    inputs, outputs = bindings
    if set(ports) != set(inputs) | set(outputs):
        missing = sorted(set(ports) ^ (set(inputs) | set(outputs)))[:5]
        raise PatchError(f"the patch's ports and the bindings differ: {missing}")

    def frozen_pin(inst, pin):
        if inst not in frozen_cells:
            raise PatchError(f"no frozen cell {inst}")
        pins = frozen_cells[inst][1]
        if pin not in pins:
            raise PatchError(f"frozen cell {inst} has no net on {pin}")
        return pins[pin]

    net_of = {}
    for port, (kind, target, source) in inputs.items():
        if kind == "driver":
            inst, pin = target.rsplit("/", 1)
            net_of[port] = ("frozen", frozen_pin(inst, pin), target)
        elif kind == "data":
            net_of[port] = ("frozen", frozen_pin(target, "D"), f"{target}/D")
        elif kind == "clock":
            net_of[port] = ("frozen", frozen_pin(target, "CLK"), f"{target}/CLK")
        else:
            raise PatchError(f"unknown input binding {kind} of {port}")
    for port in outputs:
        net_of[port] = ("new", f"eco_{port}", "")

    cells = []
    count = 0
    internal = {}
    for name in sorted(patch_cells, key=lambda item: (not item.startswith("u_"), item)):
        master, pins = patch_cells[name]
        if master.startswith("DFF"):
            new_name = name
        elif re.fullmatch(r"_\d+_", name):
            new_name = f"eco_patch_{count}"
            count += 1
        else:
            new_name = f"eco_{name}"
        connections = {}
        for pin, net in pins.items():
            if net in net_of:
                connections[pin] = net_of[net]
            elif re.fullmatch(r"1'b[01]", net):
                raise PatchError(f"constant on {name}/{pin}")
            else:
                if net not in internal:
                    internal[net] = f"eco_net_{len(internal)}" if re.fullmatch(r"_\d+_", net) else f"eco_{net}"
                connections[pin] = ("new", internal[net], "")
        cells.append((new_name, master, connections))

    rewires = []
    for port, (kind, target, source) in outputs.items():
        if kind == "pin":
            inst, pin = target.rsplit("/", 1)
            frozen_pin(inst, pin)
            rewires.append((inst, pin, f"eco_{port}", source))
        elif kind == "data":
            frozen_pin(target, "D")
            rewires.append((target, "D", f"eco_{port}", ""))
        else:
            raise PatchError(f"unknown output binding {kind} of {port}")
    return cells, rewires


def write_netlist(frozen_path, cells, rewires, out_path):
    text = Path(frozen_path).read_text()
    BUSES.update(re.findall(r"^\s*(?:wire|input|output)\s+\[\d+:\d+\]\s+(\w+);", text, flags=re.M))
    edits = {}
    for inst, pin, net, source in rewires:
        edits.setdefault(inst, {})[pin] = net
    pieces = []
    position = 0
    found = 0
    header = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)
    for match in header.finditer(text):
        name = match.group(1).lstrip("\\")
        if name not in edits:
            continue
        end = text.index(");", match.end())
        block = text[match.start():end]
        for pin, net in edits[name].items():
            block, replaced = re.subn(rf"\.{pin}\((?:[^()]*)\)", f".{pin}({escape(net)})", block, count=1)
            if replaced != 1:
                raise PatchError(f"pin {pin} of {name} not found in {frozen_path}")
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = end
        found += 1
    pieces.append(text[position:])
    if found != len(edits):
        raise PatchError(f"{len(edits) - found} rewired cells not found in {frozen_path}")
    text = "".join(pieces)

    nets = sorted({connection[1] for name, master, connections in cells
                   for connection in connections.values() if connection[0] == "new"})
    lines = ["  // Stale-tag logic patch (eco/scripts/apply_patch.py)"]
    lines += [f"  wire {escape(net)};" for net in nets]
    for name, master, connections in cells:
        pins = ",\n".join(f"    .{pin}({escape(connection[1])})" for pin, connection in sorted(connections.items()))
        lines.append(f"  {master} {escape(name)} (\n{pins}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    Path(out_path).write_text(text)


def write_plan(cells, rewires, out_path):
    """The same edits for the layout: one line a cell or rewired pin"""
    lines = ["# Generated by eco/scripts/apply_patch.py",
             "# cell NAME MASTER PIN=KIND:NET:SOURCE ...   rewire INST PIN NET SOURCE"]
    for name, master, connections in cells:
        fields = [f"{pin}={kind}:{net}:{source}" for pin, (kind, net, source) in sorted(connections.items())]
        lines.append("\t".join(["cell", name, master] + fields))
    for inst, pin, net, source in rewires:
        lines.append("\t".join(["rewire", inst, pin, net, source]))
    Path(out_path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Stale-tag logic patch applied to the frozen netlist")
    parser.add_argument("frozen")
    parser.add_argument("patch")
    parser.add_argument("bindings")
    parser.add_argument("netlist_out")
    parser.add_argument("plan_out")
    arguments = parser.parse_args()
    try:
        frozen = read_netlist(arguments.frozen)
        patch = read_patch(arguments.patch)
        bindings = read_bindings(arguments.bindings)
        cells, rewires = plan(frozen, patch, bindings)
        write_netlist(arguments.frozen, cells, rewires, arguments.netlist_out)
        write_plan(cells, rewires, arguments.plan_out)
    except PatchError as error:
        print(f"apply_patch: {error}", file=sys.stderr)
        return 1
    registers = sum(1 for name, master, connections in cells if master.startswith("DFF"))
    print(f"apply_patch: {len(cells)} cells ({registers} registers), {len(rewires)} pins rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
