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

From release 1.2 on the base layers are fixed, and a change is made in the metal layers alone, on the spare
cells that release 1.2 placed (specification, section Metal-only changes on spare cells). Such a folder also
holds ``delta.sv``, the change written as terms on nets that the released layout already has, and
``spares.tcl``, the table of those nets and of the pins that the terms drive. ``make`` maps the terms onto the
spare gate types (``tools/synth_spares.tcl``), and ``flow/spare_eco.tcl`` connects the nearest free spares on the
released routed database. Release 1.3, ``eco/halt_on_error``, is the first, with ``mk/halt_on_error.mk``,
``mk/halt_bench.mk`` and ``signoff/hsc_halt_on_error.toml``.
