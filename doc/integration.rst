Ortanique-HSC integration
=========================

The block ``hsc`` is delivered to the payload top as a hardened macro of 2,823.36 um x 1,882.24 um on sky130,
with its cells, its eight SRAMs and its own power grid inside. You place it as one instance, connect its
signal pins at the die edges, continue its met5 supply straps from the west or east edge, and time it by its
Liberty views or flat by its netlist and parasitics.

The figures in this document come from ``make handoff`` on the final routed database (stage ``12_eco``) of
run 013. They move with every new layout, so take them from your own build of the views.

Views
-----

``make handoff`` writes every view into ``build/handoff/``.

========================== ============================================================================
File                       Content
========================== ============================================================================
``hsc.gds``                Layout, as the flow's GDS merge wrote it, with the pin shapes on the drawing
                           datatype
``hsc.lef``                Abstract: pins, obstructions, antenna areas of each pin
``hsc.v``                  Netlist of the routed block, without taps and fill
``hsc_ss_100C_1v60.lib``   Timing view at ss, 1.60 V, 100 C
``hsc_tt_025C_1v80.lib``   Timing view at tt, 1.80 V, 25 C
``hsc_ff_n40C_1v95.lib``   Timing view at ff, 1.95 V, -40 C
``hsc_<corner>.spef``      Parasitics of the routed block at each of the three corners
``hsc.sdc``                Functional constraints of the block, written after the clock tree
========================== ============================================================================

The netlist has no supply connections. For LVS at the top, extract the block from its GDS.

Outline and pins
----------------

The abstract is of class ``BLOCK`` with its origin at the lower left corner. It blocks the whole outline on
li1 and met1 to met4, so the top routes no signal across the block. On met5 only the supply straps are
blocked (see Supply). A top wire on met5 between the straps is not counted in the block's parasitics.

Every signal pin is a stub of minimum width at the die edge, on met2 at the south and north edges and on met3
at the west and east edges. Reach each pin from outside the outline on its own layer. The spans below are the
pins' centres in the current layout.

========================================================= ====== ===== ============================
Pins                                                      Edge   Layer Span (um)
========================================================= ====== ===== ============================
``core_clk``                                              south  met2  x = 12.19
``core_rst_n``                                            south  met2  x = 18.19
``apb_paddr``, ``apb_pwdata``, ``apb_psel``,              south  met2  x = 50.4 to 694.4
``apb_penable``, ``apb_pwrite``
``apb_pclk``, ``apb_presetn``, ``apb_prdata``,            south  met2  x = 697.1 to 730.2
``apb_pready``, ``apb_pslverr``, ``apb_irq``
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,   west   met3  y = 608.3 to 655.9
``s_axis_tlast``, ``s_axis_tuser``
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``,   east   met3  y = 401.5 to 449.1
``m_axis_tlast``, ``m_axis_tuser``
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``     north  met2  x = 110.2 to 1,167.2
========================================================= ====== ===== ============================

The core clock pin is at the southwest corner, where the payload's clock generator sits. The functions of the
ports are in the Ortanique-HSC interface document, section Ports. In functional mode tie ``scan_en`` and
``test_mode`` to 0.

Supply
------

The supply nets are ``VPWR`` and ``VGND``. Each has 37 straps on met5, 3.2 um wide, that run the full width of
the block at a pitch of 50 um. The ``VGND`` straps are centred at y = 35.88 + 50 k um and the ``VPWR`` straps
at y = 60.88 + 50 k um, for k = 0 to 36. The last 10 um of each strap at the west and the east edge is a supply
pin, so each net has 74 pins. The SRAMs are fed from the same straps inside the block.

Continue the straps from the west edge, the east edge or both, on met5 at the same width and position. The
abstract blocks each strap between its two pins, so the top must not cross the straps on met5.

The block's own static drop, from the strap ends to its cells and SRAMs, must stay within the specification's
2% of the supply per rail, with 5 mW in each SRAM. The drop of the top's grid up to the strap ends adds to it,
so the top's share of the chip's limit is what remains after those 2%.

