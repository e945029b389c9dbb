=====================================================================
R10 and S16: the ring handshake repaired and the keep-out's halo closed
=====================================================================

1 Cause
=======

Three faults were in the design as released. Two are in the register
handshake between the ring node and the register bank, and so in the
stale-tag ECO as well. The third is in the floorplan and its checks.

A ring write refused at a short core reset could be executed after the
reset. The register bank reset its request synchronizer with the core
domain, so for two edges after the reset it read 0 whatever the ring side
held, and ``armed`` took that reset value for the low request that it waits
for. The ring side lowers its request only at its next ring edge, up to 5 ns
later, while the core domain is active 2 to 3 ns after a short pulse ends.
A FENCE, SEQ_HI or EPOCH write caught in this way took effect while the ring
master was told that nothing was written.

The assertion of each reset reached flip-flops of the other domain as data.
The ring node's copy of the core reset was set at once by the pin and read
in the next-state logic of ``state``, ``request`` and the response, and the
register bank's copy of the ring reset gated ``capture`` and so every write
enable. A fall close to an edge could split the decisions of those
flip-flops, and a ring node left in RESPOND with its request high held the
handshake until a ring reset.

The routing obstructions on M1 to M7 covered the 24 x 24 um keep-out box
alone, and only a placement blockage covered its 2 um halo. The floorplan
check and the layout target row tested the box alone, so a signal wire in
the halo passed both.

2 Fix
=====

The RTL change is commit 5bb84dc:

- The ring node's copy of the core reset and the register bank's copy of
  the ring reset each pass a two-flop synchronizer after their reset
  synchronizer, so the reader takes the assertion on its own clock. The
  ring node's copy is now released at the fourth ``ring_clk`` edge after
  ``core_rst_n`` rises. A request flit sampled at edge 3 or earlier is
  answered with the error command, and one sampled at edge 4 or later runs.
- The request synchronizer has no reset.
- After a core reset the register bank takes no access until it has seen
  the ring node's copy of the reset asserted and released (a third
  synchronizer brings it back) and the request low. The ring node raises a
  request at the earliest one ring cycle after its copy falls, which needs a
  ``ring_clk`` period over three ``core_clk`` periods (2 ns of margin at
  200 MHz against 1 GHz, specification section 6).
- The ring node's request is high only in REQUEST.

The keep-out change is commit 4105591: the obstructions cover the box with
its halo, the floorplan check requires that and fails any signal wire over
the halo, and the layout target row tests wires against the halo. Commit
39efb09 runs the floorplan check's keep-out section alone on the final
database of each design, as part of the own checks, since the whole
floorplan check fails on a final database for its spare flops and fill.

3 Tests
=======

The following tests were added, and each was run on the repaired RTL and
on the RTL before it (7740ff3).

=========================== ========================== ==========================================
Test                        Repaired RTL               RTL of 7740ff3
=========================== ========================== ==========================================
``make handshake``          4 of 4 pass, 12 s          reset_pulse 99 faults (SEQ_LO reads 0x2004
reset_pulse (352 cases)                                after the reset), reset_edges (edge 2
reset_edges, ring_split                                executed), ring_split (no answer to a
bank_split                                             FENCE read), bank_split does not elaborate
``make reset-copies``       pass, 94 s                 fail: ring node ``state`` and 935 register
                                                       bank flops named
bench ``test=reset_core``   pass (edges 3 and 4, five  not run on the old RTL; fails on the
                            0.6 ns pulses)             mutant that lets the bank arm before the
                                                       ring node has seen the reset
``make check-floorplan-     both rows fail on the      --
cases``                     copy open over the halo
                            with a wire there
``make check-targets-       the halo row fails on a    --
cases`` (keepout_halo)      wire in the halo alone
=========================== ========================== ==========================================

The bench's 12 runs pass at seeds 1 and 2. The mutant check catches 29 of
30 and 20 of 20; the survivor is the port 1 responder's search node of the
earlier runs. CI (``.ci/run``) passed 12 of 12 steps on clean clones of 96df434 and
3cf36ed with an empty HOME.

4 Frozen database (R10)
=======================

