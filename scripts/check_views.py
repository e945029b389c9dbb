#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_views.py  Hand-off views against their database and timing
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
PARTS = ("files", "sdc", "lef", "gds", "netlist", "spef", "liberty")
TIME_LIMIT = 1800

# A model arc and the same path timed again may differ by this much. They agreed
# to 0.01 ps on the first pass's views, and the SDC's driving cells, left in,
# moved the slow arcs by 1.7 to 38 ps.
TOLERANCE_PS = 1.0

# Ports without register arcs: the clocks, the asynchronous resets (a max-delay
# exception, no register check) and scan_en (held by case analysis)
UNTIMED_PORTS = re.compile(r"^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en)$")

# A hand-off SDC's port delay, referred to the clock's source edge, and the
# same delay read through the sign-off helper may differ by this much
BUDGET_TOLERANCE_PS = 0.5

# Lines of the SDC that the model leaves to the integrator
MODEL_FREE = re.compile(r"^\s*(set_driving_cell|set_input_transition|set_input_delay|set_output_delay|set_load"
                        r"|set_timing_derate|set_clock_uncertainty)\b")
OUTPUT_LOAD = re.compile(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]\s*$")


class Report:
    def __init__(self):
        self.rows = []
        self.checks = 0
        self.failures = 0

    def row(self, item, figure, passed, note=""):
        verdict = "PASS" if passed else "FAIL"
        self.checks += 1
        if not passed:
            self.failures += 1
        line = f"{item:<46} {figure:<28} {verdict:<5} {note}".rstrip()
        self.rows.append(line)
        print(line, flush=True)

    def fail(self, item, note):
        self.row(item, "not checked", False, note)

    def info(self, item, figure, note=""):
        line = f"{item:<46} {figure:<28} {'info':<5} {note}".rstrip()
        self.rows.append(line)
        print(line, flush=True)


def views_files():
    names = ["ecs_slice.gds", "ecs_slice.lef", "ecs_slice.v"]
    for corner in CORNERS:
        names += [f"ecs_slice_{corner}.lib", f"ecs_slice_{corner}_early.lib", f"ecs_slice_{corner}.spef"]
        names += [f"{mode}_{corner}.sdc" for mode in MODES]
    return names


def kit_libraries(corner):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    process = {"slow": "SS", "typical": "TT", "fast": "FF"}[corner]
    files = []
    for vt in ("L", "SL"):
        for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(glob.glob(f"{platform}/asap7sc7p5t_{group}_{vt}VT_{process}_nldm_*.lib*"))
            if not found:
                raise RuntimeError(f"no {group} {vt}VT {process} Liberty in {platform}")
            files += found
    macro = os.path.join(platform, "fakeregfile_128x64.lib")
    if not os.path.isfile(macro):
        raise RuntimeError(f"no {macro}")
    return files + [macro]


