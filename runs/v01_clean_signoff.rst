=================================================================
V01: make signoff from a clean checkout, and the ECO round again
=================================================================

1 Run
=====

``make signoff`` ran in a fresh clone of commit 91ffc55 with an empty build
folder, on a machine that had just been replaced, with nothing else running
beside its layout stages (the frozen hand-off views were built beside its
ECO mapping, section 3). It started at 15:22 and stopped at 19:13 with a
failure of the ECO's repair round (section 4). ``signoff run`` found no
locked limits beside that clone, so its ``lock`` check was not applicable
there; ``signoff run --only lock`` of both configurations in the working
checkout, where the locked limits are, passed (2 of 2 and 1 of 1 items).

============================ ========= ======================================
Stage (make signoff)         Time      Result
============================ ========= ======================================
synth to groute-repair       1,613 s   the reports of P07 to G06
route (12 threads)           2,345 s   0 violations
route-timing, clock scan     159 s     +21.5 ps SS, +10.8 ps FF hold (R04)
eco (frozen repair round)    1,399 s   attempt 2 after DRT-1231 on
                                       ``u_port6.u_rsp_checker.store[126]/SE``
final, GDS, round timing     140 s     +15.3 ps SS, +14.6 ps FF hold (R06)
signoff ecs_slice (S7)       1,345 s   SIGNOFF PASS
own checks                   about 3   xcheck PASS, scan-shift PASS (137 s),
                             minutes   check-targets 11 of 12 (skew 40.8 ps)
eco-synth                    161 s
eco-map (E12)                759 s     the report of E09 to the figure
eco-route (E13)              2,899 s   attempt 1, the whole block from guides
eco-round (E14)              killed    out of memory in its route
============================ ========= ======================================

2 Frozen design (S7)
====================

The frozen stages rebuilt R06's database: the reports of the routed timing
(``5_3_route_timing.txt``), the repair round (``5_4_eco.txt``) and its
timing (``5_4_eco_timing.txt``) give R04's and R06's figures to the digit,
and the round's first attempt stopped on the same pin as every earlier
round. The whole sign-off run S7 gave the figures of S5 to the last digit
that ``--record`` writes, and ``runs/signoff.csv`` was rewritten unchanged:

::

   SIGNOFF PASS ecs_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   +15.394 ps  chk0_ready to u_port0.u_rsp_checker.chk_hdr[109]/D
   setup/shift/SS  +178.97 ps  u_ring_node.address[0] to u_reg_bank.read_data[7]/D
   hold/func/FF    +14.63 ps   u_port1.u_rsp_checker.s2_hdr[1] to u_port1.u_rsp_checker.store[129]/D
   hold/shift/FF   +14.68 ps   (the same path)
   slew/func/SS    0 pins over; worst g_entry[49].entry_mark/SE of port 1, 0.287 ns (at most 0.32)
   clocks          slew at TT 54.7 ps (at most 60), 0 of 13,971 pins over; port skew 22.0 ps at SS
   ir              drop/VDD 2.2197 % (at most 3); drop/VSS 2.2946 % (at most 3)
   drc             3 of 3 items; 258 rules on 69 of 345 windows; 26,414 markers in
                   18 rules that stock blocks break too, not judged
   power           51.75 mW on test=workload at TT (an estimate on the abstract SRAM model)

The own checks of ``make signoff`` on that database: ``make xcheck`` and
``make scan-shift`` (16 chains, 0 mismatches) pass, and ``make
check-targets`` with S7's extraction at SS fails the port register skew
alone, 40.8 ps against 40 ps (2,578 registers, 250.1 to 290.9 ps); the
latest flop is 295.5 ps (mean 268.9 ps) and SLVT is 0.6%. These are R06's
figures.

3 Frozen hand-off views
=======================

``make handoff HANDOFF_DESIGNS=frozen HANDOFF_THREADS=2`` ran from the
working checkout, whose hand-off inputs are those of 91ffc55, with its
source folder a link to the clean clone's ``build/flow`` (101, 87 and 87 s
for the slow, typical and fast sessions, one corner a session). ``make
check-views`` on them passed all 135 checks: the Liberty arcs of each corner
within 0.00 ps of that corner's timing (36 arcs a corner), the earliest
output path 157.2 ps below its arc at FF (``reroute_mask[1]``), and the
LEF, GDS, netlist and SPEF against the database.

4 ECO: the round of 91ffc55 (E14)
=================================

E12 mapped the ECO onto the rebuilt database and gave E09's report to the
figure (13,581 cells, 4,626 dead frozen gates reused, 66 spares, 8,889
added; setup at SS -47.0 ps before and +12.6 ps after its repair on
estimates). E13 routed the whole block from its guides in 2,899 s. The
round E14 made E11's repairs and the new design passes:

