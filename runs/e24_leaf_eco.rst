=====================================================================
E24 to E27: the logic-patch ECO with its registers on leaves with room
=====================================================================

1 Cause
=======

Sign-off run S14 failed the logic-patch ECO (E23) on one check alone: the
clock slew at TT was 72.4 ps against 60 ps on 21 clock pins at the register
bank's new flops. The patch stage hung each new register on the leaf clock
net whose driver lay nearest the register's place, and placed the register
among its own logic. The bank's new flops so joined leaves up to 37 um of
half-perimeter away, and the leaves' drivers took the extra wire.

The patch stage now chooses each new register's leaf by the frozen leaf's
room and the register's distance to it, and moves the register to the leaf
(commit fb2544f, ``eco/README.rst``):

- ``eco/scripts/eco_leaves.tcl`` loads TT alone and writes every clock net
  with register or macro sinks of the start database, with its worst sink
  slew on the start's extraction.
- A register takes only a leaf that clocks flops alone, with a frozen slew
  of at most 53 ps and fewer than 4 new registers, the one with a pin (its
  driver, a frozen sink or a register that it took before) nearest the
  register's place. The register then moves to within 2 um of that pin, and
  the new logic around it is placed again.
- Once the patch is mapped, the same script predicts the TT slew of each
  leaf that took a register: the start's extraction without the new clock
  pins, plus what a placement estimate of the leaf gains with them. The map
  fails if a prediction is over 56 ps, and ``make eco-map-cases`` shows it
  failing at a limit 20 ps under the worst prediction.

On the start database the flow's extraction gives the frozen tree's worst
leaf at TT as 54.70 ps (``clknet_leaf_4_u_port3.clk``), the figure that
sign-off gave on the same database (S12, 54.7 ps). Of its 457 leaves, two
are over 53 ps, and the mean is 29.9 ps.

2 Frozen database (R09)
=======================

The build folder of the earlier runs was lost with the machine. ``make
gds`` of commit 52ca1ae rebuilt the frozen database from an empty build
folder (8 threads, route 12). Its route took 1,822 s, and its repair
round's first attempt stopped with DRT-1231 on
``u_port6.u_rsp_checker.store[126]/SE``, the pin of every earlier frozen
round, and the second routed in 1,302 s. The repair round's timing gives
R08's figures: setup +15.3 ps at SS, hold +14.6 ps at FF, no pin over a
slew or capacitance limit, and 667,832 um of wire. The databases of R08 are
gone, so no byte comparison was made; R09 is the start of E24 to E27.

3 Patch stage
=============

The patch stage (``make eco-map``, 4 threads) was run three times on R09.
E24 used the first form of the leaf choice, which took any clock net into a
sequential cell as a leaf: it hung 4 registers on the net into port 1's
clock gate and 4 on the delay net into port 0's clock gate, which are part
of the tree above the leaves. E25 was a trial that placed each new cell at
the median of the cells it connects to, not at their mean, in a copy of the
scripts. E26 is the patch stage of commit fb2544f, which takes only leaves
that clock flops alone, with the mean. The figures are given in the
following table.

=================================== =========== =========== ===========
Figure                              E24         E25         E26
=================================== =========== =========== ===========
registers moved towards leaves      1,302 um    3,014 um    2,821 um
leaves that took a register         26          26          26
on spares                           24          25          27
cells added by the repair           65          --          20
frozen cells resized                2           --          2
frozen cells moved or removed       0           --          0
nets taken up                       --          7,381       7,377
half-perimeter wire, patched        --          +4.9%       +4.7%
setup WNS at SS after repair        +12.6 ps    +12.6 ps    +12.6 ps
hold WNS at FF after repair         +15.0 ps    +15.1 ps    +15.4 ps
worst predicted leaf at TT          49.2 ps     --          49.2 ps
stage time                          272 s       249 s       240 s
=================================== =========== =========== ===========

E22's patch stage, for comparison, gave +4.6% of half-perimeter wire. The
median of E25 lengthened the wire by 0.2 points more than the mean, so the
mean stays. E24's leaf check was the first form of the script, which read
the extraction where it meant the estimate; its figure above is from the
script of commit fb2544f, run again on E24's database.

E26's registers moved 2,821 um in all, 35 um each on average. The farthest
are the register bank's ``stale_seen`` flops (up to 79 um), whose nearest
leaves with room had taken 4 registers each. The worst predicted leaf is
``clknet_leaf_37_u_port5.clk`` at 49.2 ps (47.0 ps on the frozen
extraction, with ``u_port5.u_rsp_checker.stale_event``), and the register
bank's leaves are predicted at 46.5 ps and under
(``build/eco/flow/reports/eco_leaves_mapped.txt``).

4 Detailed route (E26r)
=======================

``make eco-route`` (8 threads) took up the 7,578 nets of the patch stage and
routed them with no violation left on its first attempt, in 1,976 s at a
peak of 32.5 GB. No attempt stopped on DRT-1231. The route has 702,036 um of
wire, 256 um more than E22's (701,780 um), which the registers' moves
towards their leaves account for. The frozen flow's timing stage on E26's
route reads setup +6.9 ps at SS (E22: +10.9 ps), on a path from port 2's
entry table macro through an age gate to
``u_port2.u_entry_state.g_entry[46].entry_age[0]``, hold +2.6 ps at FF, and
6 scan-enable pins of port 1's entry flops over the 320 ps slew limit at SS
(up to 322.8 ps), on nets that the patch stage took up because their flops
are rewired.

