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
PASS** on the final database of run R06 (run S5, with `--record`). One
target of the specification that sign-off does not measure is missed: the
port register skew is 40.8 ps against 40 ps after three attempts at the clock
tree, and stands in `signoff/pending`. The slice is therefore not signed off
against every target of its specification.

The stale-tag ECO on that database: `signoff run signoff/ecs_slice_eco.toml`
gives **SIGNOFF FAIL** on the final database of run E07 (run S6), on setup
(-59.0 ps at SS on the S2 decision of port 1) and slew (6 pins at SS), and
`make eco-own-checks` misses the port register skew (46.2 ps) and the clock
insertion (304.4 ps). Every other check of S6 passes, the equivalence with the
resynthesized patched RTL and the [frozen] table among them. These four
misses stand in `signoff/pending`. The ECO is not signed off.

Release 1.0 is not made: no `make signoff` has run from a clean checkout of
one commit through both designs.

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit of
the scripts that made it. The RTL is frozen at 7740ff3, and the ECO's RTL is
that RTL with `eco/rtl.patch`. The frozen database was built by `make gds`
with the stage scripts of 309d6c2: synthesis to the detailed route in runs
P07 to R04 (inputs unchanged since 3fa5fa4), the repair round, fill and GDS
in run R06. The ECO's database was built on R06 by `make eco-map` and
`eco-route` with the scripts of 5ba6006 (run E06) and by `make eco-round`
with those of 7039450 (run E07), whose mapping script is that of 5ba6006 and
whose route script differs only in the name it saves under
(`runs/e06_eco_remap.rst`). Figures that rest on the abstract SRAM model are
estimates.

