==========================================
P03: placement after the RTL timing fixes
==========================================

1 Run
=====

``make place`` on the RTL of 620a9b6 with the constraints of 5759ab2
(``scan_en`` without an outside budget, still free in the flow's view). It
holds every fix listed in run P01. The placement report gave the following
lines.

::

   global placement       WNS -45555.8 ps  TNS -439339813.9 ps
   repair_design          WNS  -1032.4 ps  TNS   -2504918.9 ps
   repair_timing          WNS    -52.6 ps  TNS     -17026.6 ps
   SLVT                   121 of 86313 cells, 0.1 %

The figures before and after are given in the following table.

=================== ========== ==========
Figure              P02        P03
=================== ========== ==========
WNS (ps)            -88.6      -52.6
TNS (ns)            -223.9     -17.0
worst functional    -84        -26.8
cells               87,292     86,313
SLVT share          1.2%       0.1%
=================== ========== ==========

2 Diagnosis
===========

Grouped by endpoint with an STA script on the placed database, 82 of the 87
failing groups end on scan enable pins (``store[*]/SE`` -52.6 ps, pointer
queue slots -44 ps, ``chk_hdr[*]/SE`` -39.6 ps). With ``scan_en`` free in
the flow's view, its tree to about 14,000 scan enable pins is timed at the
1 ns period, which no mode needs, since ``scan_en`` only switches at the
100 MHz shift rate. The functional endpoints that still fail are given in
the following table.

========= ========= ================================================
Endpoints Worst ps  Endpoint
========= ========= ================================================
11        -26.8     ``u_portN.u_entry_state.g_entry[*].entry_age[0]/D``
3         -12.8     ``u_portN.u_rsp_checker.store_count[*]/D``
5         -1.2      ``u_portN.u_req_tracker.written[*]/D``
1         -0.6      ``u_portN.u_entry_state.g_entry[*].entry_mark/D``
1         -0.2      ``u_portN.u_entry_state.g_entry[*].entry_age[1]/D``
========= ========= ================================================

All but the last two come through the synchronous core reset, whose one
synchronizer drove the reset of every port and arrived at about 990 ps at
the far flops.

3 Fixes
=======

Each port got its own core reset synchronizer, placed with the port, so each
reset tree is local (7740ff3). Setup repair now
reads the functional constraints as sign-off does, with ``scan_en`` held at
0, and only hold repair after the clock tree leaves it free. Run P04 places
both.

.. image:: p03_place.png
   :width: 300

4 Not checked
=============

No clock tree, hold, routing or congestion map.
