====================================================
E05: the stale-tag ECO on the signed-off database
====================================================

1 Runs
======

``make eco-map`` and ``make eco-map-timing`` ran with the ECO scripts of
commit 309d6c2 on the final database of run R06, the database of the whole
run S5 that gave SIGNOFF PASS (``runs/r06_closure_signoff.rst``), at 4
threads beside S5. The synthesis of the patched RTL (``make eco-synth``) was
that of E04, whose inputs had not changed. ``make eco-route`` then ran at 12
threads with the machine to itself. The scripts and the mapping are those
of E04 (``runs/e04_eco_map.rst``), with the repair's margins raised to 12 ps
of setup and 15 ps of hold, and slew and capacitance repaired once more
after the hold repair.

2 Mapping
=========

The report (``reports/eco_map.txt``) gave the following counts.

====================================== ============== ==============
Count                                  E05 (on R06)   E04 (on R05)
====================================== ============== ==============
registers added                        80             80
registers with a changed cone          1,060          1,060
gates and registers to map             8,354          8,354
mapped onto dead frozen gates          4,845          4,845
mapped to spares                       185            185
cells added by the mapping             3,324          3,324
cells added by the repair              51             48
cells removed                          76             76
frozen cells resized by the repair     169            154
frozen instances moved                 71 of 109,307  65 of 109,025
                                       (0.065%)       (0.060%)
frozen instances moved or removed      0.134%         0.129%
nets rerouted                          15,291         15,270
whole stage                            910 s, 4.9 GB  1,331 s, 4.9 GB
====================================== ============== ==============

The spares taken and the added cells are those of E04 (42 INVx1, 33
NOR2x1, 29 NAND2x1, 28 AO21x1, 19 BUFx2, 18 AND2x2, 10 OAI22x1 and 6
AOI22x1 spares; mostly XNOR2x2, INVx1, OR3x1, OA211x2, AO21x1 and OR2x2
added). The chains are 877 long (chains 0 to 12) and 873 (chains 13 to 15),
with at most 179.5 um of added scan wire.

3 Timing before the route
=========================

Inside the stage, on R06's extraction for untouched nets and placement
estimates for the 15,161 nets that the mapping touched:

::

   mapped, func               slow  setup WNS  -341.0 TNS  -36452.0   hold WNS   -19.7 ps
   mapped, func               fast  setup WNS   149.3 TNS       0.0   hold WNS   -36.2 ps
   repaired, func             slow  setup WNS    12.1 TNS       0.0   hold WNS    31.1 ps
   repaired, func             fast  setup WNS   149.3 TNS       0.0   hold WNS    15.0 ps

``make eco-map-timing``, on placement estimates for every net:

::

   eco_start, func            slow  setup WNS    20.9 TNS       0.0   hold WNS    30.6 ps
   eco_start, func            fast  setup WNS   170.3 TNS       0.0   hold WNS     9.7 ps
   eco_map, func              slow  setup WNS     4.5 TNS       0.0   hold WNS    30.8 ps
   eco_map, func              fast  setup WNS   170.6 TNS       0.0   hold WNS     9.7 ps

The worst setup path on estimates is the S2 decision of port 1
(``u_port1.u_rsp_checker.lookup_tag[1]`` to
``u_port1.u_entry_state.g_entry[41].entry_age[0]``, +4.5 ps), through two
mapped cells of the drop select (``eco_cell_15``, an OR5, and
``eco_cell_0``, an AND2). The review case of the specification's section 12
that the drop select must not lengthen this path is therefore met only by
4.5 ps on these estimates, against 20.9 ps for the start. The start reads
+20.9 ps on estimates against +15.4 ps in sign-off (S5).

4 Detailed route
================

``make eco-route`` stopped three times with DRT-1231, each time at the start
of the router's second optimization iteration (about 25 to 40 minutes into
an attempt, at about 35 GB), on the scan enable pin of an untouched flop:

::

   attempt 1  u_port5.u_entry_state.g_entry[61].entry_age[1]/SE
   attempt 2  u_port5.u_req_tracker.entry_write_address[1]/SE
   attempt 3  u_port6.u_entry_state.g_entry[3].entry_age[1]/SE