Clocks
------

``core_clk`` (75 MHz) and ``apb_pclk`` (25 MHz) are asynchronous to each other. Inside the block each reaches
its registers through its own tree. The timing views give the tree's delay from the pin to the earliest and
the latest register as the clock-tree path arcs of each clock pin. For a rising edge at the pin, at the tables'
smallest input slew:

============= ===================== ===================== =====================
Clock         ss_100C_1v60          tt_025C_1v80          ff_n40C_1v95
============= ===================== ===================== =====================
``core_clk``  2.77 to 3.25 ns       1.54 to 1.79 ns       1.03 to 1.20 ns
``apb_pclk``  1.04 to 1.22 ns       0.55 to 0.65 ns       0.36 to 0.43 ns
============= ===================== ===================== =====================

These delays do not include the block's derates. Because the block's registers are clocked this late, its
inputs ask for hold long after the edge at the pin: up to 2.3 ns at ss and 0.9 ns at ff on the stream inputs.
Balance the top's tree so that ``core_clk`` reaches the block's pin earlier than the top registers that talk
to it, by about the block's insertion delay.

Constraints at the top
----------------------

``hsc.sdc`` is the block's functional constraints as the timer held them once the tree was built: both
clocks with their uncertainty (0.4 ns setup, 0.05 ns hold), the case analysis of ``scan_en`` and
``test_mode``, the derates, the transition limits, the port delays and loads, and the bounds of the clock
crossings and resets. Each port delay refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), so the port budgets count from the mean arrival at the block's registers at every corner,
not from the clock pin. The driving cell of the inputs (``sky130_fd_sc_hd__buf_2``) names no library, so that
each corner takes its own. The file carries no comments. The reason for each exception stands in the block's
source constraints, ``constraints/func.sdc`` and ``constraints/common.sdc``.

Use ``hsc.sdc`` for a flat run of the block in place, with ``hsc.v`` and the SPEF of the corner read for the
instance (``read_spef -path``). In the top's own constraints, give the block's ports these budgets:

========================== =============== ================= ============================================
Ports                      Clock           Budget            Measured from
========================== =============== ================= ============================================
``s_axis_*`` inputs        ``core_clk``    6.0 ns            mean clock arrival at the block's registers
``s_axis_tready``          ``core_clk``    6.0 ns            mean clock arrival at the block's registers
``m_axis_*`` outputs       ``core_clk``    5.3 ns            mean clock arrival at the block's registers
``m_axis_tready``          ``core_clk``    5.3 ns            mean clock arrival at the block's registers
``apb_*``                  ``apb_pclk``    16 ns             mean clock arrival at the block's registers
``scan_in``, ``scan_out``  ``core_clk``,   40% of the period mean clock arrival at the block's registers
                           ``apb_pclk`` on
                           chain 7
``scan_en``, ``test_mode`` ``core_clk``    40% of the period mean clock arrival at the block's registers
========================== =============== ================= ============================================

A budget is the outside delay that the block accepts, an input delay for an input and an output delay for an
output. Constrain the paths between ``core_clk`` and ``apb_pclk`` as the block does, bounded to one core period
with no hold check, or as asynchronous groups.

Timing views
------------

Each view is a single cell ``hsc`` in a library ``hsc_<corner>``. It was written in a session with that corner
alone, from the routed block with its parasitics of that corner and the functional constraints without the
ports' driving cell, because the model would count that cell into every arc.

============================ ============================== ============================== ================
Corner                       Cells                          SRAMs                          Extraction rules
============================ ============================== ============================== ================
``ss_100C_1v60``             graded ss, 1.60 V, 100 C       graded typical view            max
``tt_025C_1v80``             graded tt, 1.80 V, 25 C        graded typical view            nom
``ff_n40C_1v95``             graded ff, 1.95 V, -40 C       graded typical view            min
============================ ============================== ============================== ================