| Target | Specification | Frozen: measured (run, commit) | ECO: measured (run, commit) |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 (S5 bench `test=workload`, 309d6c2) | 8 (S6 bench, 7039450) |
| Responses per cycle, 8 ports | at least 8 | 8.000 (S5 bench, 309d6c2) | 8 (S6 bench, 7039450) |
| Response latency without contention | at most 6 cycles | 4 cycles (S5 bench, 309d6c2) | 4 cycles (S6 bench, 7039450) |
| Late responses to stale tags (ECO) | dropped and counted, none east | | 8 sent, dropped and counted on every stale run, no miss (S6 goals, 7039450) |
| `STALE` counter limit (ECO) | saturates at 255 | | 255 (S6 goals, 7039450) |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +15.4 ps (S5, 309d6c2; S1: +2.8 ps after 11 SLVT swaps) | **-59.0 ps**, 70 endpoints (S6, 7039450; E06s: -132.4 ps) |
| Setup in shift mode | slack not negative | +179.0 ps at SS (S5, 309d6c2) | +45.3 ps at SS (S6, 7039450) |
| Hold at FF, both modes | slack not negative | +14.6 ps func, +14.7 ps shift (S5, 309d6c2; S1: -0.034 ps) | +10.0 ps func, +10.0 ps shift (S6, 7039450) |
| Slew, capacitance and fanout at every corner | no pin over | none over (S5, 309d6c2; S1: 258 slew pins) | **6 slew pins over at SS**, 3 at TT and 3 at FF; no capacitance pin over (S6, 7039450) |
| Clock slew at TT, limit 60 ps | no pin over | none over, worst 54.7 ps (S5, 309d6c2) | none over, worst 55.6 ps (S6, 7039450; E05b: 33 pins) |
| Port buffers | every digital port | every port (S5, 309d6c2; S1: 84 without) | every port (S6, 7039450) |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc` 23 of 23, `constrained` 19 of 19, `exceptions` 3 of 3 (S5, 309d6c2) | the same SDC; 23 of 23, 19 of 19, 3 of 3 (S6, 7039450) |
| Equivalence with the synthesized netlist | proved | every register (S5, 309d6c2) | every register, against the resynthesized patched RTL (S6, 7039450; E05b: 365 undecided) |
| Frozen instances moved (ECO) | fewer than 2% | | 0.0317% (S6 goals, 7039450) |
| Ports, pins, pin order, outline and clock tree kept (ECO) | unchanged but for listed new flops | | unchanged (S6 `frozen`, 7039450) |
| SLVT share | at most 28% of cells | 0.6% (664 of 104,074; R06, `make check-targets`, 309d6c2) | 0.6% (695 of 107,068; E07, `make eco-own-checks`, 7039450) |
| Static IR drop (estimate) | at most 3% per rail | 2.22% VDD, 2.29% VSS (S5, 309d6c2; S1: 12.8%, 10.0%) | 2.23% VDD, 2.37% VSS (S6, 7039450) |
| Power on the workload (estimate, 1.2 mW a macro) | | 51.8 mW (S5, 309d6c2) | 51.7 mW (S6, 7039450) |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 (S5, 309d6c2) | the same (S6, 7039450) |
| DRC (kit deck) | no class beyond a stock block's | none beyond (S5, 309d6c2; S1: 199 markers) | none beyond (S6, 7039450) |
| LVS (metal traced to every pin) | clean | 7 of 7 items (S5, 309d6c2) | 7 of 7 items (S6, 7039450) |
| Port register skew at SS | under 40 ps | **40.8 ps** (R06, `make check-targets` with the round's SPEF, 309d6c2; S1: 54.1 ps) | **46.2 ps** (E07, `make eco-own-checks` with S6's SPEF, 7039450) |
| Clock insertion, latest flop at SS | under 300 ps | 295.5 ps, mean 268.9 ps (R06, 309d6c2; S1: 347.4 ps) | **304.4 ps**, mean 277.8 ps (E07, 7039450) |
| Macro clock advance at SS (reported) | | 16.3 ps for the farthest macro (R06, 309d6c2) | 17.0 ps (E07, 7039450) |
| Utilization at the floorplan | 52% | 52.1% (P07, 3fa5fa4) | 52.7% of the same core (E07, 7039450) |
| Outstanding reads per port | 64 to 128 | 64 (S01, S02) | 64 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,297 synthesized, 104,074 in the final database (P07, 3fa5fa4; S5, 309d6c2) | 87,091 synthesized, 107,068 in the final database (S6, E07, 7039450) |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 (S5, 309d6c2) | 28 of 30, 20 of 20 (S6, 7039450) |
| Coverage of lines and branches | 90% | 100% of lines, 197 of 198 branches (S5, 309d6c2) | 100% of lines, 204 of 205 branches (S6, 7039450) |
| Scan shift through every chain | every chain, every sequential cell accounted for | 16 of 16 chains, 0 mismatches (R06 netlist, `make scan-shift`, 309d6c2) | 16 of 16 chains of 877 and 873 (E07 netlist, `make eco-own-checks`, 7039450) |
| Reset with unknown start state | no control output unknown | pass (`make xcheck`, 309d6c2) | pass on the patched RTL (`scripts/check_reset_x.sh build/eco/src/rtl`, ab8c896; now the first step of `make eco-own-checks`) |

## Status

The RTL is frozen at commit 7740ff3 (specification, section 13.5). After
freeze an RTL change needs a reason from a report, the review table or a
failing test.

The closure pass was built again from synthesis in an empty build folder
(runs P07, C04, G06 and R04, `runs/r04_closure_rebuild.rst`), and its repair
round was made again in run R06 (`runs/r06_closure_signoff.rst`). Run S5,
`signoff run signoff/ecs_slice.toml -j 8 --record`, gave SIGNOFF PASS on it,
28 checks passed. `make scan-shift` and `make xcheck` pass on R06; `make
check-targets` fails on the skew row alone. The frozen hand-off views are
built on R06 and `make check-views` passes all 135 checks on them
(`doc/integration.rst`, section 2.3).

The stale-tag ECO is specified (specification, section 12), reviewed
(findings E1 to E11 in `doc/design_review.rst`) and written as patches in
`eco/`. Its bench passes all 12 runs on the patched copy with 8 requests and
8 responses a cycle and a latency of 4 (run E02, and again in S6). On R06,
`make eco-map` copies the patched logic that its proof does not find in the
frozen netlist, the CRC trees of the response checkers among them, which
makes the equivalence check pass (E05's match by parity left 365 registers
undecided): 13,581 cells for 1,876 changed register inputs, 4,752 onto dead
frozen gates, 66 onto spares, 8,833 added and 5,968 removed. The route took
up every signal net from its guide (793,891 um of wire against 667,203 um
frozen), and the repair round E07 on its extraction added 129 cells, was
routed again whole after a DRT-1231 stop, and left no router violation.

Open:

- Port register skew of the frozen design: 40.8 ps at SS against 40 ps
  (`make check-targets` fails on this row alone), after three attempts at
  the tree (C01, C02 and C03, whose scripts built C04).
- ECO setup: -59.0 ps at SS on the S2 decision of port 1 (S6). The mapping
  puts the patched age logic behind the frozen tag decode, 17 cells from the
  tag register; the round repaired it to +11.2 ps on its own figures, but
  the route that followed its DRT-1231 stop took up every signal net and
  lost 70 ps. The review case E6 (the drop select must not lengthen this
  path) is not met by the layout ECO.
- ECO slew: 6 pins at SS (worst 447.8 ps) on one net of a copied CRC tree in
  the 10 um channel between the die's left edge and the monitor keep-out,
  routed 221 um for about 19 um of pin spread.
- ECO clock targets: port register skew 46.2 ps and latest flop 304.4 ps at
  SS (`make eco-own-checks`); not traced.
- Every incremental detailed route on this block's routed databases meets
  DRT-1231 on an untouched flop's pin (E05, E07, and twice in E08, whose
  reroute around the first pin stopped on a second one); only a route of
  the whole block from its guides has got past it, and that route moves the
  timing by tens of picoseconds. The round script of 15bc8b4 tries the
  reroute around the pin before the whole route, so it reaches E07's
  database one attempt later; that third attempt was not run to its end.
- Release 1.0: a clean `make signoff` of one commit through both designs and
  its record.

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
| `make eco-synth`, `make eco-map`, `make eco-route`, `make eco-round`, `make eco-gds` | the layout ECO on the frozen routed database: synthesis of the patched RTL, its mapping with an incremental repair, the detailed route, a repair round on the route's extraction, and the GDS |
| `make eco-own-checks`, `make check-targets-renamed-cases` | the four-state reset check of the patched RTL, the scan shift and layout targets of the ECO's final database, and two bad copies of its list of renamed registers that the layout check must fail |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks, then the same for the stale-tag ECO on that database |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