Each later attempt took up the nets of the cells within 2 um of the pins
met so far (130 and 137 nets), and stopped on another pin. The cause was
not found. The frozen repair round meets the same error on one pin
(``u_port6.u_rsp_checker.store[126]/SE``) in every round, at pin access.
The first route of the block, which routed every net from its guides, never
met it.

``eco_route.tcl`` was then changed so that an attempt after such a stop
takes up every signal net afresh inside an incremental global route, with
every cell where it is. That attempt was run by hand, as the recipe's second
attempt, with the first attempt's pin listed (``ECO_ATTEMPT=2``, 12
threads): 93,126 nets were rerouted, the detailed route ended with 0
violations and no antenna violation after 2,741 s (peak 35.8 GB), and fill,
database, DEF and netlist were written. The openroad process still ended
with status 1, whose message was lost, since its standard error was not
kept; a later session on the written database found no fault in its last
commands (``check_placement``, ``global_connect``, ``write_verilog``).

The route was 856,157 um of wire, against 667,203 um for the block's first
route: the fresh global route of 93,126 nets at once gave longer guides than
the flow's own global route. ``signoff run signoff/ecs_slice_eco.toml -j 8
--record`` on it was stopped after about 10 minutes, once these had failed:

::

   FAIL  electrical   1 of 13 items passed, 478 s
           fail slew/func/SS: 298 pins over; worst _139236_/A 0.6652 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst hold11574/Y 31.61 fF (at most 23.04)
           fail slew/func/FF: 58 pins over; worst u_reg_bank.stale_counter[59]$_SDFFE_PP0P_/SE 0.4309 ns
   FAIL  slack        39 of 42 items passed, 480 s
           fail setup/func/SS: -0.48255 ns, u_port1.u_rsp_checker.lookup_tag[1] to
                u_port1.u_entry_state.g_entry[42].entry_age[0]; 190 of 29344 endpoints miss
           fail setup/func/TT: -0.075396 ns; 20 endpoints miss
           fail setup/shift/SS: -0.039531 ns, u_ring_node.address[5] to u_reg_bank.read_data[5]

