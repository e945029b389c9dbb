# Error containment slice

The error containment slice sits between the link layers of eight switch
ports and the crossbar of a scale-up link switch die. It records every read
that its ports send, checks each returning response header (CRC, end-to-end
sequence number, endpoint) against that record, and answers every read that
fails, times out or belongs to a fenced port with a poison-marked header to
the read's own source. It is one flat ASAP7 block with 16
`fakeregfile_128x64` macros, built for 1.0 GHz at the SS corner.

<img src="runs/f01_final.png" width="240" alt="Final layout of the slice">

The picture is the final layout of run F01: each port's flip-flops in its
own colour, filler cells in light blue, the 16 macros in dark grey, the
monitor keep-out in red and the soft blockages for macro delay cells and ECO
spare cells in orange.

## Targets

The design is **not signed off** (see Status below).

The targets of the specification against the measured results are given in
the following table. Each figure names the run that gave it (`runs/`). The
RTL is frozen at 7740ff3, and every figure was measured on it. The layout
figures come from the first full pass (runs G03 to F01, `runs/r01_first_full_pass.rst`)
and the whole `signoff run` S1 on it, made with the scripts of 3a881f9
except the grid and clock tree scripts, which were those of 0d77985. The
grid and tree of the present scripts were run through global route only
(runs P05 to G04). Figures that rest on the abstract SRAM model are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Requests per cycle, 8 ports | at least 8 | 8.000 | S1 bench `test=workload` |
| Responses per cycle, 8 ports | at least 8 | 8.000 | S1 bench `test=workload` |
| Response latency without contention | at most 6 cycles | 4 cycles | S1 bench `test=workload` |
| Setup at SS, func, 5% OCV, 30 ps uncertainty | slack not negative | +2.8 ps | S1 |
| Hold at FF | slack not negative | -0.034 ps, one endpoint (func and shift) | S1 |
| Setup in shift mode | slack not negative | -3.47 ns from `scan_in[15]` in S1, timed against the wrong clock; met with the corrected SDC | S1, S1b |
| Port budgets (west 400 ps, east 550 ps, north 450 ps, ring 2.0 ns) | in the SDC, against the mean clock arrival | written in both modes | S1 |
| SLVT share | at most 28% of cells | 0.6% (593 of 93,931) | F01 |
| Static IR drop (estimate) | at most 3% per rail | 12.8% VDD, 10.0% VSS on the first grid (5 of 15 pads a rail on a strap); 2.1% VDD, 1.95% VSS on the present grid in a drop estimate of the same route | S1; grid study |
| Power on the workload (estimate, 1.2 mW a macro) | | 54.7 mW, of which 19.3 mW in the macros | S1 |
| Clock skew at port registers, insertion | under 40 ps, under 300 ps | 54.1 ps, 347.4 ps (mean 313.8 ps) at SS | F01 |
| Macro clock advance (R8) | about 100 ps at SS | 45.6 to 86 ps | F01, C01 |
| Utilization at the floorplan | 52% | 52.1% | F01 |
| Outstanding reads per port | 64 to 128 | 64 | S01, S02 |
| Cells (locked plan 96,000) | at most 144,000 in the netlist | 85,281 synthesized, 93,931 placed | S1 |
| DRC (kit deck) | no class beyond a stock block's | 154 M6.W.2 and 45 V7.M7.EN.1 markers in 69 of 345 windows | S1 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | S1 |
| Coverage of lines and branches | 90% | 100% of lines, 99.5% of branches | S1 |
| Scan shift through every chain | every chain | 16 of 16 chains, 0 mismatches | F01 |

## Status

The RTL is frozen at commit 7740ff3 (specification, section 13.5). After
freeze an RTL change needs a reason from a report, the review table or a
failing test.

The first whole `signoff run` (S1, `runs/r01_first_full_pass.rst`) on the
first pass to GDS gave SIGNOFF FAIL. Its only failures beyond the open items
below were pending rows under which nothing failed any more, and those rows
have been removed. Its shift-mode setup miss (-3.47 ns from `scan_in[15]`,
which the shift SDC timed against `core_clk` though chain 15 starts on
`ring_clk` flops) was a constraint fault. With the corrected SDC, the slack
check alone (run S1b) meets setup in both modes at every corner.

Closed in S1: lock, design, bench, coverage, mutants, gatesim on the
synthesized and final netlists, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, antenna (the kit has no antenna rules),
power, lvs (metal traced to the cells' pins, since the kit has no LVS deck),
corners, parasitics, clocks (port skew 33.2 ps against their mean arrival), exceptions and
constrained. Of the project's own checks, the scan shift through all 16
chains (`make scan-shift`) and the SLVT, utilization and keep-out rows of
`make check-targets` pass on the final layout, and the four-state reset
simulation (`make xcheck`) passes on the RTL in CI. The clock rows of
`make check-targets` fail.

Open (each stands in `signoff/pending` with its figure):

- Hold at FF misses by 0.034 ps on one endpoint. The ECO swaps thresholds
  only, and this path has no SLVT cell to swap back.
- Slew and port buffers: the asynchronous reset nets reach their
  synchronizers unbuffered (up to 21.5 ns of slew at SS), and 84 ports meet
  logic with no buffer. The flow needs a port buffering step at placement.
- IR drop is 12.8% on the first grid, whose M9 straps caught only 5 of each
  rail's 15 bump pads. The present grid puts a strap of each rail under
  every pad row and column; a drop estimate on the same route gives 2.1%
  and 1.95%, not yet from a sign-off run.
- DRC: the M5 to M8 via stacks leave M6 and M7 pads as wide as the 1.6 um M8
  straps, which breaks M6's maximum width (154 markers) and V7's enclosure
  (45 markers) in the windows the deck ran.
- The clock tree misses its own targets (skew 54.1 ps, insertion 347.4 ps,
  macro advance from 45.6 ps), as runs C01 and C02 record.
- The locked limits give no port budget in the shift mode, nor for the scan
  ports in the functional mode, so the `sdc` check fails on those port
  delays, and without the delays the `constrained` check fails instead. The
  SDCs keep the functional budgets, and the item stands open as a
  misstatement of the limits.
- S1 was run without `--record`, so `runs/signoff.csv` has no row yet.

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
