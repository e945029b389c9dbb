=====================================================================
R11: the repair round's clock splits, and the late clock branches
=====================================================================

1 Figures before
================

The frozen database R10 (sign-off run S16) and the stale-tag ECO on it
(E29, sign-off run S18) missed the clock targets of the specification,
section 8.1, and two goals of the ECO by more than the databases before
them. The figures, each from ``make own-checks`` or ``make eco-own-checks``
on sign-off's SS extraction and from the ECO's goals, are given in the
following table.

=================================== =========== ============ ==========
Figure                              Target      Before       R10 / E29
=================================== =========== ============ ==========
frozen port register skew at SS     under 40 ps 40.8 ps R08  53.9 ps
frozen latest ``core_clk`` flop     under 300   295.5 ps R08 309.8 ps
ECO port register skew at SS        under 40 ps 40.7 ps E27  48.9 ps
ECO latest ``core_clk`` flop        under 300   296.6 ps E27 317.3 ps
ECO nets rerouted                   at most 8%  8.14% E27    8.35%
ECO netlist utilization             52 +- 1%    53.1% E27    53.2%
=================================== =========== ============ ==========

2 Cause in the frozen database
==============================

The latency of every ``core_clk`` register clock pin at SS (midway between
early and late, as the own target check measures it) was read on R10's
route with the route's extraction (``5_3_route.odb``, ``5_3_route.spef``)
and on R10's final database with the extraction of the repair round
(``6_final.odb``, ``5_4_eco.spef``), each in a session of the script that
is now ``flow/studies/clock_latency_table.tcl`` (4 threads; run from a
scratch copy that differed in its source paths alone). The figures are
given in the following table.

============================ =============== ===============
Figure                       route (R10)     final (R10)
============================ =============== ===============
latest flop                  309.8 ps        309.8 ps
flops over 300 ps            25              224
mean                         270.6 ps        273.8 ps
port registers               255.5-309.7 ps  255.8-309.7 ps
============================ =============== ===============

At the route the latest flops were those of ``clknet_leaf_34_u_port0.clk``
(309.8 ps), and the register tree's leaves stood at 288 to 296 ps. After
the repair round, every flop over 300 ps was on a leaf of one net,
``clknet_2_0__leaf_core_clk_regs``: the level-2 net of the register tree
(the flops outside the eight port clock gates) that drives 17 leaf
drivers over about 50 by 130 um. Its leaves arrived 10 to 14 ps later
than at the route (``clknet_leaf_40_core_clk_regs`` 295.8 to 309.8 ps,
``clknet_leaf_39`` 293.2 to 305.9 ps, ``clknet_leaf_1`` 291.4 to
305.0 ps).

The repair round (``flow/scripts/eco.tcl``) gives each clock leaf net with
a sink slew over 55 ps at TT second drivers for groups of its sinks. On
R10 it split 15 leaf nets with 67 buffers, and each new buffer was fed from
the net above the leaf and placed at its group's centre, so that each added
a branch of wire to that net as well as its input pin. Four of them
(``clock_split_0`` to ``clock_split_3``, from ``clknet_leaf_41_core_clk_regs``)
hung on ``clknet_2_0__leaf_core_clk_regs``, up to 24 um from its other
sinks. The skew's top, ``u_reg_bank.counter[180]``, is a port register on
``clknet_leaf_40_core_clk_regs``.

3 Prediction study
==================

``flow/studies/clock_split_trial.tcl`` loads R10's route and its extraction
as the repair round does, makes the round's leaf split
(``flow/scripts/clock_split.tcl``) and the changes of each variant, gives the
nets whose pins changed the placement estimate as the round does, legalizes
the new cells, and reads the latencies again. The new and changed nets
carry an estimate, so the figures are predictions: for the round as R10
made it (variant ``centre``) the study reads 317.4 ps at the latest flop,
where R10's final extraction reads 309.8 ps. Each variant ran in a session
of its own (4 threads, about 4 minutes) beside the ECO's clearance stage.

