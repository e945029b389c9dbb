=====================================================================
E16: touch-up rounds after the ECO's repair round, and sign-off S9
=====================================================================

1 Cause and change
==================

Sign-off run S8 of the ECO's final database (run E15) failed on slew alone:
2 pins over 320 ps at SS, 3 at TT and 7 at FF. The frozen flow's timing
stage (``flow/scripts/route_timing.tcl``), run on E15's database in a
scratch folder, read the same 9 pins at SS and FF, to the picosecond:

::

   u_port1.u_rsp_checker.s0_hdr[72]$_DFF_P_/D    406.88 ps   (SS)
   hold6274/Y                                    400.98 ps   (SS)
   u_port1.u_rsp_checker.s0_hdr[77]$_DFF_P_/SE   337.76 ps   (FF; [74], [110], [98],
                                                              [82], [79], [91] from 337.29
                                                              down to 326.97 ps)

The round rerouted both nets because it resized flops on them to another
width, among them ``s0_hdr[72]`` (SDFHx1 to SDFHx2) and ``s0_hdr[77]``
(SDFHx1 to SDFHx3). ``hold6274`` is a hold buffer of the frozen design
(HB4xp67), whose net ``net6273`` to ``s0_hdr[72]/D`` came out long.
``net4177`` is a scan-enable net of 76 SE pins of port 1's response checker
behind a BUFx24 (``wire4178``). The round judges every net that it changes
on placement estimates, and it read no pin over before its route; nothing
after the route looked at slew.

Commits 29f2094 and cc437fd add two touch-up rounds after the repair round
(``eco/layout.mk``, ``eco/scripts/eco_round.tcl`` in the mode ``touch``).
Each reads the extraction of the database before it (the frozen flow's
timing stage in a session of its own), sets a slew limit of 304 ps (5%
below the Liberty's 320 ps) for its own judgement, and, when a pin is over
it, repairs each net by drive alone: a stronger twin of the driver, or a
BUFx4 beside a flop or a weak driver, or, for a combinational driver with no
stronger twin and 16 loads or more, a BUFx12 at the centre of the farther
half of the loads, which takes that half over. The changed cells are
legalized, their nets rerouted with the round's attempts, and the nets
estimated again from the legal places for the record. A touch-up round that
finds no pin over writes its input again unchanged. The repair round now
writes ``6_2_eco_round.odb``, the first touch-up ``6_3_eco_touch_1.odb`` and
the second the final database, DEF and netlist. The drivers of the pins over
are now all found before any change: a first trial in the scratch folder,
which found them pin by pin, swapped the two new buffers to BUFx5 and BUFx24
as the later pins of the same nets came up behind them.

The touch-up rounds load the slow and fast corners only, as the round does.
The TT slews lie between the two at every pin of S8.

2 Run E16
=========

E16 is ``make eco-round`` at 29f2094 in a copy of V01's build folder (the
frozen database of R07, the ECO's mapping E12 and route E13), with nothing
else on the machine. The repair round redid E15's work: the same figures in
every line of its report, and its database ``6_2_eco_round.odb`` is
byte-identical to E15's final database (``cmp``). Its third route attempt
routed clean and then stopped on a script error, the output writer being
defined only in the first attempt's branch. Commit cc437fd moved it; that
attempt was run again by hand with the recipe's settings (the pin list of
attempt 2, attempt 3 of 6, 12 threads), and ``make eco-round`` then ran the
two touch-up rounds.

