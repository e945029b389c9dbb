=====================================================================
V02: release 1.0, make signoff from a clean checkout of 8ca691f
=====================================================================

1 Run
=====

``make signoff`` (``THREADS=8``) ran in a fresh clone of commit 8ca691f
with an empty build folder. No other run shared the machine with a
detailed route. Beside other stages ran: the frozen hand-off views, beside
the frozen sign-off run and the ECO's mapping (section 3); ``.ci/run`` in
another clone (8 threads, 06:07 to 06:20, 8 of 8 steps passed), beside the
first attempt of the ECO's repair round, whose repairs used about two cores
and 4 GB; and the ECO's hand-off views, beside S13 (section 5). The round's
figures came out byte-identical to E15's and E16's all the same (section
4). It started at 02:47
and ended at 08:15 with status 2: every step ran, and the only failures
were the clock rows of the two ``check-targets`` runs among the own checks
(sections 2 and 5), which stand in ``signoff/pending``. ``signoff run``
found no locked limits beside that clone, so its ``lock`` check was not applicable there;
``signoff run --only lock`` of both configurations in the working checkout,
where the locked limits are, passed (2 of 2 and 1 of 1 items, at 07:05).

This run gives the figures of release 1.0. Its runs are R08 (the frozen
database), S12 (its sign-off run), E17 (the ECO's mapping), E18 (the ECO's
route), E19 (the ECO's repair round and two touch-up rounds) and S13 (the
ECO's sign-off run).

============================ ========= ======================================
Stage (make signoff)         Time      Result
============================ ========= ======================================
synth to groute-repair       1,515 s   the reports of P07 to G06
route (12 threads)           2,594 s   0 violations
route-timing, clock scan     184 s     +21.5 ps SS, +10.8 ps FF hold (R04)
eco (frozen repair round)    1,519 s   attempt 2 after DRT-1231 on
                                       ``u_port6.u_rsp_checker.store[126]/SE``
final, GDS, round timing     148 s     +15.3 ps SS, +14.6 ps FF hold (R08)
signoff ecs_slice (S12)      1,560 s   SIGNOFF PASS
own checks                   about 4   xcheck PASS, scan-shift PASS (164 s),
                             minutes   check-targets 11 of 12 (skew 40.8 ps)
eco-synth                    156 s
eco-map (E17)                829 s     E12's report to the figure
eco-route (E18)              3,170 s   attempt 1, the whole block from guides
eco-round (E19): timing      148 s     setup -185.2 ps SS, 218 pins over
repair round attempt 1       1,566 s   repairs saved
repair round attempt 2       --        DRT-1231 on
                                       ``u_port2.u_req_tracker.forward_word[8]/SE``
repair round attempt 3       1,552 s   route 1,519 s, 0 violations, 34.2 GB
round timing                 167 s     setup +58.7 ps SS, hold +15.7 ps FF,
                                       9 pins over
touch-up 1 (attempts 1, 3)   1,621 s   2 cells added, 202 nets rerouted;
                                       DRT-1231 at attempt 2; route
                                       1,263 s, 34.4 GB
touch-up 1 timing            182 s     setup +58.8 ps SS, hold +15.7 ps FF,
                                       0 pins over
touch-up 2                   114 s     no pin over 304 ps: written unchanged
eco-gds (GDS merge)          --        not timed
signoff ecs_slice_eco (S13)  1,650 s   SIGNOFF PASS
eco own checks               about 6   xcheck PASS, scan-shift PASS,
                             minutes   check-targets 10 of 12 (50.7 ps,
                                       309.4 ps)
============================ ========= ======================================

2 Frozen design (R08, S12)
==========================

The frozen database of this run is byte-identical to R07's, which the
clean run V01 built from 91ffc55 (``cmp`` of ``6_final.odb``, ``6_final.def``
and ``6_final.v`` against V01's build folder; the GDS differs in its header's
date alone). The final layout drawn by the flow is therefore
``runs/r06_final.png`` to the byte. The reports of the routed timing
(``5_3_route_timing.txt``: +21.5 ps at SS, +10.8 ps hold at FF) and of the
repair round's timing (``5_4_eco_timing.txt``: +15.3 ps at SS, +14.6 ps hold
at FF) give R04's and R06's figures, and the round's first attempt stopped
on the pin of every earlier frozen round.

S12 gave **SIGNOFF PASS** for ``ecs_slice`` (27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record), with the figures of
S5, S7 and S9. ``--record`` rewrote ``runs/signoff.csv`` in the clone
unchanged (``git status`` clean).