``make gds`` of commit 6086683 rebuilt the frozen database from synthesis
(8 threads, route 12). The stages took longer than R09's under the load of
the bench and mutant runs beside them: the global-route repair 2,280 s, the
detailed route 2,862 s and the repair round 1,833 s, routed at its first
attempt. The figures are given in the following table.

======================== ================= ==================
Figure                   R09               R10
======================== ================= ==================
setup at SS, repair round +15.3 ps         +9.9 ps
hold at FF, repair round  +14.6 ps         +8.9 ps
cell area                 14,201.0 um2     14,244.3 um2
routed wire               667,832 um       675,496 um
synthesized cells         --               85,476
======================== ================= ==================

Sign-off run S16 (``make signoff``, ``--record``) gives SIGNOFF PASS on R10:
28 checks passed, among them crossings (6 of 6) with the new crossing list,
equiv, rtl, drc, lvs, clocks (16 of 16) and goals. Setup is +9.9 ps at SS,
hold +8.9 ps at FF.

The own checks on R10 (``make own-checks`` with S16's SS extraction) give:

======================================= ============ =====================
Target                                  R10          R09 / R08
======================================= ============ =====================
four-state reset check                  pass         pass
scan shift, 16 chains                   pass         pass
utilization at the floorplan            52.2%        52.1%
cells and wires over keep-out and halo  0 and 0      (box only: 0)
keep-out section of the floorplan check pass         --
core_clk latest flop at SS              **309.8 ps** 295.5 ps
core_clk port register skew at SS       **53.9 ps**  40.8 ps
======================================= ============ =====================

The clock tree of R10 is a new build on a new netlist, and both clock
figures are worse than R08's. The tree stage's own estimate gives a spread
of 37.8 ps over the port registers at SS, as R04's gave 38.6 ps, so the
spread grows after the tree, by 16 ps where R04 to R08 grew by 2 ps. No
attempt at the tree was made, and both figures stand in
``signoff/pending``.

Where the spread grows was read on R10 alone:
``flow/studies/clock_spread.tcl`` wrote the clock path of each of the 2,579
port registers of ``core_clk``, stage by stage at SS, on the tree stage's
database with the tree stage's estimate and on the final database with
S16's SS extraction, and ``flow/studies/clock_spread_compare.py`` compared
the two tables. The estimate reproduces the tree stage's 37.8 ps.

- The extraction is faster than the estimate at every stage, by 10.8 to
  14.6 ps at the first buffer. At the leaves' inputs the difference
  (final less estimate) runs from -28.4 to -7.2 ps, within each of the nine
  branches as well as between them, and at the registers from -30.6 to
  +2.1 ps: the tree was balanced on delays that the extraction does not
  keep in proportion.
- The nine latest flops of all are registers of ``u_reg_bank.counter``, at
  309.0 to 309.8 ps. One of them, ``counter[180]``, is a port register; it
  is on leaf ``clkbuf_leaf_40_core_clk_regs`` (40 sinks) and sets the top
  of the port register spread at 309.7 ps (estimated 316.0 ps). That leaf's
  input arrives at 257.6 ps (13.2 ps earlier than estimated), 69 ps
  after that of its level-2 buffer, which stands 78 um away (Manhattan,
  between the cells' origins), and the leaf stage adds 52 ps. Without that register the
  port registers span 44.5 ps (255.8 to 300.3 ps), the latest on port 2's
  leaf ``clkbuf_leaf_38_u_port2.clk``. The leaves of the other eight were
  not read.
- The earliest port register is on port 5 (255.8 ps, estimated 280.9 ps).
- 75 port registers that the flow's repair stage moved onto new leaf
  buffers (``clock_split_*``) arrive at 261.3 to 295.3 ps, inside the
  spread.

Why the register bank's leaf is placed so far from its driver, and why
R08's tree did not show the same, was not looked into; R08's database is
not in this build folder.

5 Stale-tag ECO on R10
======================

The stale-tag ECO was started on R10 by the same ``make signoff`` (patch
stage E28: 2,554 patch cells, 16 of them on spares, 80 new registers on 26
leaves, the worst predicted leaf 42.2 ps at TT against 56 ps; mapped timing
+12.1 ps setup at SS and +15.1 ps hold at FF on placement estimates for
5,932 nets). Its route E28r took up 7,591 nets and stopped at its first
attempt with DRT-1231 on ``u_port2.u_rsp_checker.s1_seq[0]/SI``, an
untouched flop's pin; the second attempt took up 193 nets more around it
and routed with no violation left (2,840 s). On its own extraction E28r
gives setup +11.1 ps at SS and hold +6.4 ps at FF, with 55 pins over a slew
or capacitance limit, the worst the scan-enable pins of the register bank's
new ``stale_counter`` flops at 585 ps against 320 ps (E26r: 6 pins over).
The repair round and both touch-up rounds were run again from the route by
``make eco-gds`` of commit 8fb5e24 (the first round's detailed route had
been stopped with the session before). The rounds' figures, each on its
route's extraction in a session of its own, are given in the following
table.

====================== ============ ============ ============ ============
Figure                 E28r         round        touch-up 1   touch-up 2
====================== ============ ============ ============ ============
setup WNS at SS        +11.1 ps     +10.6 ps     +10.6 ps     +10.6 ps
hold WNS at FF         +6.4 ps      +19.2 ps     +19.1 ps     +19.1 ps
pins over slew or cap  55           0            0            0
pins over 304 ps       --           8            0            0
cells added            2,554        385          2            0
cells resized          --           4            0            0
nets rerouted          7,784        626          4            0
detailed route         2,840 s      2,162 s      2,108 s      --
stage time             --           3,591 s      2,567 s      131 s
peak memory            --           31.8 GB      32.0 GB      --
====================== ============ ============ ============ ============

The round's design repair left the 55 pins over and took hold at FF to
-6.6 ps on its estimates; the hold repair brought it to +19.0 ps, and the
slew repair by drive swapped one driver and split one net, which took all
55 pins under the limit. Both detailed routes routed at their first
attempt in a fresh session with no violation left. E28's final database
has 107,216 cells in 14,605.6 um2 (``flow/studies/cell_area.tcl``).

Sign-off run S17 (``signoff run signoff/ecs_slice_eco.toml -j 8 --record``
on E28's final database) gives **SIGNOFF FAIL** on ``rtl``: 81 of 14,062
registers' next states differ from the patched RTL, all of them on the
STALE read path (``u_reg_bank.read_data[7:0]``, ``error``, the 64
``stale_counter`` and 8 ``stale_seen`` bits), with ``u_ring_node``'s
``response_cmd[1]`` left without a partner. ``equiv`` against the patched
netlist passed. The cause is in the patch, not the layout:
``eco/scripts/derive_patch.py`` built the patch's ``capture`` from the
ring reset synchronizer's output, which the bank read before the handshake
repair; the repaired bank reads the ring reset's two-flop copy
(``u_ring_reset_core_data_sync.sync_out``). The patch therefore read the
ring reset's assertion as data without a synchronizer, the fault of
section 1 once more on the STALE read and clear. The binding is mended in
commit c7f09c0, and the derivation now requires each register bank signal
that the patch reads to be in the fan-in of the frozen register that reads
it (the bank's ``error`` register for the handshake, a counter for the
core reset and the write); ``make eco-patch-cases`` (in CI) shows it refuse
the old ring reset binding and a request bound to its synchronizer's first
stage. No own test had caught the binding: the ECO's bench runs the
patched RTL, not the patch, and sign-off's gate simulation of E28 (24 of
24 passed) has no ring reset during a STALE access.

The other checks of S17 passed but for ``goals`` (13 of 15, open): setup
+10.7 ps at SS, hold at FF +19.2 ps in functional mode and +16.2 ps in
shift, crossings 6 of 6, ``frozen``, ``equiv``,
gate simulation 24 of 24, 0.003% of the frozen cells moved, power 51.6 mW
(estimate). Routed wire 709,571 um, 6.25% over the goal's baseline, which
was still release 1.0's frozen database (667,833 um); against R10's
675,496 um it is 5.04%. The rerouted nets are 8.28% of release 1.0's
106,061 nets, 8.26% of R10's 106,236. Both goals' baselines are now R10's
(``signoff/ecs_slice_eco.toml``). The ECO's hand-off views were built on
E28's database (``make handoff HANDOFF_DESIGNS=eco``) and their check was
stopped once S17 failed; neither is used.

The ECO was made again on R10 with the mended patch, from the patch stage
on (E29, ``make eco-synth eco-map eco-gds`` of commit c7f09c0). Before its
route, ``signoff run --only rtl`` on E29's mapped database (a copy of the
ECO's configuration with ``files.odb`` set to ``5_1_eco_map.odb``, in a
folder of its own, 4 threads) passed ``rtl``: 7 of 7, 755 of 45,526
compare points on 20,000 random cycles. The patch stage gave E28's
figures (2,554 cells, 1,561 pins rewired, setup +12.1 ps at SS and hold
+15.1 ps at FF on estimates), and its route met DRT-1231 on the same pin at
its first attempt. The stages' figures, each on its route's extraction in a
session of its own, are given in the following table.

====================== ============ ============ ============ ============
Figure                 E29r         round        touch-up 1   touch-up 2
====================== ============ ============ ============ ============
setup WNS at SS        +11.9 ps     +10.9 ps     +10.7 ps     +10.7 ps
hold WNS at FF         +11.2 ps     +16.9 ps     +16.9 ps     +16.9 ps
pins over slew or cap  63           0            0            0
pins over 304 ps       --           6            0            0
cells added            2,554        376          2            0
cells resized          --           4            0            0
nets rerouted          7,783        610          5            0
router violations left 0            1            1            --
detailed route         2,659 s      2,935 s      2,767 s      --
stage time             2,701 s      4,384 s      3,171 s      124 s
peak memory            --           32.1 GB      32.6 GB      --
====================== ============ ============ ============ ============

The round's route left one violation: a Metal Spacing on M5 of net
``net18063`` to the routing obstruction of the keep-out's halo, at its top
edge (33.55 to 33.58 um, 61.94 to 62.01 um). The first touch-up round
rerouted that net, and its route left the same violation 0.1 um further
right. The wire does not enter the halo; the obstruction has no shape in
the GDS. E29's final database has 107,207 cells in 14,605.0 um2
(``flow/studies/cell_area.tcl``). Its layout picture is
``e29_final.png``.

Sign-off run S18 (``signoff run signoff/ecs_slice_eco.toml -j 8 --record``
at commit ebfc8e4 on E29's final database) gives **SIGNOFF FAIL** on
``routing`` alone: ``rules/Metal_Spacing/M5``, one violation, that of
``net18063`` to the halo's obstruction at (33.660, 61.972) um. ``rtl``
passes (7 of 7), and so do ``equiv``, ``frozen``, ``crossings`` (6 of 6),
``drc``, ``lvs``, ``clocks`` (16 of 16, clock slew at TT 56.2 ps),
``slack`` (setup +10.6 ps at SS, hold at FF +16.9 ps in functional mode
and +16.2 ps in shift, shift setup +131.8 ps), ``electrical`` (worst slew
290.7 ps at FF), ``ir`` (2.33% VDD, 2.24% VSS), ``power`` (51.6 mW),
``gatesim`` (24 of 24), ``mutants`` (29 of 30 and 20 of 20) and
``coverage`` (397 of 397 lines, 207 of 208 branches). ``goals`` is open
on 13 of 15: wire growth 5.04% (709,563 um against R10's 675,496 um) and
rerouted nets 8.35% of R10's 106,236, both in ``signoff/pending``.

``make -k eco-own-checks`` with S18's SS extraction passed the four-state
reset check of the patched RTL and the scan shift of all 16 chains; its
layout targets failed 3 of 12 rows: utilization 53.2%, latest
``core_clk`` flop 317.3 ps (mean 276.8 ps) and port register skew
48.9 ps, each in ``signoff/pending``. SLVT is 0.7%, and no cell or wire
lies over the keep-out or its halo. The keep-out section of the
floorplan check, which the make target did not reach after the target
check failed, passed when run alone (``make check-floorplan-keepout
CHECK_ODB=build/eco/flow/6_final.odb``). The ECO's hand-off views on E29
passed all 259 checks of ``make check-views``.

The violation's cause was read on E29's final database. ``net18063`` ran
on M6 on the first track above the halo's obstruction (y = 62.032 um, the
obstruction's top edge at 61.940 um) and came down by a VIA56 at x =
33.660 um, whose M5 landing reaches 62.005 um: 65 nm from the edge, where
M5's spacing table asks 72 nm of a wide shape, which the router takes an
obstruction to be. The M6 wire itself is legal, so a reroute from a new
guide kept the track and met the same rule again.

A clearance stage now follows the touch-up rounds
(``eco/scripts/eco_clear.tcl``, make target ``6_final.odb``; the second
touch-up round writes ``6_4_eco_touch_2``). It reads the violation report
of the route before it, finds for each violation between one net and an
obstruction the net's via whose landing stands within the layer's wide
spacing of the obstruction, and blocks the via's other layer on the via's
track along the obstruction's edge with a temporary obstruction 8 nm thick,
less each supply shape on that track and 44 nm around it. A signal net's
shape on a blocked track stops the stage. The net's wire is destroyed and
routed again from a new global guide, and the temporary obstructions are
removed. ``make eco-clear-cases`` runs the stage's dry mode on E29's
database: it passes on the real inputs, refuses a copy with a foreign M6
wire on the blocked track, naming the net, and refuses a report line that
it cannot read.

Run E29c is that stage on E29's touch-up database (``make eco-gds`` of
commit 2a50d31, 8 threads). It blocked M6 from x = 9.988 to 38.018 um at
y = 62.028 to 62.036 um in six pieces between five VDD shapes, rerouted
``net18063`` alone, and its detailed route (1,758 s, 32.9 GB at its peak,
no stop on DRT-1231) left no violation. The net now runs on M6 at y =
62.096 um, with its M5 landings 129 nm from the obstruction's edge. The
stage took 1,804 s.

Sign-off run S19 (``signoff run signoff/ecs_slice_eco.toml -j 8 --record``
at commit 2a50d31 on E29c's final database) gives **SIGNOFF OPEN**: 28
checks pass, ``routing`` among them (6 of 6), and ``goals`` is open on
the two pending rows alone, rerouted nets 8.36% of R10's 106,236 against
8%, and wire growth 5.04% (709,565 um against R10's 675,496 um) against
2%. ``rtl`` passes (7 of 7), as do ``equiv``, ``frozen``, ``drc``,
``lvs``, ``crossings`` (6 of 6), ``clocks`` (16 of 16, clock slew at TT
56.2 ps), ``slack`` (setup +10.2 ps at SS; hold at FF +16.7 ps in
functional mode and +16.2 ps in shift; shift setup +131.8 ps),
``electrical``, ``ir`` (2.33%), ``power`` (51.6 mW), ``gatesim`` (24 of
24), ``mutants`` and ``coverage``. The run took 1,875 s.

``make eco-own-checks`` with S19's SS extraction, whose recipe now runs
every step whatever the one before it gave, passed the four-state reset
check, the scan shift of all 16 chains and the keep-out section of the
floorplan check, and failed 3 of 12 target rows: utilization 53.2%,
latest ``core_clk`` flop 317.5 ps (mean 276.9 ps) and port register skew
49.2 ps (258.8 to 308.0 ps). The picture of E29c's final DEF is
``e29_final.png`` again, byte for byte: one net's move does not show at
its scale.

6 Not run
=========

- The ECO's open goals and clock figures on R10 were not taken further on
  E29c; the next layout of both designs takes them up.
- Which flop of E29 is latest (317.3 ps), and why its spread differs from
  R10's, was not traced.

- The ECO of the new layout as a metal change of the released databases
  was not tried. Both designs were laid out again.
- The bench does not exercise an access that the core domain captured
  before the pin fell, nor a flit sampled while ``core_rst_n`` is low for
  more than 2.6 ns, nor case 13's ring-reset half in the directed bench.
- ``bank_split`` cannot show a mix of bits in a zero-delay simulation; the
  structural check stands for that part.
- The handshake was not simulated at a ``ring_clk`` other than 200 MHz.
