# Error containment slice

The error containment slice sits between the link layers of eight switch
ports and the crossbar of a scale-up link switch die. It records every read
that its ports send, checks each returning response header (CRC, end-to-end
sequence number, endpoint) against that record, and answers every read that
fails, times out or belongs to a fenced port with a poison-marked header to
the read's own source. It is one flat ASAP7 block with 16
`fakeregfile_128x64` macros, built for 1.0 GHz at the SS corner.

<img src="runs/r11_final.png" width="240" alt="Final layout of the slice">

The picture is the final layout of the frozen design, drawn by the flow from
the final DEF of run R11 (`runs/r11_clock_branches.rst`): each port's
flip-flops in its own colour, the 16 macros in dark grey, the monitor
keep-out with its 2 um halo in red and the soft blockages for macro delay
cells and ECO spare cells in orange.

## Targets

Release 1.0 is commit 8ca691f. `make signoff` from a clean checkout of it,
with an empty build folder (run V02, `runs/v02_release.rst`), built the
frozen database and the stale-tag ECO on it, and ran both sign-off
configurations and the project's own checks on them:

- The frozen slice: `signoff run signoff/ecs_slice.toml` gives **SIGNOFF
  PASS** on the final database of run R08 (run S12, with `--record`). R08
  is byte-identical to the database of R06 and R07, and S12 gives the
  figures of S5 and S7. One target of the specification that sign-off does
  not measure is missed: the port register skew is 40.8 ps against 40 ps
  after three attempts at the clock tree, and stands in `signoff/pending`.
- The stale-tag ECO on that database: `signoff run
  signoff/ecs_slice_eco.toml` gives **SIGNOFF PASS** on the final database
  of run E19 (run S13, with `--record`): setup is met by +58.7 ps at SS
  and hold by +15.7 ps at FF, no pin is over a slew or capacitance limit at
  any corner, and the equivalence with the resynthesized patched RTL and
  the [frozen] table pass among the other checks. Two targets of the
  specification that sign-off does not measure are missed: `make
  eco-own-checks` gives a port register skew of 50.7 ps and a latest flop
  at 309.4 ps, which stand in `signoff/pending`.