::

   setup/func/SS   +15.394 ps  chk0_ready to u_port0.u_rsp_checker.chk_hdr[109]/D
   setup/shift/SS  +178.97 ps  u_ring_node.address[0] to u_reg_bank.read_data[7]/D
   hold/func/FF    +14.63 ps   u_port1.u_rsp_checker.s2_hdr[1] to u_port1.u_rsp_checker.store[129]/D
   hold/shift/FF   +14.682 ps  (the same path)
   slew            0 pins over at any corner; worst g_entry[49].entry_mark/SE of port 1,
                   287.0 ps SS, 291.8 ps TT, 307.1 ps FF (at most 320)
   clocks          slew at TT 54.7 ps (at most 60), 0 of 13,971 pins over; port skew 22.0 ps at SS
   ir              drop/VDD 2.2197 % (at most 3); drop/VSS 2.2946 % (at most 3)
   equiv           13,978 of 13,978 registers, 1,115 of 1,115 outputs
   drc             3 of 3 items; 258 rules on 69 of 345 windows; 26,414 markers in
                   18 rules that stock blocks break too, not judged
   mutants         28 of 30, 20 of 20 (survivors 23 and 29)
   power           51.75 mW on test=workload at TT (an estimate on the abstract SRAM model)

The frozen own checks of ``make signoff``: ``make xcheck`` passes, ``make
scan-shift`` passes (16 chains of ``6_final.v``, 13,941 cells on a chain,
0 mismatches, 164 s), and ``make check-targets`` with S12's extraction at SS
fails the port register skew alone, 40.8 ps against 40 ps (2,578 registers,
250.1 to 290.9 ps); the latest flop is 295.5 ps (mean 268.9 ps) and SLVT is
0.6% (664 of 104,074 cells).

3 Frozen hand-off views
=======================

``make handoff HANDOFF_DESIGNS=frozen HANDOFF_THREADS=2`` ran in the clone,
with the frozen database and GDS marked as not to be remade (``make -o``),
beside S12 and the ECO's synthesis and mapping (103, 90 and 111 s for the
slow, typical and fast sessions, one corner a session, each timing model
written from the functional SDC without its ``set_driving_cell`` lines).
``make check-views HANDOFF_DESIGNS=frozen`` on them passed all 135 checks in
211 s: the Liberty arcs of each corner within 0.00 ps of that corner's
timing (36 arcs a corner), the earliest output path 157.2 ps below its arc
at FF (``reroute_mask[1]``), and the LEF, GDS, netlist and SPEF against the
database.

4 ECO (E17, E18, E19)
=====================

E17's mapped database ``5_1_eco_map.odb`` and the patched netlist are
byte-identical to E12's (``cmp`` against the build folder of E16, a copy of
V01's), and its report ``eco_map.txt`` differs from E12's only in the four
lines that name the build folder: 13,581 cells for 1,876 changed register
inputs, 4,626 onto dead frozen gates, 66 onto spares, 8,889 added and 6,094
frozen gates removed; setup at SS -47.0 ps before and +12.6 ps after its
repair on estimates.

E18's routed database ``6_1_eco_route.odb`` is byte-identical to E13's:
the route took up every signal net from its guide in one attempt (3,170 s,
12 threads), and its timing stage read setup -185.2 ps at SS, hold +8.4 ps
at FF and 218 slew and capacitance pins over, E13's figures.

E19's repair round wrote ``6_2_eco_round.odb`` byte-identical to E15's and
E16's, and its report (``reports/6_eco_round.txt``) differs from E16's only
in the times and the peak memory:

::

   routed                             setup at SS -185.2 ps; slew and capacitance pins over: 218
   design repair 1, 2, 3              pins over: 11, 11, 7
   slew by drive 1                    pins over: 0; setup +32.3 ps SS, hold +16.7 ps FF
   legalized, extracted               setup +32.3 ps SS, hold +16.6 ps FF; pins over: 0
   cells at the start 112,172; added 400; removed 0; resized or swapped 718; moved 166
   new cells in the keep-out channel 0; nets rerouted 1,480, none whole
   attempt 1 (repairs, saved)         1,566 s
   attempt 2                          DRT-1231 on u_port2.u_req_tracker.forward_word[8]/SE
   attempt 3                          routed in 1,519 s, 0 router violations; 1,552 s for the attempt
   peak memory                        34.2 GB

E19's first touch-up round wrote ``6_3_eco_touch_1.odb`` byte-identical to
E16's, and its second found no pin over 304 ps and wrote the final database
again unchanged. The final database, DEF and netlist, and the layout
picture drawn from the DEF, are byte-identical to E16's, so
``runs/e16_final.png`` is E19's final layout too. The touch-up report
(``reports/6_eco_touch_1.txt``) differs from E16's only in the times and
the peak memory:

