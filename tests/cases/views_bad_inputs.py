#!/usr/bin/env python3
# ----------------------------------------------------------------------
# views_bad_inputs.py  Bad hand-off views that the view check must fail
# ----------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_views  # noqa: E402

TIME_LIMIT = 3600


def replace_once(text, pattern, change, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        raise ValueError(f"no match for {pattern}")
    return text[:found.start()] + change(found) + text[found.end():]


# ----------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------

def missing_lib(good, views):
    os.remove(os.path.join(views, "ecs_slice_typical.lib"))


def sdc_helper(good, views):
    # The flow's SDC, which sources the sign-off helper, in place of the slow one
    path = os.path.join(views, "func_slow.sdc")
    os.remove(path)
    shutil.copyfile(os.path.join(ROOT, "flow/sdc/func.sdc"), path)


def sdc_pin(good, views):
    # A reference pin on a register that the netlist does not have
    path = os.path.join(views, "func_slow.sdc")
    text = open(os.path.join(good, "func_slow.sdc")).read()
    os.remove(path)
    text = replace_once(text, r"(-reference_pin \[get_pins \{)([^}]+)(/CLK\})",
                        lambda found: f"{found.group(1)}{found.group(2)}_missing{found.group(3)}")
    open(path, "w").write(text)


def sdc_budget(good, views):
    # The bprN input budget 5 ps late
    path = os.path.join(views, "func_slow.sdc")
    text = open(os.path.join(good, "func_slow.sdc")).read()
    os.remove(path)
    text = replace_once(text, r"-max 450(\s+\[get_ports bpr\*_ready\])", lambda found: f"-max 455{found.group(1)}")
    open(path, "w").write(text)


def lef_pin_moved(good, views):
    # chk3_valid one M4 track (48 nm) north along the east edge
    path = os.path.join(views, "ecs_slice.lef")
    text = open(os.path.join(good, "ecs_slice.lef")).read()
    os.remove(path)

    def move(found):
        x1, y1, x2, y2 = (float(value) for value in found.group(2).split())
        return f"{found.group(1)}{x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"

    text = replace_once(text, r"(PIN chk3_valid\b.*?RECT\s+)([-\d. ]+?)\s*;", move, re.S)
    open(path, "w").write(text)


def lef_size(good, views):
    path = os.path.join(views, "ecs_slice.lef")
    text = open(os.path.join(good, "ecs_slice.lef")).read()
    os.remove(path)
    text = replace_once(text, r"SIZE ([\d.]+) BY ([\d.]+) ;",
                        lambda found: f"SIZE {found.group(1)} BY {float(found.group(2)) + 0.27:g} ;")
    open(path, "w").write(text)


def liberty_arc(good, views):
    # The setup arc of rsp5_valid (input rising) 5 ps above the largest of its group
    path = os.path.join(views, "ecs_slice_slow.lib")
    text = open(os.path.join(good, "ecs_slice_slow.lib")).read()
    os.remove(path)
    library = check_views.read_liberty(os.path.join(good, "ecs_slice_slow.lib"))
    ports = check_views.model_arcs(library.find("cell")[0], 0.0)
    largest = max(arcs[("core_clk", "setup", "rise")] for name, (direction, arcs) in ports.items()
                  if check_views.port_group(name) == "rspN" and ("core_clk", "setup", "rise") in arcs)
    pattern = r'(pin\("rsp5_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)'
    text = replace_once(text, pattern, lambda found: f"{found.group(1)}{largest + 5:.5f}", re.S)
    open(path, "w").write(text)


def liberty_driving_cell(good, views, source, folder, threads):
    path = os.path.join(views, "ecs_slice_slow.lib")
    os.remove(path)
    env = dict(os.environ, ECS_ROOT=ROOT, FLOW_BUILD=folder, CASE_SOURCE=os.path.join(source, "6_final.odb"),
               CASE_VIEWS=good, CASE_OUTPUT=path)
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads),
                             "-log", os.path.join(folder, "model.log"),
                             os.path.join(ROOT, "tests/cases/views_driving_cell.tcl")],
                            env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
    if result.returncode != 0 or not os.path.isfile(path):
        raise RuntimeError(f"no model with driving cells, see {folder}/model.log")


def liberty_early_latest(good, views):
    # The latest-arrival model under the earliest-arrival model's name
    path = os.path.join(views, "ecs_slice_slow_early.lib")
    text = open(os.path.join(good, "ecs_slice_slow.lib")).read()
    os.remove(path)
    text = replace_once(text, r"library\s*\(\s*ecs_slice_slow\s*\)", lambda found: "library (ecs_slice_slow_early)")
    open(path, "w").write(text)


def spef_net_dropped(good, views):
    # The first D_NET of the slow SPEF left out
    path = os.path.join(views, "ecs_slice_slow.spef")
    os.remove(path)
    skipping = False
    dropped = 0
    with open(os.path.join(good, "ecs_slice_slow.spef")) as source, open(path, "w") as sink:
        for line in source:
            if line.startswith("*D_NET ") and not dropped:
                skipping = True
                dropped = 1
            if not skipping:
                sink.write(line)
            elif line.startswith("*END"):
                skipping = False