Neither design is therefore signed off against every target of its
specification: the three clock figures above are the release's open items.
The hand-off views of both designs were built on V02's databases, and `make
check-views` passed all 135 checks on each. With the stand-alone SDCs and the
earliest-arrival models that followed, it passes all 259 checks on the same
databases (run H01, `doc/integration.rst`, section 2.3).

Release 1.1 redoes the stale-tag ECO as a logic patch of the frozen
synthesized netlist (`eco/README.rst`, specification section 12.8), adds
stand-alone hand-off SDCs, earliest-arrival models for hold, repairs the
ring access handshake across a reset of one domain (commit 5bb84dc) and
closes the monitor keep-out's 2 um halo to signal routing (commit 4105591).
It has not been released.

The frozen design was laid out again with both repairs (run R10,
`runs/r10_handshake_halo.rst`), and then from R10's route with a repair
round that places the clock leaf split's new drivers beside the leaf
driver and halves the late clock branches (run R11,
`runs/r11_clock_branches.rst`). Its sign-off run S20 gives **SIGNOFF
PASS**: setup +12.4 ps at SS, hold +11.1 ps at FF, no cell or wire over
the keep-out or its halo. The latest flop arrives at 296.3 ps, under the
300 ps target (R10: 309.8 ps). One target that sign-off does not measure
is missed: the port register skew is 40.7 ps against 40 ps (R10: 53.9 ps,
R08: 40.8 ps), and stands in `signoff/pending` with its attempts.

The stale-tag ECO was made on R10 and then on R11. On R10, E29 failed
sign-off run S18 on the `routing` check alone: one M5 landing of
`net18063` lay within the wide spacing of the halo's routing obstruction. A
clearance stage after the touch-up rounds (`eco/scripts/eco_clear.tcl`,
`make eco-clear-cases`) rerouted that net with its track blocked (E29c),
and S19 passed `routing`. On R11, the ECO (run E30) gives sign-off run S21
with every check passing and **SIGNOFF OPEN** on two goals that stand in
`signoff/pending`: 8.12% of R11's nets rerouted against 8% (E29c: 8.36%,
E27: 8.14%), and wire growth 5.04% against 2%. Setup is +12.2 ps at SS and
hold +16.1 ps at FF. Its own checks meet the clock targets (port register
skew 36.8 ps, latest flop 298.2 ps) and miss the utilization (53.2%,
pending, with the patch mappings tried). Neither design is therefore
signed off against every target.

The table below gives the frozen design's figures of R11 and S20 and the
ECO's of E30 and S21 on R11.

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit of
the scripts that made it; figures after a semicolon are earlier runs, given
for comparison. The RTL is that of commit 5bb84dc, the frozen RTL of
7740ff3 with the ring handshake repaired, and the ECO's RTL is that RTL with
`eco/rtl.patch`. R11 was made and S20 run at commit 0fc2cb0; E30 was made
at 0fc2cb0 and S21 run at 900b5fd, whose ECO goals count from R11. Runs R08,
S12, E19 and S13 are release 1.0's (run V02 at 8ca691f). Figures that rest
on the abstract SRAM model are estimates.

| Target | Specification | Frozen: measured (run, commit) | ECO: measured (run, commit) |
| --- | --- | --- | --- |
| Requests per cycle, 8 ports | at least 8 | 8.000 (S20 bench `test=workload`, 0fc2cb0; S16: 8.000) | 8 (S21 bench, 900b5fd; S19: 8) |
| Responses per cycle, 8 ports | at least 8 | 8.000 (S20 bench, 0fc2cb0) | 8 (S21 bench, 900b5fd) |
| Response latency without contention | at most 6 cycles | 4 cycles (S20 bench, 0fc2cb0) | 4 cycles (S21 bench, 900b5fd) |
| Late responses to stale tags (ECO) | dropped and counted, none east |  | 8 sent, dropped and counted on every stale run, no miss (S21 goals, 900b5fd) |
| `STALE` counter limit (ECO) | saturates at 255 |  | 255 (S21 goals, 900b5fd) |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +12.4 ps (S20, 0fc2cb0; S16 on R10: +9.9 ps; S12: +15.4 ps) | +12.2 ps (S21, 900b5fd; S19 on R10: +10.2 ps) |
| Setup in shift mode | slack not negative | +186.4 ps at SS (S20, 0fc2cb0) | +142.0 ps at SS (S21, 900b5fd) |
| Hold at FF, both modes | slack not negative | +11.1 ps func, +11.1 ps shift (S20, 0fc2cb0; S16: +8.9 ps) | +19.2 ps func, +16.1 ps shift (S21, 900b5fd) |
| Slew, capacitance and fanout at every corner | no pin over | none over, worst slew 305.7 ps at FF (S20, 0fc2cb0) | none over, worst slew 303.9 ps at FF (S21, 900b5fd) |
| Clock slew at TT, limit 60 ps | no pin over | none over, worst 56.0 ps (S20, 0fc2cb0; S16: 55.1 ps) | none over, worst 56.0 ps (S21, 900b5fd) |
| Port buffers | every digital port | every port (S20, 0fc2cb0) | every port (S21, 900b5fd) |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc` 23 of 23, `constrained` 19 of 19, `exceptions` 3 of 3 (S20, 0fc2cb0) | the same (S21, 900b5fd) |
| Equivalence with the synthesized netlist | proved | every register (S20, 0fc2cb0) | every register, against the patched frozen netlist; `rtl` against the patched RTL passes (S21, 900b5fd; S17 on E28t: 81 registers differed) |
| Frozen instances moved (ECO) | fewer than 2% |  | 0.0029% (S21 goals, 900b5fd) |
| Ports, pins, pin order, outline and clock tree kept (ECO) | unchanged but for listed new flops |  | unchanged (S21 `frozen`, 900b5fd) |
| SLVT share | at most 28% of cells | 0.7% (712 of 104,158; R11, `make own-checks`, 0fc2cb0) | 0.7% (712 of 106,822; E30, `make eco-own-checks`, 900b5fd) |
| Static IR drop (estimate) | at most 3% per rail | 2.42% VDD, 2.29% VSS (S20, 0fc2cb0) | 2.34% VDD, 2.22% VSS (S21, 900b5fd) |
| Power on the workload (estimate, 1.2 mW a macro) |  | 52.7 mW (S20, 0fc2cb0) | 51.6 mW (S21, 900b5fd) |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 (S20, 0fc2cb0) | the same (S21, 900b5fd) |
| DRC (kit deck) | no class beyond a stock block's | none beyond (S20, 0fc2cb0) | none beyond, and sign-off's `routing` check passes (S21, 900b5fd; S18 on R10 failed it on one M5 spacing of a wire to the halo's routing obstruction) |
| LVS (metal traced to every pin) | clean | 7 of 7 items (S20, 0fc2cb0) | 7 of 7 items (S21, 900b5fd) |
| Port register skew at SS | under 40 ps | **40.7 ps** (R11, `make own-checks` with S20's SPEF, 0fc2cb0; R10: 53.9 ps; R08: 40.8 ps) | 36.8 ps (E30, `make eco-own-checks` with S21's SPEF, 900b5fd; E29c on R10: 49.2 ps; E27: 40.7 ps) |
| Clock insertion, latest flop at SS | under 300 ps | 296.3 ps, mean 271.0 ps (R11, 0fc2cb0; R10: 309.8 ps; R08: 295.5 ps) | 298.2 ps, mean 275.0 ps (E30, 900b5fd; E29c on R10: 317.5 ps; E27: 296.6 ps) |
| Macro clock advance at SS (reported) |  | 19.0 ps for the farthest macro (R11, 0fc2cb0) | 19.3 ps (E30, 900b5fd) |
| Utilization at the floorplan | 52% | 52.2% (R11, `make own-checks`, 0fc2cb0) | **53.2%** of the same core (E30, 900b5fd) |
| Keep-out and 2 um halo free of cells and signal wires | none over | 0 cells, 0 wires, routing obstructions over the halo (R11, `make own-checks`, 0fc2cb0) | 0 cells, 0 wires (E30, `make eco-own-checks`, 900b5fd) |
| Outstanding reads per port | 64 to 128 | 64 (S01, S02) | 64 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,476 synthesized (S20), 104,158 in the final database (R11), 0fc2cb0 | 88,030 synthesized, 106,822 in the final database (S21, E30, 900b5fd) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (S20, 0fc2cb0) | 29 of 30, 20 of 20 (S21, 900b5fd) |
| Coverage of lines and branches | 90% | 100% of lines, 200 of 201 branches (S20, 0fc2cb0) | 100% of lines, 207 of 208 branches (S21, 900b5fd) |
| Scan shift through every chain | every chain, every sequential cell accounted for | 16 of 16 chains, 0 mismatches (R11 netlist, `make own-checks`, 0fc2cb0) | 16 of 16 chains of 873 to 877, 0 mismatches (E30 netlist, `make eco-own-checks`, 900b5fd) |
| Reset with unknown start state | no control output unknown | pass (`make own-checks` after S20, 0fc2cb0) | pass on the patched RTL (first step of `make eco-own-checks` after S21, 900b5fd) |

## Status

Release 1.0 is commit 8ca691f (run V02). The RTL was frozen at commit
7740ff3 (specification, section 13.5). After freeze an RTL change needs a
reason from a report, the review table or a failing test. The one change
since is commit 5bb84dc, which repairs the ring access handshake across a
reset of one domain (review row R3, `make handshake`, `make reset-copies`).

The closure pass was built from synthesis in an empty build folder (runs P07,
C04, G06 and R04, `runs/r04_closure_rebuild.rst`) and its repair round made
in run R06 (`runs/r06_closure_signoff.rst`), which sign-off run S5 passed.
The clean runs V01 (`runs/v01_clean_signoff.rst`) and V02 built the same
database again, byte for byte, and their sign-off runs S7 and S12 pass with
S5's figures; `make scan-shift` and `make xcheck` pass on it, and `make
check-targets` fails on the skew row alone.

The stale-tag ECO is specified (specification, section 12), reviewed
(findings E1 to E11 in `doc/design_review.rst`) and written as patches in
`eco/`. Its bench passes all 12 runs on the patched copy with 8 requests and
8 responses a cycle and a latency of 4 (run E02, and again in S13). On the
frozen database, `make eco-map` copies the patched logic that its proof does
not find in the frozen netlist, the CRC trees of the response checkers among
them, which makes the equivalence check pass: 13,581 cells for 1,876 changed
register inputs, 4,626 onto dead frozen gates, 66 onto spares, 8,889 added
and 6,094 removed, none in the channel beside the monitor keep-out (runs E09,
E12 and E17). The route takes up every signal net from its guide (E13 and
E18: setup -185.2 ps at SS, 218 slew pins). The repair round judges each
repair on the route's extraction read again, adds 400 cells, resizes 718,
moves 166 and reroutes 1,480 nets (E15, E16, E19); two touch-up rounds then
repair by drive the slew that its route leaves (E16 and E19: 2 cells added,
202 nets rerouted, then no pin over). In all, 0.151% of the frozen
instances moved (S13's goals).

Open:

- Port register skew of the frozen design: 40.7 ps against 40 ps on R11
  (`make own-checks` with S20's SPEF), after the trees of C01 to C03 and
  R11's repair round; the latest port registers are on port 2's leaves
  beside the keep-out, whose route came 6.6 ps later than the round
  predicted (`runs/r11_clock_branches.rst`).
- The stale-tag ECO on R11 (E30, S21) is SIGNOFF OPEN on two goals in
  `signoff/pending`: rerouted nets 8.12% against 8% (back from 8.36% to
  E27's 8.14%; 457 of them were taken up around two stops on DRT-1231),
  and wire growth 5.04% against 2%. Its utilization, 53.2%, is missed: no
  other mapping of the patch is smaller (`eco/studies/patch_area.sh`).
- Every incremental detailed route on this block's routed databases meets
  DRT-1231 on an untouched flop's pin; the round routes the nets around it
  again at its next attempt, which has served in E11, E15, E16, E19, E28r,
  E29r and E30r (on R08 `u_port2.u_req_tracker.forward_word[8]/SE` in every
  ECO route since E15, on R10 and R11 `u_port2.u_rsp_checker.s1_seq[0]/SI`,
  and in E30r's second attempt `u_port0.u_rsp_checker.s1_attr[7]/SI`), at
  about 20 minutes an attempt.

## Building

The project needs these tools on the machine: `signoff` (the sign-off
command, which is the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`, platform asap7), Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, and for `make model` the Debian package `rumur`, which the
model target installs.

