==========================================
C01: scan stitching and clock tree
==========================================

1 Run
=====

``make stitch cts`` (scripts of 28fb63b and 0d77985) on the placement of
run P04, in a build folder of its own. The 16 chains are stitched by
location with one lockup latch where chain 15 passes from ``ring_clk`` to
``core_clk``. The clock trees are built in a stage of their own, the macros'
clock pins hang on their port's gated tree ahead of the registers, and setup
and hold are repaired at the slow and fast corners with the port budgets
taken from the built tree. Hold repair reads ``scan_en`` free, so that the
shift paths are repaired too. Timing uses placement parasitics.

The stage report gave the following lines.

::

   clock tree                 slow  setup WNS   -34.1 TNS   -1640.4   hold WNS   -71.4 TNS  -72687.0 ps
   clock tree                 fast  setup WNS   154.1 TNS       0.0   hold WNS   -56.0 TNS  -57790.8 ps
   hold repair, scan free     slow  hold WNS    20.9 TNS       0.0 ps
   hold repair, scan free     fast  hold WNS     8.6 TNS       0.0 ps
   final, func                slow  setup WNS     0.5 TNS       0.0   hold WNS    20.9 TNS       0.0 ps
   final, func                fast  setup WNS   168.2 TNS       0.0   hold WNS     8.6 TNS       0.0 ps
   hold cells inserted                4417

2 Clock figures
===============

The clock figures against the specification's targets are given in the
following table (estimates, on the abstract SRAM model).

=================================== ============ ================
Figure                              Target       C01
=================================== ============ ================
core_clk insertion, mean at SS      under 300 ps 343.4 ps
spread at the port registers, SS    under 40 ps  54.5 ps
spread at the port registers, FF                 44.6 ps
macro clock advance at SS           about 100 ps 44.8 to 86.3 ps
ring_clk insertion, mean at SS                   120.4 ps
=================================== ============ ================

3 Diagnosis
===========

Setup and hold are met at both corners after repair, but the tree misses
its own targets. Insertion and spread follow from one tree over 13,881
registers on a 145 x 220 um core with the stock buffering, and the macros'
advance comes only from their place ahead of the registers on each port's
gated tree, which gives 45 to 86 ps instead of the planned 100. Hold at the
macro inputs was met by 4,417 hold cells in total, far more than the plan
left room for.

4 Not checked
=============

No extracted parasitics, no detailed route, and no sign-off timing. The
shift mode was not timed on its own, and the lockup latch was not yet
listed for the structure check.
