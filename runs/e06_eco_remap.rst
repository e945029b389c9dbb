==========================================================
E06: the stale-tag ECO mapped again, by proof and by place
==========================================================

1 Runs
======

``make eco-map eco-map-timing`` ran with the ECO scripts of commit 5ba6006
on the final database of run R06, the database of the whole run S5 that gave
SIGNOFF PASS (``runs/r06_closure_signoff.rst``), at 4 threads. The patched
synthesis was that of E04 and E05, whose inputs had not changed. Two
mappings ran before it on the way to those scripts (section 3); they were
not routed. ``make eco-route`` then ran at 12 threads with the machine to
itself, and beside it ``signoff run`` with a scratch copy of
``signoff/ecs_slice_eco.toml`` whose database was the mapped one, ``--only
equiv`` (the copy is not kept).

2 Causes taken from E05
=======================

The record of E05 (``runs/e05_eco_route.rst``) left four causes, and each
was fixed at the mapping:

- Equivalence. Sign-off left 365 registers undecided, all fed by the CRC
  trees of the response checkers (``chk_hdr[112:127]``,
  ``store[...][112:127]``, ``s1_crc_ok``, ``s2_hdr`` and ``count_event``
  bits of some ports). The mapping had matched XOR trees by the parity of
  their leaves, so it kept the frozen trees, which the two syntheses
  associate differently, and the SAT sweep of sign-off cannot prove two such
  trees equal. Nets are now matched by proof alone, so a tree that the
  mapping's own sweep does not prove equal is copied from the patched
  synthesis, gate for gate. A count of both syntheses gives about 1,100 cells
  in the CRC cone of each port (about 750 XNOR2 and 100 XOR2), and the counts
  differ from port to port within either synthesis.
- Far taps. A mapped gate took the first frozen net of its function, and
  from it the buffered copy whose driver lay nearest, hold buffers included.
  A load now takes the nearest net of its class over every frozen net of
  the class and every buffered copy of one, never a hold buffer's output,
  an output port's net or the output of a dead gate reused for other
  logic. The nets ahead of port and repair buffers count as members of the
  class, since the buffers take over the synthesis name on their output side.
- Reach. Dead frozen gates and spares served within 50 um, dead gates
  before distance if they already read one of the nets. Dead gates now
  serve within 3 um and spares within 10 um.
- Clock leaves and scan enable. The 80 new flops took the nearest leaf
  clock net, 47 of them one leaf of the register bank; now each new flop on a
  leaf counts as 4 um further off and a leaf takes at most 6. Their scan
  enable came from the branch of the link's neighbour on the chain, which
  the chain balance can put far off; it now comes from the nearest branch
  of the ``scan_en`` tree.

A fifth fault was found on the way: ``behind_port_buffer`` had one bracket
short and failed whenever it met an input port, which no earlier mapping
had reached.

3 Mapping
=========

Three mappings ran, each reported in ``reports/eco_map.txt`` and timed by
``make eco-map-timing`` on placement estimates. The placer's figures are the
half-perimeter wire of ``detailed_placement`` after the first legalization,
and the mapping's own figure is the half-perimeter wire of every signal net
over cell centres, before and after.

=================================== ========== ========== ========== ==========
Figure                              E05        E06a       E06b       E06
=================================== ========== ========== ========== ==========
dead gate reach, spare reach (um)   50, 50     8, 20      3, 10      3, 10
port nets left out, scan enable     no         no         yes        yes
nets ahead of buffers in a class    no         no         no         yes
registers with a changed cone       1,060      1,796      1,796      1,796
cells to map                        8,354      13,581     13,581     13,581
onto dead frozen gates              4,845      7,734      4,752      4,752
onto spares                         185        113        66         66
cells added (repair included)       3,375      5,806      8,837      8,833
cells removed                       76         2,985      5,969      5,968
frozen instances moved              71         5          4          3
nets rerouted                       15,291     22,604     22,868     22,728
placer's wire after legalization    727,293 um 679,305 um 674,917 um 671,274 um
mapping's wire, start 617,695 um    not read   +14.8%     +14.1%     +13.5%
setup at SS before repair (ps)      -341.0     -74.7      -74.7      -47.0
setup at SS on estimates (ps)       +4.5       +10.9      +12.8      +14.1
hold at FF on estimates (ps)        +9.7       +9.7       +9.7       +9.7
=================================== ========== ========== ========== ==========

