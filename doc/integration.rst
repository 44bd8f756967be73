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

The parasitics come from OpenROAD's extractor, which sign-off runs as well, with the kit's rules of each
corner and the cut resistances of the technology LEF. On the layout of run 013 they match sign-off's to within
0.01% of total capacitance at every corner (see Parasitics of the views). At the stream and APB ports, the slow
view's slack lies within 0.11 ns of sign-off's. Its setup checks at the inputs are up to 0.10 ns optimistic and
its hold checks there up to 0.11 ns pessimistic, and its output arcs are within 0.02 ns.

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

Hand-off reports
----------------

``make handoff`` also writes three reports beside the views: the aged-corner slack, the clock layers and the
parasitics of the views against sign-off's. It reads the routed database, its DEF and the GDS as inputs and
rebuilds no flow stage. The slack and parasitics reports are compared with a sign-off run that must have
read the same DEF (its SHA-256 is looked up among the run's inputs). ``make handoff`` stops where it did not,
where a section of a report is empty or cannot be parsed, and where the clock layers fail. These variables name other copies of the inputs and the output:

==================== ============================== ==================================================
Variable             Default                        Content
==================== ============================== ==================================================
``HANDOFF_OUT``      ``build/handoff``              Views and reports
``HANDOFF_DB``       ``build/flow/12_eco.odb``      Routed database
``HANDOFF_DEF``      the DEF beside the database    Layout that the extraction and the timing read
``HANDOFF_GDS``      ``build/flow/hsc.gds``         GDS
``HANDOFF_SIGNOFF``  ``build/signoff/hsc``          Sign-off run of the same layout
==================== ============================== ==================================================

The excerpts below come from a copy of the layout of run 013 (commit 198e1f2), taken with its GDS and with
sign-off's parasitics, timing reports and ``report.json`` of run 013, which passed on the same DEF::

  make handoff HANDOFF_OUT=build/handoff_dev/out HANDOFF_DB=build/handoff_dev/snapshot/12_eco.odb \
    HANDOFF_GDS=build/handoff_dev/snapshot/hsc.gds HANDOFF_SIGNOFF=build/handoff_dev/snapshot/signoff

``make handoff-faults`` runs the views' check on an abstract without ``apb_irq``, the clock-layer report on a
copy of the database with one trunk net rerouted, the parasitics comparison of the slow SPEF against sign-off's
fast one and the slack report with an empty part. Each of them must fail, and on run 013 each did.

Aged-corner slack
~~~~~~~~~~~~~~~~~

``hsc_slack.txt`` gives setup at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, in the functional
and the shift mode. Each mode and corner is timed in a session of its own, with the graded Liberty of that
corner, the graded typical SRAM views, the SPEF of that corner and the mode's constraints read with the built
tree, so the derates for on-chip variation and end of life apply. For each group of endpoints it gives the
WNS, the TNS and the count of failing endpoints, the three worst paths, and for every port the slack against
its budget. The report gives figures only.

============== ==========================================================================================
Group          Paths
============== ==========================================================================================
``core_clk``   Every endpoint that ``core_clk`` captures: registers, SRAM pins and output ports
``apb_pclk``   Every endpoint that ``apb_pclk`` captures: registers and output ports
``s_axis``     From ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tuser``, and to
               ``s_axis_tready``
``m_axis``     From ``m_axis_tready``, and to ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` and
               ``m_axis_tuser``
``apb``        From the APB inputs, and to ``apb_prdata``, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``
``scan``       From ``scan_in``, ``scan_en`` and ``test_mode``, and to ``scan_out``
``reset``      From ``core_rst_n`` and ``apb_presetn``, and every recovery and removal check
``crossings``  Between ``core_clk`` and ``apb_pclk`` in either direction, bounded by ``set_max_delay``
============== ==========================================================================================

The timing runs in OpenROAD, whose timer sign-off uses. The router's timer, on the same layout and SPEF, gave
1.6 ps less setup slack and 1.5 ps less hold slack at ss, and there the budget helper referred the core ports
to another register than in sign-off. On run 013 the functional mode at ss reads::

  Worst slack of each kind of check (ns)
    max  output_setup     3.8062  u_packer.m_axis_tvalid$_DFFE_PP0P_/Q -> m_axis_tvalid
    max  recovery         3.3852  u_core_reset.second_stage$_DFF_PN0_/Q -> gen_lane[0].u_lane.u_mq.context_state[132]$_DFFE_PP1P_/SET_B
    max  setup            1.3021  u_predictor.lift_desc[31]$_DFFE_PP0P_/Q -> u_predictor.part_odd[0][18]$_DFF_PP0_/D
    min  hold             0.4531  gen_lane[1].u_lane.buffer_addr[1]$_DFF_P_/Q -> gen_lane[1].u_lane.u_planes.u_macro/addr0[1]
    min  output_hold      0.9836  u_regs.apb_pready$_DFF_PP0_/Q -> apb_pready
    min  removal          0.4460  u_apb_reset.second_stage$_DFF_PN0_/Q -> u_regs.counters[92]$_DFF_PP0_/RESET_B

    group      side       WNS       TNS  failing
    core_clk   max     1.3021    0.0000        0
    core_clk   min     0.4531    0.0000        0
    apb_pclk   max    10.6115    0.0000        0
    apb_pclk   min     0.4460    0.0000        0
    s_axis     max     3.9371    0.0000        0
    s_axis     min     0.5678    0.0000        0
    m_axis     max     2.1032    0.0000        0
    m_axis     min     1.1700    0.0000        0
    apb        max    21.2877    0.0000        0
    apb        min     0.5592    0.0000        0
    scan       max     4.6373    0.0000        0
    scan       min     0.7147    0.0000        0
    reset      max     3.3852    0.0000        0
    reset      min     0.4460    0.0000        0
    crossings  max    10.6115    0.0000        0
    crossings  min  no hold check (set_false_path -hold between the clocks)

    port               dir    clock         max     min     setup      hold
    s_axis_tdata[17]   input  core_clk    6.000   0.000    3.9371    1.1333
    s_axis_tdata[18]   input  core_clk    6.000   0.000    4.6550    0.5678
    m_axis_tvalid      output core_clk    5.300   0.000    3.8062    3.1076
    apb_pwdata[1]      input  apb_pclk   16.000   0.000   22.0153    0.5592

At ff_n40C_1v95 the worst hold slack is 0.1209 ns in both modes, from ``u_lifting.u_datapath_b.even_2[2]`` to
``even_3[2]``. Thirty-four ports have no timed path in the functional mode: ``apb_paddr[1:0]`` and
``apb_pwdata[31:2]``, which the register file does not read, and ``scan_en`` and ``test_mode``, which the mode
holds constant. At ff the two reset ports join them, because they have no hold check.

The report ends with the comparison with sign-off. On run 013 every worst slack agrees with sign-off's to its
last printed digit (0.3 ps at most, on the recovery slack of 24.0497 ns in shift, which sign-off prints as
24.05 ns), and the slack of every port agrees with sign-off's endpoint table to 0.1 ps::

    mode   corner        check             report   sign-off diff (ps)
    func   ss_100C_1v60  setup             1.3021     1.3021      -0.0
    func   ss_100C_1v60  hold              0.4531    0.45315      -0.0
    func   ss_100C_1v60  removal           0.4460    0.44603      -0.0
    shift  ss_100C_1v60  setup            17.8091     17.809      +0.1
    shift  ss_100C_1v60  recovery         24.0497      24.05      -0.3
    func   ff_n40C_1v95  hold              0.1209    0.12087      +0.0
    func   ff_n40C_1v95  removal           0.1429    0.14286      +0.0

    func   ss_100C_1v60    278 port slacks, largest difference 0.1 ps at scan_in[4] (max)
    func   ff_n40C_1v95    138 port slacks, largest difference 0.0 ps at s_axis_tdata[6] (min)

Clock layers
~~~~~~~~~~~~

``hsc_clock_layers.txt`` is the project's check of the clock-layer target, read from the routed database in
the same script as ``make clock-layers``. A net above the leaf level drives no register or SRAM clock pin. It
must run on met3 and met4 at twice the layer's minimum width (0.60 um on both). Within 6 um of a pin it may
leave these layers or taper to single width. For each such net the report gives its layers, length, width
and driver, and it counts the leaf nets apart. On run 013 it reads::

  598 nets above the leaf level
  net                                                                layers               length_um   met3_um   met4_um width_um    driver
  core_clk                                                           met2,met3,met4           187.4      35.5     151.6  0.60-0.60  port core_clk
  clknet_0_core_clk                                                  met1,met2,met3,met4      731.0     550.8     179.0  0.60-0.60  clkbuf_0_core_clk (sky130_fd_sc_hd__buf_16)
  clknet_1_0_0_core_clk                                              met2,met3,met4          1310.2     780.6     528.6  0.60-0.60  clkbuf_1_0_0_core_clk (sky130_fd_sc_hd__inv_16)

  1134 nets at the leaf level, not held to the clock layers, 73678 um in all:
    met1      33690 um
    met2      39069 um
    met3        897 um
    met4         21 um

  1291 um of pin access below met3 or at single width
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width

The 598 upper nets have 80.6 mm of wire, 40.6 mm of it on met3 and 38.7 mm on met4. On the damaged copy, in
which ``clknet_0_core_clk`` runs 200 um on met2 and 200 um on met3 at single width, the report ends with::

  clock layers: FAIL, 2 faults on the clock nets above the leaf level

Parasitics of the views
~~~~~~~~~~~~~~~~~~~~~~~

``hsc_parasitics.txt`` compares the views' SPEF with sign-off's at each corner, by ground, coupling and total
capacitance and by resistance, and fails where the totals differ by more than 2%. Each coupling capacitor
counts under both of its nets, as the timer sees it.

The views were first extracted by the router, which read more capacitance than sign-off on the same layout.
Both read the same rules file at each corner (the kit's maximum, nominal and minimum rules at ss, tt and ff),
both ground a coupling under 0.1 fF, and both take the same cut resistances (9.3, 4.5, 3.41, 3.41 and 0.38 ohm
from mcon to via4). So the difference lies in the router's own extraction model, which counts more to ground.
On the 873 nets made of one met1 wire between two contacts from li1, it reads about the same capacitance per
length as sign-off (0.169 against 0.164 fF/um) but 0.30 fF at the ends against 0.10 fF, all of it to ground.
Along the wires it also books a smaller share of the side capacitance as coupling. None of its options closed
the gap at ss: its older extraction versions read 2.1% more in total (9% more to ground, 7% less coupling), a
coupling reach of one track 1.8% more but half the coupling, a context depth of 0 13.9% less, and depths of 1
to 5 from 5.6% to 7.6% more. The views' SPEF therefore comes from OpenROAD's extractor, which sign-off runs,
on the layout read from the DEF.

============== ================================= =================================
Corner         Router's extraction               OpenROAD's extraction
               (ground, coupling, total)         (ground, coupling, total)
============== ================================= =================================
ss_100C_1v60   +23.8%, -13.5%, +7.6%             +0.00%, +0.00%, +0.00%
tt_025C_1v80   +21.3%, -14.1%, +4.8%             +0.00%, +0.00%, +0.00%
ff_n40C_1v95   +21.0%, -15.0%, +4.0%             +0.00%, +0.00%, +0.00%
============== ================================= =================================

The figures are differences from sign-off's SPEF of run 013. Its totals are 462.08 pF at ss, 427.35 pF at tt
and 381.67 pF at ff, and the two extractions of OpenROAD differ by less than 1.5 fF. The router's extraction
read 2% to 3% less resistance as well.

The report then times the slow view on a top with one instance, with each stream and APB port driven or held
as in the flat run, and compares the view's slack at each port with sign-off's. A positive difference means
that the view is optimistic. With the router's parasitics the view was up to 0.21 ns optimistic for setup at
the stream inputs. With OpenROAD's parasitics, which match sign-off's, the remaining difference comes from the timing model:

========================== ================== ====================== ======================
Ports                      Check              Router's parasitics    OpenROAD's parasitics
========================== ================== ====================== ======================
``s_axis_*`` inputs        setup              +108 to +214 ps        +34 to +97 ps
``s_axis_*`` inputs        hold               -239 to -105 ps        -104 to -17 ps
``s_axis_tready``          setup, hold        -154 ps, +136 ps       -9 ps, +12 ps
``m_axis_tready``          setup, hold        +105 ps, -151 ps       +45 ps, -31 ps
``m_axis_*`` outputs       setup              -235 to -53 ps         -19 to -8 ps
``m_axis_*`` outputs       hold               +65 to +186 ps         +8 to +12 ps
APB inputs                 setup              +53 to +89 ps          +39 to +55 ps
APB inputs                 hold               -87 to -50 ps          -49 to -30 ps
APB outputs                setup              -110 to -33 ps         +0 to +3 ps
APB outputs                hold               +40 to +91 ps          +7 to +8 ps
========================== ================== ====================== ======================

``apb_presetn`` is left out, because its bound is a ``set_max_delay`` that the view does not hold.
