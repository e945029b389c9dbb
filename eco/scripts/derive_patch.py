# ----------------------------------------------------------------------
# derive_patch.py  Stale-tag logic patch against the frozen netlist
# ----------------------------------------------------------------------

import argparse
import collections
import gzip
import random
import re
import sys
from pathlib import Path

PORTS = 8
ENTRIES = 64
SEQUENTIAL = ("DFF", "SDF", "ICG", "DLL", "DHL", "fakeregfile")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------
# Netlist and cell functions
# ----------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = {}
    driver = {}
    loads = collections.defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            if connection.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in connection.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif connection:
                pins[pin] = connection.lstrip("\\").strip()
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (master.startswith("fakeregfile") and pin.startswith("rdata_out")):
                if net in driver:
                    raise PatchError(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    if not cells:
        raise PatchError(f"no cells read from {path}")
    return cells, driver, loads


def read_functions(library_dir):
    """Output pin functions of the LVT cells at SS, as Python expressions"""
    functions = {}
    files = sorted(Path(library_dir).glob("asap7sc7p5t_*_LVT_SS_*.lib*"))
    if not files:
        raise PatchError(f"no LVT SS Liberty in {library_dir}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    expression = found.group(1)
                    expression = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
                    functions[(cell, pin)] = expression
    return functions


class Design:
    def __init__(self, netlist, library_dir):
        self.cells, self.driver, self.loads = read_netlist(netlist)
        self.functions = read_functions(library_dir)
        self.support_memo = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith(SEQUENTIAL):
                self.registers[re.sub(r"\$.*", "", name)] = name

    def register(self, key):
        if key not in self.registers:
            raise PatchError(f"no register {key} in the frozen netlist")
        return self.registers[key]

    def output(self, key):
        name = self.register(key)
        pins = self.cells[name][1]
        if "QN" not in pins:
            raise PatchError(f"register {name} has no QN net")
        return pins["QN"]

    def data(self, key):
        name = self.register(key)
        pins = self.cells[name][1]
        if "D" not in pins:
            raise PatchError(f"register {name} has no D net")
        return pins["D"]

    def output_net(self, inst):
        master, pins = self.cells[inst]
        for pin, net in pins.items():
            if self.driver.get(net, (None,))[0] == inst:
                return net
        raise PatchError(f"gate {inst} drives nothing")

    def inverter_of(self, net):
        """Output net of an inverter on a net, buffers passed, or None"""
        stack = [net]
        while stack:
            current = stack.pop()
            for inst, pin in sorted(self.loads.get(current, [])):
                master = self.cells[inst][0]
                if master.startswith("INV"):
                    return self.output_net(inst)
                if master.startswith(("BUF", "HB")):
                    stack.append(self.output_net(inst))
        return None

    def logical_driver(self, net):
        """Driver of a net with buffers passed, as INSTANCE/PIN"""
        for depth in range(64):
            if net not in self.driver:
                return f"port:{net}"
            inst, pin = self.driver[net]
            master, pins = self.cells[inst]
            if not master.startswith(("BUF", "HB")):
                return f"{inst}/{pin}"
            net = pins["A"]
        raise PatchError(f"buffer chain over 64 deep at {net}")

    def is_register(self, net):
        inst = self.driver.get(net, (None,))[0]
        return inst is None or self.cells[inst][0].startswith(SEQUENTIAL)

    def support(self, net, limit=4000):
        """Registers and ports in the combinational fan-in of a net"""
        if net in self.support_memo:
            return self.support_memo[net]
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > limit:
                found.add("...")
                break
            if current not in self.driver:
                found.add("port:" + current)
                continue
            inst, pin = self.driver[current]
            master, pins = self.cells[inst]
            if master.startswith(SEQUENTIAL):
                found.add(re.sub(r"\$.*", "", inst))
                continue
            stack.extend(net for input_pin, net in pins.items() if input_pin != pin)
        self.support_memo[net] = frozenset(found)
        return self.support_memo[net]

    def gate_expression(self, inst, inputs):
        master, pins = self.cells[inst]
        output = next(pin for pin, net in pins.items() if self.driver.get(net, (None,))[0] == inst)
        key = (master, output)
        if key not in self.functions:
            raise PatchError(f"no Liberty function for {master}/{output}")
        return re.sub(r"\b([A-Z][A-Z0-9]*)\b", lambda m: inputs[m.group(1)], self.functions[key])

    def evaluate(self, net, values, overrides, memo, mask):
        """Bit-parallel value of a net, with register outputs taken from values"""
        if net in memo:
            return memo[net]
        inst, pin = self.driver[net]
        master, pins = self.cells[inst]
        if master.startswith(SEQUENTIAL):
            key = re.sub(r"\$.*", "", inst)
            if key not in values:
                raise PatchError(f"register {key} has no value in the simulation")
            memo[net] = values[key] ^ mask if pin == "QN" else values[key]
            return memo[net]
        inputs = {}
        for input_pin, source in pins.items():
            if input_pin == pin:
                continue
            if (inst, input_pin) in overrides:
                inputs[input_pin] = f"({overrides[(inst, input_pin)]})"
            else:
                inputs[input_pin] = f"({self.evaluate(source, values, overrides, memo, mask)})"
        memo[net] = eval(self.gate_expression(inst, inputs)) & mask
        return memo[net]


def through_repeaters(design, net, parity=0):
    """Loads behind buffers and inverters, with the parity of inverters passed"""
    found = []
    for inst, pin in design.loads.get(net, []):
        master = design.cells[inst][0]
        if master.startswith(("BUF", "HB")):
            found.extend(through_repeaters(design, design.output_net(inst), parity))
        elif master.startswith("INV"):
            found.extend(through_repeaters(design, design.output_net(inst), parity ^ 1))
        else:
            found.append((inst, pin, parity))
    return found


# ----------------------------------------------------------------------
# Lookups of one port
# ----------------------------------------------------------------------

def port_names(port):
    checker = f"u_port{port}.u_rsp_checker"
    entry = f"u_port{port}.u_entry_state.g_entry"
    return {
        "tags": [f"{checker}.lookup_tag[{bit}]" for bit in range(7)],
        "marks": [f"{entry}[{index}].entry_mark" for index in range(ENTRIES)],
        "lives": [f"{entry}[{index}].entry_live" for index in range(ENTRIES)],
        "ages": [[f"{entry}[{index}].entry_age[{bit}]" for bit in range(2)] for index in range(ENTRIES)],
        "valid": f"{checker}.lookup_valid",
        "injected": f"{checker}.retire_keep_age",
        "clobber": f"{checker}.s1_clobber",
        "crc_ok": f"{checker}.s1_crc_ok",
        "fence": f"u_port{port}.fence_set",
        "push": f"{checker}.push",
        "unexpected": f"{checker}.count_event[4]",
        "reset": f"g_port_reset[{port}].u_reset_sync.reset",
        "stale": f"{checker}.stale_event",
    }


def select_leaves(design, names):
    """Pins of the mark select that read each entry's mark. Parity 0 reads the
    mark inverted, as the QN net does. An inverter whose loads all belong to the
    select is rewired at its input, so that the patch needs no inverter of its own."""
    tags = set(names["tags"])
    allowed = tags | set(names["marks"])

    def is_leaf(inst, pin):
        master, pins = design.cells[inst]
        if master.startswith(SEQUENTIAL):
            return False
        others = set()
        for input_pin, net in pins.items():
            if input_pin != pin and design.driver.get(net, (None,))[0] != inst:
                others |= design.support(net)
        return bool(others & tags) and others <= allowed

    def pins_behind(net, parity):
        found = []
        complete = True
        for inst, pin in design.loads.get(net, []):
            master = design.cells[inst][0]
            if master.startswith(("BUF", "HB")):
                inner, inner_complete = pins_behind(design.output_net(inst), parity)
                found.extend(inner)
                complete &= inner_complete
            elif master.startswith("INV"):
                inner, inner_complete = pins_behind(design.output_net(inst), parity ^ 1)
                if inner and inner_complete:
                    found.append((inst, pin, parity))
                else:
                    found.extend(inner)
                    complete = False
            elif is_leaf(inst, pin):
                found.append((inst, pin, parity))
            else:
                complete = False
        return found, complete

    leaves = []
    for mark in names["marks"]:
        net = design.output(mark)
        found, complete = pins_behind(net, 0)
        if not found:
            raise PatchError(f"{mark}: no gate of the mark select reads it")
        leaves.append([(inst, pin, parity ^ 1, design.logical_driver(design.cells[inst][1][pin]))
                       for inst, pin, parity in found])
    return leaves


def lookup_root(design, names, kind, extra):
    """Net of a lookup select over every entry, with its support"""
    tags = set(names["tags"])
    entries = set(names[kind])
    allowed = tags | entries | set(extra)
    stack = [design.output(register) for register in names[kind]]
    seen = set()
    roots = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads.get(net, []):
            master = design.cells[inst][0]
            if master.startswith(SEQUENTIAL):
                continue
            output = design.output_net(inst)
            support = design.support(output)
            if not support <= allowed or not support & tags:
                continue
            stack.append(output)
            if entries <= support and not master.startswith(("BUF", "HB", "INV")):
                roots.append((len(support - tags - entries), output))
    if not roots:
        raise PatchError(f"no select over every {kind} entry within {sorted(allowed - tags - entries)}")
    return sorted(roots)[0][1]


def cofactor(design, root, fixed):
    """Gates of a root's cone that read a fixed register, as expressions of the
    nets around them with the fixed registers' values put in"""
    assigns = []
    frontier = []
    names = {}
    counter = [0]

    def visit(net):
        if net in names:
            return names[net]
        support = design.support(net)
        inst, pin = design.driver[net]
        master, pins = design.cells[inst]
        key = re.sub(r"\$.*", "", inst)
        if master.startswith(SEQUENTIAL) and key in fixed:
            names[net] = "1'b1" if fixed[key] ^ (pin == "QN") else "1'b0"
            return names[net]
        if master.startswith(SEQUENTIAL) or not support & set(fixed):
            names[net] = f"frontier_{len(frontier)}"
            frontier.append(net)
            return names[net]
        inputs = {input_pin: visit(source) for input_pin, source in pins.items() if input_pin != pin}
        counter[0] += 1
        local = f"copy_{counter[0]}"
        expression = design.gate_expression(inst, inputs).replace("~", "~")
        assigns.append((local, expression, inst))
        names[net] = local
        return local

    top = visit(root)
    return top, assigns, frontier


def random_values(registers, width, generator):
    return {register: generator.getrandbits(width) for register in registers}


# ----------------------------------------------------------------------
# Checks of the patch by simulation on the frozen netlist
# ----------------------------------------------------------------------

def lookup_reference(values, entries, tags, width, extra=None):
    result = 0
    for bit in range(width):
        tag = sum(((values[tags[index]] >> bit) & 1) << index for index in range(7))
        value = 0
        if tag < ENTRIES:
            value = (values[entries[tag]] >> bit) & 1
            if extra:
                value |= extra(values, tag, bit)
        result |= value << bit
    return result


def stale_term(names):
    def term(values, tag, bit):
        live = (values[names["lives"][tag]] >> bit) & 1
        age = [(values[names["ages"][tag][index]] >> bit) & 1 for index in range(2)]
        return int(not live and age[0] and age[1])
    return term


def port_registers(names):
    registers = set(names["tags"]) | set(names["marks"]) | set(names["lives"])
    registers |= {age for pair in names["ages"] for age in pair}
    registers |= {names[key] for key in ("valid", "injected", "clobber", "crc_ok", "fence", "reset")}
    return registers


# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def derive(design, seed):
    generator = random.Random(seed)
    width = 256
    mask = (1 << width) - 1
    ports = []
    bindings = []
    body = []
    inputs = []
    outputs = []

    def bind_input(port_name, kind, target):
        inputs.append(port_name)
        if kind == "register":
            kind, target = "driver", f"{design.register(target)}/QN"
        elif kind == "net":
            kind, target = "driver", design.logical_driver(target)
        elif kind in ("data", "clock"):
            target = design.register(target)
        bindings.append(("input", port_name, kind, target, ""))

    def bind_output(port_name, kind, target, source=""):
        outputs.append(port_name)
        if kind == "data":
            target = design.register(target)
        bindings.append(("output", port_name, kind, target, source))

    for port in range(PORTS):
        names = port_names(port)
        prefix = f"p{port}"
        leaves = select_leaves(design, names)
        live_root = lookup_root(design, names, "lives", [])
        mark_root = lookup_root(design, names, "marks", [names["injected"], names["clobber"]])

        # Fixed values of the injected and clobber registers under which the mark
        # root gives the mark select itself, or its inverse
        # The select is compared on tags below 64, since the drop masks tag bit 6 itself
        registers = port_registers(names)
        values = random_values(registers, width, generator)
        values[names["tags"][6]] = 0
        reference = lookup_reference(values, names["marks"], names["tags"], width)
        choice = None
        for injected in (0, 1):
            for clobber in (0, 1):
                trial = dict(values)
                trial[names["injected"]] = mask if injected else 0
                trial[names["clobber"]] = mask if clobber else 0
                result = design.evaluate(mark_root, trial, {}, {}, mask)
                if result == reference:
                    choice = (injected, clobber, 0)
                elif result == reference ^ mask:
                    choice = (injected, clobber, 1)
                if choice:
                    break
            if choice:
                break
        if not choice:
            raise PatchError(f"port {port}: the mark root {mark_root} is not the mark select for any fixed injected and clobber")
        fixed_injected, fixed_clobber, root_inverted = choice

        live_value = design.evaluate(live_root, values, {}, {}, mask)
        live_reference = lookup_reference(values, names["lives"], names["tags"], width)
        if live_value == live_reference:
            live_inverted = 0
        elif live_value == live_reference ^ mask:
            live_inverted = 1
        else:
            raise PatchError(f"port {port}: {live_root} is not the live select")

        # Leaves read the stale-extended mark, checked on the mark root
        overrides = {}
        term = stale_term(names)
        new_marks = []
        for index in range(ENTRIES):
            mark = values[names["marks"][index]]
            live = values[names["lives"][index]]
            age = [values[names["ages"][index][bit]] for bit in range(2)]
            new_marks.append(mark | (~live & age[0] & age[1] & mask))
            for inst, pin, inverted, source in leaves[index]:
                overrides[(inst, pin)] = new_marks[index] ^ (mask if inverted else 0)
        trial = dict(values)
        trial[names["injected"]] = mask if fixed_injected else 0
        trial[names["clobber"]] = mask if fixed_clobber else 0
        patched = design.evaluate(mark_root, trial, overrides, {}, mask) ^ (mask if root_inverted else 0)
        if patched != lookup_reference(trial, names["marks"], names["tags"], width, term):
            raise PatchError(f"port {port}: the rewired leaves do not give the stale-extended mark select")

        # Copy of the mark root with the injected and clobber registers fixed
        fixed = {names["injected"]: fixed_injected, names["clobber"]: fixed_clobber}
        top, assigns, frontier = cofactor(design, mark_root, fixed)

        # Ports of the patch module for this port
        signal = {}

        def input_register(key, register):
            port_name = f"{prefix}_{key}_n"
            bind_input(port_name, "register", register)
            signal[key] = f"~{port_name}"

        for bit, tag in enumerate(names["tags"]):
            input_register(f"tag{bit}", tag)
        for key in ("valid", "injected", "clobber", "crc_ok", "fence", "reset"):
            input_register(key, names[key])
        live_port = f"{prefix}_live_lookup"
        bind_input(live_port, "net", live_root)
        frontier_ports = {}
        for count, net in enumerate(frontier):
            frontier_ports[f"frontier_{count}"] = f"{prefix}_mark_lookup_{count}"
            bind_input(frontier_ports[f"frontier_{count}"], "net", net)

        # Tag literals behind one inverter each, so that a tag register takes one
        # load more
        body.append(f"  // Port {port}")
        body.append(f"  logic {prefix}_lookup_live, {prefix}_lookup_mark, {prefix}_drop, {prefix}_inject_clear_n;")
        body.append(f"  logic [6:0] {prefix}_tag, {prefix}_tag_n;")
        body.append(f"  logic [7:0] {prefix}_low_n, {prefix}_high_n;")
        for bit in range(7):
            body.append(f"  INVx1_ASAP7_75t_L {prefix}_tag_inv{bit} (.A({prefix}_tag{bit}_n), .Y({prefix}_tag[{bit}]));")
            body.append(f"  INVx1_ASAP7_75t_L {prefix}_tag_buf{bit} (.A({prefix}_tag[{bit}]), .Y({prefix}_tag_n[{bit}]));")
        body.append(f"  assign {prefix}_lookup_live = {'~' if live_inverted else ''}{live_port};")
        for local, expression, inst in assigns:
            expression = re.sub(r"\bfrontier_\d+\b", lambda m: frontier_ports[m.group(0)], expression)
            body.append(f"  wire {prefix}_{local} = {re.sub(r'copy_', prefix + '_copy_', expression)};  // {inst}")
        top_name = frontier_ports[top] if top.startswith("frontier_") else f"{prefix}_{top}"
        body.append(f"  assign {prefix}_lookup_mark = {'~' if root_inverted else ''}{top_name} & {prefix}_tag_n[6];")
        body.append(f"  assign {prefix}_drop = {signal['valid']} & ~({signal['injected']}) & {signal['crc_ok']}"
                    f" & ~{prefix}_lookup_live & {prefix}_lookup_mark;")
        # An injected answer that retires its entry while fenced clears the age.
        # The lookups name the entry, since the tag selects it.
        body.append(f"  assign {prefix}_inject_clear_n = ~({signal['valid']} & {signal['injected']}"
                    f" & {signal['fence']} & ~({signal['clobber']}) & {prefix}_lookup_live & {prefix}_lookup_mark);")

        # Predecode of the tag: low_n[i] is low for tag[2:0] == i, high_n[j] for
        # tag[5:3] == j together with a fenced injected answer
        for value in range(8):
            low = [f"{prefix}_tag[{bit}]" if (value >> bit) & 1 == 0 else f"{prefix}_tag_n[{bit}]" for bit in range(3)]
            high = [f"{prefix}_tag[{bit + 3}]" if (value >> bit) & 1 == 0 else f"{prefix}_tag_n[{bit + 3}]" for bit in range(3)]
            body.append(f"  OR3x1_ASAP7_75t_L {prefix}_low{value} (.A({low[0]}), .B({low[1]}), .C({low[2]}), .Y({prefix}_low_n[{value}]));")
            body.append(f"  OR4x1_ASAP7_75t_L {prefix}_high{value} (.A({prefix}_inject_clear_n), .B({high[0]}), .C({high[1]}),"
                        f" .D({high[2]}), .Y({prefix}_high_n[{value}]));")

        # Each entry: the stale-extended mark for its select pins, and the age
        # cleared by a fenced injected answer to its tag
        for index in range(ENTRIES):
            entry = f"{prefix}_e{index}"
            for key, register in (("mark", names["marks"][index]), ("live", names["lives"][index]),
                                  ("age0", names["ages"][index][0]), ("age1", names["ages"][index][1])):
                bind_input(f"{entry}_{key}_n", "register", register)
            body.append(f"  logic {entry}_stale_mark_n;")
            true_live = design.inverter_of(design.output(names["lives"][index]))
            if true_live:
                bind_input(f"{entry}_live", "net", true_live)
            else:
                body.append(f"  logic {entry}_live;")
                body.append(f"  INVx1_ASAP7_75t_L {entry}_live_inv (.A({entry}_live_n), .Y({entry}_live));")
            body.append(f"  OA31x2_ASAP7_75t_L {entry}_stale (.A1({entry}_age0_n), .A2({entry}_age1_n), .A3({entry}_live),"
                        f" .B1({entry}_mark_n), .Y({entry}_stale_mark_n));")
            for count, (inst, pin, inverted, source) in enumerate(leaves[index]):
                port_name = f"{entry}_leaf{count}"
                bind_output(port_name, "pin", f"{inst}/{pin}", source)
                if inverted:
                    body.append(f"  assign {port_name} = {entry}_stale_mark_n;")
                else:
                    body.append(f"  INVx1_ASAP7_75t_L {entry}_leaf{count}_inv (.A({entry}_stale_mark_n), .Y({port_name}));")
            for bit in range(2):
                register = names["ages"][index][bit]
                old = f"{entry}_age{bit}_d"
                new = f"{entry}_age{bit}_next"
                bind_input(old, "data", register)
                bind_output(new, "data", register)
                body.append(f"  OA21x2_ASAP7_75t_L {entry}_age{bit} (.A1({prefix}_high_n[{index // 8}]), .A2({prefix}_low_n[{index % 8}]),"
                            f" .B({old}), .Y({new}));")

        # The drop: no push, no UNEXPECTED count, a STALE pulse
        for key in ("push", "unexpected"):
            old = f"{prefix}_{key}_d"
            new = f"{prefix}_{key}_next"
            bind_input(old, "data", names[key])
            bind_output(new, "data", names[key])
            body.append(f"  assign {new} = {old} & ~{prefix}_drop;")
        clock = f"{prefix}_clock"
        bind_input(clock, "clock", names["push"])
        body.append(f"  logic {prefix}_stale_next, {prefix}_stale_n;")
        body.append(f"  assign {prefix}_stale_next = ~({signal['reset']}) & {prefix}_drop;")
        body.append(f"  DFFHQNx1_ASAP7_75t_L \\{names['stale']}$_SDFF_PP0_  (.CLK({clock}), .D({prefix}_stale_next),"
                    f" .QN({prefix}_stale_n));")
        body.append(f"  assign stale_event[{port}] = ~{prefix}_stale_n;")
        body.append("")
        ports.append({"port": port, "leaves": sum(len(found) for found in leaves),
                      "inverters": sum(1 for found in leaves for leaf in found if design.cells[leaf[0]][0].startswith("INV")), "live_root": live_root,
                      "mark_root": mark_root, "copied": len(assigns), "fixed": choice})

    # Register bank. The patch's capture and resets must read the registers that the
    # frozen netlist's own capture and resets read: the bank's error register is
    # written only at a capture, and its counters are cleared by the core reset.
    # The ring reset that the bank reads is its two-flop copy in the core domain,
    # not the reset synchronizer's output, which only that copy may read.
    bank = "u_reg_bank"
    signal = {}
    bank_signals = (("armed", f"{bank}.armed"), ("acknowledge", f"{bank}.acknowledge"),
                    ("request", f"{bank}.u_request_sync.sync_out"),
                    ("ring_reset", "u_ring_reset_core_data_sync.sync_out"), ("core_reset", "u_core_reset_sync.reset"),
                    ("write", "u_ring_node.write"))
    readers = {"armed": f"{bank}.error", "acknowledge": f"{bank}.error", "request": f"{bank}.error",
               "ring_reset": f"{bank}.error", "core_reset": f"{bank}.counter[0]", "write": f"{bank}.counter[0]"}
    for key, register in bank_signals:
        design.register(register)
        if register not in design.support(design.data(readers[key])):
            raise PatchError(f"the frozen {readers[key]} does not read {register}, which the patch takes as the bank's {key}")
        bind_input(f"bank_{key}_n", "register", register)
        signal[key] = f"~bank_{key}_n"
    address = []
    for bit in range(10):
        bind_input(f"bank_address{bit}_n", "register", f"u_ring_node.address[{bit}]")
        address.append(f"~bank_address{bit}_n")
    bank_clock = "bank_clock"
    bind_input(bank_clock, "clock", f"{bank}.error")
    body.append("  // Register bank")
    body.append("  logic [9:0] address;")
    body.append(f"  assign address = {{{', '.join(reversed(address))}}};")
    body.append(f"  wire capture = {signal['armed']} & ~({signal['acknowledge']}) & {signal['request']} & ~({signal['ring_reset']});")
    body.append("  wire stale_space = address[9:7] == 3'b010 && address[3:0] == 4'd6;")
    body.append("  wire stale_read = capture & stale_space;")
    body.append("  logic [7:0] stale_clear, stale_seen_next, stale_seen_n;")
    body.append("  logic [7:0][7:0] stale_counter_next, stale_counter_n;")
    body.append("  assign stale_seen = ~stale_seen_n;")
    body.append("  assign stale_counter = ~stale_counter_n;")
    body.append("  for (genvar port = 0; port < 8; port++) begin : g_stale")
    body.append(f"    assign stale_clear[port] = stale_read & {signal['write']} & address[6:4] == 3'(port);")
    body.append(f"    assign stale_seen_next[port] = ~({signal['core_reset']}) & stale_event[port] & ~stale_clear[port];")
    body.append(f"    assign stale_counter_next[port] = {signal['core_reset']} || stale_clear[port] ? 8'd0")
    body.append("                                    : stale_seen[port] && stale_counter[port] != 8'hFF ? stale_counter[port] + 8'd1")
    body.append("                                    : stale_counter[port];")
    body.append("  end")
    for port in range(PORTS):
        body.append(f"  DFFHQNx1_ASAP7_75t_L \\{bank}.stale_seen[{port}]$_SDFF_PP0_  (.CLK({bank_clock}),"
                    f" .D(stale_seen_next[{port}]), .QN(stale_seen_n[{port}]));")
        for bit in range(8):
            body.append(f"  DFFHQNx1_ASAP7_75t_L \\{bank}.stale_counter[{8 * port + bit}]$_SDFFE_PP0P_  (.CLK({bank_clock}),"
                        f" .D(stale_counter_next[{port}][{bit}]), .QN(stale_counter_n[{port}][{bit}]));")
    body.append("  wire [7:0] stale_value = stale_counter[address[6:4]];")
    for bit in range(8):
        register = f"{bank}.read_data[{bit}]"
        bind_input(f"bank_read{bit}_d", "data", register)
        bind_output(f"bank_read{bit}_next", "data", register)
        body.append(f"  assign bank_read{bit}_next = bank_read{bit}_d | (stale_read & stale_value[{bit}]);")
    bind_input("bank_error_d", "data", f"{bank}.error")
    bind_output("bank_error_next", "data", f"{bank}.error")
    body.append("  assign bank_error_next = bank_error_d & ~stale_read;")

    lines = []
    lines.append("module ecs_eco_patch (")
    declarations = [f"  input  logic {name}" for name in inputs] + [f"  output logic {name}" for name in outputs]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append("  logic [7:0]      stale_event;")
    lines.append("  logic [7:0]      stale_seen;")
    lines.append("  logic [7:0][7:0] stale_counter;")
    lines.append("")
    lines.extend(body)
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", bindings, ports


def main():
    parser = argparse.ArgumentParser(description="Stale-tag logic patch against the frozen netlist")
    parser.add_argument("netlist")
    parser.add_argument("library_dir")
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    try:
        design = Design(arguments.netlist, arguments.library_dir)
        module, bindings, ports = derive(design, arguments.seed)
    except PatchError as error:
        print(f"derive_patch: {error}", file=sys.stderr)
        return 1
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    header = ("// Generated by eco/scripts/derive_patch.py from the frozen synthesized netlist;\n"
              "// made again by make eco-patch-derive, never edited by hand\n")
    (out / "ecs_eco_patch.sv").write_text(header + module)
    rows = ["# Generated by eco/scripts/derive_patch.py from the frozen synthesized netlist",
            "# direction  patch_port  kind  frozen_target  source_of_a_rewired_pin"]
    rows += ["\t".join(row).rstrip() for row in bindings]
    (out / "bindings.tsv").write_text("\n".join(rows) + "\n")
    for entry in ports:
        print(f"port {entry['port']}: {entry['leaves']} select pins ({entry['inverters']} inverter inputs), live select {entry['live_root']}, "
              f"mark select {entry['mark_root']} with {entry['copied']} gates copied "
              f"(injected {entry['fixed'][0]}, clobber {entry['fixed'][1]}, inverted {entry['fixed'][2]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
