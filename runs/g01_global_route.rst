==========================================
G01: global route after the clock tree
==========================================

1 Run
=====

``make groute`` (script of 8fcc072) on the database of run C01, routing
signals on M2 to M7 with a layer adjustment of 0.25. M1 holds the cells'
pins and rails and is left to pin access. The router's report and the
timing on its estimates gave the following lines.

::

   global route, func   slow  setup WNS   -96.5 TNS   -4057.3   hold WNS    15.1 TNS       0.0 ps
   global route, func   fast  setup WNS   158.2 TNS       0.0   hold WNS   -12.7 TNS    -223.5 ps

   layer  resource   demand   usage   overflow H / V / total
   M2       658259   302132  45.90%        0 /      0 /      0
   M3       934379   420365  44.99%        0 /      0 /      0
   M4       717046   192764  26.88%        0 /      0 /      0
   M5       733666    80448  10.97%        0 /      0 /      0
   M6       569317   103503  18.18%        0 /      0 /      0
   M7       581706     4127   0.71%        0 /      0 /      0

The figures before and after are given in the following table.

=================== ================ ================
Figure              C01 (placement   G01 (global
                    estimates)       route estimates)
=================== ================ ================
setup WNS, SS (ps)  +0.5             -96.5
setup TNS, SS (ns)  0.0              -4.06
hold WNS, FF (ps)   +8.6             -12.7
hold TNS, FF (ns)   0.0              -0.22
overflow            --               0 on every layer
=================== ================ ================

2 Diagnosis
===========

Congestion is low: no layer overflows, and the most used, M2 and M3, stand
at 46% and 45%. The worst setup path starts at
``u_port5.u_rsp_checker.s1_endpoint[3]`` (220 ps clock to QN), runs through
the endpoint compare and the retire decode, and ends at
``u_port5.u_entry_state.g_entry[3].entry_age[0]``. That is the S2 decision
fanning out to the 64 entries, longer on routed wires than on placement
estimates. The worst hold path runs from ``u_port1.u_rsp_checker.s2_hdr[68]``
to ``store[196]``, a register-to-register hop inside the output queue.

3 Next
======

Repair setup and hold on the global-route estimates before detailed routing,
and shorten the S2 decision to the entry state in the RTL if repair cannot
close it. No congestion picture was made: ``gui::dump_heatmap`` needs the
GUI (GUI-0072).

4 Not checked
=============

No detailed route, no extraction and no sign-off timing. The figures were
read in one session with both corners loaded and rest on the abstract SRAM
model, so they are estimates.
