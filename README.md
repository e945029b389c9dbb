# Error containment slice

The error containment slice sits between the link layers of eight switch
ports and the crossbar of a scale-up link switch die. It records every read
that its ports send, checks each returning response header (CRC, end-to-end
sequence number, endpoint) against that record, and answers every read that
fails, times out or belongs to a fenced port with a poison-marked header to
the read's own source. It is one flat ASAP7 block with 16
`fakeregfile_128x64` macros, built for 1.0 GHz at the SS corner.

<img src="runs/r02_route.png" width="240" alt="Routed layout of the slice">

The picture is the routed layout of run R02, the closure pass (no fill yet):
each port's flip-flops in its own colour, the 16 macros in dark grey, the
monitor keep-out in red and the soft blockages for macro delay cells and ECO
spare cells in orange.

## Targets

The design is **not signed off** (see Status below).

The targets of the specification against the measured results are given in
the following table. Each figure names its run (`runs/`) and the commit of
the scripts that made it. The RTL is frozen at 7740ff3. R02 is the closure
pass through detailed route, built with the scripts of 70d4264; R02s is the
part of `signoff run` that was run on its routed database before the repair
round (slack, electrical, clocks, corners, parasitics, placement, grid,
macros, routing, antenna, power, IR and the die goals). S1 is the whole run on the
first pass (scripts of 3a881f9, grid and tree of 0d77985). Figures that rest
on the abstract SRAM model are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 | S1 bench `test=workload`, 3a881f9 |
| Responses per cycle, 8 ports | at least 8 | 8.000 | S1 bench `test=workload`, 3a881f9 |
| Response latency without contention | at most 6 cycles | 4 cycles | S1 bench `test=workload`, 3a881f9 |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +16.6 ps (S1: +2.8 ps after 11 SLVT swaps) | R02s, 70d4264 |
| Setup in shift mode | slack not negative | +142.1 ps at SS | R02s, 70d4264 |
| Hold at FF, both modes | slack not negative | -2.8 ps on one endpoint (S1: -0.034 ps) | R02s, 70d4264 |
| Slew at SS, limit 0.32 ns | no pin over | 176 pins (S1: 258) | R02s, 70d4264 |
| Port buffers | every digital port | every port (S1: 84 without) | R02s, 70d4264 |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns, scan 400 ps; 4.0 ns in shift) | in the SDC, against the mean clock arrival | `sdc`, `constrained` and `exceptions` pass | early check on P06, ab181e1 |
| SLVT share | at most 28% of cells | 0.6% (610 of 103,443) | R02, 70d4264 |
| Static IR drop (estimate) | at most 3% per rail | 2.69% VDD, 3.12% VSS at the die's lower left corner (S1: 12.8%, 10.0% on the first grid) | R02s, 70d4264 |
| Power on the workload (estimate, 1.2 mW a macro) | | 51.4 mW (S1: 54.7 mW, of which 19.3 mW in the macros) | R02s, 70d4264 |
| Die area and aspect (from freeze) | 32,000 to 32,300 um2, 1.45 to 1.55 | 32,155 um2, 1.506 | R02s, 70d4264 |
| Port register skew at SS | under 40 ps | 43.6 ps (S1: 54.1 ps) | R02, 70d4264 |
| Clock insertion, latest flop at SS | under 300 ps | 301.1 ps, mean 268.8 ps (S1: 347.4 ps) | R02, 70d4264 |
| Macro clock advance at SS (reported) | | 17.1 ps for the farthest macro | R02, 70d4264 |
| Utilization at the floorplan | 52% | 52.1% | R02, 70d4264 |
| Outstanding reads per port | 64 to 128 | 64 | S01, S02 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,281 synthesized, 103,443 placed | R02, 70d4264 |
| DRC (kit deck) | no class beyond a stock block's | 154 M6.W.2 and 45 V7.M7.EN.1 markers in S1; no GDS of R02 yet | S1, 3a881f9 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | S1, 3a881f9 |
| Coverage of lines and branches | 90% | 100% of lines, 99.5% of branches | S1, 3a881f9 |
| Scan shift through every chain | every chain | 16 of 16 chains, 0 mismatches | R02 netlist, 70d4264 |

