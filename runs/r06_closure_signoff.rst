==================================================
R06 and S5: the repair round redone, SIGNOFF PASS
==================================================

1 Runs
======

R06 is the repair round of the closure pass run again on R04's route
(``runs/r04_closure_rebuild.rst``) with the stage scripts of 309d6c2: ``make
gds`` in the build folder of R04 and T01, whose content stamps redid only the
round, fill, GDS and the round's timing. Every earlier stage's inputs are
unchanged since 3fa5fa4, so ``make gds`` at 309d6c2 builds this database. S5
is ``signoff run signoff/ecs_slice.toml -j 8 --record`` on it, at 309d6c2.

=== ====================================== ==========================================
Run Stages                                 Change against T01
=== ====================================== ==========================================
R06 ``make gds`` (repair round, fill,      the nets that the round makes or changes
    GDS, round timing)                     get the placement estimate; slew and
                                           capacitance are repaired again after the
                                           hold repair; hold is repaired to 20 ps
S5  ``signoff run signoff/ecs_slice.toml   the pending rows of clock slew, slew and
    -j 8 --record``                        capacitance removed
=== ====================================== ==========================================

2 The repair round (R06)
========================

T01's hold buffer ``hold17559`` drove a scan input beside it and a gate
105 um away, and its net was 473.6 ps of slew at SS on the route. The round
had read the SPEF before its edits, so its repairs saw every new net with no
wire at all (EST-0027 in T01's log, "no estimated parasitics"); a slew
repair after the hold repair would have seen nothing either. R06's round
sets up the placement estimator, reads the extraction again after the
clock split (read before the edits, it leaves the estimator in a state that
it refuses, EST-0104), and estimates each net that is new or whose pins
changed, after the split and after the hold repair. The split is T01's.
With the split nets estimated, the split costs 1.4 ps of hold at FF, not
20.3 ps as with wireless nets in T01.

The round's report (``reports/5_4_eco.txt``):

::

   routed, func               slow  setup WNS    21.5   hold WNS    29.8 ps
   routed, func               fast  setup WNS   150.7   hold WNS    10.8 ps
   nets estimated after the split: 45
   clock leaves split         slow  setup WNS     5.1   hold WNS    14.5 ps
   clock leaves split         fast  setup WNS   143.2   hold WNS    -1.4 ps
   hold repair, scan free     fast  hold WNS    20.0 ps
   nets estimated after the hold repair: 684
   design repair after hold   slow  setup WNS     5.1   hold WNS    31.7 ps
   design repair after hold   fast  setup WNS   143.2   hold WNS    20.0 ps
   cells added                        354   (34 split buffers, 320 hold buffers)
   cells resized or swapped           0
   cells moved                        0
   nets rerouted                      864
   clock leaf nets split              6, 34 buffers added
   detailed route                     1852 s, attempts 2, router violations 0
   whole stage                        2180 s, peak memory 36.9 GB

The first attempt stopped with DRT-1231 on
``u_port6.u_rsp_checker.store[126]/SE``, the pin of every earlier round, and
the second routed clean. After extraction (``reports/5_4_eco_timing.txt``):

::

   routed, func               slow  setup WNS    15.3 TNS       0.0   hold WNS    32.5 TNS       0.0 ps
   routed, func               fast  setup WNS   149.7 TNS       0.0   hold WNS    14.6 TNS       0.0 ps
   slew and capacitance pins  0

The reroute took 5.4 ps of hold at FF (+20.0 to +14.6 ps), against 14 ps in
T01, where the new nets had not been estimated. Setup fell from +21.5 to
+15.3 ps at SS; the worst path after the round is an input path of port 0
(S5 below), and what in the round took the 6.2 ps was not traced. The own TT scan of the final database with the
round's SPEF (``clock_leaf_scan.tcl`` pointed at it, as for R05) lists 0 of
457 clock nets over 55 ps. The final database holds 104,074 cells,
14,201.0 um2 of standard cells. Stage times: clock leaf scan 46 s, round
2,203 s (with its first attempt about 10 minutes more), fill 21 s, GDS
24 s, round timing 175 s.

``r06_final.png`` is the final layout, drawn by
``flow/scripts/layout_image.py`` from the final DEF.

3 Whole sign-off run S5
=======================

S5 took 2,205 s (36.8 minutes) at 8 jobs, while ``make eco-map`` used 4
other threads and the own checks ran after one another beside them. Its
verdict:

::

   SIGNOFF PASS ecs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  clocks       16 of 16 items passed, 2181 s
   PASS  electrical   13 of 13 items passed, 590 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed, 592 s
   PASS  ir           2 of 2 items passed, 1118 s
   PASS  drc          3 of 3 items passed, 1434 s
           note: the deck ran on 69 of the die's 345 windows; --seed draws others
           note: 26414 markers lie in 18 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 476 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins,
                 and no device was extracted
   PASS  sdc 23 of 23, constrained 19 of 19, exceptions 3 of 3, goals 7 of 7

The IR lines, from the check's logs (``ir/VDD.log``, ``ir/VSS.log``):

::

   VDD  Worstcase IR drop: 1.55e-02 V   Percentage drop  : 2.22 %
   VSS  Worstcase IR drop: 1.61e-02 V   Percentage drop  : 2.29 %

Every other check passed as in S4: lock, size, structure, design,
placement, crossings, bench (16 of 16; 8 requests and 8 responses a cycle,
latency 4), grid, coverage (100% of lines, 197 of 198 branches), equiv,
macros, parasitics, corners, power (51.8 mW, an estimate on the abstract
SRAM model), gatesim (24 of 24), rtl (752 of 45,409 compare points rest on
20,000 random cycles), routing and mutants (28 of 30 and 20 of 20, the two
known survivors). ``--record`` rewrote the figures in ``runs/signoff.csv``.

Figures from the run's report: setup +15.4 ps at SS (func), +179.0 ps in
shift; hold +14.6 ps at FF (func), +14.7 ps in shift; worst clock slew
54.7 ps at TT; port clock skew 25.8 ps (the check's own measure); die
32,155 um2, aspect 1.506.

=============== ======== ========================================================
Check           Slack    Path
=============== ======== ========================================================
setup, func, SS +15.4 ps ``chk0_ready`` (input, 550 ps budget) to
                         ``u_port0.u_rsp_checker.chk_hdr[109]``
setup, shift,   +179.0   ``u_ring_node.address[0]`` to ``u_reg_bank.read_data[7]``
SS              ps       (the ring-to-core maximum delay)
hold, func, FF  +14.6 ps ``u_port1.u_rsp_checker.s2_hdr[1]`` to
                         ``u_port1.u_rsp_checker.store[129]``
=============== ======== ========================================================

4 Own checks on R06
===================

Each ran once on the final database, after one another, beside S5:

- ``make scan-shift``: PASS, all 16 chains of ``6_final.v`` shifted (229 s),
  every sequential cell on a chain or exempt.
- ``make check-targets TARGETS_SPEF=build/flow/5_4_eco.spef``: 11 of 12
  rows pass and one fails, the port register skew, 40.8 ps at SS against
  40 ps (2,578 registers, 250.1 to 290.9 ps), as on R05. The latest flop is
  295.5 ps against 300 ps (mean 268.9 ps), SLVT 0.6% (664 of 104,074), the
  macro clock advance 16.3 ps for the farthest macro.
  ``make signoff`` runs ``check-targets`` without the SPEF, on placement
  estimates; that run was not made on R06.
- ``make xcheck``: PASS.

The skew row stays in ``signoff/pending`` after the three attempts at the
tree (C01, C02, C03), with its cause: the wire lengths of the leaf nets
spread the registers of one port. It is an own target, not a sign-off
check, so it does not enter the verdict.
