==============================================
Error containment slice: integration notes
==============================================

1 Block
=======

The error containment slice (ECS) serves eight ports of the scale-up link
switch die, and the die holds nine of them. Each slice is one flat block,
``ecs_slice``, with no hierarchy in its hand-off views. It contains standard
cells of the ASAP7 kit and 16 ``fakeregfile_128x64`` macros. The ports,
fields, codes and registers are specified in "Error containment slice: ports
and registers", and the design in "Error containment slice: specification".

2 Hand-off views
================

The views of the frozen design are built by ``make handoff`` into
``build/handoff/frozen``, and those of the ECO into ``build/handoff/eco``.
The ECO's views are made from its final database, which ``make eco-gds``
builds, and the target fails without it. ``make handoff
HANDOFF_DESIGNS=frozen`` builds the frozen views alone. The views of each
design are given in the following table.

==================== ==================================== =============================================
View                 File                                 Contents
==================== ==================================== =============================================
GDS                  ``ecs_slice.gds``                    layout of ``ecs_slice`` with the macros'
                                                          layout merged
LEF                  ``ecs_slice.lef``                    abstract with outline, pins, blockages and
                                                          power pins
Liberty              ``ecs_slice_<corner>.lib``           timing model of the ports in functional
                                                          mode, latest arrivals
Liberty, early       ``ecs_slice_<corner>_early.lib``     the same model with the earliest
                                                          clock-to-output arrivals, for hold
SPEF                 ``ecs_slice_<corner>.spef``          extracted parasitics of the routed database
Netlist              ``ecs_slice.v``                      flat Verilog netlist of the routed database
SDC                  ``func_<corner>.sdc``,               constraints of the functional and scan
                     ``shift_<corner>.sdc``               shift modes, for the netlist
==================== ==================================== =============================================

The Liberty, SPEF and SDC views are written at the corners given in the
following table. Each step of a corner is an openroad session that loads
that corner alone, so no view takes another corner's delays. The kit's
extraction rules have a single process corner, and the three SPEF files
therefore hold the same parasitics.

=========== ======= ======== ============
Corner      Process Supply   Temperature
=========== ======= ======== ============
``slow``    SS      0.63 V   100 C
``typical`` TT      0.70 V   25 C
``fast``    FF      0.77 V   0 C
=========== ======= ======== ============

Timing figures that involve the macros rest on a typical-only macro view with
a 10% derate, and they are estimates.

Every port budget in the SDC counts from the mean clock arrival at the
registers of its clock. The flow's SDC files find that point with
``at_mean_arrival`` of the sign-off installation, which names as reference
pin the clock pin of the register whose arrival, midway between early and
late, is nearest the mean of all the clock's registers. ``make handoff``
reads each mode's SDC in this way on the design's final database, with the
corner's SPEF and the kit's Liberty, and writes the chosen pin into the
hand-off SDC as a plain ``-reference_pin [get_pins {...}]``. A comment above
it gives the clock's mean arrival at that corner. The hand-off SDC sources no
file and needs no command beyond OpenSTA's. Because the register nearest the
mean differs between corners and between designs, each corner has its own
SDC, which must be read with the SPEF and Liberty of the same corner.

OpenSTA starts a ``-max`` input delay at the reference pin's late clock
arrival and a ``-min`` input delay at its early arrival, and an output delay
counts back from the same arrivals. The reference pins are inside
``ecs_slice``, so the SDC serves the netlist with its SPEF, and the names
take the block's instance path at the die. The Liberty models carry no port
budget.

The reference registers are chosen on the kit's Liberty, which is the
integrator's. With it, OpenSTA disables the ``CLK`` to ``GCLK`` arc of the
clock gates while ``scan_en`` is 1, so in scan shift mode the registers
behind the eight port clock gates have no clock and the ``core_clk`` mean
covers the other registers only. Sign-off's own sessions read a copy of the
sequential Liberty without that arc's ``when`` condition and choose other
registers, so the shift mode's ``core_clk`` budgets differ from sign-off's by
a few ps. The functional mode is not affected. A scan shift analysis at the
die needs the same change to the clock gates' Liberty, or the registers
behind them are not timed.

