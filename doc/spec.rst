=========================================
Error containment slice: specification
=========================================

1 Design
========

The error containment slice (ECS) sits between the link layers of eight
switch ports and the crossbar of the scale-up link switch die. It records
every read that its ports send, checks every returning response header
against that record, and answers every read that fails with a poison-marked
header to the read's own source port. A read fails when its response is
corrupted or out of sequence, when it times out, or when its port is fenced.
The die holds nine slices, one for every eight of its 72 ports. This slice is
implemented flat in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C).

Each port has a request tracker that snoops outgoing reads and writes an entry
for each one, indexed by its link tag, and a response checker that looks up
the entry of each response, checks it and retires it. An entry holds the
sequence number that the response must carry, taken from a 32-bit transmit
number kept for each of the port's 256 endpoints. A timer ages the entries,
and an error responder answers those that time out or are fenced. A register
ring node gives the die's ring master access to the epoch, the fence controls
and the error counters.

The main figures are given in the following table.

=========================== ==================================================
Item                        Value
=========================== ==================================================
Ports                       8, each with a request snoop, a response input and
                            a checked-response output
Throughput                  one request and one response per port per cycle,
                            on all eight ports at once
Outstanding reads per port  ``OUTSTANDING`` = 64 (64 to 128 accepted, section 11)
Response latency            4 core cycles, of 6 allowed, without contention
Memories                    16 ``fakeregfile_128x64`` (1R1W, 128 x 64 bits)
Logic                       about 48,000 cells, 17,000 of them flip-flops
                            (the plan's estimate)
Core outline                145.26 x 219.51 um, fixed at freeze (section 7.1)
Clocks                      ``core_clk`` 1.0 GHz, ``ring_clk`` 200 MHz,
                            asynchronous
Level                       one, ``ecs_slice``, flat
=========================== ==================================================

2 Interfaces
============

Every interface except the snoop uses valid and ready, and a transfer happens
at an edge where both are high. The slice only watches the snooped handshake
between a link layer and its peer, so all the snoop's signals are inputs and
the slice can never stall it. Field positions, the CRC, the error codes, the
register map and the outcome of every collision are given in "Error
containment slice: ports and registers" and are not repeated here.

The interfaces are summarized in the following table. Their timing budgets
are given in section 9.

============== ================================ ===== ========
Interface      Ports                            Edge  Clock
============== ================================ ===== ========
Request snoop  ``snpN_*``                       west  core_clk
Response in    ``rspN_*``                       west  core_clk
Checked out    ``chkN_*``                       east  core_clk
Reroute mask   ``reroute_mask``                 east  core_clk
Pointer return ``bprL_*``                       north core_clk
Register ring  ``ring_in_*``, ``ring_out_*``    south ring_clk
Clocks         ``core_clk``, ``ring_clk``       south
Resets         ``core_rst_n``, ``ring_rst_n``   south
Scan           ``scan_en``, ``scan_in/out``     south
============== ================================ ===== ========

The source of a read identifies it by its buffer pointer, since it allocates
one response buffer for each read. A response whose tag has no live entry is
sent east with source port 127, which the crossbar hands to the die's error
handler. A free entry's fields are never used, because they belong to an
earlier read or are unknown after power-up.

3 Clocks, resets and modes
==========================

3.1 Clocks and modes
--------------------

The clocks are given in the following table. The constraints name each clock
after its port.

============ =========== ============ ==============================================
Clock        ``func``    ``shift``    Domain
============ =========== ============ ==============================================
``core_clk`` 1.0 ns      10 ns        every unit but the ring side of the ring node
``ring_clk`` 5.0 ns      10 ns        ring ports, ring side of the register handshake
============ =========== ============ ==============================================

The two clocks are asynchronous. Uncertainty is 30 ps for setup and 10 ps for
hold in every mode, and OCV is 5% early and late. There are two timing modes.
``func`` is functional operation and also covers capture. ``shift`` is scan
shift at 100 MHz with ``scan_en`` held at 1. Crossings between the clocks are
bounded to 1.0 ns by ``set_max_delay``.

Each port runs on its own gated copy of ``core_clk``. The gate enable is the
set of conditions in section 4.6 of the ports and registers document, and it
also holds the gate open while the core domain is in reset, because the
logic behind it is reset synchronously.

3.2 Resets
----------

Each domain has one asynchronous active-low reset pin. The pin asserts the
domain's reset at once through a two-flop reset synchronizer, which releases
it on the domain's own clock. Everything else in the domain is reset
synchronously, since the kit's scan flip-flops have no asynchronous reset.
Each reset is also synchronized into the other domain, so the register
handshake is held idle while either side is in reset. There the reset
synchronizer holds the pulse and a two-flop synchronizer after it takes the
assertion as well as the release, because the handshake reads the other
domain's reset as data. A reset pulse of any width that meets the
synchronizer's minimum pulse width is enough, because the synchronizer holds
the reset for two edges after the pin rises and the logic is cleared at
those edges.

Counting the first rising edge of a domain's clock after its reset pin rises
as edge 1, the domain is active from the cycle that begins at edge 3.

A core reset alone does the following:

* It drives every ``rspN_ready``, ``chkN_valid``, ``bprL_valid`` and
  ``reroute_mask`` low as soon as the pin falls, and holds them low until
  the core domain is active. These outputs are gated by core reset
  synchronizers of their own, one for each of the west, east and north
  edges, so that the gates do not wait on the large tree of the synchronous
  reset. They may release a cycle apart from the main one in silicon, which
  is harmless because each gated output comes from a register that the main
  reset holds at 0.
* It clears every live bit, age and mark, every pipeline stage, output
  queue and pointer queue, the error counters, ``EPOCH`` (to its reset
  value) and ``FENCE``. The contents of the tables are not cleared. Each
  port takes its synchronous reset from a synchronizer of its own, placed
  with the port, and the shared units from one more. They may also release
  a cycle apart in silicon, which is harmless because no port can hand work
  to a shared unit, nor a shared unit to a port, within a cycle of release.
* It clears the written flag of every sequence-table word, so every
  transmit number reads as 0 afterwards.
* It records no snooped read until the domain is active. A read transferred
  at edge 4 or later is recorded.
* It makes the ring node answer with an error response every access that
  the core domain has not captured when the pin falls, and nothing of such
  an access is written. The ring node's copy of the core reset is released
  at the fourth ``ring_clk`` edge after the pin rises, which is always after
  the core domain is active. A request flit sampled at the third
  ``ring_clk`` edge after the pin rises, or earlier, is answered with the
  error command, and one sampled at the fourth edge or later is executed
  normally. The register bank takes no access until it has seen the ring
  node's copy asserted and released, so a request that the ring node raised
  before its copy was asserted is never executed after the reset.

In the first active cycle every ``rspN_ready`` is high and the epoch timer
starts a new epoch. Responses to reads snooped before the reset are answered
as unexpected tags. The far end keeps its own sequence counts, so software
must load the transmit numbers over the ring before reads resume (section
4.8). The ring domain keeps running throughout.

A ring reset alone clears the ring node. While the ring domain is not
active, ``ring_out_valid`` is low and no flit is taken or forwarded. An
access in flight is dropped without a response, and a write whose request had
already reached the core domain may or may not take effect. The core
registers and all traffic are not affected, and the core side of the
handshake returns to idle.

3.3 Scan
--------

The design has full scan in 16 chains, and every flip-flop but those of the
reset synchronizers is on a chain. The reset synchronizers use
asynchronous-clear flip-flops, which have no scan input in the kit, so both
reset pins are held high during test. At ``OUTSTANDING`` = 64 the design has
13,940 scan flip-flops, so each chain is 871 or 872 long, and one load takes
about 8.7 us at 100 MHz (run C01).

The chains follow these rules:

* Chains 0 to 14 hold core-domain flip-flops only. Chain 15 begins with
  every ring-domain flip-flop and continues with core-domain flip-flops
  behind one lockup latch, so no chain mixes domains without a lockup latch.
* A synchronizer's first stage is followed on its chain by its own second
  stage. No chain ends on a first stage, because its output must drive
  nothing but the second stage.
* Chains are ordered by placement and balanced to within a few flip-flops.
* The kit's scan flip-flops have only an inverted output, so every hop
  inverts and a chain of odd length unloads its data inverted. The
  stitching stage reports which (the 12 chains of 871 in run C01). The lockup latch is a ``DLLx1`` on
  ``ring_clk``.

Each port has one clock gate (the kit's ``ICGx1`` behind the
``ecs_clock_gate`` wrapper) with its test enable on ``scan_en``, so every
gated branch shifts while ``scan_en`` is 1. The macros are not scanned.

4 Units and pipelines
=====================

4.1 Units
---------

The RTL is one module per file. The units are listed in the following table.
The first five are instantiated once in each port.

===================== ===============================================================
Unit                  Function
===================== ===============================================================
``ecs_port``          one port with its clock gate and two table wrappers
``ecs_rsp_checker``   response capture, CRC check, lookup, compare, retire, output queue
``ecs_entry_state``   live bit, age and mark of each entry, ageing and fence marking
``ecs_err_responder`` picks marked entries and injects their answers
``ecs_req_tracker``   snoop capture, sequence update with forwarding, entry write
``ecs_ptr_return``    pointer queues of the 8 ports onto the two north lanes
``ecs_reg_bank``      core-side registers, counters and handshake, ``reroute_mask``
``ecs_ring_node``     ring hop, hop-count addressing, ring side of the handshake
``ecs_epoch_timer``   epoch counter and tick
wrappers              ``ecs_sram_1r1w``, ``ecs_clock_gate``, ``ecs_sync``,
                      ``ecs_reset_sync``
===================== ===============================================================

4.2 Request pipeline
--------------------

The request pipeline takes one read per cycle and never stalls. Edges are
counted from the snoop, as in the ports and registers document.

* R0 captures a tracked read at edge 0.
* R1 presents the destination endpoint's word address (endpoint divided by
  2) to the sequence table, which captures it at edge 1. The word's written
  flag, and whether the operation ahead writes the same word at edge 1, are
  registered at the same edge.
