=========================================
Error containment slice: design review
=========================================

1 Findings
==========

The architecture plan was reviewed before design work by working concrete
cases through it and recomputing its budgets. Findings R1 to R10 come from
that review and S1 to S5 from a second review of the plan. Every case held
for the plan as written, and each fix is now part of "Error containment
slice: specification" or "Error containment slice: ports and registers".
M1 was found later by the message-level Murphi model, in the rules as first
specified. Where a row is covered by a bench run or a layout check, the
covering run is named on the closure database: the bench runs and the
layout checks of run S5 (``runs/r06_closure_signoff.rst``) on the database
of run R06. The Murphi models are runs of ``make model``
(``model/README.rst``). E1 to E11 come from a review of the stale-tag ECO's specification
(section 12), made in the same way with only the requirements and the changed
specification.

The findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Tag 17 is freed by its response and reused by a new read a cycle later.
       An epoch tick that times out the entry while the response is in S1
       leaves the old read unanswered, and the queued timeout answer then
       reads the new read's entry, which is answered twice.
     - high
     - Only S2 retires an entry. Ticks and fences only mark it, the first of a
       response and an injected answer to reach its decision answers, and the
       other is cancelled.
     - cycle-level Murphi model (``make model``), ``test=collide`` (bench
       of run S5)
   * - R2
     - When ``chkN_ready`` falls at full rate, the registered ``rspN_ready``
       still admits four to seven headers against two skid entries. The
       excess is lost after S2 has retired its entries.
     - high
     - An output queue of five headers, sized from the ready loop, with
       ``rspN_ready`` fed by its free count and injected answers counted
       against the same credits.
     - ``test=backpressure``, ``test=workload`` (bench of run S5)
   * - R3
     - With a toggle handshake, a ring reset alone makes the core see a change
       and execute an access nobody issued, and a core reset alone replays the
       last access onto the reset registers.
     - high
     - A four-phase handshake that both sides reset to idle, with each reset
       synchronized into the other domain to hold it idle, its assertion as
       well as its release. After a core reset the core side takes no access
       until it has seen the ring node's copy of the reset asserted and
       released and the request low, and the ring node's request is high only
       while it waits for the acknowledge.
     - ``test=reset_core``, ``test=reset_ring``, ``test=after_reset``
       (bench of run S5, with edges 3 and 4 after a core reset checked from
       run S16 on), ``make handshake`` and ``make reset-copies`` (run S16)
   * - R4
     - A read right after reset reads a sequence-table word that was never
       written, so its entry holds an unknown number and a good response is
       poisoned.
     - high
     - A written flag per word, cleared by core reset. An unwritten word reads
       as zero and its first write writes both halves.
     - four-state reset simulation (``make xcheck`` at f86f09a),
       ``test=after_reset`` (bench of run S5)
   * - R5
     - The power check adds the 1.2 mW of each macro to the placeholder clock
       power of its view, about 5.4 mW, and the IR drop of the grid then reads
       about 6%.
     - high
     - The power check reads a copy of the view without power tables. Each
       bump is fed as several source points, and M8 and M9 are sized from the
       first IR run.
     - run S5 (power, ir) on the closure database of run R06
   * - R6
     - Port 2's pair, centred on its eighth of the height, put the
       outstanding-read table's pin face 1.64 um from the keep-out's halo,
       with no room for the lookup logic.
     - high
     - The even column is stacked so that no pin face looks at the keep-out.
     - floorplan check in CI, the placement of run P07
   * - R7
     - A response to a free tag took its source and pointer from the stale
       word of an earlier read, or from X after power-up, and poisoned a live
       buffer of another source.
     - medium
     - A free entry's fields are never used. The answer goes to source 127
       with pointer 0 and the code UNEXPECTED.
     - ``test=errors`` (bench of run S5), four-state reset simulation
       (``make xcheck`` at f86f09a)
   * - R8
     - A macro clock advance of 50 ps at SS shrinks to under 30 ps at FF,
       while the macro's 50 ps hold does not, so registers that drive the
       macro inputs directly miss hold by up to 8 ps.
     - medium
     - The advance is about 100 ps at SS, and delay cells at the macro inputs
       cover the rest, with room left in front of each pin face.
     - run S5 (slack, hold at FF at the macro inputs) on the closure
       database of run R06
   * - R9
     - With 0 ps minimum input delay, a west input reaches its first register
       about 18 ps too early for hold at FF.
     - medium
     - The 0 ps minimum stands, since it is the specification's limit. Hold
       buffers are planned at the west inputs.
     - run S5 (slack, hold at FF from the west inputs) on the closure
       database of run R06
   * - R10
     - Flip-flops are about a third of the cells, so mapping them or the
       clock buffers to SLVT would break the 28% cap before any repair.
     - medium
     - LVT is the primary threshold, and SLVT is used only in repair.
     - ``make check-targets`` (SLVT share) on the closure database of run
       R06
   * - S1
     - A response and a new read on its tag are transferred at one edge. S2
       read the live bit after the new entry went live and retired the tag a
       cycle later, so the new read lost its entry. An old read that had timed
       out could also be answered twice.
     - high
     - The response's decision is at edge 2, the edge at which the new read is
       allocated, and the allocation wins, so the new read survives. An
       injected answer whose tag is allocated at its table read is cancelled.
     - cycle-level Murphi model (``make model``), ``test=collide`` (bench
       of run S5)
   * - S2
     - A flipped tag bit makes a response read another live tag. The bad CRC
       then poisoned and retired that other read at its own source, and the
       other read's good response came back as an unexpected tag.
     - high
     - A response with a bad CRC answers only a live entry whose endpoint and
       sequence match the header. Otherwise it is counted and discarded.
     - ``test=errors`` (bench of run S5)
   * - S3
     - The far end keeps its own count for each endpoint. After a core reset
       alone every transmit number restarts at 0, so every later read to a
       used endpoint fails its sequence check.
     - high
     - Transmit numbers are loaded over the ring (``SEQ_SEL``, ``SEQ_LO``,
       ``SEQ_HI``, ``SEQ_BUSY``) from the far end's counts before reads
       resume.
     - ``test=reset_core``, ``test=ring_regs`` (bench of run S5)
   * - S4
     - A fenced read's pointer went north while its poison header waited for
       ``chkN_ready``. The source reused the buffer, and the late header then
       failed the new read.
     - high
     - A FENCE answer's pointer is queued only when its header is transferred
       on ``chkN``, and the header waits for room in the pointer queue.
     - ``test=fence`` (bench of run S5), message-level Murphi model
   * - S5
     - A read snooped as the fence is set goes live after the fence has
       marked the port's entries. It is answered by a timeout epochs later,
       and the fence does not return its pointer.
     - medium
     - An allocation while the fence bit is set sets the mark, ahead of the
       rule that an allocation clears it.
     - ``test=fence`` (bench of run S5), cycle-level Murphi model
   * - M1
     - A response with a bad CRC and a corrupt sequence or endpoint field
       matches no live entry and is discarded. A link layer that freed the
       tag on it let a new read on the same tag overwrite the entry that was
       still live, and the old read was never answered.
     - high
     - The link layer frees a tag only on a response with a good CRC and
       holds it after a bad one until the read's timeout answer.
     - message-level Murphi model (runs garbled and garbled_early_free),
       ``test=errors`` (bench of run S5)
   * - E1
     - The stale-tag ECO as first specified kept the age after every injected
       answer. A read answered FENCE at age 3 then read as stale, so its late
       response was dropped and counted, while a read fenced at age 2 went
       east as UNEXPECTED.
     - high
     - An injected answer decided while the port's fence bit is set clears
       the age. Only an unfenced TIMEOUT or PARITY answer at age 3 leaves a
       tag stale.
     - ``test=fence`` and ``test=parity`` with ``+stale`` (run E02)
   * - E2
     - A read marked by the fence and answered TIMEOUT after ``FENCE`` was
       cleared keeps its age, so its late response is UNEXPECTED below age 3
       though the ports saw a timeout.
     - medium
     - Kept. Setting age 3 on a TIMEOUT answer would change the input of all
       128 age flops of a port, each an endpoint of the S2 decision path, and
       needs more cells than the port's spares. The interface states the
       outcome.
     - ``test=fence`` with ``+stale`` (run E02), which accepts either outcome
       where the epoch phase is not visible at the pins
   * - E3
     - The specification, the entry-state table and two collision cases gave
       three different outcomes for a late response after a FENCE answer.
     - medium
     - The stale rule is stated once, in the timeout section of the interface,
       and the other places refer to it.
     - ``test=fence`` with ``+stale`` (run E02)
   * - E4
     - A late response transferred one edge after its tag is snooped again
       has its table read at the new entry's write edge, so it is checked
       against an undefined word and retires the new read. This holds for the
       frozen design too.
     - high
     - The link layer must not transfer a response on a tag at the edge after
       a snoop of that tag. The outcome there is undefined in both designs.
     - ``test=collide`` keeps late responses at edges 0 and 2 of the snoop
       (runs S1 and E02)
   * - E5
     - A response with a tag of 64 or more, never issued, could read entry
       tag - 64 through six tag bits and be dropped as stale.
     - medium
     - None needed. The select takes all seven tag bits, and tags of 64 and
       more read a zero mark, so such a response is UNEXPECTED.
     - ``test=errors`` with ``+stale`` (run E02)
   * - E6
     - A new 64-to-1 select of the stale bit would load the S1 tag register
       and the live flops, which start paths to ``entry_mark``.
     - medium
     - The stale bit rides on the existing mark select of a not-live entry,
       one gate per entry, so the tag register takes no new load.
     - setup at SS to ``entry_mark`` before and after, in the ECO's layout
       run: met. Sign-off run S11 on the ECO's database (run E16) meets
       setup by +58.7 ps at SS, and its worst paths are an east output path
       and a ``chk6_ready`` input path (+58.9 ps), not the S2 decision (S8 on
       E15: +58.8 ps; frozen database: +15.4 ps, runs S5, S7 and S9). S6
       on the earlier database of run E07 had missed by 59.0 ps on the S2
       decision of port 1 into ``entry_age``
   * - E7
     - A ``STALE`` pulse loaded on the port's gated clock could stay high once
       the gate closed, and the bank would count every cycle.
     - medium
     - None needed. ``s2_busy``, set at the same edge, holds the gate open for
       the next edge, which clears the pulse.
     - ``test=timeout`` with ``+stale`` (run E02): one drop on an idle port
       reads 1
   * - E8
     - The edge at which ``STALE`` increments, and what a read or write at
       that edge sees, were not given, and saturation was left untested.
     - medium
     - The interface gives the increment edge and the outcome of a read or a
       write around it. Saturation is tested.
     - ``test=ring_regs`` with ``+stale`` (run E02), which bounds the write at
       an increment rather than aiming at its edge
   * - E9
     - The spare cells beside each table do not cover the change, and the
       register bank has no spares at all.
     - low
     - The specification gives the cells the change adds by unit and the
       estimate of cells added beyond the spares.
     - ``make eco-cells``, and the ECO's layout runs E06 and E07: 66
       spares, 4,752 dead frozen gates and 8,962 added cells in all
   * - E10
     - The specification allowed exactly 2% of the frozen instances to move,
       where the requirement asks for fewer than 2%.
     - low
     - Fewer than 2% of the frozen instances move.
     - goal in the ECO's sign-off configuration, met in run S6 (0.0317%)
   * - E11
     - The credit wording left out the header in S2, which a queue that
       counted only S0, S1 and its own entries would overfill.
     - low
     - The header in S2 is counted by ``s2_valid``, which a dropped response
       never sets.
     - streams of up to 255 late responses on one port with ``rspN_ready``
       watched, ``test=ring_regs`` with ``+stale`` (run E02)