2.1 Timing model
----------------

The model is written by OpenSTA from the corner's functional SDC, with
``scan_en`` held at 0, on the corner's SPEF. Each data input has setup and
hold checks against the rising edge of its clock, and each output a
clock-to-output delay from that edge as a table over the load. The checks are
single values that do not depend on the input slew. Derates, uncertainty,
port delays and port loads are not in the model, and the die's constraints
must supply them.

The SDC's ``set_driving_cell`` lines are left out when the model is written,
because OpenSTA counts a port's driving cell into the model. The clock port's
buffer then enters every arc, and the die's own driver is counted a second
time. On release 1.0's slow views the drivers moved the clock-to-output arcs
by 38 ps and the checks by up to 25 ps.

OpenSTA writes the latest arrival at each output and has no option for the
earliest. The early model is therefore made from the model. In the same
session the latest and earliest arrival of each output, clock edge and
transition are timed as the model is, and ``scripts/hold_model.py`` lowers
each clock-to-output table of the model by their difference. The early model
keeps the model's ports and checks, and its library is named
``ecs_slice_<corner>_early``. It must be read as the early library beside the
model (``read_liberty -min`` in OpenSTA), so that hold at the die is checked
against the earliest arrival at each output. Against the latest arcs alone
such a check is optimistic by the spread of the paths to the pin, which was
up to 246 ps at SS and 145 ps at FF on R10's views (``reroute_mask``,
driven from its register and from a reset synchronizer).

The models have the following limits:

- An output table holds at the pin's own capacitance, which is the wiring
  inside the slice, the arrival with no load outside. At the die it is read
  at the die's load alone, which leaves that wiring out, so it reads slightly
  below the block's timing with the same load.
- The early model's tables are the latest tables moved down, so their slope
  over the load and their transition tables are those of the latest path.
- ``VDD`` and ``VSS`` appear as plain input pins.

2.2 View checks
---------------

``make check-views`` checks each view of each design against its source. It
fails on a mismatch and on a missing file. The checks are given in the
following table.

=============== ========================================= ==========================================
View            Source                                    Rule
=============== ========================================= ==========================================
GDS             die area of the database                  one top cell ``ecs_slice``, extent equal
                                                          to the die
LEF             pins and die area of the database         same pin names, directions, uses, layers
                                                          and rectangles, size equal to the die
Liberty         OpenSTA on the database with the          same ports, and the selected arcs within
                corner's SPEF                             1 ps
Liberty, early  the corner's model, and OpenSTA as        same ports and checks, no output arc
                above                                     above the model's, and the selected
                                                          earliest arcs within 1 ps
SPEF            signal nets of the database               same names as the nets with wiring
Netlist         cells of the database                     same number of each cell with a signal pin
SDC             the flow's SDC read through the helper    read alone without a message, and each
                on the database                           port delay within 0.5 ps
=============== ========================================= ==========================================

Each hand-off SDC is read once by ``sta`` (``openroad`` where ``sta`` is
missing) with the netlist, the kit's Liberty of its corner and its SPEF, and
nothing else. A warning or error while it is read fails the check, and so
does a ``source`` of any file. The flow's SDC of the same mode is read through
the helper on the final database with the same Liberty and SPEF, as sign-off
reads it. In both sessions each port delay is referred to the source edge of
its clock, with the reference pin's clock arrival added to an input delay
and subtracted from an output delay. Both must hold the same delays, port by
port, for each clock, edge, ``-max`` and ``-min``. The check reports these
figures for each group of ports, and each clock's reference pin with its late
and early arrival.

