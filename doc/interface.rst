==========================================
Error containment slice: ports and registers
==========================================

1 Conventions
=============

Every core-domain interface is sampled at the rising edge of ``core_clk`` and
every ring-domain interface at the rising edge of ``ring_clk``. A transfer on
a valid/ready interface happens at an edge where valid and ready are both
high. Once valid is high it stays high, with its data unchanged, until the
transfer. Bit 0 is the least significant bit of every field. ``N`` is a port
number from 0 to 7 and ``L`` a north lane number, 0 or 1.

Edges are counted from a transfer. "Edge 0" is the edge at which a request
or response is transferred, and "edge k" is the k-th rising edge of
``core_clk`` after it.

Text that names the stale-tag ECO applies only to the design after the change
given in section 12 of "Error containment slice: specification". All other
text holds for both the frozen design and the ECO.

2 Ports
=======

The top-level ports are listed in the following table.

============================ ===== ===== ===== ========= ==========================================
Port                         Dir   Width Edge  Clock     Function
============================ ===== ===== ===== ========= ==========================================
``snpN_valid``               in    1     west  core_clk  snooped read valid
``snpN_ready``               in    1     west  core_clk  snooped read ready (the peer's)
``snpN_desc``                in    64    west  core_clk  read descriptor (section 3.1)
``rspN_valid``               in    1     west  core_clk  response header valid
``rspN_hdr``                 in    128   west  core_clk  response header (section 3.2)
``rspN_ready``               out   1     west  core_clk  response header accepted
``chkN_valid``               out   1     east  core_clk  checked or poison header valid
``chkN_hdr``                 out   128   east  core_clk  checked or poison header (section 3.3)
``chkN_ready``               in    1     east  core_clk  crossbar accepts the header
``reroute_mask``             out   8     east  core_clk  bit N set while port N is fenced
``bprL_valid``               out   1     north core_clk  buffer pointer valid on lane L
``bprL_ptr``                 out   16    north core_clk  returned buffer pointer
``bprL_ready``               in    1     north core_clk  lane L accepts the pointer
``ring_in_valid``            in    1     south ring_clk  incoming flit valid
``ring_in_hop``              in    4     south ring_clk  hop count
``ring_in_cmd``              in    2     south ring_clk  flit command (section 5.1)
``ring_in_addr``             in    10    south ring_clk  register address
``ring_in_data``             in    16    south ring_clk  write or read data
``ring_out_valid``           out   1     south ring_clk  outgoing flit valid
``ring_out_hop``             out   4     south ring_clk  hop count
``ring_out_cmd``             out   2     south ring_clk  flit command
``ring_out_addr``            out   10    south ring_clk  register address
``ring_out_data``            out   16    south ring_clk  write or read data
``core_clk``                 in    1     south           core clock, 1.0 GHz
``ring_clk``                 in    1     south           ring clock, 200 MHz, asynchronous to core_clk
``core_rst_n``               in    1     south           core domain reset, asynchronous, active low
``ring_rst_n``               in    1     south           ring domain reset, asynchronous, active low
``scan_en``                  in    1     south           scan shift enable
``scan_in``                  in    16    south           scan chain inputs
``scan_out``                 out   16    south           scan chain outputs
============================ ===== ===== ===== ========= ==========================================

``scan_en`` must be low in functional operation. ``scan_out`` is driven low
until the chains are stitched in the layout flow.

3 Headers
=========

3.1 Read descriptor
-------------------

A read is snooped at an edge where ``snpN_valid``, ``snpN_ready`` and the
read flag are all high. The slice never stalls the snoop. The descriptor
fields are given in the following table.

========= ======= ==================================================
Bits      Field   Meaning
========= ======= ==================================================
6:0       tag     link tag, index into the port's outstanding-read table
14:7      dest    destination endpoint
21:15     source  source port of the die (0 to 71)
37:22     ptr     buffer pointer allocated by the source
38        read    read flag; only reads are tracked
63:39     --      not used by the slice
========= ======= ==================================================

The link layer uses tags 0 to ``OUTSTANDING``-1 (section 6). A read with a
larger tag is not tracked.

3.2 Response header
-------------------

The response header fields are given in the following table.

========= ========= ================================================
Bits      Field     Meaning
========= ========= ================================================
6:0       tag       link tag of the read answered
14:7      endpoint  responding endpoint
46:15     seq       end-to-end sequence number
50:47     status    far-end status, passed through unchanged
83:51     attr      response attributes, passed through unchanged
111:84    --        reserved, covered by the CRC, not forwarded
127:112   crc       header CRC over bits 111:0
========= ========= ================================================

3.3 Checked header
------------------

The checked header sent on ``chkN_hdr`` is given in the following table.

========= ========= ================================================
Bits      Field     Meaning
========= ========= ================================================
6:0       tag       tag of the read answered
14:7      endpoint  endpoint of the response or of the entry
46:15     seq       sequence number of the response or of the entry
50:47     status    status of the response, 0 in an injected answer
83:51     attr      attributes of the response, 0 in an injected answer
90:84     source    source port of the entry, 127 if no entry matched
106:91    ptr       buffer pointer of the entry, 0 if no entry matched
107       poison    1 for every code but OK
111:108   code      error code (section 3.5)
127:112   crc       CRC over bits 111:0 of this header
========= ========= ================================================

A header built from a response carries its tag, endpoint, seq, status and
attr fields. An injected answer (timeout or fence) carries the tag of its
entry, the entry's destination endpoint as endpoint and the entry's expected
sequence number as seq.

3.4 CRC
-------

Both CRC fields use CRC-16/CCITT-FALSE: polynomial x^16 + x^12 + x^5 + 1
(0x1021), initial value 0xFFFF, no reflection and no final XOR. The 112 bits
are fed most significant bit first, starting with bit 111. Check values are
given in the following table.

================================== ========
112-bit value                      CRC
================================== ========
0                                  0xA96A
all ones                           0xC321
0x123456789ABCDEF0123456789ABC     0x64E3
================================== ========

3.5 Error codes
---------------

The codes of the checked header are given in the following table.

===== ============ ================================================
Code  Name         Cause
===== ============ ================================================
0     OK           CRC good, entry live, endpoint and sequence match
1     CRC          bad CRC, and the entry is live and its endpoint and sequence match the header
2     SEQUENCE     CRC good, entry live, endpoint matches, sequence differs
3     ENDPOINT     CRC good, entry live, endpoint differs
4     TIMEOUT      injected answer of an entry marked by the epoch timer
5     FENCE        injected answer of an entry on a fenced port
6     UNEXPECTED   CRC good and the entry is not live (in the stale-tag ECO, also not stale)
7     PARITY       CRC good, entry live, table word fails its parity check
===== ============ ================================================

The code of a response is decided in the order CRC, UNEXPECTED, PARITY,
ENDPOINT, SEQUENCE, OK, and the first that applies is sent. A bad CRC is
judged against the entry's endpoint and sequence fields as read, before their
parity.

A response whose CRC is bad and that does not match a live entry in both
endpoint and sequence is discarded. It is counted as a CRC error, nothing is
sent east, and the read it may belong to is left to its timeout. This keeps a
corrupted tag from retiring another read.

In the stale-tag ECO, a response with a good CRC to a stale tag (section 4.2)
is dropped. Nothing is sent east, no entry changes, and it is counted by the
port's ``STALE`` counter and not as UNEXPECTED. The order is then CRC, drop,
UNEXPECTED, PARITY, ENDPOINT, SEQUENCE, OK.

A PARITY answer is sent to source port 127 with pointer 0 and retires the
entry, because the entry's own source field cannot be trusted. This holds for
an injected answer too, whose table word fails its parity check, and no
pointer is then returned.

4 Operation
===========

4.1 Tracking and checking
-------------------------

A tracked read snooped at edge 0 on port N takes the current transmit number
of its destination endpoint on port N as its expected sequence number, and
the transmit number is incremented. Its entry is live from edge 2.

A response transferred on ``rspN`` at edge 0 is answered on ``chkN``. Without
backpressure, ``chkN_valid`` is high for the first time after edge 3, so the
earliest transfer on ``chkN`` is at edge 4. That difference, four cycles, is
the response latency. A response that matches a live entry retires it,
whatever the code, except a discarded CRC failure. Answers leave ``chkN`` in
the order of their decision.

An answer is built from the entry's source port and buffer pointer, so every
tracked read is answered exactly once, to its own source: by its response,
by a timeout answer, or by a fence answer.

``rspN_ready`` is registered. It falls when the output queue has too little
room left for the headers already in the pipeline. While the port has a marked
entry it is also low in exactly one cycle of every four, to give the error
responder a slot, so two such cycles are never closer than four cycles apart.
No header is ever dropped.

Marked entries are answered in rising tag order, starting above the tag
injected last, whether or not that answer was cancelled, and wrapping round
to the lowest marked tag.

A response must not be transferred earlier than edge 2 after the snoop of the
read it answers. A response with the same tag that answers an older read must
not be transferred at edge 1 after the snoop either, because its table read
falls on the edge at which the new entry is written. The outcome of such a
response is undefined. The link round trip is far longer than two cycles, so
only a late response to a retired read can meet the edge.

The link layer frees a tag when it passes on a response whose CRC is good. It
must not free the tag of a response with a bad CRC, whose tag, endpoint or
sequence field may be corrupt, before the read has been answered by its
timeout. Otherwise a new read on that tag could overwrite an entry that is
still live, and the old read would get no answer. The link layer's own tag
timeout must therefore exceed four epochs plus the time the answer waits in
the output queue.

4.2 Timeout
-----------

Each entry has a 2-bit age, cleared when the entry is allocated. The epoch
timer gives a tick every ``EPOCH`` core cycles. A tick adds one to the age of
every live entry below 3 and marks every live entry whose age is 3. A marked
entry is answered by an injected answer with code TIMEOUT. A read is thus
marked between 3 and 4 epochs after its snoop. ``EPOCH`` = 0 stops the ticks.
The timer restarts when ``EPOCH`` is written and when the core domain
leaves reset.

In the stale-tag ECO, an injected answer that is decided at age 3 while the
port's fence bit is clear leaves its tag stale. Its code is TIMEOUT, or PARITY
when the table word fails its parity check. Every read marked by the epoch
timer is at age 3. The tag stays stale until it is allocated again or the core
domain is reset, and a response with a good CRC to a stale tag is dropped
(section 3.5). Every other retirement leaves the tag not stale. These are a
response, an injected answer decided while the fence bit is set (code FENCE or
PARITY), and an injected answer at age 2 or below. The last can only be the
answer to a read marked by the fence and answered after ``FENCE`` was cleared
(case 10 of section 4.4). The fence bit meant here is the one that chooses
between the codes FENCE and TIMEOUT (section 4.3).

4.3 Fence
---------

Setting ``FENCE`` bit N marks every live entry of port N. While the bit is
set, each new entry of port N is marked as it is allocated. Each marked entry
is answered by an injected answer, with code FENCE while the bit is set and
code TIMEOUT otherwise. Software keeps the bit set until ``DRAIN`` bit N is
1. ``reroute_mask`` bit N equals ``FENCE`` bit N, delayed by one register.

A FENCE answer is offered on ``chkN`` only while port N's pointer queue has
room. When it is transferred on ``chkN``, its buffer pointer is queued and
then offered on a north lane. So a pointer is never returned before the
poison header that carries it has left the slice. Lane 0 returns the pointers
of ports 0 to 3, and lane 1 those of ports 4 to 7. Each port's pointers leave
in the order of their headers. The order between ports on one lane is free.
Each port's pointer queue holds 4 pointers, and each lane has one output
register besides.

4.4 Collisions
--------------

Every case in which two events meet on one entry, word or register is given
in the following table with its outcome. "Decision" is the edge at which the
answer to a response or an injected answer is decided and the entry retired,
edge 2 after the response transfer.

=== ============================================= ==================================================
#   Case                                          Outcome
=== ============================================= ==================================================
1   response and epoch tick on one entry          Whichever of the response and the timeout answer
                                                  reaches the decision first answers the read. If
                                                  the tick marks the entry at the decision edge of
                                                  the response, the response answers and the mark is
                                                  dropped. A response decided after the timeout
                                                  answer is handled as in case 5. Which of the two
                                                  answers is free.
2   fence with responses and injected answers in  Whichever of the response and the injected answer
    flight                                        reaches the decision first answers the read. The
                                                  injected answer has code FENCE while the fence bit
                                                  is set. A response decided before the fence marks
                                                  the entry is answered normally, and one decided
                                                  after a FENCE answer as in case 17.
3   tag reused in the cycle its response is       Legal. The response answers and retires the old
    accepted                                      read, and the new read is live from its edge 2. A
                                                  response one edge after the snoop is not allowed
                                                  (section 4.1).
4   response to a free tag                        UNEXPECTED to source 127, pointer 0. No entry
                                                  changes.
5   response to an entry retired by a timeout     UNEXPECTED to source 127, as case 4. In the
    answer                                        stale-tag ECO it is dropped and counted in
                                                  ``STALE`` when the tag is stale (section 4.2), as
                                                  it is after every TIMEOUT answer to a read marked
                                                  by the epoch timer.
6   injected answer whose tag is reallocated      The answer is cancelled and the new read keeps its
    at its table read                             entry and its mark. The new read is answered later.
7   back-to-back reads to one endpoint            Consecutive transmit numbers, in snoop order.
8   reads in consecutive cycles to the two        Each endpoint gets its own next number, and the
    endpoints of one sequence-table word          other half of the word is unchanged.
9   counter increment and counter write at one    The write wins and the counter reads 0 (section
    edge                                          5.2).
10  ``FENCE`` bit cleared with marks pending      The marked entries are answered with code TIMEOUT and
                                                  their pointers are not returned.
11  transmit-number load and reads on the         The load takes effect between two reads, and the
    same port                                     read after it takes the loaded number.
12  ring access during a core reset               Answered with the error command. Nothing is
                                                  written.
13  ring access after a reset ends               After a core reset, a request flit sampled at the
                                                  third ``ring_clk`` edge after ``core_rst_n`` rises,
                                                  or earlier, is answered with the error command, and
                                                  one sampled at the fourth edge or later is executed
                                                  normally. After a ring reset, an access in the first
                                                  active ring cycle is executed normally.
14  ring reset with an access in flight           No response flit is sent. A write whose request had
                                                  reached the core domain may or may not take effect.
15  core reset with an access in flight           Answered with the error command, unless the core
                                                  domain captured the access before the reset. Such
                                                  an access may be answered normally, a read with
                                                  the value at its capture.
16  request flit for this slice while an access   Dropped without a response.
    is in progress
17  response to an entry retired by a FENCE       UNEXPECTED, as case 4. In the stale-tag ECO it is
    answer, an injected PARITY answer or a        dropped and counted in ``STALE`` only when the tag
    TIMEOUT answer after ``FENCE`` was cleared    is stale (section 4.2), which a FENCE answer never
                                                  leaves it.
18  response to a retired read, its tag allocated UNEXPECTED, and the new read is live from that
    again at the response's decision              edge. In the stale-tag ECO the response is dropped
                                                  and counted when the tag was stale before the
                                                  allocation (section 4.2), and the new read is live
                                                  from that edge.
19  response with a bad CRC to a free tag, stale  Discarded and counted as CRC in both designs
    or not                                        (section 3.5).
20  response to an entry retired by a timeout     UNEXPECTED, also in the stale-tag ECO, because the
    answer, with a core reset in between          reset ends the stale state (section 4.2).
=== ============================================= ==================================================

4.5 Resets
----------

Each reset is asserted asynchronously and released through two flip-flops
in its own domain. Counting the first rising edge after the reset pin rises as
edge 1, the domain is active from the cycle that begins at edge 3.

A core reset clears every entry, mark, pipeline stage, output queue and
pointer queue, returns every register of section 5.2 to its reset value, and
clears every written flag of the
sequence tables, so every transmit number reads as 0 afterwards. While the
core domain is not active, ``rspN_ready``, ``chkN_valid``, ``bprL_valid``
and ``reroute_mask`` are low and no snooped read is recorded. Each
``rspN_ready`` is high in the first active cycle. A read snooped in an
active cycle is recorded. Responses to reads snooped before the reset are
UNEXPECTED. The ring domain keeps running.

The far end keeps its own count of each endpoint, which a core reset does not
reach. Before reads resume after a core reset alone, software loads each
endpoint's transmit number from the far end's count through the
``SEQ_*`` registers (section 5.2).

A ring reset clears the ring node. ``ring_out_valid`` is low while the ring
domain is not active, and no flit is taken or forwarded, so the ring is open
at this slice until the reset ends. The core registers and all
traffic are not affected.

4.6 Clock gating
----------------

Each port runs on its own gated copy of ``core_clk``. The gate is open in
every cycle in which the port has a snoop or a response at its inputs, any
work in a pipeline, queue or pointer queue, a marked entry, an epoch tick,
a change of its fence bit or a transmit-number load. The gating is not
visible at the ports.

5 Register ring
===============

5.1 Flits
---------

A flit is one ring cycle with ``ring_in_valid`` high. There is no
backpressure on the ring. ``ring_out`` is driven from registers, and a flit on
``ring_in`` reaches them through the hop logic alone. The commands
are given in the following table.

===== ==================== =================================================
cmd   Name                 Meaning
===== ==================== =================================================
0     read request         read the register at ``addr``
1     write request        write ``data`` to the register at ``addr``
2     response             access done; ``data`` is the read value, or the
                           request's data for a write
3     error response       access refused; ``data`` is 0
===== ==================== =================================================

A request flit with a hop count above 0 is forwarded on ``ring_out`` in the
next ring cycle with the hop count reduced by one. A request flit with hop
count 0 is taken by this slice. When its access is done, a response flit is
sent with hop count 0 and the request's address. Response flits are forwarded
unchanged. A forwarded flit goes ahead of a response of this slice that is
ready in the same cycle. The ring master keeps at most one access in flight.

An access crosses to the core domain by a four-phase request and acknowledge
through two-flop synchronizers. A read takes the value of the register at
the edge at which the core domain captures the request.

5.2 Registers
-------------

The registers are 16 bits wide and are given in the following table.
Unlisted bits read as 0 and ignore writes. An access to an unlisted address
is answered with an error response. A write to a read-only register is
answered normally and changes nothing.

=============== ====== ======== =========================================================
Address         Access Reset    Function
=============== ====== ======== =========================================================
0x000 EPOCH     RW     0x0400   epoch length in core cycles; 0 stops the ticks
0x001 FENCE     RW     0x0000   bits 7:0, fence bit of each port
0x002 DRAIN     RO     0x00FF   bits 7:0, port has no live entry
0x003 SEQ_SEL   RW     0x0000   bits 7:0 endpoint, bits 10:8 port, of the next load
0x004 SEQ_LO    RW     0x0000   bits 15:0 of the transmit number to load
0x005 SEQ_HI    RW     0x0000   bits 31:16; a write starts the load of {SEQ_HI, SEQ_LO}
0x006 SEQ_BUSY  RO     0x0000   bit 0, a load is in progress
0x100 + 16N + k RW     0x0000   error counter k of port N (table below)
0x106 + 16N     RW     0x0000   stale-tag ECO only, bits 7:0, ``STALE`` counter of port N
=============== ====== ======== =========================================================

A write to ``SEQ_HI`` while ``SEQ_BUSY`` is 1 is answered with an error
response and starts nothing. The load uses the values of ``SEQ_SEL`` and
``SEQ_LO`` held when ``SEQ_HI`` was written, so both may be written again
during a load. A load enters the port's request pipeline in a cycle in
which no tracked read is snooped on the port, and takes effect between the
reads around it (case 11), so under a read in every cycle it does not
complete. It is meant for a port without traffic.

The error counters of each port are given in the following table. Each
saturates at its largest value, and a write of any value clears it.

== ============ ===== ============== ==================================================
k  Counter      Width Design         Counts
== ============ ===== ============== ==================================================
0  CRC          16    both           every response with a bad CRC, answered or discarded
1  SEQUENCE     16    both           answers with code SEQUENCE
2  ENDPOINT     16    both           answers with code ENDPOINT
3  TIMEOUT      16    both           answers with code TIMEOUT
4  UNEXPECTED   16    both           answers with code UNEXPECTED
5  FENCE        16    both           answers with code FENCE
6  STALE        8     stale-tag ECO  responses dropped because their tag is stale
== ============ ===== ============== ==================================================

Answers with code PARITY are not counted. In the stale-tag ECO, bits 15:8 of
``STALE`` read as 0 and ignore writes, and it saturates at 0xFF. In the
frozen design its address is unlisted.

A counter increments at edge 2 after the decision of the answer, discard or
drop that it counts, which is edge 4 after a response's transfer. A read
captured at that edge returns the value before the increment, and a read
captured at any later edge includes it. A write captured at edge c clears the
counter, and the events decided at edges c-2 and c-1 are not counted. An event
decided at edge c or later is counted.

6 Parameters
============

The parameter of ``ecs_slice`` is given in the following table. It is set
once for the design and never overridden.

=============== ======= ================================================
Parameter       Value   Meaning
=============== ======= ================================================
``OUTSTANDING`` 64      outstanding reads per port (64 to 128 accepted)
=============== ======= ================================================