======================================== ======== ===== ===============
Variant                                  latest   mean  port registers
======================================== ======== ===== ===============
route extraction, no change              309.8    270.6 255.5-309.7 (54.3)
split buffers at group centres (R10)     317.4    273.3 255.5-317.4 (61.9)
split buffers beside the leaf driver     310.8    272.0 255.5-310.7 (55.3)
beside, level-2 driver BUFx16f           304.9    271.8 255.5-304.9 (49.4)
beside, level-2 driver BUFx24            306.7    271.9 255.5-306.7 (51.2)
beside, level-2 net halved               293.0    271.5 255.5-289.7 (34.3)
beside, late branches over 290 ps halved 293.0    270.9 255.5-289.7 (34.3)
======================================== ======== ===== ===============

All figures in ps at SS. Placing the split buffers beside the leaf driver
takes 6.6 ps off the latest flop; a stronger level-2 driver takes 5.9 ps
more (BUFx16f) and a BUFx24, whose input loads the net above, less. Halving
the level-2 net, with the far half of its sinks on a second driver of its
master beside the first, takes the latest flop to 293.0 ps and the port
register spread to 34.3 ps. The last variant is the rule that the repair
round now applies (``late_clock_branches`` in
``flow/scripts/clock_split.tcl``, limit 290 ps): it names
``clknet_2_0__leaf_core_clk_regs`` and port 1's ``clknet_2_2__leaf_u_port1.clk``
and ``clknet_2_3__leaf_u_port1.clk``, and gives the same figures.

4 Frozen database (R11)
=======================

