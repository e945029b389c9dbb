#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_reset_copies.sh  Fan-out of each reset copy in the other domain
# ----------------------------------------------------------------------
# Usage: scripts/check_reset_copies.sh [RTL_DIR]   (default rtl)
#
# Synthesizes the slice generically and follows the output of each reset
# synchronizer that takes one domain's reset pin into the other domain.
# Through combinational logic it may reach only the D input of a two-flop
# synchronizer's first stage (a flop named ..._sync.stage), whose output
# feeds only the second stage of the same synchronizer, on the reader's clock.
set -euo pipefail

rtl_dir=rtl
[ $# -gt 0 ] && rtl_dir=$(realpath -m "$1")
cd "$(dirname "$0")/.."

out=${RESET_COPIES_DIR:-build/reset_copies}
time_limit=${RESET_COPIES_TIMEOUT:-900}
export TMPDIR=/tmp

fail() {
  echo "reset copies: FAIL, $*"
  exit 1
}

for tool in yosys python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -f "$rtl_dir/ecs_slice.sv" ] || fail "no $rtl_dir/ecs_slice.sv"
[ -f sim/fakeregfile_128x64.v ] || fail "no sim/fakeregfile_128x64.v"
mkdir -p "$out"

# Blackboxes
# The macro keeps the model's port list. The clock gate is a kit cell.
awk '/^module fakeregfile_128x64 /,/\);/' sim/fakeregfile_128x64.v > "$out/blackboxes.v"
grep -q "^);" "$out/blackboxes.v" || fail "no port list of fakeregfile_128x64 in sim/fakeregfile_128x64.v"
cat >> "$out/blackboxes.v" <<'EOF'
endmodule

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);
endmodule
EOF