The new flops spread over the leaf clock nets from E06a on. The start reads +20.9 ps of setup and +9.7 ps of
hold on the same estimates. E06's stage took 532 s and 5.0 GB.

A comparison of the mapped databases with the frozen one, net by net over
the half-perimeter of their pins (a script run by hand, not kept), gave for
E06b 32,373 um more on the nets that both hold, of which about 2,600 um on
output port nets of ``chk6_hdr``: the class of such a net held the port's
net alone, since the port buffer had taken over the synthesis name. E06
counts the nets ahead of buffers in the class and taps none of them. For
E06 it gave 671,672 um against 584,298 um for the frozen database: 13,651
new nets of 83,399 um (6.1 um on average), 10,720 frozen nets removed that
had 26,334 um (2.5 um on average), and 30,309 um more on the nets that both
hold. Of the growth on nets longer by over 5 um, 10,675 um are on the scan
nets of flip-flops that a new flop joined (the hold buffers' nets of the scan
path among them, up to 82 um), 4,382 um on inverters' nets and 3,060 um on
macro outputs. The copied trees are thus about 2.5 times as long in wire as
the frozen ones that they replace: their cells stand at the mean of what
they connect to, not where a placer would put them.

The scan chains are 877 long (chains 0 to 12) and 873 (chains 13 to 15),
and the 80 new flops added 1,634.5 um of scan wire, at most 179.5 um for
one flop and 0.7 um for the median one. No leaf clock net took more than
six new flops.

4 Equivalence before the route
==============================

``signoff run --only equiv`` with E06's mapped database in place of the
final one passed in 46 s:

::

   PASS  equiv        6 of 6 items passed, 46 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more

The route changes no cell or connection of the mapped database, so the
same netlist comes out of the final one.

5 Detailed route
================

The mapping took up 24,186 of the 109,192 signal nets (22%), more than a
tenth, so the route's first attempt took up every signal net from its guide
except the 517 clock nets that the mapping left alone (84,512 more nets),
with no global route. It ended in one attempt (no DRT-1231):

::

   detailed route                     3046 s
   router violations left             2
   detailed route attempts            1
   nets rerouted whole after a stop   84512

The violations fell from 30,604 after the first iteration to 2,532, 1,466,
46 and 15, and stood at 2 from the 17th iteration to the 64th, where the
router stops. Peak memory was 34.7 GB, and the wire 793,890 um, against
667,203 um for the frozen route and 856,157 um for E05b (19% and -7%). The
two violations are both M2 spacing of ``eco_net_7217`` (an XNOR2 tree net of
the ECO from ``eco_cell_4725`` at (7.9, 43.2) um to two XNOR2 at x = 3.3 and
5.8 um) to the routing obstruction of the monitor keep-out, whose left edge
is at x = 11.988 um:

::

   violation type: Metal Spacing
           srcs: obstruction: ... net:eco_net_7217
           bbox = (11.9750, 44.9640) - (11.9880, 44.9820) on Layer M2
   violation type: Metal Spacing
           srcs: obstruction: ... net:eco_net_7217
           bbox = (11.9750, 52.4520) - (11.9880, 52.4700) on Layer M2

The obstruction is a routing blockage of the database, not a drawn shape, so
the kit deck on the GDS does not see it; the wire stays outside the box.
The net was not routed again.

6 Sign-off of the route (E06s)
==============================