## Status

The RTL is frozen at commit 7740ff3 (specification, section 13.5). After
freeze an RTL change needs a reason from a report, the review table or a
failing test.

The first whole `signoff run` (S1, `runs/r01_first_full_pass.rst`) gave
SIGNOFF FAIL. The closure pass (runs P06, C03, G05 and R02,
`runs/r02_closure_pass.rst`) fixes each class at its cause: the tie cells
that drove 1,055 clear pins are split, every port is buffered, repair at
global route keeps margins measured from the first pass's extraction gap,
the power via stacks take six rows of cuts, the clock tree is built of SLVT
buffers with delay buffers for early port registers (run C03), and the
locked limits now budget every port in both modes. The routed database meets
setup in both modes at every corner. It was not taken through the repair
round, fill and GDS, because the round takes up the whole block in the
detailed router (run E03, about 95 minutes and 33 GB), so no whole
`signoff run` of the closure pass exists yet.

Open (each stands in `signoff/pending` with its figure):

- Hold at FF misses by 2.8 ps on one endpoint, and 176 pins are over the
  slew limit at SS, on the routed database before its repair round. The
  next pass repairs slew at global route with a 30% margin.
- IR drop on the closure grid is 2.69% on VDD and 3.12% on VSS, against
  3%, with the worst drop at the die's corners, beyond the outermost straps
  (S1: 12.8% and 10.0%). It was read on a copy of the routed database with
  the late cells' supply pins connected. DRC is confirmed only on the first
  pass (199 markers); the six-row via stacks that fix it have no GDS yet.
- Clock slew at TT is 77.8 ps against 60 ps on 36 clock pins, behind the
  small delay buffers that run C03 puts in front of early port registers.
- The clock targets miss after three attempts (C01, C02, C03): the latest
  flop at 301.1 ps against 300 ps, and the port register skew at 43.6 ps
  against 40 ps. Every flop sits behind seven buffers or six and its port's
  clock gate, and the leaf wires spread one port's registers over 21 to
  39 ps.
- No whole run of the closure pass, so `runs/signoff.csv` has no row.

The stale-tag ECO is specified (specification, section 12), reviewed
(findings E1 to E11 in `doc/design_review.rst`) and written as patches in
`eco/`: its bench passes all 12 runs on the patched copy with 8 requests and
8 responses a cycle and a latency of 4, with 100% of lines and 204 of 205
branches covered and 28 of 30 and 20 of 20 mutants caught (run E02). The
layout ECO maps the patch onto the frozen routed database (`make eco-map`);
on the first pass's database it matches the patched synthesis at all 17,545
compared points, but misses setup by 319 ps before any repair, and has not
been routed.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: units, pipelines, clocks and resets, floorplan, budgets, sizes |
| `doc/interface.rst` | ports, header fields, CRC, codes, registers and every collision outcome |
| `doc/design_review.rst` | the review table of the plan's findings and the tests and runs that cover them |
| `doc/integration.rst` | notes for chip integration |
| `model/README.rst` | the Murphi protocol models and their results |
| `runs/runs.rst` | the table of runs and a record of each run that decided something |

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
| `make scan-shift`, `make check-targets` | the scan shift simulation through every chain and the targets that sign-off does not measure, on the final layout |
| `make macro-power-view`, `make power-sources` | the run-time macro view without power tables, and the bump feed points from the grid database |
| `make eco-src`, `make eco-function`, `make eco-cells` | the patched copy of the RTL and bench for the stale-tag ECO (`eco/`), its function checks and its cell count |
| `make eco-synth`, `make eco-map`, `make eco-route`, `make eco-gds` | the layout ECO on the frozen routed database |
| `make signoff` | the flow to GDS, the whole `signoff run` and the project's own checks |
| `make signoff-function` | `signoff run` of lock, design and bench |
| `make mutants` | `signoff run` of the mutant check |
| `make ci` | what CI runs (`.ci/run`) |

`build/` may be a link to a folder outside the checkout. A stage is redone
when the content of its inputs changes, not their dates.
