===============================
Error containment slice: runs
===============================

The runs of the slice are given in the following table. Timing is setup at
SS with ideal clocks and placement parasitics, 5% derate and 30 ps of
uncertainty, and hold is the worst at FF. C01, G01 and G02 have propagated
clocks, on placement and global-route estimates, R01, E01, E03 and R02 the flow's own
extraction, and S1 and R02s sign-off's, in functional mode. Hold and overflow are not
measured before the clock tree and routing. DRC is the router's count for
R01, E01, E03 and R02 and the kit deck's markers in the windows it ran for S1.
R02s is the part of the sign-off run that was run on R02's routed database
before its repair round. Each run that decided something has its own record in this
folder.

======= ======== ============ ========== ========== ====== ========== ===== ============ ===================================
Run     RTL      Stage        WNS (ps)   TNS (ns)   Hold   Overflow   DRC   Cells (um2)  Record
======= ======== ============ ========== ========== ====== ========== ===== ============ ===================================
S01     13233d1  synthesis    --         --         --     --         --    17,245.5     ``s01_first_synthesis.rst``
S02     fe0fab3  synthesis    --         --         --     --         --    15,471.8     ``s01_first_synthesis.rst``
P01     fe0fab3  placement    -360.9     -1,457.0   --     --         --    not kept     ``p01_first_placement.rst``
P02     d4daaf9  placement    -88.6      -223.9     --     --         --    12,455.2     ``p02_placement.rst``
P03     620a9b6  placement    -52.6      -17.0      --     --         --    12,443.0     ``p03_placement.rst``
P04     7740ff3  placement    +0.4       0.0        --     --         --    15,516.2     ``p04_placement.rst``
C01     7740ff3  clock tree   +0.5       0.0        +8.6   --         --    13,280.1     ``c01_clock_tree.rst``
G01     7740ff3  global route -96.5      -4.06      -12.7  0          --    13,280.1     ``g01_global_route.rst``
G02     7740ff3  global route +5.5       0.0        +10.0  0          --    13,335.8     ``g02_groute_repair.rst``
G03     7740ff3  global route +5.3       0.0        +10.0  0          --    13,392.6     ``r01_first_full_pass.rst``
R01     7740ff3  detail route -22.5      -0.054     -0.03  --         0     13,392.6     ``r01_first_full_pass.rst``
E01     7740ff3  ECO          +2.8       0.0        -0.03  --         0     13,392.6     ``r01_first_full_pass.rst``
S1      7740ff3  sign-off     met        0.0        -0.034 --         199   13,393       ``r01_first_full_pass.rst``
S1b     7740ff3  slack only   met        0.0        -0.034 --         --    13,393       ``r01_first_full_pass.rst``
P05     7740ff3  placement    +0.2       0.0        --     --         --    12,415.9     ``c02_second_pass.rst``
C02     7740ff3  clock tree   +2.0       0.0        +6.5   --         --    13,001.3     ``c02_second_pass.rst``
G04     7740ff3  global route +5.3       0.0        +10.0  0          --    13,115.1     ``c02_second_pass.rst``
E03     7740ff3  ECO trial    +6.1       0.0        +5.6   --         0     13,399.1     ``e03_repair_round.rst``
P06     7740ff3  placement    +0.2       0.0        --     --         --    12,518.1     ``r02_closure_pass.rst``
C03     7740ff3  clock tree   +0.2       0.0        -2.0   --         --    14,020.4     ``c03_third_tree.rst``
G05     7740ff3  global route +30.9      0.0        +15.1  0          --    14,120.9     ``r02_closure_pass.rst``
R02     7740ff3  detail route +16.7      0.0        -2.8   --         0     14,120.9     ``r02_closure_pass.rst``
R02s    7740ff3  sign-off     +16.6      0.0        -2.8   --         --    14,120.9     ``r02_closure_pass.rst``
R02f    7740ff3  final, GDS   +16.7      0.0        -2.8   --         0     14,120.9     ``r03_repair_round.rst``
R03     7740ff3  repair round +15.9      0.0        -4.7   --         0     lost         ``r03_repair_round.rst``
S2      7740ff3  sign-off     met        0.0        -4.748 --         --    lost         ``r03_repair_round.rst``
P07     7740ff3  placement    +0.2       0.0        --     --         --    12,517.4     ``r04_closure_rebuild.rst``
C04     7740ff3  clock tree   +1.5       0.0        -4.7   --         --    14,011.9     ``r04_closure_rebuild.rst``
G06     7740ff3  global route +30.1      0.0        +15.2  0          --    14,160.4     ``r04_closure_rebuild.rst``
R04     7740ff3  detail route +21.5      0.0        +10.8  --         0     14,160.4     ``r04_closure_rebuild.rst``
R05     7740ff3  repair round +20.9      0.0        +9.8   --         0     14,168.6     ``r04_closure_rebuild.rst``
S3      7740ff3  sign-off     met        0.0        met    --         --    14,168.6     ``r04_closure_rebuild.rst``
S4      7740ff3  sign-off     +21.8      0.0        +9.8   --         0     14,168.6     ``r04_closure_rebuild.rst``
T01     7740ff3  repair round +19.8      0.0        +0.8   --         0     14,180.1     ``r04_closure_rebuild.rst``
R06     7740ff3  repair round +15.3      0.0        +14.6  --         0     14,201.0     ``r06_closure_signoff.rst``
S5      7740ff3  sign-off     +15.4      0.0        +14.6  --         0     14,201.0     ``r06_closure_signoff.rst``
E04     ECO      ECO mapping  +1.8       0.0        +7.3   --         --    14,552.8     ``e04_eco_map.rst``
E05     ECO      ECO mapping  +4.5       0.0        +9.7   --         --    not read     ``e05_eco_route.rst``
E05b    ECO      sign-off     -482.6     -38.76     +0.085 --         0     14,585.8     ``e05_eco_route.rst``
E06a    ECO      ECO mapping  +10.9      0.0        +9.7   --         --    not kept     ``e06_eco_remap.rst``
E06b    ECO      ECO mapping  +12.8      0.0        +9.7   --         --    not kept     ``e06_eco_remap.rst``
E06     ECO      ECO mapping  +14.1      0.0        +9.7   --         --    14,482.7     ``e06_eco_remap.rst``
E06s    ECO      sign-off     -132.4     -6.994     +3.7   --         2     14,483       ``e06_eco_remap.rst``
E07     ECO      repair round +11.2      0.0        +20.0  --         0     14,497       ``e06_eco_remap.rst``
S6      ECO      sign-off     -59.0      -1.335     +10.0  --         0     14,497       ``e06_eco_remap.rst``
E08     ECO      repair round +11.2      0.0        +20.0  --         --    not kept     ``e06_eco_remap.rst``
E09     ECO      ECO mapping  +12.6      0.0        +15.2  --         --    lost         ``e09_eco_closure.rst``
E10     ECO      detail route -185.2     lost       +8.4   --         0     lost         ``e09_eco_closure.rst``
E11     ECO      repair round +32.2      0.0        +16.7  --         0     lost         ``e09_eco_closure.rst``
R07     7740ff3  repair round +15.3      0.0        +14.6  --         0     14,201.0     ``v01_clean_signoff.rst``
S7      7740ff3  sign-off     +15.4      0.0        +14.6  --         0     14,201       ``v01_clean_signoff.rst``
E12     ECO      ECO mapping  +12.6      0.0        +15.2  --         --    14,482.7     ``v01_clean_signoff.rst``
E13     ECO      detail route -185.2     -10.10     +8.4   --         0     14,482.7     ``v01_clean_signoff.rst``
E14     ECO      repair round +32.3      0.0        +16.7  --         --    not written  ``v01_clean_signoff.rst``
E15     ECO      repair round +32.3      0.0        +16.7  --         0     14,535       ``v01_clean_signoff.rst``
S8      ECO      sign-off     +58.8      0.0        +15.7  --         0     14,535       ``v01_clean_signoff.rst``
E16     ECO      touch-up     +58.8      0.0        +15.7  --         0     14,536       ``e16_touch_up.rst``
S9      7740ff3  sign-off     +15.4      0.0        +14.6  --         0     14,201       ``e16_touch_up.rst``
S10     ECO      sign-off     +58.7      0.0        +15.7  --         0     14,536       ``e16_touch_up.rst``
S11     ECO      sign-off     +58.7      0.0        +15.7  --         0     14,536       ``e16_touch_up.rst``
R08     7740ff3  repair round +15.3      0.0        +14.6  --         0     14,201.0     ``v02_release.rst``
S12     7740ff3  sign-off     +15.4      0.0        +14.6  --         0     14,201       ``v02_release.rst``
E17     ECO      ECO mapping  +12.6      0.0        +15.2  --         --    14,482.7     ``v02_release.rst``
E18     ECO      detail route -185.2     -10.10     +8.4   --         0     14,482.7     ``v02_release.rst``
E19     ECO      touch-up     +58.8      0.0        +15.7  --         0     14,536       ``v02_release.rst``
S13     ECO      sign-off     +58.7      0.0        +15.7  --         0     14,536       ``v02_release.rst``
E20     ECO      ECO patch    +14.1      0.0        +15.3  --         --    not kept     ``e20_patch_eco.rst``
E21     ECO      ECO patch    +12.6      0.0        +15.1  --         --    not kept     ``e20_patch_eco.rst``
E22     ECO      ECO patch    +12.6      0.0        +15.1  --         --    14,518.4     ``e20_patch_eco.rst``
E22r    ECO      detail route +10.9      0.0        +0.4   --         0     14,518.4     ``e20_patch_eco.rst``
E23     ECO      touch-up     +10.7      0.0        +18.2  --         0     14,526       ``e20_patch_eco.rst``
S14     ECO      sign-off     +10.7      0.0        +18.2  --         0     14,526       ``e20_patch_eco.rst``
R09     7740ff3  repair round +15.3      0.0        +14.6  --         0     14,201.0     ``e24_leaf_eco.rst``
E24     ECO      ECO patch    +12.6      0.0        +15.0  --         --    not kept     ``e24_leaf_eco.rst``
E25     ECO      ECO patch    +12.6      0.0        +15.1  --         --    not kept     ``e24_leaf_eco.rst``
E26     ECO      ECO patch    +12.6      0.0        +15.4  --         --    14,515.6     ``e24_leaf_eco.rst``
E26r    ECO      detail route +6.9       0.0        +2.6   --         0     14,515.6     ``e24_leaf_eco.rst``
E27     ECO      touch-up     +14.6      0.0        +17.9  --         0     14,555       ``e24_leaf_eco.rst``
S15     ECO      sign-off     +15.5      0.0        +17.9  --         0     14,555       ``e24_leaf_eco.rst``
R10     5bb84dc  repair round +9.9       0.0        +8.9   --         0     14,244.3     ``r10_handshake_halo.rst``
S16     5bb84dc  sign-off     +9.9       0.0        +8.9   --         0     14,244       ``r10_handshake_halo.rst``
E28     ECO      ECO patch    +12.1      0.0        +15.1  --         --    not read     ``r10_handshake_halo.rst``
E28r    ECO      detail route +11.1      0.0        +6.4   --         0     not read     ``r10_handshake_halo.rst``
E28t    ECO      touch-up     +10.6      0.0        +19.1  --         0     14,605.6     ``r10_handshake_halo.rst``
S17     ECO      sign-off     +10.7      0.0        +16.2  --         0     14,606       ``r10_handshake_halo.rst``
E29     ECO      ECO patch    +12.1      0.0        +15.1  --         --    not read     ``r10_handshake_halo.rst``
E29r    ECO      detail route +11.9      0.0        +11.2  --         0     not read     ``r10_handshake_halo.rst``
E29t    ECO      touch-up     +10.7      0.0        +16.9  --         1     14,605.0     ``r10_handshake_halo.rst``
S18     ECO      sign-off     +10.6      0.0        +16.2  --         1     14,605       ``r10_handshake_halo.rst``
E29c    ECO      clearance    --         --         --     --         0     14,605       ``r10_handshake_halo.rst``
S19     ECO      sign-off     +10.2      0.0        +16.2  --         0     14,605       ``r10_handshake_halo.rst``
R11     5bb84dc  repair round +11.8      0.0        +10.6  --         0     14,234.8     ``r11_clock_branches.rst``
S20     5bb84dc  sign-off     +12.4      0.0        +11.1  --         0     14,235       ``r11_clock_branches.rst``
E30     ECO      ECO patch    +14.2      0.0        +15.2  --         --    not read     ``r11_clock_branches.rst``
E30r    ECO      detail route +12.0      0.0        -4.3   --         0     not read     ``r11_clock_branches.rst``
E30t    ECO      touch-up     +12.0      0.0        +19.2  --         0     14,561.9     ``r11_clock_branches.rst``
S21     ECO      sign-off     +12.2      0.0        +16.1  --         0     14,562       ``r11_clock_branches.rst``
======= ======== ============ ========== ========== ====== ========== ===== ============ ===================================