* R2 receives the word. When the operation ahead of it wrote the same word
  at edge 1, the word is replaced by the value written. The whole 64-bit word
  is forwarded, because the macro returns an undefined word when it is read
  and written at one edge. A word whose written flag is 0 is taken as zero.
  R2 stamps the endpoint's number into the entry and writes the whole word
  back at edge 2, with the number plus one in the endpoint's half and the
  other half unchanged. The write sets the word's written flag. The table's
  write mask is tied to all ones.

The entry is written to the outstanding-read table at the read's tag at edge
2, and the entry goes live at the same edge. Back-to-back reads to one
endpoint therefore get consecutive numbers, and reads to the two endpoints of
one word in consecutive cycles leave each other's half unchanged.

4.3 Response pipeline and output queue
--------------------------------------

The response pipeline takes one response per cycle. Edges are counted from
the response transfer.

* S0 is the input register, loaded at edge 0.
* S1 presents the tag to the outstanding-read table, which captures it at
  edge 1, and computes the header CRC.
* S2 receives the entry, reads the entry's state, checks parity, endpoint
  and sequence, chooses the code and retires the entry at edge 2. This edge
  is the decision.
* The checked header is then assembled with its poison bit, code and new CRC
  and written into the output queue at edge 3.

The table read, the compare and the poison select get no stage of their own,
since the latency bound includes them. The head of the output queue is the
output register at the east edge, so ``chkN_valid`` rises after edge 3 and
the earliest transfer on ``chkN`` is at edge 4. Answers leave in the order of
their decisions.

A response with a bad CRC answers and retires an entry only when the entry is
live and its endpoint and sequence number match the header. Otherwise the
response is counted and discarded, and its read is left to its timeout. A
corrupted tag therefore cannot retire another read or send poison to another
source.

``rspN_ready`` comes from a register fed by the queue's next free count.
``rspN_ready`` at edge t is set at edge t-1 from the state after edge t-2.
It is high when the headers in the output queue and in S2, each response or
injected answer in S0 and S1 or entering S1 at edge t-1, and the slot of
edge t-1, used or not, come to fewer than 5, or to 5 when the head is
transferred at edge t-1. No header is therefore ever dropped, and the rate
stays at one per cycle while the crossbar is ready. The depth is derived in section 10.1.

4.4 Entry state
---------------

Each entry has a live bit, a 2-bit age and a pending mark, kept in flip-flops
beside the table. S2 is the only place where an entry is retired. Timeouts
and fences only mark entries, and a marked entry is answered by the error
responder through the same pipeline. Whichever of a response and an injected
answer reaches its decision first answers the read, and the other finds the
entry retired.

The updates of one entry at one edge are given in the following table,
highest priority first.

=== ========================= =============================================
#   Event                     Update
=== ========================= =============================================
1   core reset                live, age and mark cleared
2   allocation (edge 2 of a   live set, age cleared, mark set to the port's
    snoop)                    fence bit