::

   routed                             slew and capacitance pins over: 218
   design repair 1, 2, 3 (10, 20, 30%) pins over: 11, 11, 7; setup at SS -136.6 ps
   setup repair 1 to 4, extracted     -95.7, -24.5, +6.8, +16.3 ps
   hold repair, extracted             setup -5.4 ps, hold at FF +18.0 ps
   design repair after hold 1 to 3    pins over: 7, 7, 7
   setup repair after hold 1          +32.3 ps at SS, hold at FF +16.7 ps
   design repair after setup 1, 2     pins over: 7, 7
   repaired                           slew and capacitance pins over: 7

The same 7 pins stayed over at the same slews through seven passes of the
design repair at margins of 10% to 30% (worst ``eco_cell_201/B``, 491 ps):
the resizer's own view of those nets never had them over. Their drivers, read
from E13's database: five ``SDFHx1`` scan flops (``s0_hdr`` bits 59, 77, 91,
120 and 123 of the response checkers of ports 0 and 1) and two ``XNOR2x2``,
which have no stronger twin in the kit.

The round then began its detailed route in the same session. The session
held 19.3 GB at the end of pin access, 34.8 GB at 10% of the first
iteration and 43.8 GB at 20%, where the router also reported DRT-1231 on
``u_port2.u_req_tracker.forward_word[8]/SE``, the pin of E07, E08 and E11.
The kernel then stopped the process for memory (49.0 GB resident, against
47 GB on the machine; E11's whole round peaked at 34.1 GB). No final ECO
database was written, so the ECO's sign-off run of ``make signoff`` failed
on every check that reads it (``files.odb``), while size, design, bench (16
of 16), coverage and mutants (28 of 30, 20 of 20) passed. Its ``--record``
took the ECO's layout figures out of ``runs/signoff.csv`` in the clone; the
file in the repository keeps those of S6 until an ECO sign-off run passes
or fails on a database.

Two changes to the round followed (commits ced8ef7, f3dc524 and 1e12b63):

- The first attempt saves the repaired database after the incremental
  global route and exits with status 3; the make recipe then runs the
  detailed route as the next attempt, in a fresh session from that
  database. Six attempts in all, so that the route keeps five.
- Each net that the extraction still puts over its slew limit after the
  design passes gets its driver swapped to the next drive of the same cell
  and threshold, or, for a flop or a cell with no stronger twin, a BUFx4
  beside the driver that takes over all its loads; at most three steps,
  each judged on the extraction read again, and the nets are taken up
  afresh at the reroute. A scratch session on E13's database, before any
  other repair, swapped 36 drivers and buffered 37 nets for its 217 pins
  over, and read 0 pins over after one step, with the new and changed nets
  on placement estimates.

5 ECO: the round again (E15) and its sign-off run (S8)
======================================================

In the same clone, moved to commit 1e12b63, ``make eco-gds`` redid only the
round, whose inputs had changed, on E13's route, then ``signoff run
signoff/ecs_slice_eco.toml -j 8 --record`` and ``make -k eco-own-checks``
ran. This is not a clean ``make signoff``: its frozen database and ECO route
are V01's. Two earlier starts of this round, at ced8ef7 and f3dc524, were
stopped within its repairs, the first because its slew step would have left
the flops' nets alone, the second because it could not find a cell whose
name has bus brackets; neither wrote a database.

The round's own figures (``reports/6_eco_round.txt``), each on the
extraction read again unless the resizer is named:

::

   routed                             setup at SS -185.2 ps; slew and capacitance pins over: 218
   design repair 1, 2, 3              pins over: 11, 11, 7
   setup repair 1 to 4, resizer       +11.3, +66.5, +69.3, +69.3 ps (margins 10, 80, 80, 80 ps)
   setup repair 1 to 4, extracted     -95.7, -24.5, +6.8, +16.3 ps
   hold repair, extracted             setup -5.4 ps, hold at FF +18.0 ps
   design repair after hold 1 to 3    pins over: 7, 7, 7
   setup repair after hold, extracted +32.3 ps, hold at FF +16.7 ps
   design repair after setup 1, 2     pins over: 7, 7
   slew by drive 1                    7 pins over, 0 drivers swapped, 7 nets buffered; pins over: 0
   cells added 400, resized or swapped 718, moved 166; new cells in the keep-out channel 0
   nets rerouted 1,480; none whole
   attempt 1 (repairs, saved)         1,332 s
   attempt 2                          DRT-1231 on u_port2.u_req_tracker.forward_word[8]/SE
   attempt 3                          the nets within 2 um of that pin taken up too; routed in
                                      1,475 s, 0 router violations; 1,512 s for the attempt
   peak memory                        34.2 GB (attempt 3)

``runs/e15_final.png`` is the final layout, drawn by
``flow/scripts/layout_image.py`` from the final DEF.

S8 took 1,547 s at 8 jobs. Its verdict, and the items that did not pass:

::

   SIGNOFF FAIL ecs_slice_eco (not signed off): 26 passed; failed: slack; open: electrical;
   not applicable: lock, antenna, rebuilt, levels, faults, record

   FAIL  slack        42 of 43 items passed
           fail pending/setup/*: nothing fails under the pending row ecs_slice_eco:slack:setup/*: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst u_port1.u_rsp_checker.s0_hdr[72]/D 0.4069 ns (at most 0.32),
                hold6274/Y 0.401 ns
           fail slew/func/TT: 3 pins over; worst u_port1.u_rsp_checker.s0_hdr[77]/SE 0.3226 ns, s0_hdr[74]/SE 0.3222 ns
           fail slew/func/FF: 7 pins over; worst u_port1.u_rsp_checker.s0_hdr[77]/SE 0.3378 ns, s0_hdr[74]/SE 0.3373 ns
           (shift mode alike)

Every timing item of the slack check passed, so its only failure is the
pending row of S6's setup miss, under which nothing fails any more; that
row is removed. The slew row stays, with S8's figures: the round read no
pin over before its route, with the nets it had changed on placement
estimates, and it repairs nothing after the route.

::

   setup/func/SS   +58.763 ps  chk6_ready to u_port6.u_rsp_checker.chk_hdr[109]/D
   setup/shift/SS  +85.97 ps   u_ring_node.address[0] to u_reg_bank.read_data[7]/D
   hold/func/FF    +15.698 ps  u_port5.u_rsp_checker.s2_hdr[79] to u_port5.u_req_tracker.forward_word[62]/SI
   hold/func/SS    +31.96 ps   u_epoch_timer.epoch_tick[0] to u_port0.tick/D
   clocks          slew at TT 58.9 ps (at most 60), 0 of 14,051 pins over; port skew 31.2 ps at SS
   ir              drop/VDD 2.4316 % (at most 3); drop/VSS 2.1349 % (at most 3)
   goals           12 of 12; frozen_moved_pct 0.15085 (at most 1.99); 8 late responses sent,
                   dropped and counted on every stale run; STALE at 255
   power           51.97 mW (an estimate on the abstract SRAM model)

The worst setup path is now a ``chk6_ready`` input path, not the S2
decision: the review case E6 (the drop select must not lengthen the S2
decision path) is met on this database. Passed besides: size, structure,
placement, design, bench (16 of 16), crossings, frozen (6 of 6), grid,
parasitics, corners, coverage (391 of 391 lines, 204 of 205 branches),
equiv (6 of 6, against the resynthesized patched RTL), lvs (7 of 7),
macros, gatesim (24 of 24), drc (3 of 3), mutants (28 of 30, 20 of 20),
routing (6 of 6), rtl (692 of 45,505 compare points rest on 20,000 random
cycles), clocks (16 of 16), constrained, exceptions and sdc. Cell area
14,535 um2, wire 800,280 um. ``--record`` rewrote the ECO's figures in
``runs/signoff.csv``.

``make handoff HANDOFF_DESIGNS=eco`` and ``make check-views
HANDOFF_DESIGNS=eco`` ran from the working checkout on E15's database, as
for the frozen views: 135 checks, 0 failures (the earliest output path
171.3 ps below its arc at FF, ``reroute_mask[7]``).

``make -k eco-own-checks`` on E15's database: the four-state reset check of
the patched RTL passed, the scan shift passed (16 chains of ``6_final.v``,
chains of 877 and 873, 0 mismatches, 170 s), and ``check-targets`` with
S8's extraction at SS failed two rows:

::

   SLVT share of standard cells           1.2 %       at most 28 %     PASS   1291 of 107339 cells
   utilization at the floorplan           52.7 %      52 +- 1 %        PASS
   cells over keep-out and 2 um halo      0           none             PASS
   core_clk insertion delay, SS           309.3 ps    under 300 ps     FAIL   latest of 13961 flops, mean 278.1 ps
   core_clk skew at port registers, SS    50.6 ps     under 40 ps      FAIL   2578 flops, 258.7 to 309.3 ps
   macro clock advance, SS                17.1 ps     reported         info
   check_targets 6_final.odb: 12 targets, 2 failures

Both rows stay in ``signoff/pending`` with these figures (E07: 304.4 and
46.2 ps), under the cause traced on E07 (``runs/e09_eco_closure.rst``,
section 2). The slew row stays with S8's figures, and the setup row is
removed.