The area of S01, S02 and P04 is the synthesized cell area without the
macros. The area of every other run is the standard-cell area of its
database without tap and filler cells. P05's was read after scan stitching,
which adds only the lockup latch, since its placed database was not kept,
and S1b ran on the database of S1. R02f is R02's route with fill, whose
timing is R02's and whose DRC is the sign-off deck's (R03 and the other
routed rows give the router's count). R03's database and S2's reports were
lost when the machine was shut down during S2, before R03's cell area was
read; S2 gave no verdict, and its DRC had not finished. P07 to R05 is the
closure pass rebuilt from synthesis; S3 ran on R05's database and was
stopped after 14 minutes (see its record), and S4 is the whole run on it,
which failed on clock slew at TT alone (17 pins). T01 is R05's repair round
again with each listed clock leaf cut into groups of at most 20 um. R06 is
that round with the new nets estimated and slew repaired after the hold
repair, and S5 the whole run on it, which gave SIGNOFF PASS. E04's and E05's figures are on placement estimates, and their RTL column
names the patched copy of the frozen RTL. E04 is the ECO mapped onto R05,
E05 onto R06; E05's cell area was not read from its mapped database. E05b
is the whole sign-off run on E05's route, which failed; its DRC column is
the router's count. E06a, E06b and E06 are the ECO mapped onto R06 again
with the mapping's causes of E05 fixed one after another (E06a and E06b were
overwritten by the next mapping before their area was read), and E06s is the
whole sign-off run on E06's route, which failed; its DRC column is the
router's count, which sign-off's routing check reads too. E07 is the repair
round on E06's route, whose timing is on the route's extraction for the nets
it left alone and placement estimates for the others, before its own route;
S6 is the whole sign-off run on E07's database, which failed on setup and
slew. E08 is that round again with a reroute around the pin after a
DRT-1231 stop, stopped in its third attempt before a database was written. E09 is
the ECO mapped onto R06 again with new cells kept out of the channel beside
the monitor keep-out, E10 its route and E11 the repair round on E10's
extraction, with each repair judged on the extraction read again (E11's
figures are those of that reading, before its own route). Their databases
were lost with the build folder when the machine was replaced, before
their cell area or E10's total negative slack had been read. R07 is the
frozen database built again by ``make signoff`` from a clean checkout of
91ffc55 (run V01): every stage from synthesis to the repair round gave the
figures of P07 to R06, and R07's row is R06's. S7 is that run's whole
sign-off of R07, which gave SIGNOFF PASS with S5's figures. E12 and E13 are
the same run's ECO mapping and route, which gave E09's and E10's figures,
and E14 its repair round, which made E11's repairs and was stopped for
memory in its detailed route before it wrote a database (its figures are
the round's own, on the extraction read again). E15 is the round again with
the route in a fresh session and the slew step for the pins that the
design repair leaves (commit 1e12b63), on E13's route in the same build
folder, and S8 the whole sign-off run on its database, which failed on
slew alone (its slack check failed only on a pending row under which
nothing fails any more); E15's area is sign-off's. E16 is ``make
eco-round`` with the two touch-up rounds (commits 29f2094 and cc437fd) on
E13's route in a copy of V01's build folder: its repair round wrote E15's
database again, byte for byte, and the first touch-up round repaired E15's
two slew nets with 2 cells and routed them (its figures are the frozen
flow's timing stage on the touch-up's route). S9 and S10 are the sign-off
runs of ``make signoff`` at e8c7352 in that build folder, on R07 and on
E16's database; S10 failed only on the pending row of S8's slew miss, which
was then removed, and S11 is the ECO's sign-off run again. E16's area is
sign-off's. V02 is ``make signoff`` from a clean checkout of
8ca691f, the run of release 1.0: R08 is its frozen database, byte-identical
to R07's, and S12 that database's sign-off run, which gave SIGNOFF PASS with
S7's figures; E17 and E18 are its ECO mapping and route, byte-identical to
E12's and E13's databases; E19 is its repair round and two touch-up rounds,
and S13 the ECO's sign-off run on E19's database.E19's final database is byte-identical to E16's, S13 gave SIGNOFF PASS with
S11's figures, and E19's area is sign-off's. The core is 145.26 x 219.51 um from S02 (section 7.1 of the
specification).