3   retirement at a decision  live and mark cleared. The age is kept after
                              an injected answer (TIMEOUT, FENCE or PARITY)
                              and cleared after a response.
4   fence bit set             mark set if live
5   epoch tick                age plus one if live and below 3, mark set if
                              live and at 3
=== ========================= =============================================

An allocation wins over a retirement of the same tag at the same edge. A
response whose decision falls on the edge at which its tag's new read is
allocated therefore answers the old read from the entry that S1 read, and the
new read stays live. A tick or a fence that marks an entry at its response's
decision is dropped. The age left at 3 after a timeout answer lets a late
response be told apart from one to a free tag until the tag is reused.

4.5 Error responder
-------------------

The error responder picks marked entries round robin, skipping tags whose
answer is already in the pipeline, and injects an answer into S1 in a cycle
in which S0 holds no response. Injected answers are counted against the same
queue credits as responses. While it has work, the responder holds
``rspN_ready`` low for one cycle in four, so it gets at least one slot in
every four under full traffic.

At its decision an injected answer retires its entry only if the entry is
live and marked and its tag was not allocated at the answer's table read or
at the decision. Otherwise it is cancelled and nothing is sent. The code is
FENCE when the port's fence bit is set at the decision and TIMEOUT otherwise.

4.6 Fence and pointer return
----------------------------

Each port's fence bit reaches the port through one register. While it is
set, every live entry of the port is marked, and each new entry is marked as
it is allocated, so reads that the link layer sends after the fence are
answered too. ``reroute_mask`` is driven from a register at the east edge.
``DRAIN`` bit N is 1 when port N has no live entry.

A FENCE answer at the head of the output queue is offered on ``chkN`` only
while the port's pointer queue has room. Its buffer pointer is pushed into
that queue at the edge where the header is transferred on ``chkN``, so a
pointer is offered on a north lane only after its poison header has left the
slice. Each port's pointer queue holds four pointers. Lane 0 serves ports 0
to 3 and lane 1 ports 4 to 7, round robin between ports with each port's order
kept. A pointer taken by a lane leaves its queue one edge later, so that
``bprL_ready`` reaches only the lane's registers, and the queue's room
returns one cycle after the take.

4.7 Epoch timer
---------------

The epoch timer gives a one-cycle tick every ``EPOCH`` core cycles, as the
ports and registers document states in section 4.2. The tick and the fence
bits fan out to all ports through one register stage in each port. A read is
marked between 3 and 4 epochs after its snoop, which is 3.1 to 4.1 us at the
reset value of 1,024 cycles. The timer holds one copy of its tick register
for each port, so that each copy can be placed near its port.

4.8 Transmit-number load
------------------------

The far end fills each response's sequence field from its own count of the
endpoint, which a core reset of the slice does not reach. The slice cannot
send its own number, because the descriptor has no room for it. After a core
reset alone, software loads each endpoint's transmit number from the far
end's count through ``SEQ_SEL``, ``SEQ_LO`` and ``SEQ_HI`` before reads
resume on that port, and waits for ``SEQ_BUSY`` to clear after each load.

The register bank holds a load as a request to the port until the port
reports it done. The load enters R0 in a cycle in which R0 captures no read
and passes down the request pipeline like a read, but writes no entry. It
reads its word at edge 1, takes the forwarded word when the operation ahead
wrote the same word, and at edge 2 writes the word back with the loaded
number in the endpoint's half. A load therefore meets reads exactly as reads
meet each other, and it takes effect between two reads. The port reports the
load done at that write. The write sets the word's written flag and writes
the other half as 0 if the word was unwritten. Under a read in every cycle a
load does not complete, so loads are made on a port without traffic.

5 Memories
==========

Each port owns two ``fakeregfile_128x64`` macros behind the
``ecs_sram_1r1w`` wrapper, with one clock for read and write. The
outstanding-read table is indexed by tag, and the sequence table holds two
32-bit transmit numbers per word. The macro's figures are given in the
following table.

========================= =====================================================
Item                      Value
========================= =====================================================
Size                      8.36 x 33.6 um (280.9 um2), 16 macros 4,494 um2
Pins                      every signal pin on the left edge, on M4
Power pins                M4 stripes across the macro
Blockage                  M1 to M4 over the whole macro
Clock to output           218 ps
Setup, hold               50 ps, 50 ps
Power for IR              1.2 mW per macro
========================= =====================================================

The timing figures come from a typical-only view with a 10% derate, and every
figure resting on this model is an estimate. The project supplies the
simulation model, in which a read of a word that is written at the same edge
returns X across the whole word.

The kit's view carries placeholder power tables of 1.345 pJ per clock edge,
which amount to over 5 mW per macro at 1 GHz, and the power check would add
them to the 1.2 mW figure. The power check is therefore given a run-time copy
of the view without its power tables, made by a committed script, so that
1.2 mW is each macro's whole figure. The result is marked as an estimate.

6 Registers and ring
====================

The register ring carries flits with a hop count. The slice takes a request
flit whose count is 0 and forwards every other request flit with the count
reduced by one, so no strap is needed to number the nine slices. Response
flits are forwarded unchanged. Both ring ports are registered.

An access passes to the core domain by a four-phase request and acknowledge
through two-flop synchronizers. The address and data are held stable until the
acknowledge, and the core captures the access on the request. Both sides
reset to idle, so a reset of either domain alone can neither start nor repeat
an access. The ring node holds its request high only while it waits for the
acknowledge, so the handshake returns to idle from every state. After either
reset the core side takes a request only once it has seen the request low,
and after a core reset only once it has also seen the ring node's copy of the
core reset asserted and released (section 3.2). The ring node raises its next
request a ring cycle after its copy is released at the earliest, and the core
side sees the release within four core cycles, so this needs a ``ring_clk``
period longer than three ``core_clk`` periods. At 200 MHz against 1 GHz the
margin is 2 ns. A faster ring clock could leave the request high before the
core side takes it, and the handshake would wait for the next reset.

The core side holds ``EPOCH``, ``FENCE``, ``DRAIN``, the transmit-number load
registers and six 16-bit saturating error counters per port. Each port sends
one-cycle count pulses to the counters, and a counter write at the same edge
as an increment wins.

7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle 1.5 tall to 1 wide, sized for 52% utilization.

::

   area   = (cell area + 4,494 um2 of macros) / 0.52
   width  = sqrt(area / 1.5)
   height = 1.5 x width