``make eco-gds`` (15 s) and ``signoff run signoff/ecs_slice_eco.toml -j 8
--record`` ran on E06's route, with the ECO's rows taken out of
``signoff/pending``. The run took 26 minutes and 13.8 GB at most, and
failed on three checks:

::

   FAIL  electrical   7 of 13 items passed, 499 s
           fail slew/func/SS: 181 pins over; worst eco_cell_4669/B 0.4533 ns (at most 0.32), eco_cell_4698/A 0.4507 ns (at most 0.32)
           fail slew/func/TT: 4 pins over; fail slew/func/FF: 3 pins over; shift mode alike
   FAIL  slack        41 of 42 items passed, 504 s
           fail setup/func/SS: -0.13239 ns (at least 0), u_port1.u_rsp_checker.lookup_tag[3]$_DFF_P_/QN to
                u_port1.u_entry_state.g_entry[54].entry_age[0]$_SDFFE_PP0P_/D; 116 of 29344 endpoints miss, by 6.994 ns in all
   FAIL  routing      5 of 6 items passed, 1444 s
           fail rules/Metal_Spacing/M2: 2 ... eco_net_7217 and obstruction: ... at 11.982 44.973 um, ... at 11.982 52.461 um
   SIGNOFF FAIL ecs_slice_eco (not signed off): 26 passed; failed: routing, slack, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

Every other check passed, among them equiv (6 of 6, 343 s: no register is
undecided, against 365 in E05b), frozen (6 of 6: ports, pins, pin order,
outline and clock tree unchanged but for the listed new flops), clocks (16
of 16: no clock pin over the slew limit at TT, against 33 in E05b; port skew
26.9 ps at SS), drc, lvs, ir, rtl, mutants, gatesim, the constraint checks
and the goals (12 of 12, 0.0029% of the frozen instances moved). Hold was
met by 3.7 ps at FF (``u_ptr_return.g_queue[0].slot[14]`` to the scan input of
``u_reg_bank.stale_counter[62]``), setup at TT by 114.2 ps and in shift mode
by 57.7 ps at SS. Cell area 14,483 um2, wire 793,891 um, power 51.77 mW
(an estimate). ``--record`` wrote its 24 figures for ``ecs_slice_eco`` to
``runs/signoff.csv``.

The worst setup path runs from the S1 tag register through a frozen AND3
(``_102012_``, 16 loads, 29.3 fF, 318 ps of slew, 167 ps of delay), which the
mapping loaded further, and then through 12 cells of which 10 are the
mapping's, among them an AND2x4 and two buffers with ten loads each. The
slew misses lie on the mapped gates of the copied CRC trees and on the
``QN`` nets of ``u_port1.u_rsp_checker.s0_hdr`` flip-flops, their leaves,
which an ``SDFHx1`` drives across the copied tree. The frozen design had none
of these (S5: +15.4 ps, no slew miss).

7 Repair round (E07)
====================

``make eco-round`` (scripts of commit 7039450) ran at 12 threads on E06's
route, after the stage had been written from E06s's misses. Its first run
extracted the database in its own session and met 1,525,614 router
violations 30% into the first iteration, at 42.7 GB; it was stopped. An
extraction in the session that then routes drops the router's patches, as
the frozen round's script already said, so the extraction now comes from
``flow/scripts/route_timing.tcl`` in a session of its own (152 s). On it the
route reads as sign-off read it, to the tenth of a picosecond:

::

   routed, func               slow  setup WNS  -132.4 TNS   -6994.1   hold WNS    34.0 TNS       0.0 ps
   routed, func               fast  setup WNS   160.5 TNS       0.0   hold WNS     3.7 TNS       0.0 ps
   slew and capacitance pins  181

