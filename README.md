# Error containment slice

The error containment slice sits between the link layers of eight switch
ports and the crossbar of a scale-up link switch die. It records every read
that its ports send, checks each returning response header (CRC, end-to-end
sequence number, endpoint) against that record, and answers every read that
fails, times out or belongs to a fenced port with a poison-marked header to
the read's own source. It is one flat ASAP7 block with 16
`fakeregfile_128x64` macros, built for 1.0 GHz at the SS corner.

<img src="runs/r10_final.png" width="240" alt="Final layout of the slice">

The picture is the final layout of the frozen design, drawn by the flow from
the final DEF of run R10 (`runs/r10_handshake_halo.rst`): each port's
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
It has not been released. The frozen design was laid out again with both
repairs (run R10, `runs/r10_handshake_halo.rst`), and its sign-off run S16
gives **SIGNOFF PASS**: setup +9.9 ps at SS, hold +8.9 ps at FF, no cell
or wire over the keep-out or its halo. Two targets that sign-off does not
measure are missed on R10's new clock tree: the latest flop arrives at
309.8 ps against 300 ps and the port register skew is 53.9 ps against
40 ps, and both stand in `signoff/pending`. The stale-tag ECO on R10 was
laid out to its final database (E28 to E28t), and its sign-off run S17
gives **SIGNOFF FAIL** on the `rtl` check: the logic patch read the ring
reset without the synchronizer that the repaired register bank reads, on
the STALE read path. The patch derivation is mended and checked (commit
c7f09c0, `make eco-patch-cases`), and the ECO is being made again (E29);
no ECO figure below rests on the repaired RTL.

The table below gives the frozen design's figures of R10 and S16 and the
ECO's of release 1.0 (E19 and S13 on R08).

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit of
the scripts that made it; figures after a semicolon are earlier runs, given
for comparison. The RTL is that of commit 5bb84dc, the frozen RTL of
7740ff3 with the ring handshake repaired, and the ECO's RTL is that RTL with
`eco/rtl.patch`. Runs R08 and S12 (frozen design) and E17 to E19 and S13
(ECO) are the stages of release run V02 at 8ca691f. Figures that rest on the
abstract SRAM model are estimates.