The plan's first estimate takes 9,800 um2 of cells, which gives 27,490 um2
and a core of about 135 x 203 um. The trial core of the first synthesis at
``OUTSTANDING`` = 64 (run S02, 12,086 um2 of cells) is 145.26 x 219.51 um:
its height is the macro pair's 33.75 um, rounded to rows, plus 86 steps of
the 2.16 um macro grid, and its width keeps the area.

The outline is fixed at RTL freeze from the frozen RTL's synthesis, with
every flip-flop counted as its scan twin (the scan stage's database,
85,281 cells). The derivation is given in the following table.

============================== ==============
Item                           Value
============================== ==============
Cells with scan                12,129 um2
Macros (16)                    4,494 um2
Area at 52%                    31,969 um2
Width, height at 1.5 to 1      146.0 x 219.0 um
Frozen core                    145.26 x 219.51 um (31,886 um2)
Utilization of the frozen core 52.1%
============================== ==============

The frozen core is the trial core, which is within 0.3% of the derived area.
It keeps its height on the macro grid, so the macro and pin positions stay
where the trial layouts put them. The die adds one row and eight sites on
each side. The positions below are for the first estimate, and the
floorplan script places the macros and pins from the outline that it finds
by query.

7.2 Pins
--------

Pins follow the data flow. Horizontal pins are on M4 and M6 and vertical ones
on M5 and M7. The pin edges are given in the following table.

====== ============================================================
Edge   Pins
====== ============================================================
West   ``snpN`` and ``rspN`` in port order, port 0 at the south end,
       each port in its own eighth of the edge
East   ``chkN`` in the same order, level with the port's west pins,
       and ``reroute_mask`` in the middle
North  ``bpr0`` and ``bpr1``
South  ring, clocks, resets and scan
====== ============================================================

Each port has 196 pins on the west edge and 130 on the east edge, about one
every 130 nm of its 25.4 um eighth.

7.3 Keep-out
------------

The process and thermal monitor keep-out is 24 x 24 um, with its lower-left
corner at (12.0, 36.0) um from the lower-left corner of the slice's die
area, snapped to the row and track grid. It has a 2 um halo, and the
keep-out with its halo blocks placement and every signal layer (M1 to M7). It lies across the paths of ports 1 and 2, whose nets route around
it.

7.4 Macros
----------

The 16 macros form two columns of back-to-back pairs, one pair per port. The
even column's left edge is at x = 44 um, with the outstanding-read table
facing west (R0) and the sequence table facing east (MY). The odd column's
left edge is at x = 84 um, with the sequence table facing west and the
outstanding-read table facing east. Even ports look up in the west band and
odd ports in the east band, and the request logic of every port lies in the
middle channel, so logic density is about even across the three bands.

The first placement of the pairs is given in the following table, as the
lower edge of each pair.

========== ========== ========== ========== ==========
Column     Port, y    Port, y    Port, y    Port, y
========== ========== ========== ========== ==========
Even       0, 0       2, 64      4, 110     6, 169.4
Odd        1, 21      3, 72      5, 122     7, 169.4
========== ========== ========== ========== ==========

Each pair sits near its port's eighth of the height, except that no pin face
may look at the keep-out. Port 2's pair is moved above the halo for that
reason, and port 0's pair ends below it. The top pairs sit flush with the
core's upper edge and the even bottom pair with its lower edge. The channels
between pairs are at least 12.4 um against a minimum of 9 um. Room for delay
cells is left in front of each pin face (section 8.1). The output queues of
the even ports sit in the middle channel, with only their heads at the east
edge.

7.5 Spare cells
---------------

The late change to stale-tag handling (section 12) adds a drop condition to
S2 and an 8-bit counter per port. A group of spare cells (flip-flops, NAND,
NOR, XOR, AND-OR, inverters and buffers, 52 cells and a tie cell) is placed beside each
outstanding-read table from the first layout, and free sites are left beside
the register bank for the counters.

8 Clock tree and power
======================

8.1 Clock tree
--------------

``core_clk`` enters at the middle of the south edge and is built as one
tree. Each port's gated branch is balanced against the free-running logic.
The macros' clock pins hang on a buffer fed from the first or second level
of their port's gated branch, whichever brings them nearest 100 ps ahead of
the flip-flops that drive their inputs at SS. The advance reached is
reported, not held to a target, because the macro hold of 50 ps and the macro
read paths are judged by the slack check at every corner, and delay cells at
the macro inputs cover the hold. ``ring_clk`` has its own small tree in the ring
node's region by the south edge. The targets are a skew under 40 ps at the
port registers and an insertion delay under 300 ps.

Every path from the clock pin to a flip-flop passes seven buffers, or six
and the port's clock gate. With LVT buffers the latest flip-flop was clocked
at 370.6 ps at SS (run C02), so the tree is built of SLVT buffers, about 500
cells. After the tree, port registers clocked more than 36 ps ahead of the
latest port register are moved behind a small delay buffer on their leaf
net, in two rounds, since the leaf nets' wire lengths alone spread them over
about 50 ps.

LVT is the primary threshold, so flip-flops are LVT. Flip-flops are about a
third of the cells, and the 28% cap on SLVT would be exceeded before any
repair if they were mapped to SLVT. Apart from the clock buffers, SLVT is
used only in timing repair.

8.2 Power grid
--------------

The power grid is given in the following table. M6 and M7 carry no power and
are left to signals.

====== =========== =============================================================
Layer  Direction   Use
====== =========== =============================================================
M1, M2 horizontal  rails along the rows
M5     vertical    straps over the logic and over the macros, joined to the
                   macros' M4 stripes
M8     horizontal  straps, with vias stacked from M5
M9     vertical    straps, fed from the bumps
====== =========== =============================================================

The die feeds the slice from 16 um bump pads over it, with each rail's bumps
40 um apart on a checkerboard. Each rail's pads lie on a 40 um square array,
and the VSS array is offset from the VDD array by 20 um in x and y, with the
die's centre midway between a VDD and a VSS pad. The IR analysis takes each
bump as several source points on the M9 straps under its pad. Static drop
must stay within 3% per rail, which is 18.9 mV at 0.63 V, as the slice's own
share of the die's drop.

