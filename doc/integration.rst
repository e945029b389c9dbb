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

================ ============================ ===============================================
View             File                         Contents
================ ============================ ===============================================
GDS              ``ecs_slice.gds``            layout of ``ecs_slice`` with the macros' layout
                                              merged
LEF              ``ecs_slice.lef``            abstract with outline, pins, blockages and
                                              power pins
Liberty          ``ecs_slice_<corner>.lib``   timing model of the ports in functional mode
SPEF             ``ecs_slice_<corner>.spef``  extracted parasitics of the routed database
Netlist          ``ecs_slice.v``              flat Verilog netlist of the routed database
SDC              ``func.sdc``, ``shift.sdc``  constraints of the functional and scan shift
                                              modes
================ ============================ ===============================================

The Liberty and SPEF views are written at the corners given in the following
table. Each corner is written in an openroad session of its own, so no view
takes another corner's delays. The kit's extraction rules have a single
process corner, and the three SPEF files therefore hold the same parasitics.

=========== ======= ======== ============
Corner      Process Supply   Temperature
=========== ======= ======== ============
``slow``    SS      0.63 V   100 C
``typical`` TT      0.70 V   25 C
``fast``    FF      0.77 V   0 C
=========== ======= ======== ============

Timing figures that involve the macros rest on a typical-only macro view with
a 10% derate, and they are estimates.

2.1 Timing model
----------------

The model is written by OpenSTA from the functional SDC, with ``scan_en`` held
at 0, on the corner's SPEF. Each data input has setup and hold checks
against the rising edge of its clock, and each output a clock-to-output
delay from that edge as a table over the load. The checks are single values
that do not depend on the input slew. Derates, uncertainty and port delays
are not in the model, and the die's constraints must supply them.

The SDC's ``set_driving_cell`` lines are left out when the model is written,
because OpenSTA counts a port's driving cell into the model. The clock port's
buffer then enters every arc, and the die's own driver is counted a second
time. On the slow views of section 2.3 the drivers moved the clock-to-output
arcs by 38 ps and the checks by up to 25 ps.

The model has the following limits:

- The output arcs hold the latest arrival only. A hold check at the die
  against these arcs is optimistic by the spread of the paths to the pin,
  which was up to 243 ps at SS and 157 ps at FF on the checked outputs
  (``reroute_mask``, driven from its register and from a reset
  synchronizer). Hold across the slice's boundary must be checked with the
  netlist and the SPEF.
- An output table holds the block's arrival with the SDC's 4 fF load at the
  pin's own capacitance, which is the wiring inside the slice. At a load of
  4 fF the tables of the frozen views of run R06 read from 1.5 to 11.2 ps
  above the arrival with that load.
- ``VDD`` and ``VSS`` appear as plain input pins.

2.2 View checks
---------------

``make check-views`` checks each view of each design against its source. It
fails on a mismatch and on a missing file. The checks are given in the
following table.

========= ========================================= ==========================================
View      Source                                    Rule
========= ========================================= ==========================================
GDS       die area of the database                  one top cell ``ecs_slice``, extent equal
                                                    to the die
LEF       pins and die area of the database         same pin names, directions, uses, layers
                                                    and rectangles, size equal to the die
Liberty   OpenSTA on the database with the          same ports, and the selected arcs within
          corner's SPEF                             1 ps
SPEF      signal nets of the database               same names as the nets with wiring
Netlist   cells of the database                     same number of each cell with a signal pin
SDC       ``flow/sdc``                              equal byte for byte
========= ========================================= ==========================================

The ports are grouped by interface and direction, such as the inputs of
``snpN``. For each group, check (setup, hold or clock to output) and edge,
the arc with the largest value in the model is selected, together with the
arc of the group's worst port in OpenSTA. Each selected port is timed alone
from an input delay of 0, or to an output delay of 0, on its clock. The SDC's
clocks, mode, exceptions and loads are kept, and its derates, uncertainty,
port delays and drivers are left out, as in the model. An output table is
read at the pin's own capacitance. ``make check-views-cases`` runs the check
on bad copies of the views and requires each to fail. The copies have a
missing Liberty file, an edited SDC, a LEF pin moved by one track, a LEF
size changed, a renamed GDS top cell, a GDS shape beyond the die, a netlist
cell removed, a SPEF net removed, one setup arc raised 5 ps above its
group's largest, and a slow model written with the SDC's driving cells.

2.3 Check results
-----------------

The frozen views of release 1.0 were built by ``make handoff
HANDOFF_DESIGNS=frozen`` on the final database of run R08 (the database of
sign-off run S12, byte-identical to R06's, on which the views were first
built and checked to the same figures), and ``make check-views`` passed all
135 checks on them. The results are given in the following table.

=========== ======== ============== ================== =====================
Corner      Arcs     Largest        Earliest output    Output tables at
            compared difference     path below its arc 4 fF, against timing
=========== ======== ============== ================== =====================
``slow``    36       0.00 ps        243.4 ps           +4.7 to +11.2 ps
``typical`` 36       0.00 ps        187.6 ps           +3.3 to +7.2 ps
``fast``    36       0.00 ps        157.2 ps           +1.5 to +5.0 ps
=========== ======== ============== ================== =====================

The LEF's 2,757 pins with 2,769 shapes, the netlist's 104,090 cells and the
106,061 wired nets of each SPEF matched the database. The 200 signal nets
without wiring are inputs with no load inside the slice. On the first
pass's database (run F01) the check had found that the earlier views were
timed on pin loads alone, without the extracted parasitics, and their
clock-to-output arcs were about 200 ps short.

The following items are not checked:

- the LEF's blockages, and the GDS beyond its top cell and extent, such as
  its layers and the merged macro layouts
- the netlist's connections and the SPEF's values
- arcs that are not selected, arcs from a port to the other clock, the clock
  tree arcs of the clock ports, the input pin capacitance, and the reset and
  ``scan_en`` ports, which have no register check in functional mode

The ECO's views of release 1.0 were built by ``make handoff
HANDOFF_DESIGNS=eco`` on the final database of run E19 (the database of
sign-off run S13, which passes; see section 9), and ``make check-views``
passed all 135 checks on them: 36 arcs a corner within 0.00 ps of the
corner's timing and the earliest output path 171.3 ps below its arc at FF,
with the LEF, GDS, netlist and SPEF against the database. The same items
are left unchecked. Both designs' views were built in release run V02's
build folder.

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
               Every ring access is answered with an error response.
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

A load completes only in a cycle without a read in the port's request
pipeline, which is why reads are held during the sequence.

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
- Scan: 80 new scan flops join the chains, which become 877 long (chains 0
  to 12) and 873 (chains 13 to 15) in place of 871 and 872. Test patterns
  must be made from the ECO's netlist.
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

