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