The ports are grouped by interface and direction, such as the inputs of
``snpN``. For each group, check (setup, hold, clock to output or earliest
clock to output) and edge, the arc with the largest value in the model, or
the smallest in the early model, is selected, together with the arc of the
group's worst port in OpenSTA. Each selected port is timed alone from an
input delay of 0, or to an output delay of 0, on its clock. The SDC's clocks,
mode and exceptions are kept, and its derates, uncertainty, port delays,
loads and drivers are left out, as in the model. An output table is read at
the pin's own capacitance. The outputs are timed again with the SDC's output
load, and the model's tables at that load are reported against them.

``make check-views-cases`` runs the check on bad copies of the views and
requires each to fail. The copies have a missing Liberty file, the flow's SDC
in place of a hand-off SDC, a reference pin on a register that the netlist
lacks, one input budget moved by 5 ps, a LEF pin moved by one track, a LEF
size changed, a renamed GDS top cell, a GDS shape beyond the die, a netlist
cell removed, a SPEF net removed, one setup arc raised 5 ps above its group's
largest, a slow model written with the SDC's driving cells, and an early
model that holds the latest arrivals.

2.3 Check results
-----------------

The frozen database is now that of run R11 (sign-off run S20), R10 laid out
again from its route with a new repair round that changed its clock leaves
and branches, and the ECO's that of run E30 on R11 (sign-off run S21). Their
views were built by ``make handoff`` (4 threads; frozen 775 s, ECO 867 s,
the three corners each in a session of its own) at commit 0fc2cb0, and
``make check-views`` passed all 259 checks on each (run H03). The earliest
output path, that of ``reroute_mask[7]``, lies 246.4 ps (SS), 179.2 ps (TT)
and 145.4 ps (FF) below its latest arc on the frozen views. The figures
and the table below are R10's (run H02), whose view scripts are the same.

The views of the frozen design were built by ``make handoff
HANDOFF_DESIGNS=frozen`` (4 threads, 824 s) on the final database of run
R10, the database of sign-off run S16, and ``make check-views`` passed all
259 checks on them (run H02, at commit 6371b86, whose view scripts are
those of a934464). Every port budget of each SDC, read alone, matched the
flow's SDC read through the sign-off helper within 0.00 ps, and every
selected arc of both models lay within 0.00 ps of the corner's timing. The
figures are given in the following table, with the mean ``core_clk``
arrival at the registers that the budgets count from.

=========== =================== ======== ============= ================== ==================
Corner      ``core_clk`` mean   Arcs     Largest       Earliest output    Output tables at
            arrival, late and   compared difference    path below its     4 fF, against
            early                                      latest arc         timing
=========== =================== ======== ============= ================== ==================
``slow``    293.7 and 253.9 ps  36 + 12  0.00 ps       246.4 ps           -4.4 to -0.2 ps
``typical`` 226.0 and 195.3 ps  36 + 12  0.00 ps       179.2 ps           -2.9 to -0.2 ps
``fast``    189.6 and 164.2 ps  36 + 12  0.00 ps       145.4 ps           -2.2 to -0.2 ps
=========== =================== ======== ============= ================== ==================

The 36 arcs are the latest model's and the 12 the early model's. The
earliest output path is that of ``reroute_mask[7]`` from its register,
which the early model covers. The output tables at the SDC's 4 fF read
below the timing with that load, as section 2.1 gives. The LEF's 2,757 pins
with 2,769 shapes, the netlist's 104,271 cells and the 106,236 wired nets of
each SPEF matched the database. The 200 signal nets without wiring are
inputs with no load inside the slice.

In shift mode the reference register of ``core_clk`` differs from the one
that sign-off chooses. With the kit's Liberty, OpenSTA disables the arc
through each port's clock gate while ``scan_en`` is high, so the mean covers
the ungated registers only (292.7 and 256.0 ps at SS on R10). The functional
SDCs take the registers that sign-off takes at every corner.

The following items are not checked:

- the LEF's blockages, and the GDS beyond its top cell and extent, such as
  its layers and the merged macro layouts
