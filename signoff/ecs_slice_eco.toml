# ----------------------------------------------------------------------
# ecs_slice_eco.toml  Sign-off configuration of the stale-tag ECO
# ----------------------------------------------------------------------

include = ["signoff/ecs_slice.limits.toml", "signoff/ecs_slice.power.toml"]
design  = "eco/design.json"
patience = 4

[files]
synth = "build/eco/flow/1_synth.v"
odb   = "build/eco/flow/6_final.odb"
gds   = "build/eco/flow/6_final.gds"

# ----------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_port*.u_rsp_checker.stale_event*",
          "u_reg_bank.stale_seen*",
          "u_reg_bank.stale_counter*"]
reason = "the STALE registers are new flops, each hung on the nearest leaf clock net of its reference register's clock gate"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Fewer than 2% of the frozen instances may move, and a removed instance
# disturbs the frozen layout as a moved one does, so both count. A bound holds
# at its own value.
[[goal]]
figure = "frozen_moved_pct"
value  = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max    = 1.99

[[goal]]
figure = "frozen_displaced_pct"
value  = "100 * (cells_moved + cells_removed) / (placed_cells - cells_added + cells_removed)"
max    = 1.99

# The patch alone takes up about 6,000 nets: its own 2,600 and the frozen nets
# whose pins it changes (the QN nets of the entry flops it reads, the data nets
# of the registers it rewires and the select pins). The repair rounds add a few
# hundred. The bound is 8% of the frozen database's 106,139 wired nets (the
# extraction of run R11 that sign-off run S20 made), against every net in the
# whole-block route of release 1.0.
[[goal]]
figure = "nets_rerouted_pct"
value  = "100 * nets_rerouted / 106139"
max    = 8

# Routed wire within 2% of the frozen database's 676,068 um (run R11, sign-off
# run S20)
[[goal]]
figure = "wire_growth_pct"
value  = "100 * (wire_length_um - 676068.093) / 676068.093"
max    = 2

# On every port of every stale run, the drops seen and the STALE count read
# back equal the late responses sent to stale tags
[[goal]]
figure = "bench_max_stale_port_misses"
max    = 0

# Every stale run sends at least eight late responses to stale tags, so a
# tally of nothing cannot pass
[[goal]]
figure = "bench_min_stale_injected"
min    = 8

# STALE is 8 bits wide and holds at 0xFF after 275 drops on one port
[[goal]]
figure = "bench_stale_limit"
min    = 255
max    = 255

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/sdc/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The kit's view with its placeholder power tables removed (make macro-power-view),
# so the power check counts each macro at the specification's 1.2 mW only.
# Its timing is the kit's, unchanged.
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib   = "build/power/views/fakeregfile_128x64.lib"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and the 16 chains are inserted by the layout flow; functional mode holds scan_en low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch_15"]
reason = "lockup latch where scan chain 15 passes from its ring_clk flops to core_clk flops; it holds the last ring_clk bit through the low phase of its clock"

[[allow]]
what   = "constant_output"
names  = ["chk*_hdr[111]"]
reason = "top bit of the 4-bit error code field; the codes run from 0 to 7, so it is always 0"

[[allow]]
what   = "unread_input"
names  = ["snp*_desc[39]", "snp*_desc[40]", "snp*_desc[41]", "snp*_desc[42]", "snp*_desc[43]",
          "snp*_desc[44]", "snp*_desc[45]", "snp*_desc[46]", "snp*_desc[47]", "snp*_desc[48]",
          "snp*_desc[49]", "snp*_desc[50]", "snp*_desc[51]", "snp*_desc[52]", "snp*_desc[53]",
          "snp*_desc[54]", "snp*_desc[55]", "snp*_desc[56]", "snp*_desc[57]", "snp*_desc[58]",
          "snp*_desc[59]", "snp*_desc[60]", "snp*_desc[61]", "snp*_desc[62]", "snp*_desc[63]"]
reason = "descriptor bits 63 to 39 are not used by the slice (interface, read descriptor)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bank.acknowledge", "u_ring_node.request", "u_core_reset_ring_data_sync.sync_out"]
reason = "four-phase handshake of a ring access to the core registers; each side takes the other's level through a two-flop synchronizer, and the register bank takes the ring node's synchronized copy of the core reset through one more"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.write_data", "u_ring_node.address", "u_ring_node.write"]
reason = "held by the ring node while its request is high; the register bank captures them only at its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bank.read_data", "u_reg_bank.error"]
reason = "held by the register bank from its acknowledge until the request falls; the ring node captures them only at its synchronized acknowledge"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each released through a two-flop reset synchronizer in every domain that uses it; where one domain reads the other's reset as data in the access handshake, the reset synchronizer holds the pulse and a two-flop synchronizer after it takes its assertion and its release, so no flip-flop of the reader takes the reset's assertion except through a synchronizer"
