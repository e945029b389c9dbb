==========================================
G02: repair on global-route parasitics
==========================================

1 Run
=====

``make groute-repair`` (script of eccadf7) on the database of run G01. The
stage routes the design again in full, because the incremental router found
no guides in the database it read, then repairs setup, hold with ``scan_en``
free, setup again and a last hold pass in functional mode, with detailed
placement between incremental global routes after each repair. Both corners
stay loaded in one session. The stage report gave the following lines.

::

   global route, func   slow  setup WNS   -96.5 TNS   -4057.3   hold WNS    15.1 TNS       0.0 ps
   global route, func   fast  setup WNS   158.2 TNS       0.0   hold WNS   -12.7 TNS    -223.5 ps
   final, func          slow  setup WNS     5.5 TNS       0.0
   final, func          fast                                    hold WNS    10.0 TNS       0.0 ps

The figures before and after are given in the following table.

===================== =============== ===============
Figure                G01             G02
===================== =============== ===============
setup WNS, SS (ps)    -96.5           +5.5
setup TNS, SS (ns)    -4.06           0.0
hold WNS, FF (ps)     -12.7           +10.0
overflow              0               0 (M2 46.1%, M3 45.2%)
hold cells added      --              226
===================== =============== ===============

2 Diagnosis
===========

The worst setup path is still the S2 decision of port 5 into the entry
state (``s1_endpoint[3]`` to ``g_entry[3].entry_age[0]``), now at +5.5 ps,
so the margin is thin. The worst hold path runs from port 1's output queue
to the scan input of a pointer-queue slot. A final hold pass with
``scan_en`` free cost 37 ps of setup in an earlier try (-36.7 ps), because
with ``scan_en`` free nearly every path misses setup, so the last hold pass
runs in functional mode.

3 Not checked
=============

No detailed route, extraction or sign-off timing. The figures rest on the
abstract SRAM model and are estimates.