E20 to E22 are the stale-tag ECO as a logic patch of the frozen netlist on
R08's database, in the working build folder: E20 and E21 are trials of the
patch stage (E21's routes stopped three times on DRT-1231 and left no
database), E22 the patch stage of commit 08a737f, and E22r its detailed
route, timed by the frozen flow's timing stage on its own extraction, and
E23 the repair round and two touch-up rounds on that route, whose area is
sign-off's. S14 is the ECO's sign-off run on E23's database, which failed
on the clock slew at TT alone. Their
databases were overwritten by the later runs where marked not kept.

R09 is the frozen database rebuilt by ``make gds`` of commit 52ca1ae from an
empty build folder on a new machine, with R08's timing figures, and E24 to
E27 and S15 are the logic-patch ECO with its registers hung on leaves with
room, on R09: E24 and E25 are trials of the patch stage, E26 the patch stage
of commit fb2544f, E26r its detailed route, E27 the repair round and two
touch-up rounds, and S15 the ECO's sign-off run, which passed the clock
slew and failed on the stale slew row and the rerouted-net goal.

R10 is the frozen database laid out again by ``make gds`` of commit 6086683,
with the ring handshake repaired (RTL of 5bb84dc) and the keep-out's halo
closed to routing, and S16 its sign-off run, which gave SIGNOFF PASS.
E28 is the stale-tag ECO's patch stage on R10 and E28r its detailed route,
timed by the frozen flow's timing stage on its own extraction; their cell
area was not read. E28t is E28's repair round and two touch-up rounds, and
S17 its sign-off run, which gave SIGNOFF FAIL on the ``rtl`` check: the
patch read the ring reset without the synchronizer that the repaired
register bank reads (mended in commit c7f09c0). E29, E29r and E29t are the
ECO made again with the mended patch, and S18 its sign-off run, which
gave SIGNOFF FAIL on the ``routing`` check alone: one M5 spacing of a wire
to the routing obstruction over the keep-out's halo (the DRC column).
E29c is the clearance stage that rerouted that net on E29's database, whose
timing was not read by the flow, and S19 its sign-off run, which gave
SIGNOFF OPEN on the ECO's two pending goals alone, ``routing`` passing.
R11 is R10 laid out again from its route with the repair round of commit
0fc2cb0 (the clock split's drivers beside the leaf driver, late clock
branches halved), and S20 its sign-off run, which gave SIGNOFF PASS.
E30 is the stale-tag ECO made again on R11, E30r its route, E30t its repair
round, after which the touch-up rounds and the clearance stage found
nothing to do, and S21 its sign-off run, which gave SIGNOFF OPEN on the
ECO's two pending goals alone.

The mutant runs of the bench are recorded in ``m01_mutants.rst``, with M02
the run that caught survivor 23. The hand-off view checks of run H01 are
given in section 2.3 of "Error containment slice: integration notes". The bench, coverage and mutant runs of the
stale-tag ECO on its patched copy are recorded in ``e02_eco_function.rst``.
The IR study of the die edges on copies of R02's routed database, with the
grid change proposed for the next pass, is recorded in ``i01_grid_edges.rst``.
