==========================================
M01: mutant runs and their survivors
==========================================

1 Runs
======

``signoff run signoff/ecs_slice.toml --only mutants`` was run three times as
the bench grew. The results are given in the following table.

=============== =============== ================ =======================
Bench           All (of 30)     Control (of 20)  Survivors
=============== =============== ================ =======================
first, 10 runs  23 caught       16 caught        3, 7, 13, 21, 22, 28,
                                                 29 and 95, 100, 101,
                                                 107 in control logic
12 runs         27 caught       20 caught        23, 29, 35
72186ac         28 caught       20 caught        23, 29
=============== =============== ================ =======================

The bar is 85% of the first draw and 70% of the second, so every run but the
first passed. The first run's survivors each got a test: the parity run on a
faulty table word, an epoch over 4,096 cycles, the order of injected answers
on every port, full pointer queues with every pointer bit set and cleared,
and counters cleared one at a time. Survivor 35, a carry of the transmit
number into bit 29, got the carry sweep of the ``ring_regs`` run.

2 Survivors left
================

Survivor 23 holds ``u_port3.u_rsp_checker.s1_injected`` at 0 where it
chooses whether an answer takes its source and pointer from the entry. An
injected answer is only decided on a live, marked entry, and the response
branch then also takes the entry, so no input was found that tells the two
apart. Port 3's trace was identical with and without the mutant in the
collide, errors, parity, timeout and fence runs. It was not proved
equivalent by the check, which left it undecided.

Survivor 29 holds a node of the error responder's wrap-round search at 1.
The search then offers an unmarked tag in place of a marked one, and that
injection is cancelled at its decision. The cancelled tag becomes the start
of the round robin, as the specification allows, and the marked entry is
answered a few cycles later in an order that the specification also allows.
Only the timing of injected answers, which the specification leaves free,
shows it.

3 Not checked
=============

Neither survivor has a test that catches it, and neither has been proved
equivalent.

4 Idle response headers
=======================

Between responses the bench held ``rspN_hdr`` at the last header it had
sent, which almost always carries a good CRC. S0 loads the header bus at
every edge, and an injected answer takes a slot in which S0 holds no
response, so the CRC check beside an injected answer nearly always passed.
It never failed beside an injected PARITY answer on port 3, which is the
only case that shows survivor 23. The injected answer to a table word that
fails its parity check then takes its source and pointer from the entry, in
place of source 127 and pointer 0.

The bench now drives a header with an inverted CRC on every port in every
cycle without a response. A header is taken only at a transfer ("Error
containment slice: specification", section 2), and a PARITY answer, injected
or not, goes to source 127 with pointer 0 ("Error containment slice: ports
and registers", section 3.5), which the reference model already checks. The
idle header is computed from the edge number and the port, so the random
stimulus of every run is unchanged. The parity run also gains a step in
which each port's read on the faulty word times out with every link idle, so
each of those answers is injected behind an idle header. The run grew from
4,229 to 4,675 cycles.

The mutant check before and after the change is compared in the following
table. The later run, M02, was ``signoff run signoff/ecs_slice.toml --only
mutants`` on the changed bench.

=================== =============== ================ ================
Bench               All (of 30)     Control (of 20)  Survivors
=================== =============== ================ ================
S12, 8ca691f        28 caught       20 caught        23, 29
M02, idle headers  29 caught       20 caught        29
=================== =============== ================ ================

In M02, survivor 23 is caught by ``test=parity``. Port 3 answers the
faulty word's reads to their own source with their own pointer, and the
model reports six such answers, the last of them from the new step::

   BENCH FAIL run parity edge 691: port 3 injected answer for read port=3 tag=9 dest=211 src=37 ptr=baa7 seq=0 snooped@439

Survivor 29 stays. When nothing above the tag injected last is marked and
the lowest marked tag of port 1 is 34 or 35, the mutant's wrap-round search
offers tag 33, which is not marked. That answer is cancelled at its decision
and sends nothing, and the next search starts above 33 and finds the tag
that the unmutated search would have offered. "Error containment slice:
specification", section 4.5, has the responder pick marked entries, but a
cancelled answer leaves no trace at the ports except its slot. The marked
entry is answered a few cycles later, and the order of answers changes only
when another mark lands on tag 34 within those cycles. The specification
gives neither the cycle at which a marked entry is picked nor a bound on
when it is answered (sections 4.4 and 4.5), and "Error containment slice:
ports and registers" leaves free which of a response and an injected answer
is decided first (section 4.4, case 1). A test would have to predict the
cycle of each pick, which this RTL fixes and the specification does not, so
none was written.

The bench, coverage and stale-tag ECO checks were run again on the changed
bench in run M02. All 12 bench runs pass (``--only bench``), coverage is
unchanged at 376 of 376 lines and 197 of 198 branches (``--only
coverage``), and the ECO's patched bench applies without fuzz and passes its
12 runs (``signoff run signoff/ecs_slice_eco.toml --only design,bench``).
The gate-level runs were not repeated there.