def run_openroad(script_env, log, threads):
    env = dict(os.environ)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.update(script_env)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
               "-log", log, os.path.join(ROOT, "scripts/check_views.tcl")]
    try:
        result = subprocess.run(command, env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise RuntimeError(f"openroad ran past {TIME_LIMIT} s, see {log}")
    except OSError as error:
        raise RuntimeError(f"openroad did not start: {error}")
    if result.returncode != 0:
        raise RuntimeError(f"openroad stopped (exit {result.returncode}), see {log}")


def first_differences(expected, found, count=3):
    missing = sorted(expected - found)[:count]
    extra = sorted(found - expected)[:count]
    parts = []
    if missing:
        parts.append("missing " + " ".join(str(item) for item in missing))
    if extra:
        parts.append("extra " + " ".join(str(item) for item in extra))
    return ", ".join(parts)


# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

class Database:
    def __init__(self, path):
        self.pins = {}
        self.nets = {}
        self.cells = {}
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "size":
                    self.dbu = int(fields[1])
                    self.die = tuple(int(value) for value in fields[2:6])
                elif fields[0] == "pin":
                    pin = self.pins.setdefault(fields[1], {"direction": fields[2], "use": fields[3], "shapes": set()})
                    if fields[4] != "-":
                        x1, y1, x2, y2 = (int(value) for value in fields[5:9])
                        pin["shapes"].add((fields[4], x1 - self.die[0], y1 - self.die[1], x2 - self.die[0], y2 - self.die[1]))
                elif fields[0] == "net":
                    self.nets[fields[1]] = fields[2] == "1"
                elif fields[0] == "cell":
                    self.cells[fields[1]] = int(fields[2])
                else:
                    raise ValueError(f"unread line in {path}: {line.strip()}")

    def signal_ports(self):
        return {name: pin["direction"] for name, pin in self.pins.items() if pin["use"] not in ("POWER", "GROUND")}


# ----------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------

# The hand-off SDC is read in a plain sta session with the netlist, the kit's
# Liberty and the corner's SPEF, and the flow's SDC through the sign-off helper
# on the database. Every port delay of both is referred to its clock's source
# edge with its reference pin's arrival, an input's added and an output's
# subtracted, and the two are compared port by port.
def sdc_session(reader, mode, corner, views, source, work):
    output = os.path.join(work, f"sdc_{reader}_{mode}_{corner}.txt")
    log = os.path.join(work, f"sdc_{reader}_{mode}_{corner}.log")
    for path in (output, log):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, VIEWS_READER=reader, VIEWS_OUTPUT=output, VIEWS_LIBS=" ".join(kit_libraries(corner)),
               VIEWS_SPEF=os.path.join(views, f"ecs_slice_{corner}.spef"))
    script = os.path.join(ROOT, "scripts/check_sdc.tcl")
    if reader == "plain":
        env.update(VIEWS_SDC=os.path.join(views, f"{mode}_{corner}.sdc"), VIEWS_NETLIST=os.path.join(views, "ecs_slice.v"))
        tool = shutil.which("sta")
        command = [tool, "-no_init", "-no_splash", "-exit", script] if tool else \
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    else:
        env.update(VIEWS_SDC=os.path.join(ROOT, "flow/sdc", f"{mode}.sdc"), VIEWS_ODB=os.path.join(source, "6_final.odb"))
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    with open(log, "w") as sink:
        try:
            result = subprocess.run(command, env=env, stdout=sink, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            return os.path.basename(command[0]), f"ran past {TIME_LIMIT} s, see {log}", None, None
        except OSError as error:
            return os.path.basename(command[0]), f"did not start: {error}", None, None
    text = open(log, errors="replace").read()
    inside = text.split("views-sdc begin", 1)[-1].split("views-sdc end", 1)[0] if "views-sdc begin" in text else ""
    messages = [line.strip() for line in inside.splitlines() if re.match(r"\s*\[?(warning|error)\b", line, re.I)]
    messages += [line.strip() for line in text.splitlines() if line.startswith("views-sdc error")]
    if result.returncode != 0 and not messages:
        messages.append(f"stopped (exit {result.returncode}), see {log}")
    if "views-sdc end" not in text and not messages:
        messages.append(f"the SDC was not read, see {log}")
    return os.path.basename(command[0]), None, messages, output if os.path.isfile(output) else None


def read_budgets(path):
    """{(direction, port, clock, clock edge, side, edge, flags): ps}, {clock: {(pin, side, ps)}}"""
    budgets = {}
    references = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "delay" or len(fields) != 11:
                raise ValueError(f"unread line in {path}: {line.strip()}")
            direction, port, clock, clock_edge, side, edge, value, reference, arrival, flags = fields[1:]
            value, arrival = float(value), float(arrival)
            figure = value + arrival if direction == "input" else value - arrival
            key = (direction, port, clock, clock_edge, side, edge, flags)
            if key in budgets and abs(budgets[key] - figure) > 1e-6:
                raise ValueError(f"{path} holds two {side} {direction} delays of {port} on {clock}")
            budgets[key] = figure
            if reference != "-":
                references.setdefault(clock, set()).add((reference, side, arrival))
    return budgets, references


def figure_range(values):
    low, high = min(values), max(values)
    return f"{low:.1f}" if high - low < 0.05 else f"{low:.1f} to {high:.1f}"


def check_sdc(views, source, corners, work, threads, report):
    jobs = [(reader, mode, corner) for mode in MODES for corner in corners for reader in ("plain", "helper")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, threads)) as pool:
        results = dict(zip(jobs, pool.map(lambda job: sdc_session(*job, views, source, work), jobs)))

    for mode in MODES:
        for corner in corners:
            label = f"SDC {mode} {corner}"
            tool, problem, messages, output = results[("plain", mode, corner)]
            if problem:
                report.fail(f"{label} read alone", f"{tool} {problem}")
                continue
            report.row(f"{label} read alone", f"{tool}, {len(messages)} messages", not messages and output is not None,
                       messages[0] if messages else "netlist, kit Liberty and SPEF only")
            if output is None:
                continue

            _, problem, _, helper_output = results[("helper", mode, corner)]
            if problem or helper_output is None:
                report.fail(f"{label} sign-off view", problem or "the helper session wrote no port delays")
                continue
            handed, references = read_budgets(output)
            signed, _ = read_budgets(helper_output)

            for clock, pins in sorted(references.items()):
                names = sorted({pin for pin, side, arrival in pins})
                late = [arrival for pin, side, arrival in pins if side == "max"]
                early = [arrival for pin, side, arrival in pins if side == "min"]
                report.info(f"{label} {clock} reference", f"late {figure_range(late)} early {figure_range(early)} ps",
                            " ".join(names))

            groups = {}
            for key in set(handed) | set(signed):
                direction, port, clock = key[:3]
                groups.setdefault((clock, port_group(port), direction), []).append(key)
            for (clock, group, direction), keys in sorted(groups.items()):
                missing = sorted(key for key in keys if key not in handed)
                extra = sorted(key for key in keys if key not in signed)
                both = [key for key in keys if key in handed and key in signed]
                off = sorted(((abs(handed[key] - signed[key]), key) for key in both), reverse=True)
                largest = off[0][0] if off else 0.0
                passed = bool(not missing and not extra and both and largest <= BUDGET_TOLERANCE_PS)
                figure = " ".join(f"{side} {figure_range([signed[key] for key in both if key[4] == side])}"
                                  for side in ("max", "min") if any(key[4] == side for key in both)) + " ps"
                ports = len({key[1] for key in keys})
                if missing:
                    note = f"{missing[0][1]} {missing[0][4]} {missing[0][5]} missing, {len(missing)} in all"
                elif extra:
                    note = f"{extra[0][1]} {extra[0][4]} {extra[0][5]} not in the helper's reading, {len(extra)} in all"
                elif not passed and off:
                    key = off[0][1]
                    note = f"{key[1]} {key[4]} {key[5]} {handed[key]:.1f} for {signed[key]:.1f} ps"
                else:
                    note = f"{ports} ports, within {largest:.2f} ps of the helper's reading"
                report.row(f"{label} {clock} {group} {direction}", figure, passed, note)


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