# Generic synthesis
rm -f "$out/slice.json"
status=0
timeout "$time_limit" yosys -q -l "$out/synth.log" -p "
  read_verilog -lib $out/blackboxes.v;
  read_slang -j 2 --top ecs_slice $rtl_dir/*.sv;
  hierarchy -check -top ecs_slice;
  setattr -set reset_copies_register 1 t:\$*dff* t:\$*dlatch* %u %x:+[Q] w:* %i;
  synth -flatten -nofsm -top ecs_slice;
  opt_clean;
  write_json $out/slice.json" > "$out/synth.out" 2>&1 || status=$?
[ $status -eq 124 ] && fail "yosys timed out after $time_limit s (see $out/synth.log)"
[ $status -eq 0 ] || { grep -i "error" "$out/synth.out" "$out/synth.log" | head -5; fail "synthesis failed (see $out/synth.log)"; }
[ -s "$out/slice.json" ] || fail "yosys wrote no netlist"

# Fan-out
python3 - "$out/slice.json" "$out/fanout.txt" <<'PY'
import json
import re
import sys

COPIES = [
    ("core_rst_n", "ring_clk", "u_core_reset_ring_sync"),
    ("ring_rst_n", "core_clk", "u_ring_reset_core_sync"),
]
WORD_SEQUENTIAL = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre",
    "$aldff", "$aldffe", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
    "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2",
}


def fail(message):
    print(f"reset copies: FAIL, {message}")
    sys.exit(1)


def stopped(kind, value, trace):
    print(f"reset copies: FAIL, the fan-out analysis stopped: {kind.__name__}: {value}")


sys.excepthook = stopped


try:
    design = json.load(open(sys.argv[1]))
    module = design["modules"]["ecs_slice"]
    cells = module["cells"]
    netnames = module["netnames"]
    ports = module["ports"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read the netlist {sys.argv[1]}: {error}")


def sequential(kind):
    if kind in WORD_SEQUENTIAL:
        return True
    return kind.startswith("$_") and ("DFF" in kind or "LATCH" in kind or kind.startswith(("$_SR_", "$_FF_")))


# Names of each bit. A register's own name comes first: the wires that a flop
# drove before synthesis carry reset_copies_register, while the other names of
# the same net are the input ports that it reaches.
names = {}
for name, net in netnames.items():
    register = "reset_copies_register" in net.get("attributes", {})
    for index, bit in enumerate(net["bits"]):
        if isinstance(bit, int):
            label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
            names.setdefault(bit, []).append((not register, net.get("hide_name", 0), -name.count("."), label))
for bit in names:
    names[bit].sort()


def bit_name(bit):
    return names[bit][0][3] if bit in names else f"net {bit}"


def port_bits(cell, direction):
    found = []
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == direction:
            found.extend((port, bit) for bit in bits if isinstance(bit, int))
    return found


# Sinks of each bit, and the driver of each bit
sinks = {}
drivers = {}
for name, cell in cells.items():
    if "port_directions" not in cell:
        fail(f"cell {name} of type {cell['type']} has no port directions")
    for port, bit in port_bits(cell, "input"):
        sinks.setdefault(bit, []).append((name, port))
    for port, bit in port_bits(cell, "output"):
        drivers[bit] = (name, port)
output_ports = {}
for name, port in ports.items():
    if port["direction"] != "input":
        for bit in port["bits"]:
            if isinstance(bit, int):
                output_ports[bit] = name


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def clock_bit(cell):
    for port in ("C", "CLK"):
        if port in cell["connections"]:
            return cell["connections"][port][0]
    return None


report = open(sys.argv[2], "w")
failed = False
for pin, clock, instance in COPIES:
    copy = f"{instance}.reset"
    if copy not in netnames:
        fail(f"no {copy} in the netlist, the synchronizer of {pin} in {clock} is missing")
    if clock not in ports:
        fail(f"no clock port {clock}")
    reader_clock = ports[clock]["bits"][0]
    source_bit = netnames[copy]["bits"][0]
    if source_bit not in drivers or not sequential(cells[drivers[source_bit][0]]["type"]):
        fail(f"{copy} is not driven by a flip-flop")
    if clock_bit(cells[drivers[source_bit][0]]) != reader_clock:
        fail(f"the flop of {copy} is not clocked by {clock}")

    # Forward through combinational cells
    reached = []
    seen = {source_bit}
    queue = [source_bit]
    while queue:
        bit = queue.pop()
        if bit in output_ports:
            reached.append(("port", output_ports[bit], None))
        for name, port in sinks.get(bit, []):
            cell = cells[name]
            if sequential(cell["type"]) or not cell["type"].startswith("$"):
                reached.append(("cell", name, port))
                continue
            for _, out_bit in port_bits(cell, "output"):
                if out_bit not in seen:
                    seen.add(out_bit)
                    queue.append(out_bit)

    # Each end point must be a first stage's D input
    faults = {}
    stages = set()
    for kind, name, port in sorted(set(reached)):
        if kind == "port":
            faults.setdefault(f"output port {name}", set())
            continue
        cell = cells[name]
        outputs = port_bits(cell, "output")
        label = bit_name(outputs[0][1]) if outputs else name
        if not sequential(cell["type"]):
            faults.setdefault(f"{label} ({cell['type']}, not a flip-flop of this netlist)", set()).add(port)
            continue
        stage = re.search(r"^(.*_sync)\.stage(\[\d+\])?$", label)
        if port != "D" or not stage:
            faults.setdefault(f"{label} ({cell['type']})", set()).add(port)
            continue
        if clock_bit(cell) != reader_clock:
            faults.setdefault(f"{label} ({cell['type']}) not clocked by {clock}", set()).add(port)
            continue
        q_bit = cell["connections"]["Q"][0]
        followers = sinks.get(q_bit, [])
        second = [
            follower for follower, follower_port in followers
            if follower_port == "D" and sequential(cells[follower]["type"])
            and clock_bit(cells[follower]) == reader_clock
            and bit_name(cells[follower]["connections"]["Q"][0]).startswith(stage.group(1) + ".")
        ]
        if len(followers) != 1 or len(second) != 1 or q_bit in output_ports:
            uses = ", ".join(f"{bit_name(port_bits(cells[follower], 'output')[0][1])} pin {follower_port}"
                             for follower, follower_port in followers) or "nothing"
            faults.setdefault(f"{label}, which feeds {uses} and not only its second stage", set()).add(port)
            continue
        stages.add(f"{label} -> {bit_name(cells[second[0]]['connections']['Q'][0])}")

    if not stages and not faults:
        faults["no synchronizer first stage in the fan-out"] = set()
    for line in sorted(stages):
        print(f"{pin} in {clock} ({copy}): {line}")
    # Every flop in the report file, one line a register on the terminal
    report.writelines(f"{pin} in {clock} ({copy}): FAIL {label}" + (f" pin {', '.join(sorted(pins))}" if pins else "") + "\n"
                      for label, pins in sorted(faults.items(), key=lambda item: natural(item[0])))
    registers = {}
    for label, pins in faults.items():
        bit = re.match(r"^(\S+)\[\d+\] \((\S+)\)$", label)
        key = (bit.group(1), bit.group(2)) if bit else (label, None)
        entry = registers.setdefault(key, [0, set()])
        entry[0] += 1
        entry[1] |= pins
    for (register, kind), (count, pins) in sorted(registers.items(), key=lambda item: natural(item[0][0])):
        text = f"{register} ({kind}, {count} flop{'s' if count > 1 else ''})" if kind else register
        print(f"{pin} in {clock} ({copy}): FAIL {text}" + (f" pin {', '.join(sorted(pins))}" if pins else ""))
    if faults:
        failed = True
        print(f"{pin} in {clock}: {len(faults)} end points other than a synchronizer's first stage (list in {sys.argv[2]})")

if failed:
    print("reset copies: FAIL, a reset copy reaches flip-flops other than a synchronizer's first stage")
    sys.exit(1)
print("reset copies: PASS")
PY
