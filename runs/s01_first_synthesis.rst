=======================================================
S01, S02: first synthesis and the choice of OUTSTANDING
=======================================================

1 Runs
======

Both runs are ORFS synthesis at corner WC with LVT cells, flat for the
netlist and hierarchical for the count by unit (``make synth synth-units``).
S01 was made with ``OUTSTANDING`` = 128, as planned, and S02 with 64. The
counts by unit come from ``scripts/unit_cells.py`` on the hierarchical
``stat`` report. They are summarized in the following table.

=================================== ============ ============
Figure                              S01 (128)    S02 (64)
=================================== ============ ============
cells, flat netlist                 100,068      85,044
flip-flops                          15,941       13,965
inverters (INVx1)                   10,225       8,792
logic cells by unit, buffers aside  92,549       78,906
cell area, flat (um2)               17,245.5     15,471.8
synthesis time at 8 threads (s)     373          311
=================================== ============ ============

The tool's own lines of S01 were:

::

    15941 4.65E+03   DFFHQNx1_ASAP7_75t_L
    10225  447.242   INVx1_ASAP7_75t_L
       16  4.4E+03   fakeregfile_128x64
   Chip area for module '\ecs_slice': 17245.509400

2 Cause
=======

The plan expected about 48,000 cells with 17,000 flip-flops. The flip-flop
count came close to that estimate, but the logic is twice the plan's. The
response checker alone takes 36,950 cells, against 22,400 planned: each port
holds the S0, S1 and S2 header registers, a five-entry queue of 112-bit
headers and two 112-bit CRC networks. The kit's flip-flops have only a QN
output, so about one inverter is added for every flip-flop. Only the entry
state and the error responder scale with ``OUTSTANDING``.

3 Decision
==========

``OUTSTANDING`` is set to 64, the value in the accepted range of 64 to 128
nearest the planned cell count. The entry state halved, from 27,452 to
13,316 cells. No function was cut or added for the count. The locked limit
of 96,000 planned cells holds either way. The outline was recomputed from S02
(section 7.1 of the specification).

4 Not checked
=============

Neither run was timed beyond synthesis.