The cells are the kit's views with the long-life grade applied. The extraction rules are the kit's sky130A
rules of that corner.

A view holds, for each pin:

* setup and hold checks of every timed input against its clock, which include the block's derates (1.12 late
  and 0.95 early on cells, 1.05 and 0.95 on nets, 1.22 and 0.85 on the SRAMs) but no clock uncertainty,
* clock-to-output arcs of every output, in an early and a late group (the early one with an ``sdf_cond``),
  without the block's derates,
* the clock-tree path arcs, minimum period and minimum pulse width of each clock pin,
* pin capacitance, and the transition and capacitance limits.

So apply your own uncertainty, and your cell derates to the instance as to any cell. The checks already carry
the block's derates and need none of yours. The views model the functional mode only. Scan shift timing
through the block is not in them.

The check of the views (see Rebuilding the views) reads them back and times these arcs at 20 fF, with both
clocks at 0 ns at the block's pins:

====================================== ============== ============== ==============
Arc                                    ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
====================================== ============== ============== ==============
``core_clk`` to ``m_axis_tdata[0]``    5.727 ns       3.126 ns       2.047 ns
``apb_pclk`` to ``apb_prdata[0]``      2.642 ns       1.406 ns       0.917 ns
Setup of ``s_axis_tdata[0]``           -0.901 ns      -0.658 ns      -0.480 ns
Hold of ``s_axis_tdata[0]``            2.163 ns       1.244 ns       0.838 ns
Setup of ``apb_psel``                  0.331 ns       0.160 ns       0.077 ns
Minimum period of ``core_clk``         12.12 ns       6.21 ns        4.14 ns
====================================== ============== ============== ==============

Estimates
~~~~~~~~~

The SRAMs have a typical view only (tt, 1.8 V, 25 C, graded), which every corner uses with the derates above.
Every figure that passes through an SRAM is therefore an estimate, and so is each view's minimum period, which
covers the paths inside the block. The port arcs themselves start or end at the registers at the pins.

The parasitics come from the router's extraction with the kit's rules. On this layout at ss, it reads 7% more
capacitance in total than sign-off's extraction with the same rules (23% more to ground, 13% less coupling),
and 3% less resistance. Against a view written from sign-off's parasitics, the delivered ss view has a
minimum period up to 0.5 ns longer, clock-tree arcs up to 0.11 ns longer, hold checks up to 0.16 ns larger and
clock-to-output arcs within 8 ps. Its setup checks lie from 0.15 ns smaller to 0.07 ns larger, because the
later clock inside the block gives the inputs more room. The views are therefore pessimistic for hold and up
to 0.15 ns optimistic for setup at the inputs.

The model leaves out the path exceptions that name ``-to``. In the block these are the bounds between its two
clocks. A port path that crossed from one clock to the other would be timed in the view without that bound.

Rebuilding the views
--------------------

Run::

  make handoff

It builds the flow up to the final routed database and its GDS if they are out of date, then writes the
views, and reads them back in a session of OpenROAD (``make handoff-check``): the abstract's pins by layer and
its obstructions, the pins of each timing view against the abstract, the arcs above on a top with one
instance of the block, the netlist linked against the kit's cells and SRAM abstracts as installed, its ports
against the abstract, and ``hsc.sdc`` on that netlist with every query matching an object. The check prints
``handoff check: PASS`` twice, and the target fails on any ``FAIL`` line. ``make handoff-check-fault`` runs the
same check on a copy whose abstract lacks ``apb_irq``, where it must fail.

Every view is rebuilt only when the content of one of its inputs changed (the database, the GDS, the
constraints, the graded libraries, the extraction rules or the scripts), so a second ``make handoff`` writes
nothing. A clean build of all views and the check takes about a minute. The views come from the flow's final
stage, ``12_eco``. To take them from another stage, give its name, for example
``make handoff HANDOFF_STAGE=9_route``. The GDS is always the flow's final one.