- the netlist's connections and the SPEF's values
- arcs that are not selected, arcs from a port to the other clock, the clock
  tree arcs of the clock ports, the input pin capacitance, and the reset and
  ``scan_en`` ports, which have no register check in functional mode

The views of the stale-tag ECO were built by ``make handoff
HANDOFF_DESIGNS=eco`` (4 threads, 756 s) on the final database of run E29,
and ``make check-views`` passed all 259 checks on them, with every selected
arc within 0.00 ps and the earliest output path 246.4 ps (SS), 179.2 ps
(TT) and 148.5 ps (FF) below its latest arc. E29 is not signed off
(section 9), so these views are not for release; E29c, which differs from
E29 by one rerouted net, has no views of its own. The ECO's views of run
H03 are E30's. Those built on E28's
database, which failed sign-off, were not checked. Release
1.0's views of both designs (run H01, on R08 and E19) passed all 259 checks
each; on the first pass's database (run F01) the check had found that the
views of that time were timed on pin loads alone, without the extracted
parasitics, and their clock-to-output arcs were about 200 ps short.

3 Outline and pins
==================

The outline is a rectangle 1.5 tall to 1 wide. The core is 145.26 x
219.51 um and the die 146.124 x 220.05 um, fixed at RTL freeze. The
pin edges are given in the following table. The exact positions are those of
the LEF.

====== ========================================================================
Edge   Pins
====== ========================================================================
West   ``snpN`` and ``rspN`` in port order, port 0 at the south end, each
       port in its own eighth of the edge, facing the link layers
East   ``chkN`` in the same order, level with the port's west pins, and
       ``reroute_mask`` in the middle, facing the crossbar
North  ``bpr0`` and ``bpr1``
South  ``ring_in_*``, ``ring_out_*``, clocks, resets and scan
====== ========================================================================

Horizontal pins are on M4 and M6 and vertical pins on M5 and M7. Signals
inside the slice use M1 to M7, and M8 and M9 carry its power, so no die
signal is routed over the slice.

A 24 x 24 um keep-out, with its lower-left corner at (12.0, 36.0) um from the
slice's lower-left corner and a 2 um halo, is left free of cells and signal
routing for the die's process and thermal monitor.

4 Clocks and resets
===================

The clocks are given in the following table.

============ ============ ======================================================
Clock        Frequency    Notes
============ ============ ======================================================
``core_clk`` 1.0 GHz      enters at the middle of the south edge, insertion
                          under 300 ps
``ring_clk`` 200 MHz      asynchronous to ``core_clk``, drives the ring ports
============ ============ ======================================================

In scan shift both clocks run at 100 MHz with ``scan_en`` at 1, and both
reset pins are held high. ``scan_en`` must be low in functional operation.

Each reset pin is asynchronous and active low. Counting the first rising
edge of a domain's clock after its pin rises as edge 1, the domain is active
from the cycle that begins at edge 3. No port accepts a transfer while the
logic behind it is in reset.

What each reset alone does at the ports is given in the following table.

============== =================================================================
Reset          Effect at the ports
============== =================================================================
``core_rst_n`` ``rspN_ready``, ``chkN_valid``, ``bprL_valid`` and
               ``reroute_mask`` go low at once and stay low until the core
               domain is active. No snooped read is recorded until then.
               Every access that the core domain has not captured when
               the pin falls is answered with an error response.
               Responses to reads snooped before the reset leave on ``chkN``
               as unexpected tags to source port 127. The ring keeps running.
``ring_rst_n`` ``ring_out_valid`` is low and no flit is taken or forwarded until
               the ring domain is active. An access in flight gets no
               response. All traffic on the core ports continues.
============== =================================================================

5 Register ring
===============

The nine slices of the die share one register ring. A request flit carries a
hop count, and a slice takes the flit when the count is 0 and otherwise
forwards it with the count reduced by one. The ring master therefore
addresses the k-th slice after it with hop count k (0 to 8), and no strap
numbers the slices. A slice sends its response flit with hop count 0, and
the slices after it forward response flits unchanged back to the master.

