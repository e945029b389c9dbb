=====================================================================
E20 to E22: the stale-tag ECO as a logic patch of the frozen netlist
=====================================================================

1 Cause
=======

Release 1.0 mapped a fresh synthesis of the patched RTL onto the frozen
database. The fresh synthesis associates the response checkers' CRC trees
unlike the frozen one, so the mapping copied them, and the ECO took 13,581
cells, removed 6,094 frozen gates and routed every signal net again (runs
E17 to E19). Its wire grew by 19.8% and its clock figures fell from the
frozen tree's.

The ECO is now a logic patch of the frozen synthesized netlist
(``eco/README.rst``). ``derive_patch.py`` found the select pins, the mark and
live lookups and the registers of all eight ports in the frozen netlist of
R08, and each find passed its simulation on 256 random register states. The
patch maps to 2,559 cells (``make eco-synth`` of commit f7f3a16), and the
frozen netlist with the patch applied matched a fresh synthesis of the
patched RTL at every register input on 512 random register states, but for
the inputs of the reset synchronizers, which are tied, outside the
simulation.

All runs start from R08's database (byte-identical to R06's) in the working
build folder.

2 Patch stage
=============

The patch stage (``make eco-map``, 4 threads) was run three times. E20
placed each new cell at the mean of the frozen cells and of the new cells
that it connects to. Every age gate was then pulled towards its port's
predecode cells, and both nets of each rewired data pin grew. E21 takes the
new cells into the mean only for a cell that connects to fewer than two
frozen cells (commit f7f3a16). E22 also takes up every signal net of a cell
whose pin the patch rewires (commit 08a737f). The figures of the stage are
given in the following table.

=================================== =========== =========== ===========
Figure                              E20         E21         E22
=================================== =========== =========== ===========
patch cells                         2,559       2,559       2,559
  on spares                         20          20          20
cells added by the repair           59          44          44
frozen cells resized                3           3           3
frozen cells moved or removed       0           1 moved     1 moved
nets taken up                       5,999       5,988       7,377
half-perimeter wire, start          617,695 um  617,695 um  617,695 um
half-perimeter wire, patched        +5.9%       +4.6%       +4.6%
setup WNS at SS before repair       +0.6 ps     +12.6 ps    +12.6 ps
setup and hold WNS after repair     +14.1 and   +12.6 and   +12.6 and
(SS setup, FF hold)                 +15.3 ps    +15.1 ps    +15.1 ps
stage time                          225 s       230 s       237 s
peak memory                         4.0 GB      4.0 GB      4.0 GB
=================================== =========== =========== ===========

Of E21's 28,535 um of added half-perimeter wire, the 512 nets from the
stale gates to the select pins take 5,893 um, the 128 predecode nets of
the age clear 5,073 um, the register bank's new nets about 5,300 um and the
frozen nets that the patch extends 7,978 um. The first three follow from
the patch itself: each entry's stale bit must reach the select, and the
age clear must reach every age register.

3 Detailed route and DRT-1231
=============================

E21's route took up only the touched nets (``make eco-route``, 8
threads). Each of its three attempts stopped in the second rip-up iteration
with DRT-1231, about 30 minutes in:

============ ============================================================
Attempt      Pin without access point
============ ============================================================
1            ``u_port5.u_req_tracker.entry_write_address[1]/SE``
2            ``u_port6.u_entry_state.g_entry[3].entry_age[1]/SE`` and
             ``u_port1.u_req_tracker.written[49]/D``
3            ``u_port6.u_entry_state.g_entry[3].entry_age[1]/SE``
============ ============================================================

Each is a pin of an ``SDFHx1`` flop whose net the patch did not touch, and
every such stop of the earlier rounds was too. The stop comes in a rip-up
iteration, when the router takes up a clip that holds the pin's frozen
wire. The pin access of the route covers the unique instances of the
design, and a separate ``pin_access`` of the whole patched database, read
afterwards, gave every pin of the three flops one preferred access point and
left no pin of a unique instance without one. Each flop abuts a new cell
or is a flop whose data pin the patch rewires: a new cell lies in the row
above or below ``entry_write_address[1]`` and ``written[49]``, and
``entry_age[1]`` is rewired. That the access point of such an instance is
judged against its new neighbours or its own new net, and fails there, was
not shown inside the router. The make recipe listed only the last pin of
an attempt, so attempt 3 met the pin of attempt 2 again.

E22 therefore takes up the nets of the rewired cells as well, and a stopped
attempt now lists every pin that it stopped on. Taking up the nets of every
frozen cell that abuts a new cell would have added 12,306 nets (of 5,963
cells), beyond the bound of the rerouted nets, so it was not done. E22's
first attempt stopped on ``written[49]/D`` alone, in the same iteration.
The second attempt took up 205 nets around that pin and routed with no
violation left, in 2,464 s (36 minutes of routing after 5 of setup) at a
peak of 32.5 GB, with 8 threads. Neither attempt met the pin of a cell whose
nets E22 took up.

4 Result
========

E22's route gives the figures of the following table against the frozen
database and release 1.0's route.

=================================== ============ ============ ============
Figure                              Frozen (R08) E18 (1.0)    E22
=================================== ============ ============ ============
routed wire                         667,832 um   800,282 um   701,780 um
  growth                            --           +19.8%       +5.1%
nets routed again                   --           every net    7,578
router violations left              0            0            0
route time                          --           3,170 s      2,464 s
cell area, taps and fill aside      14,201.0 um2 14,482.7 um2 14,518.4 um2
=================================== ============ ============ ============