The straps were sized from the first IR run. With M8 and M9 straps of 1.6 um
at a 21.6 um pitch, only 5 of the 15 pads of each rail covered a strap of
their own rail, and the drop was 12.8% on VDD and 10.0% on VSS (run S1). The
grid now runs one M9 strap of each rail under every column of pads and one M8
strap of each rail under every row, 1.6 um wide, at 2.4 um either side of the
pad's centre line and a 20 um pitch, so every pad covers a strap of its own
rail. An estimate of the drop on the same route with this grid gave 2.1% on VDD
and 1.95% on VSS. The sign-off IR check on the routed database of run R02
gives 2.69% on VDD and 3.12% on VSS, with the worst drop at two corners of
the die, beyond the outermost straps of each rail, so the grid still needs
straps or a ring along the die's edges.

A via stack from M5 to M8 as tall as the 1.6 um M8 strap left M6 pads
taller than the 0.64 um that M6 allows (M6.W.2) and M7 pads shorter than the
V7 array above them (V7.M7.EN.1) in run S1. Each stack now has six rows of
cuts at a 78 nm pitch, with 0.444 um pads on M6 and M7, and costs no signal
track.

9 Timing budgets
================

The budgets are measured against the mean clock arrival at the registers. The
time left inside is the clock period less 30 ps of setup uncertainty less the
budget outside. The interface budgets are given in the following table.

============================= ================ ======================================
Interface                     Budget outside   Left inside
============================= ================ ======================================
West in (``snp``, ``rsp``)    400 ps input     570 ps, pin to first register
West out (``rspN_ready``)     400 ps output    570 ps, register to pin
East (``chk``, mask)          550 ps           420 ps
North (``bpr``)               450 ps           520 ps
Ring                          2.0 ns of 5.0 ns 2.97 ns
============================= ================ ======================================

The minimum input and output delays are 0 ps. At the fast corner a west
input reaches its register about 18 ps too early for hold, so hold buffers are
planned at the west inputs.

The paths through the macros carry the macro clock advance of section 8.1,
planned at 100 ps. Their budgets at SS are given in the following table, as
estimates of the plan. The advance reached on the layout is smaller (17.1 ps
for the farthest macro in run R02), which moves budget from the macro output
paths to the macro input paths, and the slack check judges both.

============================== ======================================= =========
Path                           Derivation                              Budget
============================== ======================================= =========
register to macro input        1000 - 30 - 100 advance - 50 setup      820 ps
macro output to register (S2)  1000 - 30 + 100 advance - 218           852 ps
sequence read to table writes  1000 - 30 - 218 - 50                    702 ps
============================== ======================================= =========

The last path is the R2 update, from the sequence table's output through the
source select, the increment of both halves and the half select to both
tables' write inputs. The selects are registered in R1. Both
ends are on the advanced branch, so the advance cancels. The budgets are
before OCV and before the register's own setup or clock-to-output.

10 Sizes and margins
====================

10.1 Output queue
-----------------

The depth of the output queue follows from the ready loop. When
``chkN_ready`` falls at edge t, the head stays in the output register, three
headers are in S0, S1 and S2, and one more response is transferred at edge t
because ``rspN_ready`` for that edge was registered before the fall was
seen. The queue must therefore hold 1 + 3 + 1 = 5 headers. At full rate with
the crossbar ready, one header is in the queue, three are in flight and one
is due, which is again 5, so ``rspN_ready`` stays high. Each entry holds the
128-bit header and its control bits, about 130 bits.

10.2 Latency
------------

A response transferred at edge 0 is decided at edge 2, enters the output
register at edge 3 and is transferred at edge 4. The latency is 4 cycles of
the 6 allowed. No stage may be added between the table read and the
decision, so the margin of 2 cycles stays unused.

10.3 Tables
-----------

Both tables have 128 words of 64 bits. The outstanding-read table has one
word per tag, laid out as in the following table.

========= =================================================
Bits      Field
========= =================================================
31:0      expected sequence number
47:32     buffer pointer
54:48     source port
62:55     destination endpoint
63        even parity, so the word holds an even number of ones
========= =================================================

The sequence table holds 256 endpoints of 32 bits, which is 8,192 bits or
128 words. Endpoint 2w is in bits 31:0 of word w and endpoint 2w+1 in bits
63:32. Each port also keeps 128 written flags, one per word, and 512 bits of
entry state.

11 Outstanding reads and cell count
===================================

The slice is planned for 128 outstanding reads per port, and 64 to 128 are
accepted after trial synthesis. The plan's estimates of the cells of each
unit are given in the following table. They are estimates, not results.

