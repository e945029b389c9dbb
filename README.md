# Error containment slice

The error containment slice sits between the link layers of eight switch
ports and the crossbar of a scale-up link switch die. It records every read
that its ports send, checks each returning response header (CRC, end-to-end
sequence number, endpoint) against that record, and answers every read that
fails, times out or belongs to a fenced port with a poison-marked header to
the read's own source. It is one flat ASAP7 block with 16
`fakeregfile_128x64` macros, built for 1.0 GHz at the SS corner.

<img src="runs/r06_final.png" width="240" alt="Final layout of the slice">

The picture is the final layout of run R06 (`runs/r06_closure_signoff.rst`):
each port's flip-flops in its own colour, the 16 macros in dark grey, the
monitor keep-out in red and the soft blockages for macro delay cells and ECO
spare cells in orange.

## Targets

The frozen slice: `signoff run signoff/ecs_slice.toml` gives **SIGNOFF
PASS** on the final database of run R06 (run S5, with `--record`), and again
on the same database built by `make signoff` from a clean checkout of commit
91ffc55 (runs R07 and S7, `runs/v01_clean_signoff.rst`), with S5's figures.
One target of the specification that sign-off does not measure is missed:
the port register skew is 40.8 ps against 40 ps after three attempts at the
clock tree, and stands in `signoff/pending`. The slice is therefore not
signed off against every target of its specification.

The stale-tag ECO on that database: `signoff run signoff/ecs_slice_eco.toml`
gives **SIGNOFF PASS** on the final database of run E16 (run S11, with
`--record`): setup is met by +58.7 ps at SS and hold by +15.7 ps at FF, no
pin is over a slew or capacitance limit at any corner, and the equivalence
with the resynthesized patched RTL and the [frozen] table pass among the
other checks. Two targets of the specification that sign-off does not
measure are missed: `make eco-own-checks` gives a port register skew of
50.7 ps and a latest flop at 309.4 ps, which stand in `signoff/pending`.
The ECO is therefore not signed off against every target of its
specification.

Release 1.0 is not made. The clean `make signoff` of 91ffc55 (run V01)
rebuilt and signed off the frozen design, but its ECO round was stopped for
memory in its route. E16, S9, S10 and S11 ran with the present scripts in a
copy of V01's build folder (`runs/e16_touch_up.rst`), not as a clean run
through both designs.

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit of
the scripts that made it. The RTL is frozen at 7740ff3, and the ECO's RTL is
that RTL with `eco/rtl.patch`. The frozen database was built by `make gds`
with the stage scripts of 309d6c2 (runs P07 to R06), and again, to the same
figures, by `make signoff` at 91ffc55 (runs R07 and S7). The ECO's database
was built on R07 by `make eco-map` and `eco-route` at 91ffc55 (runs E12 and
E13) and by `make eco-round` at 29f2094 and cc437fd (run E16: its repair
round wrote E15's database again, and its first touch-up round repaired the
two slew nets that S8 found); the figures of the ECO column come from S11
and E16 unless another run is named. Figures that rest
on the abstract SRAM model are estimates.

