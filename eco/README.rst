=============
Stale-tag ECO
=============

The stale-tag ECO is specified in section 12 of "Error containment slice:
specification". The frozen RTL in ``rtl/`` is never edited, so ``make`` still
rebuilds the frozen database, and the ECO's sources exist only as patches.

Every source patch is a unified diff taken from the repository root and
applied with ``patch -p1``. ``eco/rtl.patch`` holds the RTL change, and
``eco/tb.patch`` and ``eco/model.patch`` hold the bench and reference model
changes. A hunk that needs fuzz stops the copy.

Logic patch
===========

The layout takes the change as a logic patch of the frozen synthesized
netlist, not as a synthesis of the patched RTL. ``eco/patch/`` holds the
patch, which ``eco/scripts/derive_patch.py`` writes from the frozen
netlist (``make eco-patch-derive``). It is a SystemVerilog module of the
changed logic only, ``ecs_eco_patch.sv``, and a table of the frozen registers,
nets and pins that its ports connect to or replace, ``bindings.tsv``. Every
build derives the patch again from the frozen netlist and stops when the
committed copy differs.

The derivation finds the following in the frozen netlist of each port, and
checks each on 256 random states of the port's registers by simulating the
frozen gates.

================== ============================================================
Item               Found as
================== ============================================================
select pins        pins that read an entry's mark, directly or through
                   buffers, on gates whose other inputs depend only on the
                   lookup tag and other marks; an inverter whose loads are all
                   such pins is rewired at its input
mark lookup        the gate over every mark of the port whose other inputs are
                   the tag, ``s1_injected`` and ``s1_clobber``, with the gates
                   that read those two copied under the fixed values that give
                   the mark select
live lookup        the gate over every live bit of the port and the tag
registers          by name, as synthesis wrote them (``s1_injected`` is
                   ``retire_keep_age``, ``s1_valid`` is ``lookup_valid`` and
                   ``s2_valid`` is ``push``)
================== ============================================================

The patch then holds the following logic.

=============================== ================================================
Change                          Patch
=============================== ================================================
stale bit on the mark select    one ``OA31`` for each entry, driving the
                                entry's select pins with the mark or'ed with
                                a free entry at age 3
drop                            ``push`` and the UNEXPECTED count lose their
                                next value when a free, stale entry answers
                                an uninjected response with a good CRC
age after a fenced injection    one ``OA21`` at each age register's data pin,
                                fed by a predecode of the tag and the lookups
``STALE`` registers and read    the 80 flops, their counters, the clear and
                                the read path, and one gate each on the data
                                pins of ``read_data[7:0]`` and ``error``
=============================== ================================================

``make eco-synth`` maps the patch with yosys and the frozen synthesis's cell
choices (``eco/scripts/patch_synth.ys``). ``eco/scripts/apply_patch.py`` then
joins the mapped cells to the frozen netlist, which gives
``build/eco/flow/1_synth.v``, and writes the same cells and rewired pins as
the plan of the layout. The unchanged logic keeps its frozen structure, so
the sign-off equivalence check proves the final netlist against that netlist,
and the RTL check compares it with the patched RTL as it compares the frozen
netlist with the frozen RTL.

Layout
======

``eco/scripts/eco_patch.tcl`` applies the plan to the frozen routed database.
A new cell is placed at the mean of the frozen cells that it reads and feeds,
and takes a spare of its master within 10 um. A new register takes a leaf
clock net of the clock gate or clock port of a frozen register named in the
patch (``push`` of its port, or ``error`` of the register bank): of the
leaves whose frozen slew at TT (``eco/scripts/eco_leaves.tcl`` on the start's
extraction) is at most 53 ps and that hold fewer than 4 new registers, the one
with a pin nearest the register's place. The register then moves to within
2 um of that pin, the new logic around it is placed again, and it is stitched
into the nearest chain link of its domain. Once the patch is mapped, the same
script predicts the TT slew of each leaf that took a register (the start's
extraction without the new clock pins, plus the gain of a placement estimate
with them), and the map fails if one is over 56 ps. The new cells are legalized with the frozen cells locked, and the
design is repaired on the frozen extraction with the touched nets estimated.
Only the nets whose pins changed are routed again. After a stop on a pin
without access point (DRT-1231), a route is run again with the nets around
that pin taken up too, and the block is never routed whole.

``eco/design.json`` is the ECO's design description, the frozen one with its
RTL, bench and model files taken from the patched copies in
``build/eco/src/``. ``signoff/ecs_slice_eco.toml`` is the ECO's sign-off
configuration. It includes the same locked limits and bump feed points as the
frozen configuration, and its modes, macro view, scan, structure and crossing
entries are copies of the frozen ones, which must be changed together with
them. Its files are the patched frozen netlist and the ECO's routed database
and GDS.

The frozen check compares the ECO's database with the frozen routed
database (``build/flow/6_final.odb``). The items that it keeps are given in
the following table.

============== ==============================================================
Item           Unchanged from the frozen database
============== ==============================================================
``ports``      ports of the top
``pins``       pin shapes
``pin_order``  edge and order of the pins
``outline``    die and core
``clock_tree`` cells, places and sinks of the clock tree
============== ==============================================================

The added ``STALE`` registers are new sinks on leaf clock nets, so they are
listed as exceptions. An exception that matches no change fails the check.
Placement is not kept, since section 12.7 of "Error containment slice:
specification" lets fewer than 2% of the frozen instances move. The goals
bound the moved and the moved or removed frozen instances at 1.99%, the
rerouted nets at 8% of the frozen database's nets and the routed wire at 2%
over the frozen database's. The bench, die area and aspect goals come from
the locked limits.

Targets
=======

The targets are given in the following table.

==================== =========================================================
Target               Function
==================== =========================================================
``eco-src``          copies ``rtl/``, ``tb/``, ``model/`` and ``sim/`` into
                     ``build/eco/src/`` and applies the patches, again only
                     when the content of a source or patch has changed
``eco-function``     lock, design and bench checks of the ECO, reported in
                     ``build/signoff/eco_function/``
``eco-cells``        yosys-only synthesis of the frozen and the patched RTL
                     with one script, and the cells added by unit
``eco-patch-derive`` derives the patch into ``eco/patch/`` from the frozen
                     netlist
``eco-synth``        checks the patch against its derivation, maps it and
                     joins it to the frozen netlist
``eco-map``          applies the patch to ``ECO_START``, stitches the new scan
                     flops and repairs slew, setup (12 ps) and hold (15 ps) in
                     one incremental global route, reported in
                     ``eco_patch.txt``
``eco-map-cases``    an extraction one net short of the start, which
                     ``eco-map`` must refuse, and a limit 20 ps under the
                     mapped leaves' worst prediction, which the leaf check
                     must refuse
``eco-route``        detailed route of the nets that the patch took up, and
                     fill
``eco-round``        the repair round on the route's extraction, then two
                     touch-up rounds, each on the extraction of the database
                     before it, for the pins that the route put over the slew
                     limit, then the clearance stage, which reroutes each net
                     that the last route left within a routing obstruction's
                     wide spacing with the via's track blocked, and writes
                     the final database, DEF, netlist and picture
``eco-round-only``   the repair round alone, without the touch-up rounds
``eco-clear-cases``  the clearance stage's dry run on the touch-up database,
                     and on a copy with a foreign wire on the blocked track
                     and a report line that it cannot read, which it must
                     refuse
``eco-gds``          the GDS merge of the ECO's final database
==================== =========================================================