===================== ================== ==================
Unit                  Cells per instance Instances
                      (plan's estimate)
===================== ================== ==================
``ecs_rsp_checker``   2,800              8
``ecs_entry_state``   1,600              8
``ecs_req_tracker``   1,000              8
``ecs_err_responder`` 500                8
``ecs_port``          100                8
``ecs_reg_bank``      2,500              1
``ecs_ring_node``     600                1
``ecs_ptr_return``    300                1
``ecs_epoch_timer``   100                1
===================== ================== ==================

The unit estimates add up to about 51,500 cells, above the 48,000 on which
the first outline estimate rests. The entry state and the error responder
scale with ``OUTSTANDING``, and the tables stay at 128 words in either case.

The first synthesis (ORFS, corner WC, LVT, hierarchical, run S01 in the run
records) was made at ``OUTSTANDING`` = 128 and repeated at 64 (run S02). The
logic cells of each unit, buffers and macros aside and summed over the
instances, are given in the following table.

===================== ========= ================ ================
Unit                  Instances Cells at 128     Cells at 64
===================== ========= ================ ================
``ecs_rsp_checker``   8         36,950           36,937
``ecs_entry_state``   8         27,452           13,316
``ecs_req_tracker``   8         13,853           13,902
``ecs_reg_bank``      1         5,525            5,525
``ecs_err_responder`` 8         5,000            5,457
``ecs_ptr_return``    1         3,068            3,068
``ecs_ring_node``     1         381              381
``ecs_epoch_timer``   1         163              163
``ecs_port``          8         112              112
wrappers              38        45               45
Total                           92,549           78,906
===================== ========= ================ ================

At 128 the flat netlist held 100,068 cells, of them 15,941 flip-flops and
10,225 inverters, most of which turn the kit's QN-only flip-flops back to
true outputs. At 64 it held 85,044 cells with 13,965 flip-flops. The response
checker is larger than planned because each port holds three header-wide
pipeline registers and a five-entry output queue of 112-bit headers, and
computes two 112-bit CRCs. ``OUTSTANDING`` is set to 64, the value in the
accepted range that comes nearest the planned 48,000 cells. The response
checker, the request tracker and the shared units do not depend on it, so
no value in the range reaches the plan's figure, and no function is cut or
added to approach it. The error responder grows by 457 cells at 64
because its round-robin pick was added between the two runs.

12 ECO provision
================

12.1 Change
-----------

After the first sign-off pass, stale-tag handling changes. A response to a
tag that a timeout has left stale is dropped and counted in a new 8-bit
counter of its port, where the frozen design sends it east as UNEXPECTED to
source port 127. The retirements that leave a tag stale are given in section
4.2 of "Error containment slice: ports and registers". The change is made in
S2 of each port, beside the outstanding-read table, and in the register bank.
The other sections of this document describe the frozen design (commit
7740ff3), and this section gives only what the stale-tag ECO changes. The
changed outcomes are given in "Error containment slice: ports and registers",
marked "stale-tag ECO".

12.2 Retired entries
--------------------

The entry state does not record which answer retired an entry, so a stale
tag is told by its age. A tag is stale when its entry is not live and its age
is 3 at the response's decision. No age changes while an entry is not live,
so the state lasts until the tag is allocated again or the core domain is
reset.

The frozen RTL keeps the age after every injected answer (row 3 of the table
in section 4.4), so a read answered FENCE at age 3 would be left stale. The
ECO therefore also clears the age when an injected answer is decided while
the port's fence bit is set, as it does after a response. The fence bit is
the one that chooses between the codes FENCE and TIMEOUT. The age of an entry
that is not live is given in the following table.

======================================== ===================================
Last event on the tag                    Age
======================================== ===================================
response                                 0
injected answer with the fence bit set   0
(FENCE, or PARITY)
injected answer with the fence bit clear kept: 3 after a mark by the epoch
(TIMEOUT, or PARITY)                     timer, 0 to 3 after a mark by the
                                         fence
core reset                               0
======================================== ===================================

A read that the fence marked and that is answered TIMEOUT after ``FENCE`` was
cleared keeps the age that it had, so its late response is dropped at age 3
and sent as UNEXPECTED below it. Setting the age to 3 at every TIMEOUT answer
instead would change the input logic of all 128 age flip-flops of a port,
where the fence term needs one gate. That is more than twice the spare cells
of a port, and each of those inputs is also an endpoint of the path from
``s1_seq`` through the compare and the retirement, which the ECO leaves
alone.

12.3 Drop
---------

A response with a good CRC to a stale tag is dropped at its decision. The S2
valid register (``s2_valid``) stays low, so nothing enters the output queue,
nothing is sent east and no pointer is returned to the source. No entry
changes, because an entry that is not live is never retired. The tag stays
stale, so each further response on it is dropped as well. The drop is counted
by the port's ``STALE`` counter and not by ``UNEXPECTED``.

The queue credit is reserved when the slot is granted and is counted while
the response is in S0 and S1. The header in S2 is counted by ``s2_valid``,
which a dropped response never sets, so the credit is returned at the
decision edge with no added logic. This is the same path as for a discarded
bad-CRC response or a cancelled injected answer, and ``rspN_ready`` and the
error responder's slots follow the frozen rules.

12.4 Precedence
---------------

The stale bit acts only where the frozen design sends UNEXPECTED, that is on
a response with a good CRC whose entry is not live. A bad CRC is discarded
and counted as CRC as before, because its tag may be corrupt, and a live
entry is checked as before. Injected answers are not affected, and one whose
entry is not live is cancelled as before. The outcomes of the collisions are
given with cases 5 and 17 to 20 of the collision table in "Error containment
slice: ports and registers". They follow from the entry state:

* An allocation at the decision edge of a response writes the entry at that
  edge, and the decision uses the state before it. A response to a stale tag
  is then dropped, and the new read is live.
* A fence marks only live entries, so a stale tag stays stale while its port
  is fenced.
* A core reset clears every age. A ring reset reaches no core register, so
  drops are counted through it.

12.5 Timing
-----------

The stale bit reaches the checker through the mark select that it already
reads, so no select is added. A free entry never holds a mark, because every
event that clears the live bit also clears the mark. Each entry's input to the
mark select therefore carries the mark while the entry is live and "age is 3"
while it is not, through one gate per entry between the entry's flip-flops and
the select. The checker takes the looked-up mark of an entry that is not live
as its stale bit. It uses nothing from the table word. Every frozen use of the
looked-up mark is qualified by the live bit, so injected answers see the same
value as before, and the marks that the error responder reads are unchanged.

At S2 the stale bit enters only the good-CRC, not-live side of the select that
forms ``s2_valid``, and the ``UNEXPECTED`` and ``STALE`` count pulses. It does
not reach the endpoint and sequence compares, the retirement signals, the
header or the update of any entry. The decision path from the S1 sequence
register through the compare to the entry's mark (``s1_seq`` to
``entry_mark``, the worst setup path of run R01) is therefore unchanged. The
added gate lies on the path from the entry's flip-flops through the mark
select to the retirement of an injected answer. That path runs beside the S1
tag's path into the select, and no load is added to the S1 tag register.

The age clear of section 12.2 comes after the frozen logic of each age
register. The frozen synthesis merged the kept age into each entry's
retirement logic, so the injected flag has no gate input that stands for the
kept age alone. The layout patch therefore clears the age at each age
register's data pin when a fenced injected answer retires the entry. The
signal is formed from the S1 valid, injected and clobber flags, the port's
fence register (``fence_set``), the looked-up live bit and mark and a
predecode of the S1 tag, and the gate at the data pin adds one level to the
paths into ``entry_age``. The S1 tag register takes one inverter of load on
each bit. The ECO's run record gives the worst setup slack to ``entry_mark``
and to ``entry_age`` from ``s1_seq``, before and after the change.

12.6 Counters
-------------

The new registers are given in the following table.

=============== ====== ======== =============================================
Address         Access Reset    Function
=============== ====== ======== =============================================
0x106 + 16N     RW     0x0000   bits 7:0, ``STALE`` counter of port N
=============== ====== ======== =============================================

Each address is counter 6 of its port's counter block, which the frozen
design answers with an error response. The counters behave as the other
error counters, with the width, saturation and edges given in section 5.2 of
"Error containment slice: ports and registers". They are cleared by core
reset and are not affected by ring reset.

The count pulse ``stale_event`` is loaded at the decision on the port's gated
clock, beside ``s2_busy``. That register is set at the same edge and keeps the
port's clock gate open for the next edge, which clears the pulse, so the pulse
lasts one cycle on an idle port too. The register bank takes the pulse into
``stale_seen`` on the free-running clock at the next edge and increments the
counter at the edge after that.