| Target | Specification | Frozen: measured (run, commit) | ECO: measured (run, commit) |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 (S5 bench `test=workload`, 309d6c2) | 8 (S11 bench, 6ad9be8) |
| Responses per cycle, 8 ports | at least 8 | 8.000 (S5 bench, 309d6c2) | 8 (S11 bench, 6ad9be8) |
| Response latency without contention | at most 6 cycles | 4 cycles (S5 bench, 309d6c2) | 4 cycles (S11 bench, 6ad9be8) |
| Late responses to stale tags (ECO) | dropped and counted, none east | | 8 sent, dropped and counted on every stale run, no miss (S11 goals, 6ad9be8) |
| `STALE` counter limit (ECO) | saturates at 255 | | 255 (S11 goals, 6ad9be8) |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +15.4 ps (S5, 309d6c2; S1: +2.8 ps after 11 SLVT swaps) | +58.7 ps (S11, 6ad9be8; S8: +58.8 ps; S6: -59.0 ps) |
| Setup in shift mode | slack not negative | +179.0 ps at SS (S5, 309d6c2) | +86.0 ps at SS (S11, 6ad9be8) |
| Hold at FF, both modes | slack not negative | +14.6 ps func, +14.7 ps shift (S5, 309d6c2; S1: -0.034 ps) | +15.7 ps func, +15.7 ps shift (S11, 6ad9be8) |
| Slew, capacitance and fanout at every corner | no pin over | none over (S5, 309d6c2; S1: 258 slew pins) | none over, worst slew 293.1 ps at FF (S11, 6ad9be8; S8: 2 pins over at SS, 3 at TT, 7 at FF; S6: 6 at SS) |
| Clock slew at TT, limit 60 ps | no pin over | none over, worst 54.7 ps (S5, 309d6c2) | none over, worst 58.9 ps (S11, 6ad9be8; E05b: 33 pins) |
| Port buffers | every digital port | every port (S5, 309d6c2; S1: 84 without) | every port (S11, 6ad9be8) |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc` 23 of 23, `constrained` 19 of 19, `exceptions` 3 of 3 (S5, 309d6c2) | the same SDC; 23 of 23, 19 of 19, 3 of 3 (S11, 6ad9be8) |
| Equivalence with the synthesized netlist | proved | every register (S5, 309d6c2) | every register, against the resynthesized patched RTL (S11, 6ad9be8; E05b: 365 undecided) |
| Frozen instances moved (ECO) | fewer than 2% | | 0.151% (S11 goals, 6ad9be8; S6: 0.0317%) |
| Ports, pins, pin order, outline and clock tree kept (ECO) | unchanged but for listed new flops | | unchanged (S11 `frozen`, 6ad9be8) |
| SLVT share | at most 28% of cells | 0.6% (664 of 104,074; R06, `make check-targets`, 309d6c2) | 1.2% (1,291 of 107,341; E16, `make eco-own-checks`, e8c7352) |
| Static IR drop (estimate) | at most 3% per rail | 2.22% VDD, 2.29% VSS (S5, 309d6c2; S1: 12.8%, 10.0%) | 2.43% VDD, 2.13% VSS (S11, 6ad9be8) |
| Power on the workload (estimate, 1.2 mW a macro) | | 51.8 mW (S5, 309d6c2) | 52.0 mW (S11, 6ad9be8) |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 (S5, 309d6c2) | the same (S11, 6ad9be8) |
| DRC (kit deck) | no class beyond a stock block's | none beyond (S5, 309d6c2; S1: 199 markers) | none beyond (S11, 6ad9be8) |
| LVS (metal traced to every pin) | clean | 7 of 7 items (S5, 309d6c2) | 7 of 7 items (S11, 6ad9be8) |
| Port register skew at SS | under 40 ps | **40.8 ps** (R06, `make check-targets` with the round's SPEF, 309d6c2; S1: 54.1 ps) | **50.7 ps** (E16, `make eco-own-checks` with S10's SPEF, e8c7352; E15: 50.6 ps; E07: 46.2 ps) |
| Clock insertion, latest flop at SS | under 300 ps | 295.5 ps, mean 268.9 ps (R06, 309d6c2; S1: 347.4 ps) | **309.4 ps**, mean 278.1 ps (E16, e8c7352; E15: 309.3 ps; E07: 304.4 ps) |
| Macro clock advance at SS (reported) | | 16.3 ps for the farthest macro (R06, 309d6c2) | 17.1 ps (E16, e8c7352) |
| Utilization at the floorplan | 52% | 52.1% (P07, 3fa5fa4) | 52.7% of the same core (E16, e8c7352) |
| Outstanding reads per port | 64 to 128 | 64 (S01, S02) | 64 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,297 synthesized, 104,074 in the final database (P07, 3fa5fa4; S5, 309d6c2) | 87,091 synthesized, 107,341 in the final database (S11, E16, 6ad9be8) |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (S5, 309d6c2) | 28 of 30, 20 of 20 (S11, 6ad9be8) |
| Coverage of lines and branches | 90% | 100% of lines, 197 of 198 branches (S5, 309d6c2) | 100% of lines, 204 of 205 branches (S11, 6ad9be8) |
| Scan shift through every chain | every chain, every sequential cell accounted for | 16 of 16 chains, 0 mismatches (R06 netlist, `make scan-shift`, 309d6c2) | 16 of 16 chains of 877 and 873, 0 mismatches (E16 netlist, `make eco-own-checks`, e8c7352) |
| Reset with unknown start state | no control output unknown | pass (`make xcheck`, 309d6c2) | pass on the patched RTL (first step of `make eco-own-checks`, e8c7352) |

## Status

The RTL is frozen at commit 7740ff3 (specification, section 13.5). After
freeze an RTL change needs a reason from a report, the review table or a
failing test.

The closure pass was built again from synthesis in an empty build folder
(runs P07, C04, G06 and R04, `runs/r04_closure_rebuild.rst`), and its repair
round was made again in run R06 (`runs/r06_closure_signoff.rst`). Run S5,
`signoff run signoff/ecs_slice.toml -j 8 --record`, gave SIGNOFF PASS on it,
28 checks passed. `make signoff` from a clean checkout of 91ffc55 (run V01,
`runs/v01_clean_signoff.rst`) built the same database again, to the same
figures, and its sign-off run S7 gave SIGNOFF PASS; `make scan-shift` and
`make xcheck` pass on it, and `make check-targets` fails on the skew row
alone. The frozen hand-off views were built on V01's database and `make
check-views` passes all 135 checks on them (`doc/integration.rst`, section
2.3).

The stale-tag ECO is specified (specification, section 12), reviewed
(findings E1 to E11 in `doc/design_review.rst`) and written as patches in
`eco/`. Its bench passes all 12 runs on the patched copy with 8 requests and
8 responses a cycle and a latency of 4 (run E02, and again in S11). On the
frozen database, `make eco-map` copies the patched logic that its proof does
not find in the frozen netlist, the CRC trees of the response checkers among
them, which makes the equivalence check pass: 13,581 cells for 1,876 changed
register inputs, 4,626 onto dead frozen gates, 66 onto spares, 8,889 added
and 6,094 removed, none in the channel beside the monitor keep-out (runs E09
and E12). The route takes up every signal net from its guide (E13: setup
-185.2 ps at SS, 218 slew pins). The repair round E15 judges each repair on
the route's extraction read again, adds 400 cells, resizes 718, moves 166,
reroutes 1,480 nets and routes clean at its second route attempt; its
sign-off run S8 met setup (+58.8 ps at SS) and hold (+15.7 ps at FF) and
missed slew on two nets that the round had rerouted. Two touch-up rounds
now follow the repair round, each on the extraction of the route before it
(run E16): the first buffered one net and split the other (2 cells added,
202 nets rerouted), the second found no pin over 304 ps, and sign-off run
S11 passes. The ECO's hand-off views are built on E16's database and pass
all 135 checks.

Open:

- Port register skew of the frozen design: 40.8 ps at SS against 40 ps
  (`make check-targets` fails on this row alone), after three attempts at
  the tree (C01, C02 and C03, whose scripts built C04).
- ECO clock targets: port register skew 50.7 ps and latest flop 309.4 ps at
  SS (`make eco-own-checks` on E16; 50.6 and 309.3 ps on E15). Every flop
  arrives later than on the
  frozen database, on leaves with and without new flops alike, with all
  clock wires kept: more capacitance on those wires from the denser signal
  routing beside them (traced on E07, not wire by wire).
- Every incremental detailed route on this block's routed databases meets
  DRT-1231 on an untouched flop's pin; the round routes the nets around it
  again at its next attempt, which has served in E11, E15 and E16 (the
  same pin, `u_port2.u_req_tracker.forward_word[8]/SE`, in E15 and in both
  routes of E16).
- Release 1.0: a clean `make signoff` of one commit through both designs
  and its record. V01 was that run for 91ffc55, and its ECO round was
  stopped for memory (its repairs' session took the router past 47 GB); the
  round now routes in a fresh session and is followed by the touch-up
  rounds, and E16 to S11 ran those scripts, but in a copy of V01's build
  folder and not from a clean checkout.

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
| `make handoff` | the views for chip integration of the frozen design and the ECO: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of both modes |
| `make check-views`, `make check-views-cases` | each hand-off view against its source, and ten bad copies that the check must fail |
| `make flow-ci` | synthesis and the flow through global placement, with the constraint, macro, supply and floorplan checks |
| `make scan-shift`, `make check-targets` | the scan shift simulation through every chain, with every sequential cell on a chain or under an exemption of the specification's scan section, and the targets that sign-off does not measure, on the final layout |
| `make macro-power-view`, `make power-sources` | the run-time macro view without power tables, and the bump feed points from the grid database |
| `make eco-src`, `make eco-function`, `make eco-cells` | the patched copy of the RTL and bench for the stale-tag ECO (`eco/`), its function checks and its cell count |
| `make eco-synth`, `make eco-map`, `make eco-route`, `make eco-round`, `make eco-gds` | the layout ECO on the frozen routed database: synthesis of the patched RTL, its mapping with an incremental repair, the detailed route, a repair round on the route's extraction followed by two touch-up rounds for the slew that its route leaves, and the GDS |
| `make eco-own-checks`, `make check-targets-renamed-cases` | the four-state reset check of the patched RTL, the scan shift and layout targets of the ECO's final database, and two bad copies of its list of renamed registers that the layout check must fail |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks, then the same for the stale-tag ECO on that database |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