| Target | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs every bench run |
| `make xcheck` | four-state reset simulation in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (outside CI, about 11 minutes) |
| `make synth`, `make synth-units` | ORFS synthesis, flat and by unit |
| `make floorplan scan pdn place-gpl place stitch cts groute groute-repair` | the project's own layout stages, each saving a database in `build/flow/` |
| `make route route-timing eco final gds` | detailed route, timing on extracted parasitics, the ECO repair stage, fill and the GDS |
| `make handoff` | the views for chip integration of the frozen design and the ECO: GDS, abstract LEF, a Liberty model of latest and one of earliest arrivals and SPEF at SS, TT and FF, netlist, and a stand-alone SDC of both modes at each corner |
| `make check-views`, `make check-views-cases` | each hand-off view against its source, and ten bad copies that the check must fail |
| `make flow-ci` | synthesis and the flow through global placement, with the constraint, macro, supply and floorplan checks |
| `make scan-shift`, `make check-targets` | the scan shift simulation through every chain, with every sequential cell on a chain or under an exemption of the specification's scan section, and the targets that sign-off does not measure, on the final layout |
| `make macro-power-view`, `make power-sources` | the run-time macro view without power tables, and the bump feed points from the grid database |
| `make eco-src`, `make eco-function`, `make eco-cells` | the patched copy of the RTL and bench for the stale-tag ECO (`eco/`), its function checks and its cell count |
| `make eco-patch-derive` | the stale-tag logic patch (`eco/patch/`) derived again from the frozen synthesized netlist |
| `make eco-synth`, `make eco-map`, `make eco-route`, `make eco-round`, `make eco-gds` | the layout ECO on the frozen routed database: the logic patch checked against its derivation, mapped and joined to the frozen netlist, applied to the database with an incremental repair, the detailed route of the nets that it touched, a repair round on the route's extraction followed by two touch-up rounds for the slew that its route leaves, a clearance stage that reroutes a net left within a routing obstruction's wide spacing, and the GDS |
| `make eco-clear-cases` | the clearance stage's dry run on the ECO's touch-up database, which must pass, and on a copy with a foreign wire on the blocked track and a report with a line that it cannot read, which it must refuse |
| `make eco-own-checks`, `make check-targets-renamed-cases` | the four-state reset check of the patched RTL, the scan shift and layout targets of the ECO's final database, and two bad copies of its list of renamed registers that the layout check must fail |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks, then the same for the stale-tag ECO on that database |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
