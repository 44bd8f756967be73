Functional changes after a release
==================================

A functional change to a released layout is made as a patch on the released database, as the
specification's section "Functional changes after a release" describes. Each change has a folder of its own
here, ``eco/NAME``, with:

* ``rtl.patch`` and ``bench.patch``, applied to a copy of ``rtl/`` and ``tb/``;
* ``design.json``, the design description of the patched copy for sign-off;
* ``start.sha256``, the SHA-256 of the released DEF that the patch starts from.

``scripts/eco_cones.py`` finds the changed registers and their cones from the two netlists, and
``flow/patch.tcl`` applies them to the released database. Release 1.1 was the first such change; its folder,
make file (``mk/flag_irq.mk``) and sign-off configuration are in commit 4f44e77, and its function has since
been folded into the RTL and bench.

From release 1.2 on, a change to a released layout is made in the metal layers alone, on the spare cells that
the flow places (specification, section Metal-only changes on spare cells). Such a folder also holds
``delta.sv``, the change written as terms on nets that the released layout already has, and ``spares.tcl``, the
table of those nets and of the pins that the terms drive. The terms are mapped onto the spare gate types by the
spare-cell synthesis script in ``tools/``, and ``flow/spare_eco.tcl`` connects the nearest free spares on the
released routed database.

Release 1.3 was the first such change: CTRL.HALT_ON_ERROR and the ID 0x48534303 on release 1.2's spares. Its
folder ``eco/halt_on_error`` (patches, design description, start SHA-256, ``delta.sv`` and ``spares.tcl``), its
make file ``mk/halt_on_error.mk`` and its sign-off configuration ``signoff/hsc_halt_on_error.toml`` are in its
release commit 1e92001, which rebuilds it (``make signoff`` and ``make handoff`` there). Release 1.4 folded its
patches into ``rtl/`` and ``tb/``, and its collision bench runs as ``make unit-halt-collision``.