The round's repairs, on that extraction for the nets that they leave alone
and placement estimates for the others: slew repair resized 28 cells and
added 20 buffers on 51 nets; the setup repair took the worst slack from
-116.7 ps to +11.2 ps with 25 cells resized (8 larger, 17 to a faster
threshold); the hold repair added 43 hold buffers, from +7.1 ps to +20.0 ps.
E06's route, which the scripts of commit 5ba6006 wrote as ``6_final.odb``,
was copied to ``6_1_eco_route.odb``, the name under which the route stage now
saves it, and the route stage's content stamp was written again, so that the
route did not run again for a change of file name alone. The round read that
copy.

The round's route stopped in its first attempt with DRT-1231 at the first
iteration, on the scan enable of ``u_port2.u_req_tracker.forward_word[8]``,
an untouched flop. The second attempt took up every signal net but the
untouched clock nets from its guide (108,199 nets besides the round's 377)
and ended with no violation; ``eco_net_7217`` was among the nets taken up
afresh.

::

   cells added                        129
   cells resized or swapped           53
   cells moved                        31
   nets rerouted                      377
   nets rerouted whole after a stop   108199
   detailed route                     2626 s
   detailed route attempts            2
   router violations left             0
   whole stage                        2950 s
   peak memory                        37.4 GB

8 Sign-off run S6
=================

``make eco-gds`` and ``signoff run signoff/ecs_slice_eco.toml -j 8
--record`` ran on E07's database (commit 7039450 for the scripts), with no
ECO row in ``signoff/pending``. It took 25 minutes and failed on two checks:

::

   FAIL  electrical   7 of 13 items passed, 448 s
           fail slew/func/SS: 6 pins over; worst eco_cell_4698/A 0.4478 ns (at most 0.32), eco_cell_4807/A 0.4475 ns (at most 0.32)
           fail slew/func/TT: 3 pins over; fail slew/func/FF: 3 pins over; shift mode alike
   FAIL  slack        41 of 42 items passed, 450 s
           fail setup/func/SS: -0.05899 ns (at least 0), u_port1.u_rsp_checker.lookup_tag[3]$_DFF_P_/QN to
                u_port1.u_entry_state.g_entry[54].entry_age[0]$_SDFFE_PP0P_/D; 70 of 29344 endpoints miss, by 1.335 ns in all
   SIGNOFF FAIL ecs_slice_eco (not signed off): 27 passed; failed: slack, electrical;
   not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, size, placement, structure, design, bench (16 of 16), frozen
(6 of 6, no name of ``frozen.except`` unmatched), crossings, coverage (391 of
391 lines, 204 of 205 branches), equiv (6 of 6), grid, lvs (7 of 7),
parasitics, corners, macros, gatesim (24 of 24), power (51.75 mW, an
estimate), ir (2.234% VDD, 2.369% VSS, an estimate), drc (258 rules),
mutants (28 of 30, 20 of 20), rtl (716 of 45,505 points rest on random
cycles), routing (6 of 6), clocks (16 of 16: worst clock slew 55.6 ps at TT,
port skew 26.4 ps at SS), exceptions, constrained, sdc and the goals (12 of
12: 0.0317% of the frozen instances moved, at most 1.99; 8 late responses
sent, dropped and counted on every stale run; ``STALE`` at 255). Hold is met
by 10.0 ps at FF, cell area 14,497 um2, wire 791,590 um. ``--record`` wrote
its 24 figures for ``ecs_slice_eco`` to ``runs/signoff.csv``.

The worst setup path is the S2 decision of port 1 again, now 17 cells from
the tag register to the age flop's input: the frozen tag decode
(``_088358_`` to ``_102761_``), then ``eco_cell_352``, an OR5, a frozen OR4,
``eco_cell_289`` to ``eco_cell_287`` (an AND2x4 with ten loads), a buffer,
an AND3, another buffer with ten loads, and three cells before the flop. The
round repaired this path to +11.2 ps on its own figures, but its route took
up every signal net after DRT-1231, and the extracted result lost 70 ps.
The review case of the specification's section 12 that the drop select must
not lengthen this path (E6) is therefore not met by the layout ECO: the
frozen database closes it at +15.4 ps (S5). The slew misses are the loads of
``eco_net_7050``, a net of a copied CRC tree whose five pins lie within about
19 um in the 10 um channel between the die's left edge and the monitor
keep-out's halo (x from 2.6 to 6.5 um, y from 42.9 to 58.3 um), routed
221 um in both E06's and E07's routes; the round's slew repair left 4 pins
over on its own figures. Both misses stand in ``signoff/pending``.

9 Own checks and views
======================

``make -k eco-own-checks`` on E07's database: the scan shift passed (16
chains of ``6_final.v``, 129 s; chains of 877 and 873, one lockup latch).
``check-targets``, with S6's extraction at SS and the mapping's report for
the 8 registers that synthesis renamed, failed two rows:

