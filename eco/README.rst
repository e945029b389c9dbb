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
configuration, which holds the locked limits and, for now, only what the
function checks need.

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
==================== =========================================================