12.7 Unchanged
--------------

The ports and their pin positions, the outline of section 7.1, the macros
and their places, the other registers with their addresses and reset values,
the codes and header formats, the latency and order of answers, the ready
rule and the clock gating stay as in the frozen design. Fewer than 2% of the
frozen instances move, and the same limits apply. The change needs more
logic cells than the 42 among the 52 spare cells of a port, so new cells are
placed beside the logic that they read and feed, and spares of the same
master serve where they lie within 10 um (section 12.8).

12.8 Added logic
----------------

The registers that the change adds are given in the following table. Every
frozen register keeps its name, so the frozen netlist's registers still match.

======================================== ====== ========= ===========================
Register                                 Bits   Instances Function
======================================== ====== ========= ===========================
``u_portN.u_rsp_checker.stale_event``    1      8         ``STALE`` count pulse,
                                                          loaded at the decision
``u_reg_bank.stale_seen``                8      1         count pulses, registered
                                                          once before the increment
``u_reg_bank.stale_counter``             8 x 8  1         ``STALE`` counters
======================================== ====== ========= ===========================

The added cells were counted from a yosys-only synthesis, not from the layout
flow, in which the frozen and the patched RTL went through one script
(``make eco-cells`` of commit 11d8a45, with the RTL patch of commit 7a59b33).
The script keeps the hierarchy, maps to the kit's LVT cells at SS and lets
ABC map without restructuring, so every unit that the change does not touch
has the same cells in both netlists. The absolute counts are higher than in
the flow's synthesis (98,604 cells for the frozen design against 85,044 in run
S02), and only the differences are meant to be used. They are given in the
following table.

=================== ========= ======== ======== ====== ===========
Unit                Instances Frozen   ECO      Added  Added flops
=================== ========= ======== ======== ====== ===========
``ecs_entry_state`` 8         20,584   20,976   392    0
``ecs_rsp_checker`` 8         41,984   42,024   40     8
``ecs_reg_bank``    1         8,085    8,691    606    72
other units                   27,951   27,951   0      0
Total                         98,604   99,642   1,038  80
=================== ========= ======== ======== ====== ===========

Each port adds 54 cells (53 gates and one flip-flop, 6.2 um2), and the
register bank adds 606 cells (534 gates and 72 flip-flops, 70.1 um2). The
120 um2 in all is 0.4% of the frozen core, so its utilization rises from
52.1% to about 52.5%. A fresh mapping folds part of each entry's gate into the
leaves of the mark select, which is why a port adds 49 cells in the entry
state rather than 64. These figures come from a synthesis of the
patched RTL and are not those of the layout ECO.

The layout ECO is a logic patch of the frozen synthesized netlist. It keeps
every frozen cell and net and adds only the changed logic, written against
the frozen netlist's registers, nets and pins by name. The patch is derived
from the frozen netlist by a script, which finds each entry's pins on the
mark select, the gates that form the mark and live lookups of each port and
the registers by their synthesized names, and checks each find by simulating
the frozen gates on random register states. The patch is then mapped with
the frozen synthesis's cell choices. Its cells are given in the following
table (make eco-synth of commit f7f3a16).

======================================== ======= ===============================
Function                                 Cells   Count
======================================== ======= ===============================
stale bit on the select pins (``OA31``)  512     one an entry
inverters of the live bit                251     one an entry without a frozen
                                                 inverter of its live bit
inverters for inverted select pins       61      one for each such pin
age clear at the data pins (``OA21``)    1,024   two an entry
tag inverters and predecode              240     30 a port
drop, counters, clear and read logic     391     mapped by ABC
``STALE`` flip-flops                     80      one a port and 72 in the bank
Total                                    2,559
======================================== ======= ===============================

The patch is 1,521 cells more than the estimate of 1,038. The stale bit takes
the one gate an entry that the estimate counted, but 312 inverters come with
it, because the entry flip-flops give only their inverted outputs. The rest
is the age clear. The frozen synthesis merged the kept age into each entry's
retirement logic, so the age clear takes a gate at each of the 1,024 age data
pins, with a tag predecode in each port, where a synthesis of the patched RTL
needs a gate a port. The frozen netlist with the patch applied is the
netlist that the ECO's equivalence check proves the final netlist against.
Its unchanged logic keeps its frozen structure, so that proof is as strong as
the frozen design's, and the RTL check compares it with the patched RTL as it
compares the frozen netlist with the frozen RTL.

The 80 added flip-flops are the kit's scan flip-flops (``SDFH``), never the
spare ``DFFHQN`` flops, which have no scan input. Each is stitched into the
nearest link of a chain of its clock domain, never behind a synchronizer's
first stage, and the chains stay within four of each other in length. The
ECO design therefore has 14,020 scan flip-flops in the 16 chains of section
3.3, whose rules hold unchanged. On the first pass's database (run S1's), the
mapping gave chains of 873 to 877, and ``make scan-shift`` passed all 16
chains of its netlist; the chain lengths of the ECO on the closure database
are given in its run record.

13 Verification and sign-off
============================

13.1 Models
-----------

The ordering rules of the slice (tag ownership, sequence and exactly one
answer) are model-checked in Murphi with ``make model``, outside CI. The
models are given in the following table.

============================ ===================================================
Model                        Contents
============================ ===================================================
Message-level Murphi model   snoops, responses, epoch ticks, fence, tag reuse and
                             pointer return as messages, in which a message that
                             a state does not expect is an error
Cycle-level Murphi model     both pipelines, the entry state, the output queue and
                             the sequence table, cycle by cycle, at one port, two
                             tags and two endpoints sharing one word, with only
                             the stalls and forwards of section 4
============================ ===================================================

Both check ownership of tags and buffer pointers, the data of each answer,
order and freedom from deadlock. Every counterexample becomes a bench test.
Each model must finish within five minutes, and a model that is cut down to
do so lists what it leaves out. The runs, their state counts and their limits
are given in "Error containment slice: protocol models".

The message-level model found one fault in the rules as first written. A
response with a bad CRC whose sequence or endpoint field is also corrupt
matches no live entry and is discarded, but a link layer that freed the tag
on that response let a new read on the same tag overwrite the entry that was
still live, so the old read was never answered. The ports and registers
document now requires the link layer to hold such a tag until the read's
timeout answer (section 4.1 there). The model keeps the old link layer as a
run that must find the fault, and the bench run ``test=errors`` sends
garbled bad-CRC responses on four ports and requires a TIMEOUT answer for
each.