The worst path is the S2 decision of port 1 again, with wire loads of 25 to
32 fF on single gates (27.0 fF on one AOI21 with one fanout), which the
placement estimate had put at +4.5 ps. Before it was stopped, the run had
passed lock, size, placement, structure, design, bench (16 of 16), grid,
frozen (6 of 6; the clock tree's 80 changes are the new flops, allowed by
``frozen.except``), crossings, coverage, macros, lvs, parasitics, corners,
gatesim and power. Its clocks, ir, drc, rtl, equiv, mutants, routing and
constraint checks did not end, and ``--record`` wrote nothing. ``make
eco-own-checks`` on that database passed its scan shift (16 chains of
``6_final.v``, 155 s; the netlist is the mapping's, whatever the route) and
failed ``check-targets`` on two rows: the utilization at the floorplan was
not measured, because 8 of the 14,066 registers of the ECO's synthesis
netlist are not in the layout under their names (the report of the mapping
counts 8 registers renamed by synthesis), and the latest flop was 317.1 ps
on placement estimates against 300 ps. The ECO's hand-off views built on
that database were not checked. None of these stands for the ECO.

The stage was then changed once more: after a stop, the next attempt
destroys the wires of every signal net and keeps their guides (all 93,126
routed nets of the mapped database have one), with no global route, as the
block's first route did. That attempt was run by hand in the same way
(E05b): 2,616 s in all, 0 violations, status 0. Its wire is again
856,157 um, to the micron, so the fresh global route of the first attempt
had not changed the guides, and the route is not the cause of the length.

5 Cause of the misses
=====================

A comparison of the frozen and ECO DEFs by net (a script run by hand, not
kept) shows where the 188,324 um of added wire lie: 121,317 um on 8,405
nets that the ECO created, 76,853 um on the 101,340 nets that both hold
(3,146 of them grew by more than 5 um, together by 74,652 um), and little
shrinkage. The nets that grew most are frozen nets that the mapping gave a
new load far from their driver, for example:

::

   net11573   frozen: hold11574/Y (HB4xp67) at (5.8, 52.9) um to the scan input of
              u_port1.u_rsp_checker.s0_hdr[121] at (1.9, 53.5) um
              ECO: also _139236_/A, an XNOR2 of the ECO at (5.3, 15.4) um   +170 um
   _030974_   frozen: _089377_/Y at (80.3, 60.5) um to _089382_/A1 at (80.4, 55.9) um
              ECO: also _111467_/A, an OR3 of the ECO at (31.5, 73.4) um    +158 um

The mapping matches the patched netlist's nets by function against the
frozen nets and connects a mapped gate to any frozen net of that function,
however far it lies and whatever drives it, here a hold buffer of the scan
path. ``_139236_/A`` is the worst slew pin (665.2 ps at SS), and
``hold11574/Y`` the worst capacitance pin (31.6 fF), of the sign-off run
below. The matching needs a bound on distance and on the driver (no hold
buffer, no net of the scan path), with a local copy of the gate where no
near net serves. That change was not made.

The placement estimates of ``make eco-map-timing`` (+4.5 ps) did not show
these misses. Why they read the far loads so much lighter than the
extraction was not found.

6 Sign-off run E05b
===================

``signoff run signoff/ecs_slice_eco.toml -j 8 --record`` on E05b's database
(after ``make eco-gds``) failed:

::

   FAIL  electrical   1 of 13 items passed, 432 s
           fail slew/func/SS: 298 pins over; worst _139236_/A 0.6652 ns (at most 0.32)
           fail capacitance/func/SS: 7 pins over; worst hold11574/Y 31.61 fF (at most 23.04)
           fail slew/func/TT: 47 pins over; fail slew/func/FF: 58 pins over (worst
                u_reg_bank.stale_counter[59]/SE 0.4309 ns); capacitance: the same 7 pins
                at every corner; shift mode alike
   FAIL  slack        39 of 42 items passed, 438 s
           fail setup/func/SS: -0.48255 ns, u_port1.u_rsp_checker.lookup_tag[1] to
                u_port1.u_entry_state.g_entry[42].entry_age[0]; 190 of 29344 endpoints miss
           fail setup/func/TT: -0.075396 ns; 20 endpoints miss
           fail setup/shift/SS: -0.039531 ns, u_ring_node.address[5] to u_reg_bank.read_data[5]

The figures are those of the first attempt's partial run, to the last
digit. The clock check failed too:

::

   FAIL  clocks       14 of 16 items passed, 1514 s
           fail slew/func/TT: 71.528 ps (at most 60), u_port3.u_rsp_checker.s0_hdr[127]$_DFF_P_/CLK;
                33 of 14051 pins over
           fail slew/shift/TT: the same pins

The frozen database had none over (54.7 ps in S5). The 80 new flops hang
on the nearest leaf nets, and the second attempt routed every net again,
the clock nets too; which of the two made these misses was not traced.

Passed: lock, size, structure, placement, grid, bench (16 of 16), design,
crossings, frozen (6 of 6), coverage, macros, parasitics, corners, lvs,
gatesim, power, ir (2.34% and 2.42%, from ``ir/VDD.log`` and
``ir/VSS.log``), drc (3 of 3), rtl, routing, mutants (the two survivors of
the frozen RTL, at their places in the patched copy), constrained,
exceptions and sdc. The run took 2,404 s, and its verdict:

::

   ERROR equiv        5 of 6 items passed, 2386 s
           error registers: 365 of 14058 registers' next states are undecided:
                u_port0.u_rsp_checker.chk_hdr[112], chk_hdr[113] and 363 more
   PASS  goals        12 of 12 items passed
   SIGNOFF FAIL ecs_slice_eco (not signed off): 25 passed; failed: equiv, slack, clocks,
   electrical; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check against the resynthesized patched RTL left 365
registers undecided, which is not a pass. The goals passed: 0.068% of the
frozen instances moved (at most 1.99%), and the bench's stale figures (8
late responses sent, dropped and counted on every stale run, no miss, the
counter at 255). Hold is met by 0.085 ps only (``hold_slack_ns``), cell
area 14,585.8 um2, power 52.1 mW (an estimate). ``--record`` wrote 24
figures for ``ecs_slice_eco`` to ``runs/signoff.csv``.

The ECO's own checks (``make eco-own-checks``) and its hand-off views were
not run on E05b's database.