============================ ========= ======================================
Stage                        Time      Result
============================ ========= ======================================
6_1_eco_route timing         168 s     setup -185.2 ps SS, 218 pins over
eco_round attempt 1          1,489 s   repairs saved (E15's figures)
eco_round attempt 2          --        DRT-1231 on
                                       ``u_port2.u_req_tracker.forward_word[8]/SE``
                                       (as in E15)
eco_round attempt 3 (hand)   1,745 s   route 1,711 s, 0 violations, 34.3 GB
6_2_eco_round timing         155 s     setup +58.7 ps SS, hold +15.7 ps FF,
                                       9 pins over (S8's)
eco_touch_1 attempt 1        294 s     2 nets repaired, 2 cells added
eco_touch_1 attempt 2        --        DRT-1231 on the same pin
eco_touch_1 attempt 3        1,194 s   route 1,166 s, 0 violations, 34.5 GB,
                                       202 nets rerouted
6_3_eco_touch_1 timing       146 s     setup +58.8 ps SS, hold +15.7 ps FF,
                                       0 pins over
eco_touch_2 attempt 1        117 s     no pin over 304 ps: written unchanged
============================ ========= ======================================

The first touch-up round (``reports/6_eco_touch_1.txt``):

::

   routed                        setup +58.7 ps SS, +179.4 ps FF; hold +32.0 ps SS, +15.7 ps FF
   routed, limit 304 ps          slew and capacitance pins over: 9
   touch-up slew by drive 1      9 pins over, 0 drivers swapped, 1 net buffered, 1 net split
                                 pins over: 0 (4 nets with changed pins estimated)
   legalized                     2 cells, largest move 27.4 um; pins over: 0
   cells added 2 (eco_slew_buf_1001*, a BUFx4 behind hold6274; eco_slew_buf_1002*,
   a BUFx12 that takes the 38 farther SE pins of net4177); resized 0; moved 0
   nets rerouted 202 (the 4 changed nets and the nets within 2 um of the pin of attempt 2)

The second touch-up round read setup +58.8 ps at SS, hold +15.7 ps at FF and
no pin over 304 ps, and wrote the database again as the final one.
``runs/e16_final.png`` is the final layout, drawn from the final DEF.

The router's DRT-1231 on ``u_port2.u_req_tracker.forward_word[8]/SE``, a pin
that no round touches, stopped the second attempt of every incremental route
on this database (E15, E16's round and its first touch-up), at about 5
minutes each.

3 Sign-off runs S9, S10 and S11
===============================

``make signoff`` then ran in the same checkout and build folder at commit
e8c7352, which runs the frozen sign-off and its own checks beside the ECO's
synthesis and mapping. Every frozen stage and the ECO's synthesis, mapping,
route and rounds were up to date, so it ran the frozen sign-off (S9), the
frozen own checks, the ECO's GDS merge (15 s), the ECO's sign-off (S10) and
the ECO's own checks. Both sign-off runs used ``-j 8 --record``.

S9 gave **SIGNOFF PASS** for ``ecs_slice`` (28 passed), with S5's and S7's
figures: setup +15.4 ps at SS, hold +14.6 ps at FF, the same 18 recorded
figures. Its own checks gave S7's results: ``xcheck`` and ``scan-shift``
pass, ``check-targets`` fails the port register skew alone (40.8 ps).

S10 (1,543 s) gave SIGNOFF FAIL for ``ecs_slice_eco`` on one item: every
slew and capacitance item of the electrical check passed at every corner in
both modes, and the pending row of S8's slew miss had nothing under it
(``fail pending/slew/*: nothing fails under the pending row``). Every other
check passed:

::

   slew/func/SS    0 pins over; worst eco_cell_4168/B 289.4 ps (at most 320)
   slew/func/TT    0 pins over; worst u_port3.u_rsp_checker.store[399]/SE 277.2 ps
   slew/func/FF    0 pins over; worst u_port3.u_rsp_checker.store[399]/SE 293.1 ps
   capacitance     0 pins over at any corner; worst _148572_/Y 12.49 fF at FF (at most 23.04)
   setup/func/SS   +58.7 ps   u_east_output_reset_sync.reset to reroute_mask[5]
                   (+58.9 ps   chk6_ready to u_port6.u_rsp_checker.chk_hdr[109]/D)
   setup/shift/SS  +86.0 ps   u_ring_node.address[0] to u_reg_bank.read_data[7]/D
   hold/func/FF    +15.7 ps   u_port5.u_rsp_checker.s2_hdr[79] to u_port5.u_req_tracker.forward_word[62]/SI
   clocks          slew at TT 58.9 ps (at most 60); port skew 31.3 ps at SS (at most 50)
   ir              drop/VDD 2.4314 % (at most 3); drop/VSS 2.134 % (at most 3)
   goals           12 of 12; frozen_moved_pct 0.15085 (at most 1.99)
   power           51.97 mW (an estimate on the abstract SRAM model)

The pending row was then removed from ``signoff/pending``, and S11 is
``signoff run signoff/ecs_slice_eco.toml -j 8 --record`` again on the same
database, with nothing else changed.

4 Own checks and hand-off views
===============================

``make -k eco-own-checks`` (in the same ``make signoff``, with S10's
extraction at SS): the four-state reset check of the patched RTL passed, the
scan shift passed (16 chains of ``6_final.v``, chains of 877 and 873, 0
mismatches, 150 s), and ``check-targets`` failed the two clock rows, as on
E15:

::

   SLVT share of standard cells           1.2 %       at most 28 %     PASS   1291 of 107341 cells
   utilization at the floorplan           52.7 %      52 +- 1 %        PASS
   cells over keep-out and 2 um halo      0           none             PASS
   core_clk insertion delay, SS           309.4 ps    under 300 ps     FAIL   latest of 13961 flops, mean 278.1 ps
   core_clk skew at port registers, SS    50.7 ps     under 40 ps      FAIL   2578 flops, 258.7 to 309.4 ps
   macro clock advance, SS                17.1 ps     reported         info
   check_targets 6_final.odb: 12 targets, 2 failures

The clock rows of ``signoff/pending`` take these figures (E15: 309.3 and
50.6 ps); the touch-up round's split of a scan-enable net is the only
change near a clock, and the cause stays the one traced on E07
(``runs/e09_eco_closure.rst``, section 2).

``make handoff HANDOFF_DESIGNS=eco`` (129, 115 and 109 s for SS, TT and FF)
and ``make check-views HANDOFF_DESIGNS=eco`` ran on E16's database beside
S11: 135 checks, 0 failures (36 arcs a corner within 0.00 ps of the
corner's timing; the earliest output path 171.3 ps below its arc at FF,
``reroute_mask[7]``).

S11 (1,598 s) gave **SIGNOFF PASS** for ``ecs_slice_eco``: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record. Every figure equals
S10's: the 24 recorded figures (``runs/signoff.csv``), the slew and
capacitance items above, setup +58.729 ps and hold +15.698 ps, IR 2.4314%
and 2.134%, and the clock items. Passed besides: lock, size, placement,
structure, bench (16 of 16), design, frozen (6 of 6; 80 clock tree changes
allowed by ``frozen.except``), coverage, grid, crossings, parasitics, equiv
(6 of 6, against the resynthesized patched RTL), electrical (13 of 13),
slack (42 of 42), corners, lvs (7 of 7), macros, power, gatesim (24 of 24),
drc (3 of 3), ir, mutants (28 of 30, 20 of 20; the survivors of the frozen
design), rtl (692 of 45,505 compare points rest on 20,000 random cycles),
routing (6 of 6), exceptions, clocks (16 of 16), constrained, sdc and goals
(12 of 12).

This is not the clean run of release 1.0: the frozen database and the
ECO's mapping and route are V01's, the round's third route attempt was run
by hand after the script error, and the pending row was removed between S10
and S11.
