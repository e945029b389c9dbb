==============================================
E02: bench, coverage and mutants of the ECO
==============================================

1 Runs
======

The stale-tag ECO is checked on a patched copy of the sources. ``make
eco-src`` copies the frozen RTL, bench, model and simulation models and
applies the RTL patch of 7a59b33, the model patch of 88f16af and the bench
patch of ca50caf. The bench part of the ECO's design file (811d7de) adds
``+stale`` to eight runs, which switches on the stale-tag checks of each, so
the bench keeps its twelve runs. Sign-off was run with four cores as
follows.

::

   signoff run signoff/ecs_slice_eco.toml -j 4 --only lock,design,bench --out build/eco_tb/function
   signoff run signoff/ecs_slice_eco.toml -j 4 --only coverage,mutants --out build/eco_tb/cov_mut

The same bench was also built with Verilator outside sign-off, once on the
patched RTL with seeds 1 to 4 and once on the frozen RTL with seed 1.

2 Bench
=======

Every run passed on the patched RTL. The summary of the function run:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 96 s
   figures: bench_requests_per_cycle=8 bench_responses_per_cycle=8 bench_response_latency_cycles=4 bench_cycles=5489

The workload run still gives 8.000 requests and 8.000 responses per cycle and
a latency of 4 cycles against the 6 allowed. The twelve runs took 8.2 s of
simulation together. The UNEXPECTED answers and the stale drops of each run,
as counted by the reference model, are given in the following table.

======================= ======= ============ ============ ====================================
Run                     Cycles  UNEXPECTED   Stale drops  Stale-tag checks
======================= ======= ============ ============ ====================================
``workload``            5,489   0            0            none
``errors +stale``       17,080  1,223        674          late responses in the traffic,
                                                          tag 64 + k beside stale entry k
``timeout +stale``      32,496  0            4,456        drop on an idle port, copies on one
                                                          stale tag, all ports under full
                                                          traffic
``fence +stale``        30,197  635          16           stale tag while fenced, FENCE at
                                                          age 0 and 3, TIMEOUT after the
                                                          fence cleared at age 0 and 3
``backpressure``        10,233  0            0            none
``collide +stale``      13,857  1,186        5,832        cases 5 and 17 to 19, tag reused
                                                          at edges 0 and 2 of the snoop
``reset_core +stale``   13,832  588          8            STALE cleared, late response in the
                                                          first active cycle
``reset_ring +stale``   8,405   304          16           drops during a ring reset, STALE
                                                          read in its first ring cycle
``after_reset``         3,461   0            0            none
``ring_regs +stale``    42,983  591          524          STALE registers, 64 back to back,
                                                          saturation, write in a stream
``parity +stale``       10,745  806          116          PARITY at age 3 with and without
                                                          the fence
``slots``               5,348   1,471        493          none beyond the model
======================= ======= ============ ============ ====================================

Under full traffic, late responses were transferred on all eight ports in
the same cycle in 20 cycles, and ``rspN_ready`` never fell while a released
late response waited. On port 5 of the ring_regs run, 64 late responses
went back to back in 64 cycles, ``STALE`` read 0x00FE after 254 drops on one
stale tag and 0x00FF after 255 and 275, and a write of FF00 read back 0. A
write made during a stream of 64 drops left 53 counted after it.

The reference model keeps a stale flag with each tag's last read. The flag of
a read marked by the fence and answered TIMEOUT after ``FENCE`` was cleared
rests on ticks that the bench cannot see, so the model then accepts either a
drop or an UNEXPECTED answer, and the directed checks fix the age by
writing ``EPOCH`` = 600 and fencing half-way between the third and fourth
ticks, or by stopping the ticks.

3 Frozen RTL
============

The patched bench fails every run on the frozen RTL (7740ff3), as it must.
The runs with stale-tag checks and ``slots`` see an UNEXPECTED answer where a
drop is due (``ring_regs`` fails first on the ``STALE`` reads), and
``workload``, ``backpressure`` and ``after_reset`` fail on the ``STALE``
reads, which the frozen design answers with an error response. The first
lines of two of them:

::

   BENCH FAIL run fence edge 13373: port 0 answer with no response outstanding: tag=10 ep=82 ... code=UNEXPECTED
   BENCH FAIL run workload cycle 3767: read of counter 6 of port 0 (106) refused

The results on both designs are given in the following table.

=================================== ============ ============
Runs                                Frozen RTL   Patched RTL
=================================== ============ ============
the eight with ``+stale``           all fail     all pass
``slots``                           fails        passes
``workload``, ``backpressure`` and  all fail     all pass
``after_reset``
=================================== ============ ============

4 Coverage and mutants
======================

The coverage and mutant run gave the following.

::

   PASS  coverage     3 of 3 items passed, 135 s
   PASS  mutants      2 of 2 items passed, 451 s
   lines     100 %, 391 of 391
   branches  99.512 %, 204 of 205, not ecs_ring_node.sv:90 (else)
   mutants   28 of 30 caught (5 others proved equivalent), control 20 of 20

Both bars are met. The branch left is in the frozen ring node. Two mutants
survived, both in frozen logic that the ECO does not touch and at the places
of survivors 23 and 29 of run M01.

Survivor 25 holds ``u_port3.u_rsp_checker.s1_injected`` at 0 in the logic of
``use_entry`` only. For an injected answer to a live entry that branch gives
the same source and pointer, and an injected answer to an entry that is not
live is cancelled and never enters the output queue, so no input can show
it.

Survivor 32 holds ``g_level[1].valid[16]`` of the lowest-tag search of port
1's error responder at 1. When the lowest marked tags are 34 or 35 and the
search wraps round, it offers tag 33, whose injection is cancelled. The next
search starts above 33 and answers 34 and 35 in the same order, one slot
later. Only the timing of injected answers shows it, and the specification
leaves that free.

5 Not checked
=============

Neither survivor has a test that catches it, and neither was proved
equivalent by the check. The bench cannot see the core's capture edge of a
ring write, so a ``STALE`` write at an increment is checked only to clear
the count and leave the later drops (53 of 64), not to the exact edge.
Case 20 of the collision table is checked in the ``reset_core`` run and not
in ``collide``. The idle port's clock gate is taken as closed after 50 cycles
without ticks or traffic, which the bench does not observe. The protocol
models were not changed for the ECO and were not run, and gate-level
simulation of the patched RTL was not run.
