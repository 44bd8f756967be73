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
