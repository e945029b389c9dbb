==========================================
P04: placement with per-port resets
==========================================

1 Run
=====

``make place`` on the RTL of 7740ff3 (one core reset synchronizer for each
port) with setup repair reading the functional constraints as sign-off does
(``scan_en`` held at 0). Timing is at SS with ideal clocks, placement
parasitics, 5% derate (10% on the macros) and 30 ps of uncertainty. The
synthesis gave 85,297 cells with 13,970 flip-flops and 15,516 um2 of cell
area. The placement report gave the following lines.

::

   global placement       WNS   -465.1 ps  TNS     -7362.5 ps
   repair_design          WNS    -54.1 ps  TNS     -1149.8 ps
   repair_timing          WNS      0.4 ps  TNS         0.0 ps
   SLVT                   7 of 85667 cells, 0.0 %

The figures before and after are given in the following table.

=================== ========== ==========
Figure              P03        P04
=================== ========== ==========
WNS (ps)            -52.6      +0.4
TNS (ns)            -17.0      0.0
cells after repair  86,313     85,667
SLVT share          0.1%       0.0%
place stage (s)     386        101
=================== ========== ==========

2 Worst path
============

The worst endpoint is the output register of port 6, loaded from the queue
when the crossbar takes the head. The path starts at ``chk6_ready``, whose
outside budget is 550 ps, and passes three buffers and two gates:

::

   550.00  550.00 v input external delay
    28.80  578.80 v chk6_ready (in)
   ...
    35.77  946.30 v _133364_/Y (AO21x1_ASAP7_75t_L)
   -23.27  946.73   library setup time
             0.41   slack (MET)

The next worst endpoints are the other bits of the same register, within
10 ps.

3 Picture
=========

Each port's flip-flops are drawn in its own colour, the other cells in light
grey, the macros in dark grey, the keep-out in red and the soft blockages
for the macro delay cells and the ECO spare cells in orange. The flip-flops
of ports 0 and 7 sit in their bands, while those of the middle ports spread
towards the east half, where the output queues meet the east pins.

.. image:: p04_place.png
   :width: 300

4 Not checked
=============

No clock tree, so the macros' early clock branch and the port budgets'
reference to the mean clock arrival are not yet in these figures. No hold
repair, no global route and no congestion map. The figures rest on the
abstract SRAM model and are estimates.