| Target | Specification | Frozen: measured (run, commit) | ECO: measured (run, commit) |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 (S16 bench `test=workload`, 96df434) | 8 (S13 bench, 8ca691f) |
| Responses per cycle, 8 ports | at least 8 | 8.000 (S16 bench, 96df434) | 8 (S13 bench, 8ca691f) |
| Response latency without contention | at most 6 cycles | 4 cycles (S16 bench, 96df434) | 4 cycles (S13 bench, 8ca691f) |
| Late responses to stale tags (ECO) | dropped and counted, none east | | 8 sent, dropped and counted on every stale run, no miss (S13 goals, 8ca691f) |
| `STALE` counter limit (ECO) | saturates at 255 | | 255 (S13 goals, 8ca691f) |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +9.9 ps (S16, 96df434; S12: +15.4 ps) | +58.7 ps (S13, 8ca691f; S8: +58.8 ps; S6: -59.0 ps) |
| Setup in shift mode | slack not negative | +181.2 ps at SS (S16, 96df434) | +86.0 ps at SS (S13, 8ca691f) |
| Hold at FF, both modes | slack not negative | +8.9 ps func, +8.9 ps shift (S16, 96df434; S12: +14.6 ps) | +15.7 ps func, +15.7 ps shift (S13, 8ca691f) |
| Slew, capacitance and fanout at every corner | no pin over | none over, worst slew 305.7 ps at FF (S16, 96df434) | none over, worst slew 293.1 ps at FF (S13, 8ca691f; S8: 2 pins over at SS, 3 at TT, 7 at FF; S6: 6 at SS) |
| Clock slew at TT, limit 60 ps | no pin over | none over, worst 55.1 ps (S16, 96df434) | none over, worst 58.9 ps (S13, 8ca691f; E05b: 33 pins) |
| Port buffers | every digital port | every port (S16, 96df434) | every port (S13, 8ca691f) |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc` 23 of 23, `constrained` 19 of 19, `exceptions` 3 of 3 (S16, 96df434) | the same SDC; 23 of 23, 19 of 19, 3 of 3 (S13, 8ca691f) |
| Equivalence with the synthesized netlist | proved | every register (S16, 96df434) | every register, against the resynthesized patched RTL (S13, 8ca691f; E05b: 365 undecided) |
| Frozen instances moved (ECO) | fewer than 2% | | 0.151% (S13 goals, 8ca691f; S6: 0.0317%) |
| Ports, pins, pin order, outline and clock tree kept (ECO) | unchanged but for listed new flops | | unchanged (S13 `frozen`, 8ca691f) |
| SLVT share | at most 28% of cells | 0.7% (709 of 104,255; R10, `make own-checks`, 96df434) | 1.2% (1,291 of 107,341; E19, `make eco-own-checks`, 8ca691f) |
| Static IR drop (estimate) | at most 3% per rail | 2.41% VDD, 2.31% VSS (S16, 96df434) | 2.43% VDD, 2.13% VSS (S13, 8ca691f) |
| Power on the workload (estimate, 1.2 mW a macro) | | 52.7 mW (S16, 96df434) | 52.0 mW (S13, 8ca691f) |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 (S16, 96df434) | the same (S13, 8ca691f) |
| DRC (kit deck) | no class beyond a stock block's | none beyond (S16, 96df434) | none beyond (S13, 8ca691f) |
| LVS (metal traced to every pin) | clean | 7 of 7 items (S16, 96df434) | 7 of 7 items (S13, 8ca691f) |
| Port register skew at SS | under 40 ps | **53.9 ps** (R10, `make own-checks` with S16's SPEF, 96df434; R08: 40.8 ps) | **50.7 ps** (E19, `make eco-own-checks` with S13's SPEF, 8ca691f; E16: 50.7 ps; E15: 50.6 ps; E07: 46.2 ps) |
| Clock insertion, latest flop at SS | under 300 ps | **309.8 ps**, mean 273.8 ps (R10, 96df434; R08: 295.5 ps) | **309.4 ps**, mean 278.1 ps (E19, 8ca691f; E16: 309.4 ps; E15: 309.3 ps; E07: 304.4 ps) |
| Macro clock advance at SS (reported) | | 18.9 ps for the farthest macro (R10, 96df434) | 17.1 ps (E19, 8ca691f) |
| Utilization at the floorplan | 52% | 52.2% (R10, `make own-checks`, 96df434) | 52.7% of the same core (E19, 8ca691f) |
| Keep-out and 2 um halo free of cells and signal wires | none over | 0 cells, 0 wires, routing obstructions over the halo (R10, `make own-checks`, 96df434) | not measured on E19 (the row's wire test then held to the box alone) |
| Outstanding reads per port | 64 to 128 | 64 (S01, S02) | 64 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,476 synthesized (S16), 104,255 in the final database (R10), 96df434 | 87,091 synthesized, 107,341 in the final database (S13, E19, 8ca691f) |
| Mutants caught | 85% of 30, 70% of 20 | 29 of 30, 20 of 20 (S16, 96df434) | 28 of 30, 20 of 20 (S13, 8ca691f) |
| Coverage of lines and branches | 90% | 100% of lines, 200 of 201 branches (S16, 96df434) | 100% of lines, 204 of 205 branches (S13, 8ca691f) |
| Scan shift through every chain | every chain, every sequential cell accounted for | 16 of 16 chains, 0 mismatches (R10 netlist, `make own-checks`, 96df434) | 16 of 16 chains of 877 and 873, 0 mismatches (E19 netlist, `make eco-own-checks`, 8ca691f) |
| Reset with unknown start state | no control output unknown | pass (`make own-checks` after S16, 96df434) | pass on the patched RTL (first step of `make eco-own-checks` in V02, 8ca691f) |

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

- Clock targets of the frozen design on R10's tree: port register skew
  53.9 ps against 40 ps and latest flop 309.8 ps against 300 ps at SS
  (`make own-checks`). R08's tree, after three attempts (C01, C02 and C03,
  whose scripts built C04), read 40.8 ps and 295.5 ps. On R10 the tree
  stage's estimate gave 37.8 ps; the extraction is faster than that
  estimate by 7 to 28 ps at the leaves, unevenly, and one register bank
  leaf far from its driver carries the latest flops
  (`flow/studies/clock_spread.tcl`, `runs/r10_handshake_halo.rst` section 4).
- The stale-tag ECO on R10: E28t failed sign-off on `rtl` (S17, the
  patch's ring reset binding, mended in c7f09c0); E29, its sign-off and
  `make eco-own-checks` remain to be run. The ECO's goal rows of
  `signoff/pending` give S17's figures, its skew and utilization rows
  E27's.
- ECO clock targets of release 1.0: port register skew 50.7 ps and latest flop 309.4 ps
  at SS (`make eco-own-checks` on E19). Every flop arrives later than on the
  frozen database, on leaves with and without new flops alike, with all
  clock wires kept: more capacitance on those wires from the denser signal
  routing beside them (traced on E07, not wire by wire).
- Every incremental detailed route on this block's routed databases meets
  DRT-1231 on an untouched flop's pin; the round routes the nets around it
  again at its next attempt, which has served in E11, E15, E16 and E19 (the
  same pin, `u_port2.u_req_tracker.forward_word[8]/SE`, in every ECO route
  since E15), at about 5 minutes an attempt.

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
| `make eco-synth`, `make eco-map`, `make eco-route`, `make eco-round`, `make eco-gds` | the layout ECO on the frozen routed database: the logic patch checked against its derivation, mapped and joined to the frozen netlist, applied to the database with an incremental repair, the detailed route of the nets that it touched, a repair round on the route's extraction followed by two touch-up rounds for the slew that its route leaves, and the GDS |
| `make eco-own-checks`, `make check-targets-renamed-cases` | the four-state reset check of the patched RTL, the scan shift and layout targets of the ECO's final database, and two bad copies of its list of renamed registers that the layout check must fail |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks, then the same for the stale-tag ECO on that database |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