def read_lef(path):
    tokens = re.sub(r"#[^\n]*", "", open(path).read()).split()
    position = 0
    lef = {"pins": {}, "units": None, "macro": None, "size": None}

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ValueError("LEF ends early")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word = take()
            if word == ";":
                return words
            words.append(word)

    def expect(word):
        found = take()
        if found != word:
            raise ValueError(f"LEF has '{found}' where '{word}' belongs")

    while position < len(tokens):
        word = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement()
        elif word == "UNITS":
            while True:
                key = take()
                if key == "END":
                    expect("UNITS")
                    break
                words = statement()
                if key == "DATABASE" and words[0] == "MICRONS":
                    lef["units"] = int(words[1])
        elif word == "MACRO":
            lef["macro"] = take()
            while True:
                key = take()
                if key == "END":
                    expect(lef["macro"])
                    break
                if key in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    statement()
                elif key == "SIZE":
                    words = statement()
                    lef["size"] = (float(words[0]), float(words[2]))
                elif key == "PIN":
                    name = take()
                    pin = lef["pins"].setdefault(name, {"direction": None, "use": None, "shapes": set()})
                    while True:
                        part = take()
                        if part == "END":
                            expect(name)
                            break
                        if part == "DIRECTION":
                            pin["direction"] = statement()[0]
                        elif part == "USE":
                            pin["use"] = statement()[0]
                        elif part in ("SHAPE",) or part.startswith("ANTENNA"):
                            statement()
                        elif part == "PORT":
                            layer = None
                            while True:
                                shape = take()
                                if shape == "END":
                                    break
                                words = statement()
                                if shape == "LAYER":
                                    layer = words[0]
                                elif shape == "RECT":
                                    pin["shapes"].add((layer,) + tuple(float(value) for value in words[-4:]))
                                elif shape != "CLASS":
                                    raise ValueError(f"LEF pin {name} has a {shape} shape")
                        else:
                            raise ValueError(f"LEF pin {name} has an unread '{part}'")
                elif key == "OBS":
                    while take() != "END":
                        statement()
                else:
                    raise ValueError(f"LEF macro has an unread '{key}'")
        elif word == "END":
            expect("LIBRARY")
        else:
            raise ValueError(f"LEF has an unread '{word}'")
    return lef