The frozen flow's timing stage on E22's route (the first step of ``make
eco-round``) reads setup +10.9 ps at SS and hold +0.4 ps at FF, with no pin
over a slew or capacitance limit. The S2 decision paths on the flow's own
extraction at SS (``eco/scripts/decision_slack.tcl``, worst over all
ports) are given in the following table. The path from ``s1_seq`` to
``entry_mark`` keeps its margin, and the age gate costs the paths into
``entry_age`` about 25 ps.

============== ============ ========== ==========
From           To           R08        E22
============== ============ ========== ==========
``s1_seq``     entry_mark   +100.3 ps  +98.4 ps
``s1_seq``     entry_age    +65.3 ps   +40.1 ps
``s1_seq``     push         +371.7 ps  +346.0 ps
``lookup_tag`` entry_mark   +108.9 ps  +101.7 ps
``lookup_tag`` entry_age    +110.7 ps  +69.5 ps
``entry_live`` entry_mark   +240.5 ps  +138.9 ps
``entry_live`` entry_age    +195.2 ps  +91.0 ps
============== ============ ========== ==========

The routed wire misses the goal of 2% over the frozen database's by 3.1
points. Most of the growth is the patch's own wire, which section 2 traces:
the stale bit of each entry must reach the select, and the age clear every
age register. A patch that reaches the 2% goal would need the age clear
nearer the select or no predecode of its own, and none was found in this
session. The goal stands in ``signoff/pending`` with this figure.

5 Repair rounds
===============

E23 is ``make eco-round`` on E22's route: the repair round and the two
touch-up rounds, each on the extraction of the database before it. The
round added 73 hold buffers and rerouted their 144 nets, the first touch-up
split one net for 11 pins over 304 ps and rerouted 2 nets, and the second
found no pin over and wrote its input again. No frozen cell was moved,
resized or removed by them. The figures are given in the following table.

====================== ============ ============ ============ ============
Figure                 E22 route    Repair round Touch-up 1   Touch-up 2
====================== ============ ============ ============ ============
setup WNS at SS        +10.9 ps     +10.7 ps     +10.7 ps     +10.7 ps
hold WNS at FF         +0.4 ps      +18.2 ps     +18.2 ps     +18.2 ps
pins over slew or cap  0            0            0            0
cells added            --           73           1            0
nets rerouted          7,578        144          2            0
detailed route         2,464 s      1,715 s      1,564 s      --
stage time             --           2,243 s      1,930 s      112 s
peak memory            32.5 GB      32.1 GB      31.7 GB      --
====================== ============ ============ ============ ============

Each detailed route of a few nets still took about 26 minutes, most of it
in the router's pass over the whole design. E23's final database has
701,970 um of wire, +5.1% over the frozen database's. Its layout picture is
``e23_final.png``.

6 Sign-off
==========

S14 is ``signoff run signoff/ecs_slice_eco.toml --record`` on E23's
database and GDS (8 threads, 1,541 s), with ``build/eco/flow`` linked to
the build folder of E20 to E23. It gave SIGNOFF FAIL on one check. The
clock slew at TT is 72.4 ps against 60 ps on 21 of 14,051 clock pins, the
worst ``u_reg_bank.stale_seen[1]/CLK``: the register bank's new flops were
placed among their own logic, away from the drivers of the leaf nets that
they join. Every other check passed, among them ``equiv`` against the
patched frozen netlist, ``rtl`` against the patched RTL, ``frozen`` and
``slack``, and the goals passed but for the wire, which stands in
``signoff/pending``. The main figures are given in the following table.

================================= ============ ============ ============
Figure                            S12 (frozen) S13 (1.0)    S14 (1.1)
================================= ============ ============ ============
setup WNS at SS                   +15.4 ps     +58.7 ps     +10.7 ps
setup WNS at SS, shift            +179.0 ps    +86.0 ps     +136.2 ps
hold WNS at FF                    +14.6 ps     +15.7 ps     +18.2 ps
clock slew at TT (limit 60 ps)    54.7 ps      58.9 ps      **72.4 ps**
cells added                       --           9,361        2,657
cells removed                     --           6,094        0
cells resized                     --           632          3
cells moved                       --           157          1
nets rerouted                     --           97,253       8,181 (7.71%)
routed wire                       667,833 um   800,282 um   701,971 um
cell area                         14,201 um2   14,536 um2   14,526 um2
IR drop, worst rail (estimate)    2.29%        2.43%        2.38%
power on the workload (estimate)  51.8 mW      52.0 mW      51.3 mW
================================= ============ ============ ============

``make eco-own-checks`` on E23's database with S14's extraction passed the
four-state reset check of the patched RTL and the scan shift of all 16
chains (873 to 877 flops), and ``check-targets`` failed 2 of its 12 rows.
The latest ``core_clk`` flop arrives at 298.5 ps at SS (mean 272.0 ps),
under 300 ps, against 309.4 ps in release 1.0's ECO and 295.5 ps on the
frozen database. The port register skew is 41.7 ps against 40 ps (50.7 ps
in release 1.0, 40.8 ps frozen), and the utilization of the patched netlist
at the floorplan is 53.1% against 52 +- 1%, since the patch's 308 um2 of
synthesized cells enter the fixed core. Both rows stand in
``signoff/pending``.

The ECO's hand-off views were built on E23's database (``make handoff
HANDOFF_DESIGNS=eco``), and ``make check-views`` passed all 259 checks on
them.

7 Not run
=========

The slew row of S14 is not repaired, and release 1.1, a clean ``make
signoff``, has not been run.
