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

`signoff run signoff/ecs_slice.toml` gives **SIGNOFF PASS** on the final
database of run R06 (run S5, with `--record`). One target of the
specification that sign-off does not measure is missed: the port register
skew is 40.8 ps against 40 ps after three attempts at the clock tree, and
stands in `signoff/pending`. The slice is therefore not signed off against
every target of its specification. The stale-tag ECO is mapped and routed
on this database but fails sign-off on setup, slew, capacitance, clock slew and
an undecided equivalence. See Status.

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit it
was made at. The RTL is frozen at 7740ff3. The final database was built by
`make gds` with the stage scripts of 309d6c2: synthesis to the detailed
route in runs P07 to R04 (inputs unchanged since 3fa5fa4), the repair round,
fill and GDS in run R06. Figures that rest on the abstract SRAM model are
estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 | S5 bench `test=workload`, 309d6c2 |
| Responses per cycle, 8 ports | at least 8 | 8.000 | S5 bench `test=workload`, 309d6c2 |
| Response latency without contention | at most 6 cycles | 4 cycles | S5 bench `test=workload`, 309d6c2 |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +15.4 ps (S1: +2.8 ps after 11 SLVT swaps) | S5, 309d6c2 |
| Setup in shift mode | slack not negative | +179.0 ps at SS | S5, 309d6c2 |
| Hold at FF, both modes | slack not negative | +14.6 ps func, +14.7 ps shift (S1: -0.034 ps) | S5, 309d6c2 |
| Slew, capacitance and fanout at every corner | no pin over | none over (S1: 258 slew pins) | S5, 309d6c2 |
| Clock slew at TT, limit 60 ps | no pin over | none over, worst 54.7 ps (S4: 82.1 ps on 17 pins) | S5, 309d6c2 |
| Port buffers | every digital port | every port (S1: 84 without) | S5, 309d6c2 |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc` 23 of 23, `constrained` 19 of 19, `exceptions` 3 of 3 | S5, 309d6c2 |
| SLVT share | at most 28% of cells | 0.6% (664 of 104,074) | R06, `make check-targets`, 309d6c2 |
| Static IR drop (estimate) | at most 3% per rail | 2.22% VDD, 2.29% VSS (S1: 12.8%, 10.0%) | S5, 309d6c2 |
| Power on the workload (estimate, 1.2 mW a macro) | | 51.8 mW (S1: 54.7 mW, of which 19.3 mW in the macros) | S5, 309d6c2 |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 | S5, 309d6c2 |
| DRC (kit deck) | no class beyond a stock block's | none beyond (S1: 154 M6.W.2 and 45 V7.M7.EN.1) | S5, 309d6c2 |
| LVS (metal traced to every pin) | clean | 7 of 7 items | S5, 309d6c2 |
| Port register skew at SS | under 40 ps | **40.8 ps** (S1: 54.1 ps) | R06, `make check-targets` with the round's SPEF, 309d6c2 |
| Clock insertion, latest flop at SS | under 300 ps | 295.5 ps, mean 268.9 ps (S1: 347.4 ps) | R06, `make check-targets`, 309d6c2 |
| Macro clock advance at SS (reported) | | 16.3 ps for the farthest macro | R06, `make check-targets`, 309d6c2 |
| Utilization at the floorplan | 52% | 52.1% | P07, 3fa5fa4 |
| Outstanding reads per port | 64 to 128 | 64 | S01, S02 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,297 synthesized, 104,074 in the final database | P07, 3fa5fa4, and S5, 309d6c2 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | S5, 309d6c2 |
| Coverage of lines and branches | 90% | 100% of lines, 197 of 198 branches | S5, 309d6c2 |
| Scan shift through every chain | every chain, every sequential cell accounted for | 16 of 16 chains, 0 mismatches, none off a chain | R06 netlist, `make scan-shift`, 309d6c2 |
| Reset with unknown start state | no control output unknown | pass | `make xcheck`, 309d6c2 |

## Status

The RTL is frozen at commit 7740ff3 (specification, section 13.5). After
freeze an RTL change needs a reason from a report, the review table or a
failing test.

The closure pass was built again from synthesis in an empty build folder
(runs P07, C04, G06 and R04, `runs/r04_closure_rebuild.rst`), and its repair
round was made again in run R06 (`runs/r06_closure_signoff.rst`). Run S5,
`signoff run signoff/ecs_slice.toml -j 8 --record`, gave SIGNOFF PASS on it,
28 checks passed; its figures are in `runs/signoff.csv`. Each class that the
first whole run (S1) failed is fixed at its cause: the tie cells that drove
1,055 clear pins are split and every port is buffered; the repair at global
route keeps margins measured from the extraction gap; the power grid has
2.0 um M8 and M9 straps under every pad row and column with one more M8
strap at the lower and upper edges, and its via stacks take six rows of
cuts; the repair round on the routed database cuts long clock leaf nets
into groups of at most 20 um, estimates the nets it changes, repairs hold
to 20 ps and repairs slew after the hold repair; and the locked limits now
budget every port in both modes. `make scan-shift` and `make xcheck` pass on
R06; `make check-targets` fails on the skew row alone.

Open:

- Port register skew: 40.8 ps at SS against 40 ps, on the final database
  (`make check-targets` fails on this row alone). Three attempts at the tree
  (C01, C02 and C03, whose scripts built C04) took it from 54.5 ps; the
  latest flop moved under its target (295.5 ps against 300 ps). It stands in
  `signoff/pending` with its cause.
- The stale-tag ECO is specified (specification, section 12), reviewed
  (findings E1 to E11 in `doc/design_review.rst`) and written as patches in
  `eco/`: its bench passes all 12 runs on the patched copy with 8 requests
  and 8 responses a cycle and a latency of 4, with 100% of lines and 204 of
  205 branches covered and 28 of 30 and 20 of 20 mutants caught (run E02).
  `make eco-map` maps it onto the final database of R06 (run E05,
  `runs/e05_eco_route.rst`): 185 cells on spares, 4,845 onto dead frozen
  gates, 3,375 added (51 by its repair), 76 removed, 71 frozen instances
  moved (0.065%), 15,291 nets to reroute, and 80 new scan flops on chains of
  873 to 877; setup +4.5 ps at SS and hold +9.7 ps at FF on placement
  estimates. Its incremental detailed route stopped three times with
  DRT-1231 on the scan enable pin of an untouched flop; the stage now
  routes every net again from its kept guides after such a stop, which
  routed clean (E05b). The whole `signoff run signoff/ecs_slice_eco.toml`
  on E05b fails on setup (-482.6 ps at SS on the S2 decision of port 1),
  slew (298 pins at SS), capacitance (7 hold buffers) and clock slew at TT
  (71.5 ps on 33 pins), and its equivalence check leaves 365 registers
  undecided; hold is met by 0.085 ps and 0.068% of the frozen instances
  moved. The mapping
  connects mapped gates to frozen nets of the same function however far
  they lie, even to a hold buffer's net, and the route has 28% more wire
  than the frozen one. These stand in `signoff/pending`. The ECO is not
  signed off, and its hand-off views are not checked.
- The frozen hand-off views are built on R06 and `make check-views` passes
  all 135 checks on them (`doc/integration.rst`, section 2.3).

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
| `make eco-own-checks`, `make check-targets-renamed-cases` | the scan shift and layout targets of the ECO's final database, and two bad copies of its list of renamed registers that the layout check must fail |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks, then the same for the stale-tag ECO on that database |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