def check_lef(views, database, report):
    lef = read_lef(os.path.join(views, "ecs_slice.lef"))
    scale = lef["units"] or database.dbu
    report.row("LEF macro name", lef["macro"] or "none", lef["macro"] == "ecs_slice")

    die = database.die
    width, height = (die[2] - die[0]) / database.dbu, (die[3] - die[1]) / database.dbu
    size = lef["size"]
    passed = size is not None and abs(size[0] - width) < 0.5 / scale and abs(size[1] - height) < 0.5 / scale
    report.row("LEF size against die", f"{size[0]:g} x {size[1]:g} um" if size else "none", passed,
               f"die {width:g} x {height:g} um")

    names = set(lef["pins"])
    expected = set(database.pins)
    report.row("LEF pin names", f"{len(names)} of {len(expected)}", names == expected,
               first_differences(expected, names))

    wrong_kind = []
    wrong_shapes = []
    shapes = 0
    for name in sorted(names & expected):
        pin, source = lef["pins"][name], database.pins[name]
        if pin["direction"] != source["direction"] or (pin["use"] or "SIGNAL") != source["use"]:
            wrong_kind.append(f"{name} ({pin['direction']} {pin['use']})")
        found = {(shape[0],) + tuple(round(value * database.dbu) for value in shape[1:]) for shape in pin["shapes"]}
        shapes += len(found)
        if found != source["shapes"]:
            wrong_shapes.append(f"{name}: {first_differences(source['shapes'], found, 1)}")
    report.row("LEF pin direction and use", f"{len(wrong_kind)} differ", not wrong_kind, "; ".join(wrong_kind[:3]))
    report.row("LEF pin layers and rectangles", f"{shapes} shapes, {len(wrong_shapes)} pins off", not wrong_shapes,
               "; ".join(wrong_shapes[:2]))


# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

def check_gds(views, database, report):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(os.path.join(views, "ecs_slice.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    report.row("GDS top cell", " ".join(tops) or "none", tops == ["ecs_slice"])
    if not tops:
        return
    box = layout.top_cells()[0].dbbox()
    die = [value / database.dbu for value in database.die]
    passed = all(abs(found - expected) < 1e-3 for found, expected in zip((box.left, box.bottom, box.right, box.top), die))
    report.row("GDS extent against die", f"{box.width():g} x {box.height():g} um", passed,
               f"({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")


# ----------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}


def check_netlist(views, database, report):
    text = open(os.path.join(views, "ecs_slice.v")).read()
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text, flags=re.S), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;]", text)
    report.row("netlist module", " ".join(modules) or "none", modules == ["ecs_slice"])

    cells = {}
    instance = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for statement in text.split(";"):
        found = instance.match(statement.strip())
        if found and found.group(1) not in VERILOG_WORDS:
            cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    count, expected = sum(cells.values()), sum(database.cells.values())
    differ = sorted(name for name in set(cells) | set(database.cells) if cells.get(name, 0) != database.cells.get(name, 0))
    report.row("netlist cells against database", f"{count} of {expected}", count == expected and not differ,
               ", ".join(f"{name} {cells.get(name, 0)} for {database.cells.get(name, 0)}" for name in differ[:3]))


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