Writing the models settled these points, all now stated in the ports and
registers document: a bad CRC is judged against the entry's fields before
their parity, ENDPOINT is decided before SEQUENCE, an allocation at the edge
at which the fence bit rises is marked, an allocation wins over a retirement
at one edge and a retirement over a tick's mark, and an injected answer whose
entry is written at its table-read edge is cancelled even when the new entry
is marked. Deadlock of the cycle-level model is checked only on a cut of it
(one endpoint, no sequence data), where the longest wait of a marked entry
for its answer was found to be 10 cycles with the crossbar ready.

13.2 Testbench
--------------

The self-checking top-level testbench is written from this specification
and the ports and registers document by someone other than the RTL's author.
A transaction-level reference model predicts every checked header, returned
pointer and register value. Its far-end model keeps its own endpoint counts
and is not reset with the core domain. The bench runs are given in the
following table.

====================== ============================================================
Run                    Contents
====================== ============================================================
``test=workload``      sustained traffic on all ports, prints
                       ``FIGURE requests_per_cycle``, ``FIGURE responses_per_cycle``
                       and ``FIGURE response_latency_cycles``, and gives the
                       activity for power
``test=errors``        bad CRC (tag bits included, and corrupt sequence or
                       endpoint fields left to their timeout), sequence,
                       endpoint, never-issued and already-answered tags
``test=timeout``       entries aged to their timeout answer over several epochs,
                       all 64 entries of each port on one tick, the order of
                       injected answers, an epoch of over 4,096 cycles
``test=fence``         fence under traffic, reads snooped while fenced, pointer
                       return with ``chkN_ready`` held low, clear before drain
``test=backpressure``  ``chkN_ready`` and ``bprL_ready`` held low and toggled at
                       random, no header lost
``test=collide``       a response, an epoch tick, a fence and a tag reuse on one
                       entry in every order, and the collisions of the ports and
                       registers document
``test=reset_core``    core reset alone in mid-traffic, then transmit numbers
                       loaded from the far end before reads resume
``test=reset_ring``    ring reset alone in mid-traffic and mid-access
``test=after_reset``   an access in the first cycle after each reset ends, reads
                       to every endpoint right after a core reset
``test=ring_regs``     every register, counters cleared one at a time, error
                       responses, hop forwarding, transmit-number loads, and
                       each transmit number carried across every bit
``test=parity``        a faulty parity bit in one table word
                       (``+sram_parity_fault=9``), answered PARITY on every port
``test=slots``         the error responder's slot on ``rspN_ready``, one cycle
                       in four and never closer
====================== ============================================================

Saturation of the 16-bit counters is not tested, because it needs 65,535
events of one kind.

For the stale-tag ECO, the reference model keeps a stale flag for each tag of
each port. The flag is set by an injected answer decided at age 3 with the
fence bit clear and cleared by an allocation of the tag and by core reset.
The model predicts a drop and a ``STALE`` increment for a good-CRC response
to a flagged tag, and the register model takes ``STALE`` at 0x106 + 16N,
where the frozen model expects an error response. The ECO adds no run, and
its checks are added to the runs as given in the following table.

====================== ============================================================
Run                    Checks added for the stale-tag ECO
====================== ============================================================
``test=errors``        late good-CRC responses to stale tags on every port, and a
                       response to tag 64 + k, never issued, while entry k is
                       stale, answered UNEXPECTED
``test=timeout``       late responses after TIMEOUT answers, several on one stale
                       tag, and one stale response on an idle port whose clock
                       gate has closed, after which ``STALE`` reads 1
``test=fence``         late responses to reads answered FENCE at age 3 and below
                       it, all UNEXPECTED, and to reads marked by the fence and
                       answered TIMEOUT after ``FENCE`` was cleared, at age 3 and
                       below it
``test=collide``       cases 5 and 17 to 20 of the collision table, and a stale
                       tag reused with the late response at edges 0 and 2 of the
                       snoop, never at edge 1
``test=parity``        an injected PARITY answer at age 3, with the fence bit
                       clear and set, followed by a late response
``test=reset_core``    ``STALE`` cleared by core reset, and a late response after
                       a core reset answered UNEXPECTED
``test=reset_ring``    drops during a ring reset counted
``test=ring_regs``     ``STALE`` of every port read, written and cleared one at a
                       time, bits 15:8 read as 0, a write at an increment, and
                       saturation at 0xFF after 255 drops on one stale tag
====================== ============================================================

Each run with stale-tag checks clears and reads back ``STALE`` of every port
around its tallied stretches and prints ``FIGURE stale_injected``,
``FIGURE stale_dropped``, ``FIGURE stale_counted`` and
``FIGURE stale_port_misses``. ``test=ring_regs`` also prints
``FIGURE stale_limit``, the value read after 275 drops on one port. The ECO's
sign-off goals require no port miss, at least 8 late responses in a run and a
limit of exactly 255.

The throughput goal is 8 requests and 8 responses per cycle summed over the
ports in steady state, and the latency goal is at most 6 cycles.

13.3 Other simulations
----------------------

A short four-state simulation (Icarus) applies each reset and checks that no
control output (valids, readies, ``reroute_mask`` and the ring outputs) is
unknown after it. A scan shift simulation passes a pattern through every
chain.

13.4 Sign-off
-------------

The slice has one level, ``ecs_slice``, whose sign-off configuration includes
the locked limits, in the modes ``func`` and ``shift``. CI runs
``signoff run --only lock,design,bench``, the flow through global placement,
``signoff run --early`` and the floorplan check on every landing.
``make signoff`` rebuilds the slice from a clean checkout to GDS, ECO
included, and runs the command and the project's own checks. Coverage runs
in CI from RTL freeze on. The project's
own checks cover the four-state simulation, the scan shift simulation, the
SLVT share and the floorplan (utilization, keep-out, pin sides, macro
orientation, chains and routing layers), and on the final layout the clock
tree's insertion and skew at the port registers, with the macro advance
reported as a figure. Flat timing
across a hierarchy does not apply, because the slice is one flat level, and
its IR limit is not shared with a lower level for the same reason.

13.5 RTL freeze
---------------

The RTL is frozen at commit 7740ff3, the last commit that changed ``rtl/``.
The structure and crossing checks of sign-off pass on the netlist of run G02
without an RTL change, once the lockup latch, the always-zero top bit of the
error code and the unused descriptor bits are listed. After freeze an RTL
change needs a reason from a report, the review table or a failing test, and
the outline of section 7.1 stays as it is.