5 Repair rounds (E27)
=====================

E27 is ``make eco-round`` on E26's route. The figures are given in the
following table.

====================== ============ ============ ============ ============
Figure                 E26 route    Repair round Touch-up 1   Touch-up 2
====================== ============ ============ ============ ============
setup WNS at SS        +6.9 ps      +14.6 ps     +14.6 ps     +14.6 ps
hold WNS at FF         +2.6 ps      +17.9 ps     +17.9 ps     +17.9 ps
pins over slew or cap  6            0            0            0
cells added            --           349          0            0
nets rerouted          7,578        771          0            0
detailed route         1,949 s      1,079 s      --           --
stage time             --           3,667 s      67 s         74 s
peak memory            32.5 GB      31.8 GB      --           --
====================== ============ ============ ============ ============

The round's design repair, with its slew margin on the extraction, buffered
147 nets with 273 buffers (43 and then 107 pins found), the setup repair
swapped one cell's threshold, and the hold repair added 21 hold buffers; one
frozen-net split by drive took the 6 pins under the limit. The round's
first attempt saved its repairs and the route ran in a fresh session; that
second attempt stopped with DRT-1231 on
``u_port1.u_req_tracker.written[49]/D``, the pin of E22's first route
attempt, and the third routed with no violation left. Both touch-up rounds
found no pin over 304 ps and wrote their input again. E27's final database
has 702,027 um of wire (+5.12%) and 14,555.2 um2 of cells. Its layout
picture is ``e27_final.png``.

6 Sign-off (S15)
================

S15 is ``signoff run signoff/ecs_slice_eco.toml --record`` on E27's
database and GDS (8 threads), at commit fb2544f with the pending rows of
commit 7096091. It gave SIGNOFF FAIL on two checks:

- ``clocks``: every item passed, the clock slew at TT among them (55.0 ps,
  against 54.7 ps on the frozen database and 72.4 ps in S14), so the
  pending row of S14's slew was left with nothing under it, which fails
  the check until the row is removed. The row is removed.
- ``goals``: 13 of 15 passed. The wire growth (5.12% against 2%) stands in
  its pending row. The rerouted nets are 8.14% against at most 8%
  (S14: 7.71%): the patch stage took up 7,578 nets, as E22's did, and the
  repair round 771 where E23's took up 144, for the buffers of section 5.
  It stands in ``signoff/pending`` with that cause. A round that splits
  only the pins over the limit, which would have kept the count near E23's,
  was not tried.

Every other check passed, ``equiv`` against the patched frozen netlist,
``rtl`` against the patched RTL (793 of 45,505 points on 20,000 random
cycles), ``frozen`` and ``slack`` among them. The main figures are given in
the following table.

================================= ============ ============ ============
Figure                            S12 (frozen) S14 (E23)    S15 (E27)
================================= ============ ============ ============
setup WNS at SS                   +15.4 ps     +10.7 ps     +15.5 ps
hold WNS at FF                    +14.6 ps     +18.2 ps     +17.9 ps
clock slew at TT (limit 60 ps)    54.7 ps      **72.4 ps**  55.0 ps
frozen cells moved or removed     --           0.001%       0.003%
nets rerouted                     --           7.71%        **8.14%**
routed wire                       667,833 um   701,971 um   702,027 um
cell area                         14,201 um2   14,526 um2   14,555 um2
power on the workload (estimate)  51.8 mW      51.3 mW      51.3 mW
================================= ============ ============ ============

``make eco-own-checks`` on E27's database with S15's extraction passed the
four-state reset check of the patched RTL and the scan shift of all 16
chains, and ``check-targets`` failed 2 of its 12 rows. The latest
``core_clk`` flop arrives at 296.6 ps at SS (E23: 298.5 ps), the port
register skew is 40.7 ps against 40 ps (E23: 41.7 ps, frozen 40.8 ps), and
the utilization of the patched netlist is 53.1% against 52 +- 1%, as
before. The skew and utilization rows stand in ``signoff/pending`` with
E27's figures.

After the pending rows were changed (S14's slew row removed, the rerouted
nets added), ``signoff run signoff/ecs_slice_eco.toml --only goals,clocks``
on the same database, in a folder of its own, passed ``clocks``. Its
``goals`` could not be judged, since a run of those two checks measures no
bench, size or route figure, so the goals stand as S15 gave them.

The ECO's hand-off views were built on E27's database (``make handoff
HANDOFF_DESIGNS=eco``, 4 threads, 410 s), and ``make check-views`` passed
all 259 checks on them. ``.ci/run`` passed 8 of 8 steps on clean clones of
fb2544f and 4ca1444 with an empty HOME.

7 Not run
=========

A repair round that splits only the pins over the slew limit, which would
keep the rerouted nets near E23's count, was not tried, and neither goal
that S15 missed has a fix in this record. Release 1.1, a clean ``make
signoff``, has not been run.
