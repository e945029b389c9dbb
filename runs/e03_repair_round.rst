=============================================
E03: incremental repair round on a routed block
=============================================

1 Run
=====

The ECO stage of commit f536a7a (``flow/scripts/eco.tcl``) was run once, at 6
threads, on the routed database of the first pass (run R01, setup -22.5 ps at
SS on the flow's extraction) with R01's SPEF, in a build folder of its own.
The stage repairs on the extraction inside an incremental global route,
legalizes with every unchanged cell locked, destroys the wires of each net
whose pins changed or whose cells moved or changed footprint, and then runs
the detailed router on the block.

2 Results
=========

The stage report gave the following lines.

::

   routed, func               slow  setup WNS   -22.5 TNS     -53.7   hold WNS    13.5
   routed, func               fast  setup WNS   158.6 TNS       0.0   hold WNS    -0.0
   setup repair               slow  setup WNS     6.1 TNS       0.0   hold WNS    13.5
   hold repair, scan free     fast  hold WNS     5.6 TNS       0.0 ps

   cells at the start                 99164
   cells added                        83
   cells removed                      0
   cells resized or swapped           20
   cells moved                        8
   nets rerouted                      195
   detailed route                     5615 s
   router violations left             0
   whole stage                        5965 s
   peak memory                        32.2 GB

The router's own lines show where the time went.

::

   [INFO DRT-0267] cpu time = 01:15:36, elapsed time = 00:12:50, memory = 3954.23 (MB)   pin access
   [INFO DRT-0199]   Number of violations = 1421.                                        iteration 0, 40:41
   [INFO DRT-0199]   Number of violations = 153.                                         iteration 1, 34:11
   [INFO DRT-0199]   Number of violations = 129.                                         iteration 2, 2:50
   [INFO DRT-0199]   Number of violations = 2.                                           iteration 3, 1:50
   [INFO DRT-0199]   Number of violations = 0.                                           guide tiles

The repaired database has 94,014 placed cells of 13,399.1 um2 (R01: 93,931
and 13,392.6 um2). The 83 added cells are 81 buffers from slew repair and 2
hold buffers.

3 Diagnosis
===========

Only 195 nets lost their wires, but the detailed router still took up the
whole block: pin access for every cell (13 minutes), then a first iteration
over every routing window (41 minutes, 1,421 violations) and a second
(34 minutes). An incremental round on this block therefore costs about as
much time and memory as the full route (7,137 s and 28 to 32 GB in R01).
The stage met the 33 GB that stopped the ECO of R01 only because nothing
else ran beside it.

The slacks above are the flow's: the extraction of R01 for unchanged nets and
global-route estimates for the rerouted ones. No extraction or sign-off was
run on this database.

4 Consequence
=============

A round is planned as a two-hour stage with the machine to itself. The
closure pass sets its repair margins at global route from the measured
extraction gap (setup 30 ps, hold 20 ps), so that the routed database starts
met and the round has nothing to do. The stage skips the detailed route when
no net changed.
