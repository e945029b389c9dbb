=============
Stale-tag ECO
=============

The stale-tag ECO is specified in section 12 of "Error containment slice:
specification". The frozen RTL in ``rtl/`` is never edited, so ``make`` still
rebuilds the frozen database, and the ECO's sources exist only as patches.

Every patch is a unified diff taken from the repository root and applied with
``patch -p1``. ``eco/rtl.patch`` holds the RTL change, and ``eco/tb.patch``
and ``eco/model.patch`` hold the bench and reference model changes when they
exist. A hunk that needs fuzz stops the copy.

``eco/design.json`` is the ECO's design description. It is the frozen one
with its RTL, bench and model files taken from the patched copies in
``build/eco/src/``. ``signoff/ecs_slice_eco.toml`` is the ECO's sign-off
configuration. It includes the same locked limits and bump feed points as
the frozen configuration, and its modes, macro view, scan, structure and
crossing entries are copies of the frozen ones, which must be changed
together with them. Its files are the patched synthesis
(``build/eco/flow/1_synth.v``) and the ECO's routed database and GDS
(``build/eco/flow/6_final.odb`` and ``6_final.gds``), so the final netlist
is proved equal to the resynthesized patched RTL.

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

The added ``STALE`` registers (``stale_event`` of each checker,
``stale_seen`` and ``stale_counter`` of the register bank) are new sinks on
leaf clock nets, so they are listed as exceptions. An exception that matches
no change fails the check, so the list must follow the mapping. A spare
flip-flop that the mapping renamed after a new register would count as
removed from the tree and would need an exception of its own. Placement is
not kept, since section 12.7 of "Error containment slice: specification"
lets fewer than 2% of the frozen instances move. The goal
``frozen_moved_pct`` gives the moved cells as a percentage of the frozen
cells (fill and taps aside) and is bounded at 1.99. The bench, die area and
aspect goals come from the locked limits.

The frozen check was run (``signoff run --only frozen``) on the first pass's
mapped database (``build/eco/flow/5_1_eco_map.odb`` of commit a123fec)
against ``build/flow_pass1/6_final.odb``. That mapping still renamed a spare
flip-flop that took a new register. Ports, pins, pin order and outline were
unchanged, and 3,324 cells were added, 97 removed and none moved or resized.
The clock tree had 102 changes, the 80 added registers and 22 renamed spares.
It failed on them with no exceptions and passed with these three and one for
the spares (``spare_port*_DFFHQNx1_*``). The lock, design, size, bench and
coverage checks pass on the patched sources and synthesis. The other logic,
layout, timing and deck checks and the goals need the ECO's routed database,
and have not been run.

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
``eco-synth``        synthesis of the patched copy with the frozen flow's
                     settings, into ``build/eco/flow/1_synth.v``
``eco-map``          maps the patched netlist onto ``ECO_START``, stitches
                     the new scan flops into the nearest chain links and
                     repairs slew, setup (12 ps) and hold (15 ps) in the same
                     incremental global route, timed on ``ECO_SPEF`` for the
                     nets it leaves alone, reported in ``eco_map.txt``
``eco-map-cases``    an extraction one net short of the start, which
                     ``eco-map`` must refuse
``eco-map-timing``   the start and the mapped database timed alike on
                     placement estimates, and both netlists for the logic
                     comparison
``eco-route``        detailed route of the nets that the mapping rerouted,
                     or of every signal net from its guide when the mapping
                     took up more than a tenth of them or an attempt stopped
                     on DRT-1231 (clock nets that the mapping left alone keep
                     their wires), and fill
``eco-round``        the repair round on the route's extraction (taken by the
                     frozen flow's timing stage in a session of its own):
                     slew and capacitance, setup, hold (20 ps), then slew and
                     setup again, each pass judged on the extraction read
                     again with the nets whose pins changed estimated (the
                     setup margin follows the gap between the resizer's
                     figure and that reading, 10 to 80 ps; the slew margin
                     rises by 10 points a pass), the changed cells legalized
                     outside the keep-out channel, the changed nets routed
                     again (after a DRT-1231 stop, from the saved global
                     route with the nets around the pin taken up, and the
                     whole block at the last attempt) and fill, into
                     ``6_2_eco_round.odb``; then two touch-up rounds, each
                     on the extraction of the database before it, repair by
                     drive alone each net with a pin over 304 ps (5% below
                     the Liberty's slew limit at SS and FF), legalize and
                     route what they change, or write their input again
                     when no pin is over; the second writes the final
                     database, DEF, netlist and picture
``eco-round-only``   the repair round alone, without the touch-up rounds
``eco-gds``          the GDS merge of the ECO's final database
==================== =========================================================