The ring has no backpressure. The master must keep at most one access in
flight on the whole ring, because a slice drops a request that arrives while
its own access is in progress. The master must also time out an access,
because a ring reset drops an access without a response. After such a drop a
write may or may not have taken effect, so software reads the register back
before it writes again. A write to ``SEQ_HI`` that may have started a load is
checked with ``SEQ_BUSY``.

6 Software sequences
====================

6.1 After a core reset alone
----------------------------

Software learns of a core reset alone from the die's reset control, which
drives ``core_rst_n``. The slice shows it only by the error responses to
ring accesses that it refuses.

The far end keeps its own sequence count for each endpoint, and a core reset
of the slice sets every transmit number to 0. The die must therefore hold
new reads on the slice's ports until the numbers are loaded again:

1. Read ``EPOCH`` until it is answered with a normal response, which shows
   that the core domain and the ring node are both out of reset.
2. For each port and each endpoint that the far end has counted, write
   ``SEQ_SEL`` with the endpoint in bits 7:0 and the port in bits 10:8, then
   ``SEQ_LO`` and ``SEQ_HI`` with the number that the far end will put in
   its next response from that endpoint. The write to ``SEQ_HI`` starts the load.
3. Read ``SEQ_BUSY`` until bit 0 is 0 before the next load.
4. Write ``EPOCH`` and ``FENCE`` again if they held values other than their
   reset values.
5. Let reads resume.

A load enters the port's request pipeline in a cycle in which no tracked
read is snooped on the port, so under a read in every cycle it does not
complete. Reads are held during the sequence for that reason.

6.2 Fence
---------

A port is fenced by this procedure:

1. Set ``FENCE`` bit N, keeping the other bits. ``reroute_mask`` bit N
   follows one register later, and the crossbar arbiter routes around the
   port.
2. Every live read of port N, and every read snooped on it while the bit is
   set, is answered on ``chkN`` with the code FENCE. Its buffer pointer is
   returned on ``bpr0`` (ports 0 to 3) or ``bpr1`` (ports 4 to 7) after the
   header has been transferred.
3. Read ``DRAIN`` until bit N is 1.
4. Clear ``FENCE`` bit N.

A read still waiting when the bit is cleared is answered with the code
TIMEOUT, and its pointer is not returned. A FENCE header waits on ``chkN``
while the port's pointer queue is full, so ``bprL_ready`` must never depend
on ``chkN``.

7 Port budgets
==============

The slice is laid out and signed off with the budgets given in the
following table. Each budget outside is the delay allowed to the die's logic
beyond the pin, in both directions. Every input is driven by a
``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

============================= =============== ============== ==============
Interface                     Clock           Budget outside Minimum delay
============================= =============== ============== ==============
``snpN_*``, ``rspN_*``        ``core_clk``    400 ps         0 ps
``chkN_*``, ``reroute_mask``  ``core_clk``    550 ps         0 ps
``bprL_*``                    ``core_clk``    450 ps         0 ps
``ring_in_*``, ``ring_out_*`` ``ring_clk``    2.0 ns         0 ps
============================= =============== ============== ==============

Both ring ports are registered in the slice. Paths between the two clocks
are bounded to 1.0 ns inside the slice and need no constraint outside it.

8 Power
=======

The slice is fed from 16 um bump pads over it, with each rail's bumps 40 um
apart on a checkerboard, and the die must place its bumps on that pattern.
The power figures are given in the following table. They are estimates.

============================ ================================================
Item                         Figure
============================ ================================================
Supply                       0.63 V at SS
Macros                       1.2 mW each, 19.2 mW for 16
Logic                        from the sign-off power check, with the activity
                             of the workload run
Whole slice on the workload  51.8 mW (sign-off runs S5 and S12, frozen)
Static IR drop in the slice  at most 3% per rail (18.9 mV); 2.22% on VDD
                             and 2.29% on VSS in runs S5 and S12
