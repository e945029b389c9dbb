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
