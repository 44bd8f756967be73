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

Release 1.7's change, ``eco/cycles_max``, makes the core hand TILE_CYCLES_MAX across again after an APB reset
alone, on the spares of both products' layouts (specification, section TILE_CYCLES_MAX after an APB reset).
Its folder holds the patches, the design description and ``delta.sv``, with a connection table and a start
SHA-256 for each product (``spares_hsc.tcl``, ``spares_hsc_compact.tcl``, ``start_hsc.sha256`` and
``start_hsc_compact.sha256``). Its make file is ``mk/cycles_max.mk``, and its sign-off configurations are
``signoff/hsc_cycles_max.toml`` and ``signoff/hsc_compact_cycles_max.toml``. ``make signoff`` builds and signs
off both changed layouts, and ``make handoff`` writes their views.

=========================== ====================================================================================
Target of mk/cycles_max.mk  Result (``PRODUCT`` selects the layout)
=========================== ====================================================================================
cycles-src, cycles-synth    the patched copy in ``build/cycles_max/src`` and its synthesis
cycles-cones                the changed registers against the release's netlist
cycles-bench                every run of the patched bench on the patched RTL
cycles-bench-fault          the patched bench on the released RTL, whose ``apb_reset`` run must fail
cycles-eco                  the changed layout and its GDS in ``build/spare_change/cycles_max`` (``-compact``)
cycles-checks               the own checks of the changed layout, the patched RTL and its netlist
cycles-floorplan-fault      the floorplan check with the spare flops left out of the used list, which must fail
cycles-eco-fault            the stage with one start cell moved by a site, which must stop it
cycles-signoff              the whole sign-off of the changed layout
=========================== ====================================================================================

Running a metal-only change
---------------------------

``mk/spare_change.mk`` runs the metal-only stage for any change folder. You name the folder in
``SPARE_CHANGE``, for example ``make spare-change-gds SPARE_CHANGE=eco/NAME``, and the results are written to
``build/spare_change/NAME``, or ``build/spare_change/NAME-compact`` with ``PRODUCT=hsc_compact``. The folder must
hold ``delta.sv``, whose module is named ``NAME_delta``, and either ``spares.tcl`` and ``start.sha256`` or
``spares_PRODUCT.tcl`` and ``start_PRODUCT.sha256`` for the product that ``PRODUCT`` names. A spare-change
target stops before anything runs when ``SPARE_CHANGE`` is not given or the folder lacks one of these files.

==================== ===============================================================================
Target               Result
==================== ===============================================================================
spare-change-delta   ``delta/NAME_delta.v``, the terms on the spare gate types (any other cell stops it)
spare-change-eco     ``eco.odb``, ``eco.def``, ``eco.v`` and ``scan_chains.txt``, with the spares used, the
                     touched nets and the open antenna check in ``reports/`` (an antenna fault stops it)
spare-change-gds     ``hsc.gds``, merged from ``eco.def``
spare-change-fault   the stage again with one start cell moved by a site, which must stop it
==================== ===============================================================================

The connection table gives the nets that the change reads (``eco_inputs``), the pins that it drives instead
(``eco_outputs``) and the new registers, as ``eco_register`` for one or ``eco_registers`` for several. Each
register has a name, its output and data input nets (``q``, ``d``) and its scan chain, and may have:

============== ===============================================================================================
Key            Effect
============== ===============================================================================================
``near``       the register takes the nearest free spare flop to this start cell or earlier new register, and
               keeps it
``ahead``      the register stands in its chain ahead of this start register or new register, and takes its
               reset and scan enable, in place of the nearest register file register with a reset
``unbuffered`` its data input is never driven through a spare buffer, as for a synchronizer's second stage
============== ===============================================================================================

The start is the released routed database: ``12_eco.odb``, ``12_eco.def`` and ``scan_chains.txt`` in the
folder given by ``SPARE_START``, which is the product's flow folder (``build/flow`` or ``build/flow-compact``)
unless you give another. Its DEF must match the start SHA-256 byte for byte, so a change on an older release
starts from that release's build in a clean clone of its commit. The new nets are named with the prefix ``SPARE_PREFIX``, which is the folder name
unless you give another (release 1.3 used ``halt``). The fault run moves the first register of the start's
first scan chain unless ``SPARE_FAULT_CELL`` names another cell.

The make file builds the layout only. The patched RTL and its synthesis, the changed registers that
``scripts/eco_cones.py`` finds, the bench, the sign-off configuration and the change's own checks stay in the
change's own make file, as release 1.3's did. With release 1.3's folder, its start and ``SPARE_PREFIX=halt``,
the make file writes release 1.3's DEF byte for byte (52e08dacd545..., from release 1.2's layout rebuilt at
ae73704, seen at commit 3e55f7c).

Shared procs
------------

``flow/patch.tcl`` and ``flow/spare_eco.tcl`` both source ``flow/eco_procs.tcl``, which holds the lookups that
the two stages share: a name in the database's escaped form (``db_name``), an instance by its netlist name
(``find_instance``), the net on a pin (``pin_net``) and the centre of a cell in microns (``centre``). Names
from a cone list, a connection table or a chain list are written as in the netlist, with plain brackets, and
are escaped before each lookup. A missing instance or an open pin stops the stage.