def check_spef(views, corner, database, report):
    names = {}
    nets = set()
    design = None
    in_map = False
    with open(os.path.join(views, f"ecs_slice_{corner}.spef")) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET "):
                in_map = False
                key = line.split()[1]
                nets.add(names.get(key, key).replace("\\", ""))
            elif in_map and line.strip() and not line.startswith("*"):
                raise ValueError(f"SPEF name map has an unread line: {line.strip()}")
            elif line.startswith("*PORTS"):
                in_map = False
    expected = {name.replace("\\", "") for name, wired in database.nets.items() if wired}
    unwired = sum(1 for wired in database.nets.values() if not wired)
    report.row(f"SPEF {corner} design", design or "none", design == "ecs_slice")
    report.row(f"SPEF {corner} nets against database", f"{len(nets)} of {len(expected)}", nets == expected,
               first_differences(expected, nets) or f"{unwired} signal nets without wiring left out")


# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"Liberty has an unread character at offset {position}")
        position = found.end()
        tokens.append(found.group(1) or found.group(2) or found.group(3))
    index = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        nonlocal index
        args = []
        index += 1
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(value(tokens[index]))
            index += 1
        index += 1
        return args

    def body(group):
        nonlocal index
        while tokens[index] != "}":
            name = tokens[index]
            index += 1
            if tokens[index] == ":":
                group.attributes[name] = value(tokens[index + 1])
                index += 2
                if tokens[index] == ";":
                    index += 1
            elif tokens[index] == "(":
                args = arguments()
                if tokens[index] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes[name] = args
                    if tokens[index] == ";":
                        index += 1
            else:
                raise ValueError(f"Liberty has an unread '{name} {tokens[index]}'")
        index += 1

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("Liberty does not begin with a library group")
    index = 1
    args = arguments()
    if tokens[index] != "{":
        raise ValueError("Liberty library group has no body")
    index += 1
    library = Group("library", args)
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, load):
    if "index_1" not in table.attributes:
        return numbers(table.attributes["values"][0])[0]
    axis = numbers(table.attributes["index_1"][0])
    values = numbers(table.attributes["values"][0])
    if len(axis) != len(values):
        raise ValueError(f"table {table.kind} has {len(values)} values on {len(axis)} points")
    if len(axis) == 1:
        return values[0]
    segment = next((index for index in range(len(axis) - 2) if load < axis[index + 1]), len(axis) - 2)
    x0, x1, y0, y1 = axis[segment], axis[segment + 1], values[segment], values[segment + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# An output table holds at the pin's own capacitance (its net inside the block)
# the arrival that write_timing_model timed without the SDC's output load. The
# table is read there and at the SDC's load.
def model_arcs(cell, load):
    """{port: (direction, {(clock, check, edge): ps})}, check setup, hold, output (own capacitance) or loaded."""
    ports = {}
    pins = cell.find("pin") + [pin for bus in cell.find("bus") for pin in bus.find("pin")]
    for pin in pins:
        name = pin.args[0]
        arcs = {}
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type")
            tables = {table.kind: table for table in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        arcs[(clock, check, edge)] = table_value(tables[f"{edge}_constraint"], 0.0)
            elif kind == "rising_edge":
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        own = float(pin.attributes["capacitance"])
                        arcs[(clock, "output", edge)] = table_value(tables[f"cell_{edge}"], own)
                        arcs[(clock, "loaded", edge)] = table_value(tables[f"cell_{edge}"], load)
        ports[name] = (pin.attributes.get("direction"), arcs)
    return ports


def port_group(name):
    """The interface and direction a port belongs to: snp3_desc[7] is in snpN."""
    return re.sub(r"\d+$", "N", re.sub(r"\[\d+\]$", "", name).split("_")[0])


def port_clock(name):
    return "ring_clk" if name.startswith("ring_") else "core_clk"


def model_cell(path, name, label, report):
    library = read_liberty(path)
    found = library.args[0] if library.args else ""
    report.row(f"{label} library", found, found == name)
    units = (library.attributes.get("time_unit"), library.attributes.get("capacitive_load_unit"))
    if units != ("1ps", ["1", "fF"]):
        report.fail(f"{label} units", f"time {units[0]}, load {units[1]}, not ps and fF")
        return None
    cells = library.find("cell")
    if [cell.args[0] for cell in cells] != ["ecs_slice"]:
        report.fail(f"{label} cell", "not exactly one cell ecs_slice")
        return None
    return cells[0]


def check_liberty(views, source, corner, database, work, threads, report):
    latest_cell = model_cell(os.path.join(views, f"ecs_slice_{corner}.lib"), f"ecs_slice_{corner}",
                             f"Liberty {corner}", report)
    early_cell = model_cell(os.path.join(views, f"ecs_slice_{corner}_early.lib"), f"ecs_slice_{corner}_early",
                            f"Liberty {corner} early", report)
    if latest_cell is None or early_cell is None:
        return

    sdc_text = open(os.path.join(views, f"func_{corner}.sdc")).read().splitlines()
    loads = [float(found.group(1)) for found in map(OUTPUT_LOAD.match, sdc_text) if found]
    if len(loads) != 1:
        report.fail(f"Liberty {corner} output load", "the SDC has no single set_load on all_outputs")
        return

    # Supply pins stand in the model as plain inputs
    ports = model_arcs(latest_cell, loads[0])
    early = model_arcs(early_cell, loads[0])
    expected = database.signal_ports()
    found = {port: direction.upper() for port, (direction, arcs) in ports.items() if port not in database.pins
             or database.pins[port]["use"] not in ("POWER", "GROUND")}
    passed = found == expected and set(ports) == set(database.pins)
    report.row(f"Liberty {corner} ports against database", f"{len(ports)} of {len(database.pins)}",
               passed, first_differences(set(expected.items()), set(found.items())))

    # The earliest-arrival model keeps the latest one's ports and checks, and
    # has an output arc at or below each of its arcs
    differ = []
    outputs = 0
    for port in sorted(set(ports) | set(early)):
        latest_arcs, early_arcs = ports.get(port, (None, {}))[1], early.get(port, (None, {}))[1]
        for key in sorted(set(latest_arcs) | set(early_arcs)):
            clock, check, edge = key
            latest, earliest = latest_arcs.get(key), early_arcs.get(key)
            if check == "loaded":
                continue
            if latest is None or earliest is None:
                differ.append(f"{port} {check} {edge} {'missing' if earliest is None else 'extra'}")
            elif check == "output":
                outputs += 1
                if earliest > latest + 0.001:
                    differ.append(f"{port} {edge} {earliest:.1f} above {latest:.1f} ps")
            elif abs(earliest - latest) > 0.001:
                differ.append(f"{port} {check} {edge} {earliest:.1f} for {latest:.1f} ps")
    report.row(f"Liberty {corner} early arcs against model", f"{outputs} outputs, {len(differ)} differ",
               outputs > 0 and not differ, "; ".join(differ[:2]))

    # Ports timed: per group, clock, check and edge, the port with the largest
    # value in the model, or for the earliest arrival the smallest in the early
    # model. OpenSTA adds the worst port of each group.
    groups = {}
    for port, direction in sorted(expected.items()):
        if UNTIMED_PORTS.match(port):
            continue
        kind = "input" if direction == "INPUT" else "output"
        groups.setdefault((kind, port_group(port), port_clock(port)), []).append(port)
    chosen = {}
    for (kind, group, clock), members in groups.items():
        checks = (("setup", ports, max), ("hold", ports, max)) if kind == "input" else \
            (("output", ports, max), ("earliest", early, min))
        for check, model, pick in checks:
            for edge in ("rise", "fall"):
                arc = (clock, "output" if check == "earliest" else check, edge)
                valued = [(model.get(port, (None, {}))[1].get(arc), port) for port in members]
                valued = [item for item in valued if item[0] is not None]
                if valued:
                    chosen[(group, clock, check, edge)] = pick(valued)[1]

    request = os.path.join(work, f"request_{corner}.txt")
    with open(request, "w") as sink:
        for (kind, group, clock), members in sorted(groups.items()):
            picked = sorted({port for key, port in chosen.items() if key[:2] == (group, clock)
                             and (key[2] in ("output", "earliest")) == (kind == "output")})
            sink.write("\t".join([kind, group, clock, " ".join(picked), " ".join(members)]) + "\n")

    sdc = os.path.join(work, f"func_check_{corner}.sdc")
    with open(sdc, "w") as sink:
        for line in sdc_text:
            if MODEL_FREE.match(line):
                if line.rstrip().endswith("\\"):
                    raise ValueError("the SDC continues a port, load or derate command on the next line")
                continue
            sink.write(line + "\n")

    output = os.path.join(work, f"timing_{corner}.txt")
    if os.path.exists(output):
        os.remove(output)
    run_openroad({"VIEWS_MODE": "timing", "VIEWS_ODB": os.path.join(source, "6_final.odb"), "VIEWS_OUTPUT": output,
                  "VIEWS_CORNER": corner, "VIEWS_FOLDER": views, "VIEWS_REQUEST": request, "VIEWS_SDC": sdc,
                  "VIEWS_LOAD": f"{loads[0]:g}"},
                 os.path.join(work, f"timing_{corner}.log"), threads)

    measured = {}
    worst = {}
    with open(output) as result:
        for line in result:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arc":
                measured[(fields[1], fields[2], fields[3], fields[4])] = (float(fields[5]), fields[6])
            elif fields[0] == "worst":
                worst[(fields[1], fields[2], fields[3], fields[4])] = fields[5]
            else:
                raise ValueError(f"unread line in {output}: {line.strip()}")

    largest = {False: 0.0, True: 0.0}
    compared = {False: 0, True: 0}
    for key in sorted(set(chosen) | set(worst)):
        group, clock, check, edge = key
        is_early = check == "earliest"
        model_ports = early if is_early else ports
        label = f"Liberty {corner} {group} {check} {edge}"
        ports_to_compare = sorted({port for port in (chosen.get(key), worst.get(key)) if port})
        notes = []
        passed = True
        for port in ports_to_compare:
            model = model_ports.get(port, (None, {}))[1].get((clock, "output" if is_early else check, edge))
            timed = measured.get((port, clock, check, edge))
            if model is None or timed is None:
                passed = False
                notes.append(f"{port} {'no model arc' if model is None else 'no timed path'}")
                continue
            difference = model - timed[0]
            compared[is_early] += 1
            largest[is_early] = max(largest[is_early], abs(difference))
            if abs(difference) > TOLERANCE_PS:
                passed = False
            notes.append(f"{port} model {model:.1f} timed {timed[0]:.1f} ps")
        if not ports_to_compare:
            passed = False
            notes.append("no port timed")
        count = len(ports_to_compare)
        report.row(label, f"{count} port{'s' if count != 1 else ''}", passed, ", ".join(notes))
    for is_early, label in ((False, f"Liberty {corner} largest difference"),
                            (True, f"Liberty {corner} early largest difference")):
        report.row(label, f"{largest[is_early]:.2f} ps in {compared[is_early]} arcs",
                   compared[is_early] > 0 and largest[is_early] <= TOLERANCE_PS, f"tolerance {TOLERANCE_PS:g} ps")

    # The latest model at the SDC's load, and the spread that the latest-only
    # output arcs hide
    spread = []
    loaded = []
    for (port, clock, check, edge), (value, start) in measured.items():
        arcs = ports.get(port, (None, {}))[1]
        if check == "earliest" and (clock, "output", edge) in arcs:
            spread.append((arcs[(clock, "output", edge)] - value, port, start))
        if check == "loaded" and (clock, "loaded", edge) in arcs:
            loaded.append(arcs[(clock, "loaded", edge)] - value)
    if loaded:
        report.info(f"Liberty {corner} outputs at {loads[0]:g} fF", f"{min(loaded):+.1f} to {max(loaded):+.1f} ps",
                    f"model less timing at that load, {len(loaded)} arcs")
    if spread:
        gap, port, start = max(spread)
        report.info(f"Liberty {corner} earliest output path", f"{gap:.1f} ps below the arc", f"{port} from {start}")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views of one design against its database")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("source", help="folder with 6_final.odb")
    parser.add_argument("--only", nargs="+", choices=PARTS, default=list(PARTS))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--work", help="folder for the check's own files")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    views = os.path.abspath(options.views)
    source = os.path.abspath(options.source)
    work = os.path.abspath(options.work or os.path.join(os.path.dirname(views), "check", os.path.basename(views)))
    os.makedirs(work, exist_ok=True)
    report = Report()
    print(f"views {views}, database {source}/6_final.odb")

    # Files
    present = {name: os.path.isfile(os.path.join(views, name)) and os.path.getsize(os.path.join(views, name)) > 0
               for name in views_files()}
    missing = [name for name, found in present.items() if not found]
    if "files" in options.only:
        report.row("view files", f"{len(present) - len(missing)} of {len(present)}", not missing,
                   "missing " + " ".join(missing) if missing else "")
    database_file = os.path.join(source, "6_final.odb")
    if not os.path.isfile(database_file):
        report.fail("database", f"no {database_file}")
        return finish(report)

    def guarded(item, needed, check, *args):
        absent = [name for name in needed if not present[name]]
        if absent:
            report.fail(item, "missing " + " ".join(absent))
            return
        try:
            check(*args)
        except Exception as error:
            report.fail(item, f"{type(error).__name__}: {error}")

    if "sdc" in options.only:
        needed = ["ecs_slice.v"] + [f"{name}_{corner}.{kind}" for corner in options.corners
                                    for name, kind in (("ecs_slice", "spef"), ("func", "sdc"), ("shift", "sdc"))]
        guarded("SDC", needed, check_sdc, views, source, options.corners, work, options.threads, report)

    needs_database = set(options.only) & {"lef", "gds", "netlist", "spef", "liberty"}
    database = None
    if needs_database:
        facts = os.path.join(work, "database.txt")
        try:
            if os.path.exists(facts):
                os.remove(facts)
            run_openroad({"VIEWS_MODE": "database", "VIEWS_ODB": database_file, "VIEWS_OUTPUT": facts},
                         os.path.join(work, "database.log"), options.threads)
            database = Database(facts)
        except Exception as error:
            report.fail("database facts", str(error))
            return finish(report)

    if "lef" in options.only:
        guarded("LEF", ["ecs_slice.lef"], check_lef, views, database, report)
    if "gds" in options.only:
        guarded("GDS", ["ecs_slice.gds"], check_gds, views, database, report)
    if "netlist" in options.only:
        guarded("netlist", ["ecs_slice.v"], check_netlist, views, database, report)
    if "spef" in options.only:
        for corner in options.corners:
            guarded(f"SPEF {corner}", [f"ecs_slice_{corner}.spef"], check_spef, views, corner, database, report)
    if "liberty" in options.only:
        for corner in options.corners:
            guarded(f"Liberty {corner}", [f"ecs_slice_{corner}.lib", f"ecs_slice_{corner}_early.lib",
                                          f"ecs_slice_{corner}.spef", f"func_{corner}.sdc"],
                    check_liberty, views, source, corner, database, work, options.threads, report)
    return finish(report)


def finish(report):
    print(f"check_views: {report.checks} checks, {report.failures} failures")
    return 1 if report.failures or not report.checks else 0


if __name__ == "__main__":
    sys.exit(main())
