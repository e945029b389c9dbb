======================================================
C03: third clock tree, SLVT buffers and port register delays
======================================================

1 Cause
=======

Runs C01 and C02 missed the port register skew (54.5 and 57.8 ps against
40) and the insertion delay (latest flop 370.6 ps at SS against 300). C02
named two causes: port trees of three and four levels, and a macro branch
that hangs too low. The macro clock advance is a reported figure from now
on, so this attempt works on the skew and the insertion.

A reading of the C02 database (placement estimates, SS) showed where the
spread lies. Every path from the clock pin to a flip-flop passes seven
buffers, or six and the port's clock gate, so the level count is the same
everywhere. The eight ports' mean latencies lie within 18 ps of each other
(328.3 to 346.6 ps), while the port registers inside one port spread over
21 to 39 ps, and the 106 port registers on the free-running clock over
43 ps.

2 Trials
========

Four trials were run on the C02 databases, each in a build folder of its
own, and measured with the rules of ``make check-targets`` (2,577 port
registers, latency midway between early and late).

===================================================== ========= ========= ========
Trial                                                 Latest    Mean      Port
                                                      flop (ps) (ps)      skew (ps)
===================================================== ========= ========= ========
C02 as built (LVT tree)                               370.6     335.5     57.8
LVT tree, one buffer behind each early port's gate    370.6     344.2     50.8
SLVT tree, tree only                                  276.6     244.2     50.0
SLVT tree, port gates balanced as above               276.6     252.3     50.0
LVT tree, early port registers delayed, one round     --        --        45.2
===================================================== ========= ========= ========

Balancing whole ports moved the port means together but not the extremes,
which sit inside ports. Delaying the early port registers on their own leaf
nets narrowed the spread from below. SLVT buffers cut the insertion by about
a quarter.

3 The stage
===========

``flow/scripts/cts.tcl`` of commit 3496730 builds the tree of SLVT BUFx12 and
then, in two rounds, moves the port registers more than 36 ps ahead of the
latest port register behind a BUFx2 or BUFx4 on their leaf net, the size
chosen by the estimate. The stage report of the closure pass gave the
following lines (placement estimates).

::

   port registers delayed             503 pins on 65 nets, two rounds

   clock     registers        corner  mean    min     max     spread  (ps)
   core_clk  all    13881     slow    293.8   267.0   326.8    59.8
   core_clk  ports   2544     slow    300.8   286.3   324.1    37.8
   core_clk  ports   2544     fast    193.2   181.4   217.9    36.4

=================================== ============ ======== ======== ========
Figure                              Target       C01      C02      C03
=================================== ============ ======== ======== ========
core_clk latest flop at SS          under 300 ps --       370.6    326.8
core_clk mean latency at SS                      343.4    335.5    293.8
spread at the port registers, SS    under 40 ps  54.5     57.8     37.8
macro clock advance at SS (figure)               44.8     31.8     15.9
                                                 to 86.3  to 77.2  to 57.2
=================================== ============ ======== ======== ========

The whole tree stage gave a later latest flop than the tree alone (326.8
against 276.6 ps): the tree of the closure pass was built on the closure
placement, with port buffers and split tie cells, and its latest flops are
not port registers. The insertion target is missed by about 27 ps. The
routed and extracted figures are in the closure pass's record.

4 Not checked
=============

The trials ran on placement estimates only. The balancing of whole ports
was dropped from the stage because it did not move the skew.