def netlist_cell_dropped(good, views):
    path = os.path.join(views, "ecs_slice.v")
    text = open(os.path.join(good, "ecs_slice.v")).read()
    os.remove(path)
    text = replace_once(text, r"\n\s*(?!module|input|output|wire|assign)[A-Za-z]\w*_ASAP7_75t_[LS]+\s+[^;]*;", lambda found: "")
    open(path, "w").write(text)


def gds_edit(good, views, change):
    import klayout.db

    path = os.path.join(views, "ecs_slice.gds")
    os.remove(path)
    layout = klayout.db.Layout()
    layout.read(os.path.join(good, "ecs_slice.gds"))
    change(layout, layout.top_cells()[0])
    layout.write(path)


def gds_renamed(good, views):
    gds_edit(good, views, lambda layout, top: setattr(top, "name", "ecs_slice_eco"))


def gds_extent(good, views):
    import klayout.db

    # A 1 um square east of the die
    def add(layout, top):
        box = top.dbbox()
        layer = layout.layer(19, 0)
        top.shapes(layer).insert(klayout.db.DBox(box.right, box.bottom, box.right + 1.0, box.bottom + 1.0))

    gds_edit(good, views, add)


# Name, maker, parts and corners to check, and the row that must fail
CASES = [
    ("missing_lib",          missing_lib,          ["files", "liberty"], ["typical"],
     r"^view files .* FAIL .*ecs_slice_typical\.lib"),
    ("sdc_helper",           sdc_helper,           ["sdc"],     ["slow"],   r"^SDC func slow read alone .* FAIL .*sources"),
    ("sdc_pin",              sdc_pin,              ["sdc"],     ["slow"],   r"^SDC func slow read alone .* FAIL"),
    ("sdc_budget",           sdc_budget,           ["sdc"],     ["slow"],   r"^SDC func slow core_clk bprN input .* FAIL .*bpr\d_ready max"),
    ("lef_pin_moved",        lef_pin_moved,        ["lef"],     [],         r"^LEF pin layers and rectangles .* FAIL .*chk3_valid"),
    ("lef_size",             lef_size,             ["lef"],     [],         r"^LEF size against die .* FAIL"),
    ("gds_renamed",          gds_renamed,          ["gds"],     [],         r"^GDS top cell .* FAIL"),
    ("gds_extent",           gds_extent,           ["gds"],     [],         r"^GDS extent against die .* FAIL"),
    ("netlist_cell_dropped", netlist_cell_dropped, ["netlist"], [],         r"^netlist cells against database .* FAIL"),
    ("spef_net_dropped",     spef_net_dropped,     ["spef"],    ["slow"],   r"^SPEF slow nets against database .* FAIL .*missing"),
    ("liberty_arc",          liberty_arc,          ["liberty"], ["slow"],   r"^Liberty slow rspN setup rise .* FAIL .*rsp5_valid"),
    ("liberty_driving_cell", liberty_driving_cell, ["liberty"], ["slow"],   r"^Liberty slow largest difference .* FAIL"),
    ("liberty_early_latest", liberty_early_latest, ["liberty"], ["slow"],   r"^Liberty slow \S+ earliest (rise|fall) .* FAIL"),
]


def main():
    parser = argparse.ArgumentParser(description="Runs the view check on bad copies of good views")
    parser.add_argument("views", help="folder of good views")
    parser.add_argument("source", help="folder with their 6_final.odb")
    parser.add_argument("folder", help="folder for the bad copies")
    parser.add_argument("--only", nargs="+", help="cases to run")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    good = os.path.abspath(options.views)
    source = os.path.abspath(options.source)
    missing = [name for name in check_views.views_files() if not os.path.isfile(os.path.join(good, name))]
    if missing or not os.path.isfile(os.path.join(source, "6_final.odb")):
        print(f"views_bad_inputs: FAIL, the good views or database are incomplete ({' '.join(missing) or '6_final.odb'})")
        return 1

    missed = 0
    for name, make, parts, corners, row in CASES:
        if options.only and name not in options.only:
            continue
        folder = os.path.abspath(os.path.join(options.folder, name))
        views = os.path.join(folder, "views")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(views)
        for file in check_views.views_files():
            os.symlink(os.path.join(good, file), os.path.join(views, file))
        command = [sys.executable, os.path.join(ROOT, "scripts/check_views.py"), views, source,
                   "--work", os.path.join(folder, "check"), "--threads", str(options.threads), "--only"] + parts
        if corners:
            command += ["--corners"] + corners
        try:
            if make is liberty_driving_cell:
                make(good, views, source, folder, options.threads)
            else:
                make(good, views)
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=TIME_LIMIT)
        except (Exception, SystemExit) as error:
            print(f"FAIL case {name}: {error}")
            missed += 1
            continue
        open(os.path.join(folder, "check.txt"), "w").write(result.stdout)
        rows = [line for line in result.stdout.splitlines() if re.search(row, line)]
        if result.returncode == 0:
            print(f"FAIL case {name}: the check passed")
            missed += 1
        elif not rows:
            print(f"FAIL case {name}: no row matches {row}, see {folder}/check.txt")
            missed += 1
        else:
            print(f"case {name}: {re.sub(r' +', ' ', rows[0])}")
    print(f"views_bad_inputs: {missed} cases missed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
