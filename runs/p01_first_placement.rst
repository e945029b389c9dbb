==========================================
P01: first placement at the full size
==========================================

1 Run
=====

The first pass of the project's stages through placement (``make place``),
on the synthesis of run S02 (RTL of fe0fab3, ``OUTSTANDING`` = 64), with the
flow scripts later committed in dab86be. Timing is at SS with ideal clocks,
placement parasitics, 5% derate (10% on the macros) and 30 ps of
uncertainty. The flow's view leaves ``scan_en`` free so that the scan paths
are repaired too.

The placement report gave the following lines.

::

   global placement       WNS -46356.0 ps  TNS -446583640.9 ps
   repair_design          WNS  -1600.1 ps  TNS   -5755325.7 ps
   repair_timing          WNS   -360.9 ps  TNS   -1457006.0 ps
   SLVT                   1150 of 86827 cells, 1.3 %

2 Diagnosis
===========

The failing endpoints were grouped by name with an STA script on the placed
database. The largest groups are given in the following table.

========= ========= ===================================================
Endpoints Worst ps  Endpoint and cause
========= ========= ===================================================
8         -360.9    ``reroute_mask``: gated by the core reset, whose
                    synchronizer also drives the synchronous reset of
                    about 14,000 flops, so the path ran through that tree
1         -351.0    ``bpr0_valid``, the same cause
180       -353.6    sequence-table ``wmask_in``: two half-mask signals
                    fanned out to 64 pins along the macro's pin face, and
                    repair_design chained 30 buffers in series on them
2,849     -347.4    ``store[*]/SE`` and other scan-enable pins: the
                    flow's view gave ``scan_en`` a 400 ps input budget at
                    the 1 ns period, though it only changes between shift
                    and capture
2,285     -187.2    output-queue ``store[*]/D``: the store's write enable
                    depended on ``chkN_ready``, a late east input
212       -109.0    sequence-table ``wdata_in``: read data, forward,
                    half select and 32-bit increment in one cycle
========= ========= ===================================================

3 Fixes
=======

The RTL gained its own reset synchronizers for the output gates (cf87bbe,
then one per edge in 620a9b6), wrote the whole sequence-table word with the
mask tied to ones and sent transmit-number loads down the request pipeline
(be50ec1), wrote the output store with an enable free of ``chkN_ready``
(5948db7), split the retirement so only the table compare is late (aa837eb),
and registered the pointer lanes' take (8634521). The flow's view gave
``scan_en`` no outside budget (5759ab2). Run P02 placed part of these
changes.

4 Not checked
=============

No clock tree, hold, routing or congestion map. The layout picture of this
run was overwritten by the next run and is not kept.
