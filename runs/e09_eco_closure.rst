=====================================================================
E09 to E11: the stale-tag ECO mapped, routed and repaired on its route
=====================================================================

1 Runs
======

The three runs of this record started from the final database of run R06,
the database of the whole run S5 that gave SIGNOFF PASS
(``runs/r06_closure_signoff.rst``). Each ran with the machine to itself.

===== ========== =============================== ======== =========
Run   Commit     Target                          Time     Peak
===== ========== =============================== ======== =========
E09   3aa5aaf    ``make eco-map``, 4 threads     578 s    5.0 GB
E10   3aa5aaf    ``make eco-route``, 12 threads  2,730 s  34.9 GB
E11   9f958fe    ``make eco-round``, 12 threads  2,393 s  34.1 GB
===== ========== =============================== ======== =========

Their databases were lost with the build folder when the machine was
replaced, before a sign-off run had read E11's database and before a
timing run of E11's final database had ended. Every figure below was read
from the runs' reports while they existed; none was read again.

2 Causes taken from S6
======================

Run S6, the whole sign-off run on E07's database, failed on setup (-59.0 ps
at SS) and slew (6 pins at SS) (``runs/e06_eco_remap.rst``, section 8).
Three causes were traced there and after it:

- Setup gap. OpenROAD, reading S6's own SS extraction, gave -58.99 ps, the
  sign-off figure. E07's final netlist, timed on the extraction of E06's
  route with only the 251 nets whose pins changed estimated, read -48.6 ps,
  against the +11.2 ps that the round had judged on its own estimates. About
  60 ps of the gap therefore lies in the resizer's placement estimates of
  the nets that its repair touched, and about 10 ps in the reroute. A trial
  on a scratch copy of E06's route confirmed it: a setup pass judged on the
  extraction read again gave -48.6 ps, a second pass at a margin of 69.8 ps
  gave +47.8 ps, and the 45 buffers of the hold repair that followed took it
  to -42.0 ps. The round therefore judges each repair on the extraction read
  again (the SPEF at both corners, with the nets whose pins changed
  estimated), sets the resizer's margin from the gap between its own figure
  and that reading (at least 10 ps, at most 80 ps), and runs the setup
  repair again after the hold repair.
- Slew in the channel. The 6 slew pins of S6 lie on one net placed in the
  10 um channel between the die's left edge and the monitor keep-out's
  halo. The mapping now projects each planned place out of the keep-out and
  out of that channel, and each legalization of the ECO lays a placement
  blockage over the channel, taken off before ``check_placement``
  (``eco/scripts/eco_place.tcl``).
- Clock targets. E07 against R06, each on its own sign-off extraction at SS:
  every ``core_clk`` flop is later, by 2.1 to 22.9 ps (mean 8.9 ps), on
  leaves with and without new flops alike (port 0's leaves by 15 to 17 ps,
  port 4's by about 4 ps). All 439 clock nets keep their wires and are of
  type CLOCK; the root net's capacitance rose from 19.24 to 20.64 fF. The
  delay is therefore added by more capacitance on the kept clock wires from
  the denser signal routing beside them; this was not traced wire by wire.
  The latest flops are on ``u_port5`` leaf 18 (304.4 ps, 295.4 ps frozen)
  and ``u_port0`` leaf 3 (304.2 ps, 287.9 ps frozen).

3 Mapping (E09)
===============

``reports/eco_map.txt`` of E09:

::

   cells planned                        13,581
   dead frozen gates reused              4,626
   spares used                              66
   cells added                           8,889 (and 70 by the repair: 8,959)
   frozen cells removed                  6,094
   places moved out of the keep-out        445
   new cells in the keep-out channel         0   (E07: 270)
   frozen instances moved                    3   (0.003%)
   frozen instances moved or removed     5.578%
   nets rerouted                        22,729
   HPWL                                 617,695 um to 709,999 um (+14.9%)
   setup at SS, estimates               -47.0 ps before repair, +12.6 ps after
   hold, estimates                      +28.2 ps at SS, +15.2 ps at FF

The first mapping with the projection, before the blockage at
legalization, left 233 new cells in the channel; it was not routed.

4 Route (E10)
=============

``make eco-route`` routed the whole block from its guides (84,512 nets) with
0 violations and 803,855 um of wire. On its extraction, timed by the
stage's own report:

::

   setup at SS   -185.2 ps   u_port1 lookup_tag[3] to g_entry[35].entry_age[0],
                             through _102012_ (AND3x1_SL, fanout 16, 169 ps)
   hold at FF    +8.4 ps
   slew and capacitance pins over   218

5 Repair round (E11)
====================

``make eco-round`` on E10's route. Each line is the round's own summary,
judged on the extraction read again:

::

   design repair                 setup at SS   -136.6 ps
   setup pass 1 (margin 10)                     -95.8 ps
   setup pass 2 (margin 80)                     -24.7 ps
   setup pass 3 (margin 80)                      +6.7 ps
   setup pass 4 (margin 80)                     +16.2 ps
   hold repair                                   -5.4 ps  (hold18064, HB4xp67,
                                                 86.6 ps on the chk4_ready input
                                                 path to u_port4 chk_hdr[13])
   setup repair after hold                      +32.2 ps
   hold at FF, scan free                        +16.7 ps
   slew pins over after repair                  11  (worst 491 ps, eco_cell_201/B)
   cells added 196, resized 700, moved 128; nets rerouted 990; no whole reroute
   route attempts 2, router violations 0

The first route attempt stopped with DRT-1231 on
``u_port2.u_req_tracker.forward_word[8]/SE``, an untouched flop's pin, as in
E07 and E08. The second attempt started from the first attempt's saved
incremental global route, took up the nets of the cells within 2 um of that
pin, and routed clean in 1,263 s. The whole reroute that E07 needed was not
needed.

The 11 slew pins had been repaired on the resizer's own estimates (two
design repairs at a 10% margin), but not on the extraction read again. The
round of commit 91ffc55 therefore judges the design repair on that reading
too: up to three passes at margins rising by 10 points before and after the
hold repair, and two more after the setup repair if any pin is still over.

No sign-off run read E11's database. Its true post-route setup and slew
were not measured.