::

   SLVT share of standard cells           0.6 %              at most 28 %             PASS   695 of 107068 cells
   utilization at the floorplan           52.7 %             52 +- 1 %                PASS   cells 12311 um2, macros 4494 um2, core 31886 um2
   cells over keep-out and 2 um halo      0                  none                     PASS
   signal nets routed over keep-out       0                  none                     PASS
   core_clk insertion delay, SS           304.4 ps           under 300 ps             FAIL   latest of 13961 flops, mean 277.8 ps
   core_clk skew at port registers, SS    46.2 ps            under 40 ps              FAIL   2578 flops, 258.1 to 304.2 ps
   macro clock advance, SS                17.0 ps            reported                 info   farthest of 16 from 100 ps: u_port6.u_entry_table.u_macro
   check_targets 6_final.odb: 12 targets, 2 failures

The frozen database reads 295.5 ps and 40.8 ps on the same check. The cause
of the ECO's 9 ps and 5 ps more was not traced; both rows stand in
``signoff/pending``. ``make check-targets-renamed-cases`` (on E06's route,
with E06s's extraction) failed both bad copies of the rename list as it
must: a frozen name that no instance has fails the utilization row ("1 of
the netlist's 14066 registers and macros are not in the layout"), and a
count one over the list stops the check.

``make handoff HANDOFF_DESIGNS=eco HANDOFF_THREADS=2`` built the ECO's views
from E07's database (one corner a session, 109 to 123 s each), and ``make
check-views HANDOFF_DESIGNS=eco`` passed all 135 checks: 36 Liberty arcs a
corner within 0.00 ps of the corner's timing, the earliest output path 247.7,
188.3 and 155.8 ps below its arc at SS, TT and FF, the LEF's 2,757 pins and
2,769 shapes, the netlist's 107,084 cells and the 109,121 wired nets of each
SPEF against the database.

``scripts/check_reset_x.sh build/eco/src/rtl``, the four-state reset check
of the frozen design run on the patched RTL with the frozen bench, passed
(``XCHECK PASS``, 6 s); it is now the first step of ``make eco-own-checks``.

10 Round with a reroute around the pin (E08, stopped)
=====================================================

Since E07's whole reroute lost 70 ps against the round's own figures, the
round's second attempt now takes up only the nets around each pin met, as
the frozen round does, and the third the whole block. ``make eco-round`` ran
again with that script (commit 15bc8b4) on E06's route. The repairs were
E07's, to the figure. The first attempt stopped with DRT-1231 on the same
pin as E07's (``u_port2.u_req_tracker.forward_word[8]/SE``). The second took
up 196 nets around it and got past the router's first iteration (2,254
violations, then 177), and stopped with DRT-1231 in its second iteration on
``u_reg_bank.counter[248]/D``, another untouched flop. The third attempt,
the whole reroute that E07 made, was stopped at once: it would have ended
after the time left for this record. E07's final database was not
overwritten. As the repairs and the whole reroute are E07's, the stage now
reaches E07's database by its third attempt, about 25 minutes later than E07
did.