============================ ================================================

The macro figure is the requirement's figure, not a result of the abstract
macro view. The 3% is the slice's own share, measured from its bumps, so the
die's drop up to the bumps adds to it.

9 Stale-tag ECO
===============

The ECO changes what the slice does with a late response, as "Error
containment slice: specification", section 12, gives. A response with a good
CRC to a tag whose entry was retired by a timeout or injected parity answer
at age 3, with the port's fence bit clear, is dropped and counted in the
port's ``STALE`` counter, where the frozen design forwards it east as an
UNEXPECTED error. The differences that the die sees are the following.

- Registers: ``STALE`` of port N is at ring address 0x106 + 16N, bits 7:0,
  saturating at 0xFF and cleared by core reset. The frozen design answers
  those addresses with an error response.
- East lanes: a dropped response sends nothing east and nothing to its
  source; its credit of the output queue is returned.
- Pins, pin order, outline, power grid and bump pattern are those of the
  frozen design. The ECO's [frozen] sign-off table keeps ports, pins, pin
  order, outline and clock tree.
- Scan: 80 new scan flops join the chains. On E29 they are 877 long
  (chains 0 to 13), 876 (chain 14) and 873 (chain 15); release 1.0's E19
  had 877 (chains 0 to 12) and 873 (13 to 15). Test patterns must be made
  from the ECO's netlist.
- Release 1.1: the ECO on R10, the frozen database with the ring
  handshake repaired, is run E29 (the mended patch; its first layout E28t
  failed sign-off run S17 on the ``rtl`` check, since its patch read the
  ring reset without the synchronizer that the repaired register bank
  reads). E29's sign-off run S18 failed the ``routing`` check on one M5
  landing within the spacing rule of the routing obstruction over the
  keep-out's halo. E29c reroutes that net, and its sign-off run S19 passes
  ``routing`` and every other check and is SIGNOFF OPEN on two goals of
  the ECO alone: 8.36% of R10's nets rerouted against 8%, and wire growth
  5.04% against 2%. Setup is +10.2 ps at SS, hold +16.2 ps at FF, IR
  2.33% VDD and 2.24% VSS (an estimate), power 51.6 mW (an estimate), and
  its [frozen] table passes. ``make eco-own-checks`` gives a port register
  skew of 49.2 ps and a latest flop of 317.5 ps at SS (53.9 and 309.8 ps
  on R10). On R11, the frozen database now, the ECO is run E30, and its
  sign-off run S21 passes every check and is SIGNOFF OPEN on the same two
  goals: 8.12% of R11's nets rerouted and wire growth 5.04%. Setup is
  +12.2 ps at SS, hold +16.1 ps at FF, IR 2.34% VDD and 2.22% VSS (an
  estimate), power 51.6 mW (an estimate). ``make eco-own-checks`` gives a
  port register skew of 36.8 ps and a latest flop of 298.2 ps at SS (40.7
  and 296.3 ps on R11). E30's scan chains are 877 long (chains 0 to 13),
  876 (chain 14) and 873 (chain 15), as E29's. The figures of the next item
  are release 1.0's.
- Timing and views: the ECO has its own views in ``build/handoff/eco``,
  made from the final database of run E19. Its sign-off run S13 gives
  SIGNOFF PASS: setup +58.7 ps at SS, hold +15.7 ps at FF, no slew or
  capacitance pin over at any corner, IR 2.43% VDD and 2.13% VSS (an
  estimate), power 51.97 mW (an estimate), and its [frozen] table passes.
  Two own targets are missed: port register skew 50.7 ps and the latest
  flop's clock arrival 309.4 ps at SS (``make eco-own-checks``; 40.8 and
  295.5 ps on the frozen design), so a top that balances its clock to the
  ECO's views takes about 9 ps more mean latency. The port budgets and the
  SDC are those of the frozen design.

