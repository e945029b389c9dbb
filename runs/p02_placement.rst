==========================================
P02: placement after the first RTL fixes
==========================================

1 Run
=====

``make place`` on the RTL of d4daaf9, which holds the output reset
synchronizer of cf87bbe but none of the later fixes of run P01's list. The
placement report gave the following lines.

::

   global placement       WNS -39883.6 ps  TNS -426388783.9 ps
   repair_design          WNS  -1549.9 ps  TNS   -5127921.7 ps
   repair_timing          WNS    -88.6 ps  TNS    -223872.2 ps
   SLVT                   1056 of 87292 cells, 1.2 %

The figures before and after are given in the following table.

================= ========== ==========
Figure            P01        P02
================= ========== ==========
WNS (ps)          -360.9     -88.6
TNS (ns)          -1,457.0   -223.9
cells             86,827     87,292
SLVT share        1.3%       1.2%
================= ========== ==========

2 Diagnosis
===========

The worst paths now start at ``scan_en`` (-88.6 ps), which still had its
400 ps budget in the flow's view. Behind them came the sequence-table write
(-83 ps, the mask chain and the increment), the single output reset
synchronizer, which still reached ``reroute_mask`` and ``bpr0_valid`` from
the middle of the block (-84 and -44 ps), and the synchronous reset tree to
the entry state (-28 ps). An STA run on the same database with ``scan_en``
at no outside budget read -84.3 ps and -13.9 ns.

The layout picture (``p02_place.png``) shows each port's flip-flops in its
own colour, the macros in grey, the keep-out in red and the soft blockages
for the macro delay cells and the spare cells in orange. The ports' logic is
spread well beyond the bands of their macro pairs.

.. image:: p02_place.png
   :width: 300

3 Not checked
=============

No clock tree, hold, routing or congestion map.