R11 is R10 laid out again from its route with the repair round of commit
0fc2cb0 (``make gds``, in a copy of R10's build folder, so that only the
stages whose inputs changed ran: the clock leaf scan and the repair round,
12 threads, then the final stage, the GDS and the round's timing). The
round's first attempt, at commit 33f8c46, stopped on EST-0104 at its first
repair, since the late branch split left nets without parasitics; the
commit after it reads the estimate and the extraction again after that
split as after the leaf split.

The round split the same 15 leaf nets as R10's, with 67 buffers beside
their drivers, and halved three late branches:
``clknet_2_0__leaf_core_clk_regs`` (8 of 17 sinks to ``clock_split_67``),
``clknet_2_2__leaf_u_port1.clk`` and ``clknet_2_3__leaf_u_port1.clk`` (7 of
14 each). The figures are given in the following table, each from the
round's report or from its timing stage on the round's own extraction.

====================== ============ ============
Figure                 R10          R11
====================== ============ ============
setup WNS at SS        +9.9 ps      +11.8 ps
hold WNS at FF         +8.9 ps      +10.6 ps
cells added            514          417
nets rerouted          984          790
detailed route         1,444 s      1,115 s
whole stage            1,816 s      1,441 s
peak memory            35.3 GB      35.1 GB
cell area              14,244.3 um2 14,234.8 um2
cells                  104,255      104,158
====================== ============ ============

The late branches took hold at FF from -5.3 to +2.5 ps before the repairs;
the hold repair then added 144 buffers (R10's 135), and the round 417 cells
in all (R10's 514). On the
round's own extraction (``flow/studies/clock_latency_table.tcl`` on R11's
final database and ``5_4_eco.spef``), the latest flop arrives at 296.3 ps
(mean 271.0 ps) and the port registers span 255.6 to 296.3 ps, 40.7 ps.
The latest flops are now on port 2's leaves (``clknet_leaf_38_u_port2.clk``
296.3 ps, ``clknet_leaf_1``, ``_2`` and ``_0`` 293.6 to 294.6 ps), 6.6 ps
later than the prediction read for them; the earliest port register is
still the one on ``clknet_leaf_37_u_port5.clk``. The layout picture is
``r11_final.png``.

Sign-off run S20 (``signoff run signoff/ecs_slice.toml -j 8 --record`` at
commit 0fc2cb0 on R11's final database) gives **SIGNOFF PASS**: 28 checks
passed. Setup is +12.4 ps at SS, hold +11.1 ps at FF in both modes, shift
setup +186.4 ps; no pin is over a slew or capacitance limit (worst slew
305.7 ps at FF), clock slew at TT 56.0 ps, IR 2.42% VDD and 2.29% VSS,
power 52.7 mW (both estimates), routed wire 676,068 um; mutants 29 of 30
and 20 of 20, coverage 382 of 382 lines and 200 of 201 branches. Its own
port skew figure, against its 50 ps limit, is 25.2 ps at SS. The run took
1,458 s. The ECO's route, started beside its last minutes, was held
(SIGSTOP) for about four minutes until it ended, to keep the two under the
machine's memory.

``make -k own-checks`` with S20's SS extraction passed the four-state
reset check, the scan shift of all 16 chains and the keep-out section of
the floorplan check, and 11 of 12 target rows, the latest ``core_clk``
flop among them at 296.3 ps (mean 271.0 ps). It failed the port register
skew: **40.7 ps** (255.5 to 296.3 ps over 2,579 registers), against 40
ps, back from R10's 53.9 ps to R08's 40.8 ps. It stands in
``signoff/pending`` with the attempts of C01 to C03 and this round.

5 Stale-tag ECO on R11 (E30)
============================

The ECO was made again on R11 from the patch stage on (E30, ``make
eco-synth eco-map`` beside S20, then ``make eco-gds``, all at commit
0fc2cb0; the routes at 12 threads). The patch and its derivation are
E29's, since R11 keeps R10's synthesized netlist. Two changes of the ECO's
own scripts came with it: the repair round ends its design repair passes
when one leaves as many pins over as before, and the routes run at 12
threads.

The route met DRT-1231 twice: on ``u_port2.u_rsp_checker.s1_seq[0]/SI``
at its first attempt, as on R10, and on
``u_port0.u_rsp_checker.s1_attr[7]/SI`` in the second optimization
iteration of its second. Its third attempt routed clean, with 457 nets
taken up around the two pins. The round's first design repair pass left the
59 pins over as they were, so the passes ended there, and the hold repair
changed the pins of 184 nets, where E29's round changed 595. The route of
the round left no pin over 304 ps and no violation, so both touch-up rounds
and the clearance stage wrote their input again unchanged. The figures, each
on its stage's extraction in a session of its own, are given in the
following table.

====================== ============ ============ ============
Figure                 E30r         round        E29 round
====================== ============ ============ ============
setup WNS at SS        +12.0 ps     +12.0 ps     +10.9 ps
hold WNS at FF         -4.3 ps      +19.2 ps     +16.9 ps
pins over slew or cap  59           0            0
cells added            2,538        94           376
cells resized          --           1            4
nets rerouted          8,047        187          610
detailed route         1,572 s      1,197 s      2,935 s
stage time             1,601 s      1,927 s      4,384 s
peak memory            --           33.0 GB      32.1 GB
====================== ============ ============ ============

E30r's nets are the 7,590 that the patch stage took up and the 457 around
the two stops; its stage time is that of the third attempt, after 23 and 23
minutes of the first two. E30's final database has 106,822 cells in
14,561.9 um2 (E29: 107,207 and 14,605.0 um2). On the round's extraction
(``flow/studies/clock_latency_table.tcl`` on E30's final database and
``6_3_eco_touch_1.spef``), the latest flop arrives at 298.2 ps (port 0's
``clknet_leaf_9_u_port0.clk``; mean 275.0 ps) and the port registers span
259.7 to 296.5 ps, 36.8 ps. The layout picture is ``e30_final.png``.

The ECO's goals counted rerouted nets and wire growth against R10's
database; they now count against R11's (106,139 wired nets in S20's
extraction, 676,068 um), commit 900b5fd. A first start of the ECO's
sign-off at the commit before was stopped five minutes in for that reason.
Sign-off run S21 (``signoff run signoff/ecs_slice_eco.toml -j 8 --record``
at commit 900b5fd on E30's final database) gives **SIGNOFF OPEN**: 28
checks pass and ``goals`` is open on the two rows in ``signoff/pending``,
rerouted nets 8.12% of R11's 106,139 (E29c on R10: 8.36%, E27: 8.14%)
against 8%, and wire growth 5.04% (710,114 um) against 2%. ``rtl``
passes (7 of 7), as do ``equiv``, ``frozen``, ``routing``, ``drc``,
``lvs``, ``crossings``, ``clocks`` (clock slew at TT 56.0 ps), ``slack``
(setup +12.2 ps at SS; hold at FF +19.2 ps in functional mode and +16.1 ps
in shift; shift setup +142.0 ps), ``electrical`` (worst slew 303.9 ps at
FF), ``ir`` (2.34% VDD, 2.22% VSS), ``power`` (51.6 mW), ``gatesim``,
``mutants`` (29 of 30, 20 of 20) and ``coverage`` (397 of 397 lines, 207
of 208 branches). The run took 1,781 s, beside the hand-off views.

``make eco-own-checks`` with S21's SS extraction passed the four-state
reset check of the patched RTL, the scan shift of all 16 chains (877 flops
on chains 0 to 13, 876 and 873) and the keep-out section of the floorplan
check, and 11 of 12 target rows: the port register skew is **36.8 ps**
(259.7 to 296.5 ps) and the latest flop **298.2 ps** (mean 275.0 ps), both
under their targets. It failed the utilization, 53.2%, which the patch
sets: ``eco/studies/patch_area.sh`` mapped the patch five other ways
(``abc`` without a delay target, ``abc -D 300``, an area script with
``dch`` and ``amap``, and ``freduce`` or ``share`` ahead of the mapping),
at 308.1 to 309.6 um2 against 308.1 um2. It stands in
``signoff/pending``.

The hand-off views of R11 and E30 (run H03, ``make handoff`` and ``make
check-views``, 4 threads) passed all 259 checks on each design.

6 Results
=========

The six figures of section 1 on R11 and E30, from ``make own-checks`` with
S20's and ``make eco-own-checks`` with S21's SS extraction and from S21's
goals, are given in the following table.

=================================== =========== ============ ========== ==========
Figure                              Target      Before       R10 / E29  R11 / E30
=================================== =========== ============ ========== ==========
frozen port register skew at SS     under 40 ps 40.8 ps R08  53.9 ps    **40.7 ps**
frozen latest ``core_clk`` flop     under 300   295.5 ps R08 309.8 ps   296.3 ps
ECO port register skew at SS        under 40 ps 40.7 ps E27  48.9 ps    36.8 ps
ECO latest ``core_clk`` flop        under 300   296.6 ps E27 317.3 ps   298.2 ps
ECO nets rerouted                   at most 8%  8.14% E27    8.35%      **8.12%**
ECO netlist utilization             52 +- 1%    53.1% E27    53.2%      **53.2%**
=================================== =========== ============ ========== ==========

Three figures meet their targets. The frozen skew and the ECO's rerouted
nets are back at the figures stated before and miss their targets; the
ECO's utilization is not, since the patch and the frozen netlist set it.
All three stand in ``signoff/pending`` with their attempts.

7 Not run
=========

- A post-route delay on the earliest port registers was predicted and not
  made, since the ECO is made on R11 as it stands.
  ``flow/studies/port_delay_trial.tcl`` on R11's final database and the
  round's extraction (window 36 ps, 2 threads, beside the ECO's route) put
  the 17 port registers under 260.3 ps, on 6 leaf nets (the earliest on
  ``clknet_leaf_37_u_port5.clk`` and ``clknet_leaf_22_core_clk_regs``),
  behind one buffer a leaf net, and read a spread of 37.1 ps (259.2 to
  296.3 ps) with any of the four buffer sizes, the new nets estimated.
- A narrower neighbourhood around a DRT-1231 stop in the ECO's route, which
  took up 457 nets around two stops in E30r, was not tried.