::

   routed                        setup +58.7 ps SS, +179.4 ps FF; hold +32.0 ps SS, +15.7 ps FF
   routed, limit 304 ps          slew and capacitance pins over: 9
   touch-up slew by drive 1      9 pins over, 0 drivers swapped, 1 net buffered, 1 net split;
                                 pins over: 0
   cells added 2, removed 0, resized 0, moved 0; nets rerouted 202, none whole
   attempt 1 (repairs, saved)    323 s
   attempt 2                     DRT-1231 on u_port2.u_req_tracker.forward_word[8]/SE
   attempt 3                     routed in 1,263 s, 0 router violations; 1,298 s for the attempt
   peak memory                   34.4 GB
   touch-up 2 (114 s)            setup +58.8 ps SS, hold +15.7 ps FF; no pin over 304 ps

The whole ECO against the frozen database: 13,581 cells mapped for 1,876
changed register inputs (4,626 onto dead frozen gates, 66 onto spares,
8,889 added, 6,094 frozen gates removed); the repair round added 400 cells,
resized or swapped 718, moved 166 and rerouted 1,480 nets; the touch-up
added 2 cells and rerouted 202 nets.

5 ECO sign-off (S13) and own checks
===================================

S13 (``signoff run signoff/ecs_slice_eco.toml -j 8 --record``, 1,650 s)
gave **SIGNOFF PASS** for ``ecs_slice_eco``: 28 passed; not applicable:
lock, antenna, rebuilt, levels, faults, record. Its 24 recorded figures are
S11's, and ``--record`` rewrote ``runs/signoff.csv`` in the clone unchanged
(``git status`` clean).

::

   setup/func/SS   +58.9 ps    chk6_ready to u_port6.u_rsp_checker.chk_hdr[109]/D
   output_setup    +58.729 ps  u_east_output_reset_sync.reset to reroute_mask[5] (the recorded figure)
   hold/func/FF    +15.698 ps  u_port5.u_rsp_checker.s2_hdr[79] to u_port5.u_req_tracker.forward_word[62]/SI
   slew            0 pins over at any corner; worst 289.4 ps SS (eco_cell_4168/B),
                   277.2 ps TT and 293.1 ps FF (store[399]/SE of port 3)
   capacitance     0 pins over; worst _148572_/Y 12.49 fF at FF (at most 23.04)
   clocks          slew at TT 58.9 ps (at most 60), 0 of 14,051 pins over; port skew 31.3 ps at SS
   ir              drop/VDD 2.4314 % (at most 3); drop/VSS 2.134 % (at most 3)
   frozen          ports, pins, pin order, outline and clock tree: 0 changes
   goals           12 of 12; frozen_moved_pct 0.15085 (at most 1.99); 8 late responses sent,
                   dropped and counted, 0 port misses; STALE at 255
   equiv           against the resynthesized patched RTL, 6 of 6 items
   power           51.97 mW on test=workload at TT (an estimate on the abstract SRAM model)

``make -k eco-own-checks`` in the same run, with S13's extraction at SS:
the four-state reset check of the patched RTL passed, the scan shift passed
(16 chains of ``6_final.v``, 0 mismatches), and ``check-targets`` failed the
two clock rows, with E16's figures:

::

   SLVT share of standard cells           1.2 %       at most 28 %     PASS   1291 of 107341 cells
   utilization at the floorplan           52.7 %      52 +- 1 %        PASS
   cells over keep-out and 2 um halo      0           none             PASS
   core_clk insertion delay, SS           309.4 ps    under 300 ps     FAIL   latest of 13961 flops, mean 278.1 ps
   core_clk skew at port registers, SS    50.7 ps     under 40 ps      FAIL   2578 flops, 258.7 to 309.4 ps
   macro clock advance, SS                17.1 ps     reported         info
   check_targets 6_final.odb: 12 targets, 2 failures

Both rows stay in ``signoff/pending``, under the cause traced on E07
(``runs/e09_eco_closure.rst``, section 2).

``make handoff HANDOFF_DESIGNS=eco HANDOFF_THREADS=4`` ran in the clone
beside S13, with the ECO's final database and GDS marked as not to be
remade (``make -o``): 125, 130 and 122 s for the slow, typical and fast
sessions. ``make check-views HANDOFF_DESIGNS=eco`` on them passed all 135
checks in 222 s: 36 arcs a corner within 0.00 ps of that corner's timing,
the earliest output path 251.9, 198.6 and 171.3 ps below its arc at SS, TT
and FF (``reroute_mask[5]``, ``[7]`` and ``[7]``), and the LEF, GDS,
netlist and SPEF against the database.

6 Release
=========

Both sign-off configurations gave SIGNOFF PASS from this one clean ``make
signoff`` of 8ca691f, the project's own checks ran on both databases with
the results above, and the hand-off views of both designs were built and
checked. The README's figures are those of this run, and the release is
named release 1.0 in the README and in the commit that records it. Its open
items are the three clock figures of ``signoff/pending``: the frozen port
register skew (40.8 ps), and the ECO's port register skew (50.7 ps) and
latest flop (309.4 ps) at SS.
