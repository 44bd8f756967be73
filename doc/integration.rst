Ortanique-HSC integration
=========================

The block ``hsc`` is delivered to the payload top as a hardened macro of 2,823.36 um x 1,882.24 um on sky130.
It contains its standard cells, its eight SRAMs and its own power grid. You place it as one instance, connect
its signal pins at the four die edges, feed its met5 supply straps at the west and east edges, and time it by
its Liberty views or flat by its netlist and parasitics.

The current release is 1.7. It makes the core hand TILE_CYCLES_MAX across again after an APB reset alone, in
the metal layers of both products' layouts: release 1.4, the 90 MHz grade, and release 1.6's compact derivative
``hsc_compact``, the same design in a smaller outline that release 1.5 added. Release 1.7's section comes
first, then the derivative's releases 1.6 and 1.5; the changes of
release 1.4 for the top follow it, then those of release 1.3, a change of release 1.2 in the metal layers alone,
and of release 1.2. The figures of the
later sections are release 1.0's, unless that section restates them: those hand-off views were rebuilt by ``make
handoff`` from the final routed database (flow stage ``12_eco``) of run 017, commit 55f9fc0, built from a clean
clone. Their parasitics and timing were taken from the DEF of that database, the same file (SHA-256
4ccebae448e8...) that sign-off read when it gave SIGNOFF PASS on run 017. Every figure below comes from these
views, from the hand-off reports written with them or from that sign-off report, and each table names its run.
The figures move with every new layout, so take them from the views of the build that you integrate.

Release 1.7
-----------

Release 1.7 is release 1.4's layout and release 1.6's compact layout, each with one change made on its own
spare cells in the metal layers alone (specification, section TILE_CYCLES_MAX after an APB reset). After an
APB reset alone, TILE_CYCLES_MAX reads 0 until the core-side maximum has crossed again, a few APB cycles after
the reset, and then the maximum since the last core reset (interface, section Register map); software needs no
change. Every cell of both layouts keeps its master, place and orientation, fill and taps included, and so do
the pins, the outline and the straps. ``make handoff`` writes each changed layout's views in ``build/handoff``
and ``build/handoff-compact``, with the earlier comparisons and three against the layout that the change starts
from: the abstract (``hsc_lef_compare_start.txt``), the timing arcs at each corner
(``hsc_arcs_compare_start.txt``) and the GDS layer by layer (``hsc_layers_compare.txt``). The figures below come
from the recorded sign-off of run 046 and the hand-off of the release run 047.

What changes for the payload top in both products:

========================= ==============================================================================
Item                      Release 1.7
========================= ==============================================================================
Scan chains               Chain 2 holds 1,223 flops (1,220 before) and chain 7 holds 230 (229). Regenerate
                          the patterns of chains 2 and 7; the other six chains keep their lengths and order
Clock tree                ``core_clk`` drives three more registers and ``apb_pclk`` one, each on a leaf
                          net that no clock gate feeds
Masks                     Eight masks differ from the start's GDS: ``mcon``, ``met1``, ``via``, ``met2``,
                          ``via2``, ``met3``, ``via3`` and ``met4``. Every base layer, ``li1``, ``via4`` and
                          ``met5`` is the same
Abstract                  Identical to the start's LEF
========================= ==============================================================================

The figures of each product:

========================= ======================================= ========================================
Item                      hsc                                     hsc_compact
========================= ======================================= ========================================
Area where masks differ   (465, 95) to (781, 672) um              (566, 2) to (1,005, 275) um
Abstract                  178 pins, 324 pin shapes, 81            178 pins, 304 pin shapes, 72
                          obstruction shapes                      obstruction shapes
Clock tree at ss          Own check: ``core_clk`` insertion       Own check: ``core_clk`` insertion
                          3.397 ns and skew 0.555 ns,             2.923 ns and skew 0.473 ns,
                          ``apb_pclk`` 1.814 and 0.330 ns         ``apb_pclk`` 1.351 and 0.261 ns
Timing arcs               Against the start, 223 of 890 tables    Against the start, 455 of 882 tables
                          move at ss: every port arc by -4.6 to   move at ss, by -2.5 to +23.6 ps
                          +0.06 ps, the core clock's minimum      (``apb_prdata[7]``'s clock-to-output);
                          period by +205.9 ps                     ``apb_pclk``'s minimum period +11.8 ps
Aged-corner slack         Setup +0.432 ns, on the change's path   Setup +1.223 ns, hold +0.093 ns (ff); at
                          into ``u_regs.cycles_changed``; hold    75 MHz setup +3.445 ns
                          +0.117 ns (ff); at 75 MHz +2.654 ns
Power                     123.56 mW in all, 18.88 mW in the       121.98 mW in all, 17.63 mW in the clock
                          clock
========================= ======================================= ========================================

What a payload top must change: take the new netlist, SPEF and Liberty views at the three corners and the new
GDS, time the top again with them, and regenerate the test patterns of chains 2 and 7 from the new netlist and
chain order. The abstract, the outline, the pins, the supply straps, the clock tree's cells, the modes, the
resets, the port budgets and the constraints do not change.

The change takes 13 spares in each layout, from four groups (``reports/spares_used.txt`` of ``make
cycles-eco``). Their inputs leave their groups' tie nets; the tie cells and every other spare stay as the start
has them.

======= ====== ===================================================================================
Product Group  Spares used
======= ====== ===================================================================================
hsc     25     ``sdfrtp_1`` (``u_regs.cycles_delivered``), ``nor2_2``, ``inv_2``, ``buf_4``
hsc     40     ``sdfrtp_1`` (``u_regs.cycles_kept``), ``nor2_2``, two ``inv_2``
hsc     52     ``sdfrtp_1`` (the synchronizer's first stage), ``o21ai_2``, ``inv_2``
hsc     55     ``sdfrtp_1`` (its second stage), ``buf_4``
compact 3      ``sdfrtp_1`` (the synchronizer's first stage), ``nor2_2``, ``inv_2``
compact 7      ``sdfrtp_1`` (``u_regs.cycles_delivered``), ``buf_4``
compact 16     ``sdfrtp_1`` (the second stage), ``o21ai_2``, ``inv_2``, ``buf_4``
compact 21     ``sdfrtp_1`` (``u_regs.cycles_kept``), ``nor2_2``, two ``inv_2``
======= ====== ===================================================================================

.. image:: images/hsc_cycles_max_change.png
   :width: 320

.. image:: images/hsc_compact_cycles_max_change.png
   :width: 400

The pictures are the changed part of each layout's register file with the used spares in green (``make
cycles-picture``): hsc's 300 um by 500 um from (560, 180) um, and the compact derivative's 400 um by 280 um
from (560, 0) um.

Compact derivative, release 1.6
-------------------------------

Release 1.6 keeps the derivative's outline, pins' edges and order, function, grade and port budgets, and
places its macros anew: two rows against the north and south edges with one central band between them
(specification, section Compact derivative, Macro arrangement of release 1.6). At its commit ``make handoff``
compares the views with release 1.4's and with release 1.5's compact views. The figures below come from the
sign-off of run 044 and the hand-off of the release run 045 (DEF 87dd9601f28e).

========================= ==============================================================================
Item                      Release 1.6's compact derivative
========================= ==============================================================================
Footprint                 Unchanged: die 2,468.40 x 1,645.60 um, the LEF's size
Pins                      72 of the 176 signal pins move along their edge: the 36 stream input pins
                          (``s_axis_*``) up the west edge by 470 um, to y = 1,078 to 1,126 um, and the 36
                          stream output pins (``m_axis_*``) up the east edge by 180 um, to y = 581 to
                          629 um, each group in its order; the other 104 stand where release 1.5 has them
                          (``hsc_pins_compare_1.5.txt`` lists every move). Supply pins unchanged
Clock tree                Built again. Sign-off's mean arrival at the port registers: ``core_clk`` 2.891,
                          1.650 and 1.124 ns at ss, tt and ff (release 1.5: 3.143, 1.789 and 1.216 ns),
                          ``apb_pclk`` 1.364, 0.768 and 0.518 ns. The project's check: ``core_clk``
                          insertion 2.923 ns, skew 0.474 ns; ``apb_pclk`` 1.345 and 0.254 ns at ss
Core clock                High phase between 45% and 55% of the period; the layout allows 16.0% to 83.1%
Timing arcs               Every arc is new (``hsc_arcs_compare_1.5.txt``): at ss 698 tables of the same size
                          as release 1.5's moved by -0.979 to +1.465 ns and 192 have other index points; at
                          tt -0.525 to +0.681 ns, at ff -0.321 to +0.679 ns. The most: ``apb_pclk``'s
                          minimum period +1.465 ns, ``scan_out[5]``'s clock-to-output -0.979 ns and
                          ``s_axis_tlast``'s setup +0.899 ns. Aged-corner slack at 11.111 ns: setup
                          +1.223 ns, output setup +2.008 ns, hold +0.093 ns (ff); at 75 MHz setup +3.445 ns
Power                     121.96 mW in all and 17.62 mW in the clock at 90 MHz, sign-off's estimate (release
                          1.5: 124.55 and 18.81 mW)
Scan chains               Eight chains, stitched anew: seven on ``core_clk`` of 1,219 or 1,220 flops and
                          chain 7 of 229 flops on ``apb_pclk``. Generate the test patterns again
Spare cells               107 groups (1,284 cells, 3.20%), every logic cell within 140.5 um of a group
Not met                   Zero overflow after global route on three draws of the placer (3, 4 and 11
                          edges, each one track over); the layout routes without a violation
========================= ==============================================================================

What a payload top that took release 1.5's compact views must change: route the 72 stream pins to their new
places on the west and east edges (the pin-move table gives each); take the new LEF, whose obstructions follow
the new macro places, the new Liberty views at the three corners, netlist, SPEF and SDC; time the top again and
rebalance its clock tree to the earlier arrivals above; regenerate the test patterns from the new netlist and
chain order; and take the power budget of 121.96 mW. The outline, the supply pins, the other 104 signal pins,
the clock and reset pins and the port budgets do not change.

Compact derivative, release 1.5
-------------------------------

The compact derivative is release 1.4's design, function, 90 MHz grade and port budgets in a die of
2,468.40 um x 1,645.60 um (4.062 mm2 against 5.314 mm2), laid out again from the floorplan up. Its cell is also
named ``hsc``, so a top uses one of the two products, not both. At release 1.5's commit ``make handoff`` builds
its views into ``build/handoff-compact/`` and compares them with release 1.4's, which release 1.4's own make
writes in its worktree. The figures below come from the whole sign-off of run 039 and the hand-off views
built from the same layout (DEF 95bbfac65800).

========================= ==============================================================================
Item                      Compact derivative
========================= ==============================================================================
Footprint                 Die 2,468.40 x 1,645.60 um, core (10.12, 10.88) to (2,458.24, 1,634.72) um, 597
                          rows of 5,322 sites. The LEF's size is the die's (``hsc_lef_compare.txt``)
Pins                      The same 176 signal pins on the same edges, in the same order, on the same
                          layers and with the same shapes. South and west pins stand where release 1.4 has
                          them; north pins are 236.64 um lower and east pins 354.96 um further west, each
                          at its offset along its edge (``hsc_pins_compare.txt``, a row for each pin). The
                          clock pin stays at the south-west corner (x = 12.19 um). Supply pins: 32 met5
                          strap ends a net on each of the west and east edges, against 37
Core clock                ``core_clk`` at 11.111 ns, as release 1.4. Its high phase must stay between 45%
                          and 55% of the period: the layout passes there with margin, and the bounds that it
                          allows are 14.9% (the clock pins' minimum high pulse) and 80.1% (the 2 KB SRAMs'
                          port 1 reads, which are launched on the falling edge) (run 038)
Clock tree                Built again. Sign-off's mean arrival at the port registers: ``core_clk`` 3.143,
                          1.789 and 1.216 ns at ss, tt and ff (release 1.4: 3.369, 1.907 and 1.291 ns),
                          ``apb_pclk`` 1.312, 0.729 and 0.488 ns. The project's check: ``core_clk``
                          insertion 3.150 ns, skew 0.433 ns; ``apb_pclk`` 1.266 and 0.233 ns at ss.
                          Rebalance the top's tree to these
Timing arcs               Every arc is new (``hsc_arcs_compare.txt``). At ss, 656 tables of the same size
                          as release 1.4's moved by -1.784 to +0.767 ns, and 234 have other index points;
                          at tt -0.802 to +0.366 ns, at ff -0.531 to +0.264 ns. The most:
                          ``apb_prdata[19]``'s clock-to-output -1.784 ns, ``m_axis_tdata[12]``'s -1.595 ns,
                          and ``apb_pclk``'s minimum period +0.767 ns. The aged-corner slack at 11.111 ns:
                          setup +0.851 ns (functional) and +17.727 ns (shift), hold +0.436 ns (ss) and
                          +0.104 ns (ff); at 75 MHz setup +3.073 ns (``hsc_slack.txt``,
                          ``hsc_slack_75mhz.txt``). Time the top with the derivative's views
Power                     124.55 mW in all and 18.81 mW in the clock at 90 MHz, sign-off's estimate at tt
                          on the bench's workload with 5 mW for each SRAM (release 1.4: 123.54 and 18.88
                          mW), 1.384 nJ a cycle
Scan chains               Eight chains, stitched on the compact placement with the registers of each
                          leaf-level clock gate one after another: seven on ``core_clk`` of 1,219 or 1,220
                          flops and chain 7 of 229 flops on ``apb_pclk``, the same lengths as release 1.4 in
                          a new order. Generate the test patterns from the derivative's netlist
Spare cells               109 groups of 12 cells (1,308 in all, 3.12% of the placed cells) of release 1.2's
                          kinds, every logic cell within 140.6 um of a group, at least 1% in every region
Hold cells                480 (967 in release 1.4), since the scan stitch keeps each leaf gate's registers
                          together (run 037)
Views                     GDS, LEF, netlist (41,985 placed cells, of which 1,308 spares), Liberty and SPEF at
                          three corners, SDC, and the aged-corner slack and clock-layer reports
Not signed off            The power goal (an estimate 1.01 mW over release 1.4's) and zero overflow after
                          global route on three draws of the placer; the layout routes without a violation
========================= ==============================================================================

What the payload top must do: reserve the smaller footprint and route to the pins at their new places on the
north and east edges; feed the 32 met5 strap ends on each side; time the block with the derivative's views
and rebalance the top's clock tree to its arrivals; hold the core clock's high phase between 45% and 55%;
regenerate the test patterns from its netlist; take its antenna figures from its LEF; and keep its own power
budget at the derivative's estimate.

Release 1.6 places the derivative's macros anew. Its pins keep their edges and their order
but may move along an edge, so ``make handoff`` also compares the derivative's views with release 1.5's
compact views. Release 1.5's own make writes these in a worktree at commit 2b99473, after the routed DEF there
has been checked byte for byte (``make release-1.5-views``). The pin-move table ``hsc_pins_compare_1.5.txt``
gives every signal pin's edge and its offset along that edge in both abstracts, lists each pin that moved with
its move, and ends with the number of pins moved and the largest move. It fails where a pin changes edge or the
order along an edge changes. ``hsc_arcs_compare_1.5.txt`` compares the port arcs at each corner in the same way
as the comparison with release 1.4, which is kept. Both files are written to ``build/handoff-compact/`` beside
the other views. Run on release 1.5's own layout, they show no pin moved and no arc changed, so any difference
that they show comes from the new arrangement. Take the new pin offsets for the top's routing from the table.

Release 1.4
-----------

Release 1.4 is the 90 MHz grade of the block: a new base-layer layout, synthesized, placed and routed again
from the RTL, with release 1.3's function in the RTL and the core clock at 11.111 ns. It keeps release 1.0's
outline, every pin's position, layer, size and order, so the top's floorplan and its routing to the block do
not change. At its release commit, 9fa5a51, ``make handoff`` builds its views into ``build/handoff/`` and
compares them with release 1.3's, which it rebuilds from 1e92001. The figures below come from the whole
sign-off of run 033 and the release run 034, which gave the same layout byte for byte.

What changes for the payload top:

========================= ==============================================================================
Item                      Release 1.4
========================= ==============================================================================
Core clock                ``core_clk`` at 11.111 ns (90 MHz), 13.333 ns up to release 1.3. ``apb_pclk``
                          and the shift clocks stay at 40 ns. A top that keeps 75 MHz can clock this
                          layout at 13.333 ns: timed so at ss, its worst setup slack is +2.704 ns
                          (``hsc_slack_75mhz.txt``, run 034); hold and shift are timed at 11.111 ns
Function                  As release 1.3, now in the RTL: ID 0x48534303, CTRL.HALT_ON_ERROR. At 90 MHz a
                          header is always taken up to ``core_clk`` edge 14 after the erroneous beat and
                          never from edge 24 (interface, section Halt on error)
Port budgets              The budgets in nanoseconds stand (table below); the scan ports' functional
                          budget is 40% of the period, 4.444 ns for ``scan_in[6:0]`` and
                          ``scan_out[6:0]``, and ``core_rst_n`` is bounded at 11.111 ns
Clock tree                Rebuilt. Sign-off's mean arrival at the port registers: ``core_clk`` 3.369,
                          1.907 and 1.291 ns at ss, tt and ff (3.087, 1.757 and 1.194 ns in release 1.2),
                          ``apb_pclk`` 1.768, 0.975 and 0.650 ns (1.388, 0.773 and 0.523 ns). The
                          project's check: ``core_clk`` insertion 3.397 ns, skew 0.555 ns; ``apb_pclk``
                          1.814 and 0.330 ns at ss. Rebalance the top's tree to these
Timing arcs               Every arc of the views is new (``hsc_arcs_compare.txt``, run 034). At ss, 642
                          tables of the same size as release 1.3's moved by -1.548 to +2.473 ns, and 248
                          have other index points; at tt -0.786 to +0.656 ns, at ff -0.547 to +0.414
                          ns. The most: ``core_rst_n``'s setup constraint +2.473 ns (its bound is one
                          core period), ``m_axis_tready``'s setup constraint -1.548 to -1.387 ns,
                          ``apb_prdata``'s clock-to-output +0.459 to +1.619 ns, ``m_axis_tdata``'s
                          -0.881 to +1.085 ns, ``s_axis_tdata``'s setup -0.050 to +0.346 ns, and
                          ``core_clk``'s minimum period -1.361 ns. Time the top with release 1.4's views
Abstract                  The same 178 pins, 324 pin shapes and 81 obstruction shapes as release 1.3's
                          LEF; 1,143 antenna statements on 128 pins differ, and nothing else
                          (``hsc_lef_compare.txt``, run 034). Take the new antenna figures into the
                          top's antenna check
Power                     123.54 mW in all and 18.88 mW in the clock at 90 MHz, sign-off's estimate at
                          tt on the bench's workload with 5 mW for each SRAM (114.19 and 15.83 mW at
                          75 MHz in release 1.3): 1.373 nJ a cycle against 1.523 nJ
Scan chains               Eight chains, restitched on the new placement: seven on ``core_clk`` of 1,219
                          or 1,220 flops and chain 7 of 229 flops on ``apb_pclk``, the same lengths as
                          release 1.3, in a new order. Regenerate every test pattern from the new
                          netlist; each byte of the lanes' byte FIFOs now sits behind a clock gate that
                          ``scan_en`` opens
Spare cells               131 groups of 12 cells (1,572 in all) at new places (table below); release 1.3's
                          spares are gone with its layout
Hold buffers              967 (315 in release 1.2)
Views                     Every view is rebuilt: GDS, LEF, netlist (41,387 placed cells, of which 1,572
                          spares), Liberty and SPEF at three corners, SDC and the reports
========================= ==============================================================================

What does not change: the outline, the pins (sign-off's frozen check holds ports, pins, pin order and outline
to release 1.0's DEF with no change, run 033), the supply pins (the LEF's pin shapes are release 1.3's), the
test modes, the resets and the budgets in nanoseconds. Every APB input's register stands within 51.5 um of its
pin.

Each APB input and the register that samples it, with the distance along x and y from the pin's centre to
the register's (``make integration-tables``, from the layout of runs 033 and 034):

.. include:: apb_inputs.rst

A spare group holds two ``nand2_2``, two ``nor2_2``, two ``inv_2``, a ``mux2_2``, an ``a21oi_2``, an
``o21ai_2``, a ``buf_4``, an ``sdfrtp_1`` held in reset and one ``conb_1`` that ties every input low. Every
logic cell lies within 150 um of a group (Ortanique-HSC specification, section Spare cells). A fix lifts the
``dont_touch`` mark of the spare and of its group's tie net before it moves a pin. The groups, by the middle
of their cells (``make integration-tables``, from the layout of runs 033 and 034):

.. include:: spare_groups.rst

Release 1.3
-----------

Release 1.3 is release 1.2's layout with CTRL.HALT_ON_ERROR and the ID 0x48534303 (interface, section Halt on
error), made on the spare cells that release 1.2 placed, in the metal layers alone (specification, section
Metal-only changes on spare cells). Every cell of release 1.2 keeps its master, place and orientation, fill and
taps included, and so do the pins, the outline and the straps. At its release commit, 1e92001, ``make
handoff`` builds release 1.2's views in ``build/handoff/`` and release 1.3's in ``build/handoff-1.3/``, with the
comparisons of its abstract, its Liberty views and its GDS with release 1.2's. The figures below come from the
whole sign-off of run 029 and the release run 030, which gave the same views and comparisons.

What changes for the payload top:

========================= ==============================================================================
Item                      Release 1.3
========================= ==============================================================================
Function                  CTRL bit 1, HALT_ON_ERROR (reset 0): while it is 1, a counted framing error
                          clears ENABLE. ID 0x48534303
Software                  Software written for release 1.2 that writes ones to every bit of CTRL sets
                          HALT_ON_ERROR and stops the block at the first framing error. Write 1 to CTRL
                          to keep release 1.2's behaviour, and 3 to set ENABLE with the halt kept
Scan chain 7              229 flops on ``apb_pclk`` (228 in release 1.2): the new register stands ahead of
                          ``u_regs.counters[101]``. Regenerate the test program's chain 7 patterns; the
                          other seven chains keep their lengths and order
Clock tree                ``apb_pclk`` drives one more register, on its leaf net ``clknet_leaf_9``. The
                          project's clock tree check gives ``apb_pclk`` an insertion of 1.395 ns and a skew
                          of 0.299 ns at ss (1.393 and 0.302 ns in release 1.2); ``core_clk`` 3.110 and
                          0.402 ns (3.110 and 0.405 ns)
Masks                     Eight masks differ from release 1.2's GDS: ``mcon``, ``met1``, ``via``, ``met2``,
                          ``via2``, ``met3``, ``via3`` and ``met4``, each only inside the box from (561,
                          18) to (840, 312) um. Every base layer, ``li1``, ``via4`` and ``met5`` is the
                          same (``gds_layers.txt`` in ``build/handoff-1.3``, runs 029 and 030)
Abstract                  The LEF is identical to release 1.2's: 178 pins, 324 pin shapes and 81
                          obstruction shapes (``lef_compare.txt`` in ``build/handoff-1.3``)
Timing arcs               Every APB port's arcs move by a few picoseconds, since ``apb_pclk``'s tree has
                          one more sink and the rerouted nets were extracted again. At ss the
                          clock-to-output arcs move by -4.5 to +13.9 ps, the setup constraints by -4.2
                          to -0.8 ps and the hold constraints by +1.0 to +3.6 ps, the clock tree path
                          by +0.8 to +2.9 ps, and pin capacitances by 0.4 fF at most; at tt and ff by
                          less (``liberty_compare_*.txt``). Time the top with release 1.3's views
Power                     114.19 mW in all and 15.83 mW in the clock (114.18 and 15.83 mW in release
                          1.2), sign-off's estimate (run 029)
========================= ==============================================================================

What does not change: the base layers (sign-off's frozen check finds no cell added, removed, moved or resized,
and no change of ``base_layers``), the ports, pins, pin order and outline, the ``via4`` and ``met5`` shapes
(straps), the clock tree's cells and places, the other scan chains, the modes, the resets, the port budgets
and the constraints.

The change takes 16 of the 1,584 spares, from three groups (``make halt-eco``, ``reports/spares_used.txt``,
run 029). Their inputs leave their groups' tie nets; the tie cells and every other spare stay as release 1.2
has them.

====== ============================================================================================
Group  Spares used
====== ============================================================================================
5      ``nand2_2``, ``nor2_2``, two ``inv_2``, ``a21oi_2``, ``o21ai_2``, ``buf_4``
6      ``sdfrtp_1`` (the new register), ``nor2_2``, two ``nand2_2``, two ``inv_2``, ``mux2_2``,
       ``o21ai_2``
29     ``buf_4``
====== ============================================================================================

.. image:: images/hsc_halt_on_error_change.png
   :width: 480

The picture is the changed corner of the register file, 300 um by 330 um from x = 540 um at the south edge,
with the used spares in green (``make halt-picture``): groups 5 and 6 at the bottom and group 29's buffer at the
top left.

Release 1.2
-----------

Release 1.2 is a new base-layer layout of the block with release 1.1's function in its RTL. It keeps release
1.0's outline, every pin's position, layer, size and order, and the supply straps, so the top's floorplan and
its routing to the block do not change. At its release commit ``make handoff`` builds its views into
``build/handoff/`` from the layout of runs 026 and 027. Sections below that give no release 1.2 figure
describe release 1.0 (run 017).

What changes for the payload top:

========================= ==============================================================================
Item                      Release 1.2
========================= ==============================================================================
Function                  As release 1.1: ID 0x48534302, IRQ_STATUS and IRQ_ENABLE bit 2 (FLAGGED)
``apb_pwdata[2]``         Its register now stands at its pin (x = 70.61 um), 43.9 um away, and no longer
                          617 um away as in release 1.1. Every APB input's distance to its register is
                          in the table below
Clock tree                Balanced to a 0.23 ns placed skew target with 188 low-power delay cells (481
                          in release 1.1), gate copies in 200 um squares. Sign-off's mean arrival at the
                          port registers: ``core_clk`` 3.087, 1.757 and 1.194 ns at ss, tt and ff
                          (3.240, 1.813 and 1.222 ns in release 1.1), ``apb_pclk`` 1.388, 0.773 and
                          0.523 ns (1.838, 1.020 and 0.683 ns). Rebalance the top's tree to these
Timing arcs               Every arc of the views is new. The clock-tree arcs, earliest to latest at the
                          tables' smallest input slew: ``core_clk`` 2.590 to 3.045, 1.445 to 1.763 and
                          0.977 to 1.215 ns at ss, tt and ff (2.752 to 3.135, 1.517 to 1.790 and 1.017
                          to 1.215 ns in release 1.0); ``apb_pclk`` 0.992 to 1.281, 0.551 to 0.742 and
                          0.366 to 0.514 ns (1.490 to 1.665, 0.806 to 0.957 and 0.532 to 0.655 ns)
Power                     114.18 mW in all and 15.83 mW in the clock (123.12 and 24.35 mW in release
                          1.1), sign-off's estimate at tt on the bench's workload with 5 mW for each SRAM
Spare cells               132 groups of 12 cells (1,584 in all) in the base layers, for a later fix in the
                          metal layers; their places are in the table below
Hold buffers              315 (371 in release 1.1)
Views                     Every view is rebuilt: GDS, LEF, netlist (39,948 placed cells, of which 1,584
                          spares), Liberty and SPEF at three corners, SDC and the reports
========================= ==============================================================================

What does not change: the outline, the pins (sign-off's frozen check holds ports, pins, pin order and outline
to release 1.0's DEF with no change, run 026), the met4 and met5 straps and the supply pins (the same shapes as
release 1.0's DEF), the eight scan chains and their lengths (1,219 to 1,220 flops on ``core_clk``, 228 on
``apb_pclk``), the test modes, the resets, the port budgets and the constraints.

Release 1.2's tables of each APB input's register and of the spare groups are in these notes at its release
commit; the tables below, under release 1.4, come from release 1.4's layout.

Release 1.1
-----------

Release 1.1 is release 1.0 with the flagged-tile interrupt patched into its routed database (Ortanique-HSC
specification, section Functional changes after a release). At its release commit
(4f44e77), ``make handoff`` builds its views into ``build/handoff-1.1/`` from ``build/flag_irq/patch.odb``, the layout of run 020 (DEF SHA-256 34f77169fddc...),
and compares them with that run's sign-off. The rest of this document describes release 1.0 in
``build/handoff/``, and it holds for release 1.1 except for the following.

What changes for the payload top:

========================= ==============================================================================
Item                      Release 1.1
========================= ==============================================================================
ID                        Reads 0x48534302 (0x48534301 in release 1.0)
Interrupt                 IRQ_STATUS and IRQ_ENABLE bit 2, FLAGGED; ``apb_irq`` also rises for a band tile
                          accepted with band > 0 and no valid reference, once enabled
``apb_pwdata[2]``         Now read, through an input buffer and a register at x = 688 to 735 um. Its pin
                          stays at x = 70.61 um on the south edge, where release 1.0 placed the unread bit,
                          so 617 um of wire lie between the pin and the buffer, and the slow view gives the
                          pin 33.8 fF against 3.1 to 4.9 fF for bits 0 and 1. Its setup slack is 20.56 ns
                          and its hold slack 1.68 ns at ss against the 16 ns budget (``hsc_slack.txt``).
                          The abstract now gives the pin its gate and metal antenna areas
Scan chain 7              228 flops (225 in release 1.0): the three new registers shift just ahead of
                          IRQ_ENABLE[0]. Regenerate the chain's patterns; the other seven chains are as
                          before
``apb_pclk`` tree arcs    1.494 to 1.675 ns at ss, 0.809 to 0.964 ns at tt, 0.533 to 0.658 ns at ff
                          (1.490 to 1.665, 0.806 to 0.957 and 0.532 to 0.655 ns in release 1.0)
Views                     Every view is rebuilt: GDS, LEF, netlist (the patch's 71 new and 36 removed
                          cells), Liberty and SPEF at three corners, SDC and the reports
========================= ==============================================================================

What does not change: the outline, every pin's position, layer, size and order, the supply straps and their
feed, the ``core_clk`` tree (the ``core_clk`` arcs and the insertion of 3.221 ns are as before), the port
budgets and the constraints, the test modes and the resets. Sign-off's frozen check holds the ports, pins, pin
order and outline of release 1.1 to release 1.0 with no change (run 020). The views' parasitics match sign-off's
within 0.00% of total capacitance at every corner (511.05 pF at ss), and the hand-off check reads the views back
with PASS.

Views
-----

``make handoff`` writes every view into ``build/handoff/``.

========================== ============================================================================
File                       Content
========================== ============================================================================
``hsc.gds``                Layout, as the flow's GDS merge wrote it, with the pin shapes copied to the
                           drawing datatype
``hsc.lef``                Abstract: pins, obstructions, antenna areas of each pin
``hsc.v``                  Netlist of the routed block without taps and fill (39,988 cells, 8 of them
                           SRAMs, in run 017)
``hsc_ss_100C_1v60.lib``   Timing view at ss, 1.60 V, 100 C
``hsc_tt_025C_1v80.lib``   Timing view at tt, 1.80 V, 25 C
``hsc_ff_n40C_1v95.lib``   Timing view at ff, 1.95 V, -40 C
``hsc_<corner>.spef``      Parasitics of the routed block at each of the three corners
``hsc.sdc``                Functional constraints of the block, written after the clock tree
``hsc_slack.txt``          Aged-corner slack (see Hand-off reports)
``hsc_clock_layers.txt``   Clock-layer report of the routed database
``hsc_parasitics.txt``     Parasitics and port slack of the views against sign-off's
========================== ============================================================================

The netlist has no supply connections. For LVS at the top, extract the block from its GDS.

Outline and pins
----------------

The abstract is of class ``BLOCK`` with its origin at the lower left corner and its size equal to the die
(2,823.36 um x 1,882.24 um in run 017). It has 176 signal pins and the two supply pins ``VPWR`` and ``VGND``.

Every signal pin is a stub at the die edge. At the south and north edges it is 0.14 um wide and 0.485 um deep
on met2 (0.49 um for ``core_clk`` and ``core_rst_n``), and at the west and east edges 0.80 um deep and 0.30 um
wide on met3. Reach each pin from outside the outline on its own layer. The tables give the pins' centres
along their edge, in um from the block's origin, as placed in run 017. Within a span the bits are not in index
order, so take the position of each bit from ``hsc.lef``.

West edge (x = 0, met3, 1.36 um pitch), run 017:

========================= ===== ======================
Pins                      Dir   Centre y (um)
========================= ===== ======================
``s_axis_tvalid``         in    608.26
``s_axis_tuser``          in    609.62
``s_axis_tready``         out   610.98
``s_axis_tlast``          in    612.34
``s_axis_tdata[31:0]``    in    613.70 to 655.86
========================= ===== ======================

East edge (x = 2,823.36, met3, 1.36 um pitch), run 017:

========================= ===== ======================
Pins                      Dir   Centre y (um)
========================= ===== ======================
``m_axis_tvalid``         out   401.54
``m_axis_tuser``          out   402.90
``m_axis_tready``         in    404.26
``m_axis_tlast``          out   405.62
``m_axis_tdata[31:0]``    out   406.98 to 449.14
========================= ===== ======================

South edge (y = 0, met2, 0.92 um pitch within a span), run 017:

======================================================================= ============ ======================
Pins                                                                    Dir          Centre x (um)
======================================================================= ============ ======================
``core_clk``                                                            in           12.19
``core_rst_n``                                                          in           18.17
``apb_paddr[1:0]``, ``apb_pwdata[31:10]``, ``apb_pwdata[5:2]``          in, unread   50.37 to 75.21
``apb_pwdata[9:6]``                                                     in, unread   664.93 to 667.69
``apb_paddr[11:2]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,     in           680.57 to 695.29
``apb_pwdata[1:0]``
``apb_pclk``                                                            in           697.13
``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``, ``apb_irq``      out          698.05 to 730.25
``apb_presetn``                                                         in           708.17
======================================================================= ============ ======================

North edge (y = 1,882.24, met2, 0.92 um pitch within a span), run 017:

========================================= ========== ======================
Pins                                      Dir        Centre x (um)
========================================= ========== ======================
``scan_in[7]``, ``scan_in[6]``            in         110.17, 111.09
``test_mode``                             in         758.77
``scan_en``                               in         959.33
``scan_out[7:0]``, ``scan_in[5:0]``       out, in    1,154.37 to 1,167.25
========================================= ========== ======================

The position of each scan pin is in the chain table (see Test). The core clock pin is at the southwest
corner, where the payload's clock generator sits. The functions of all ports are given in the Ortanique-HSC
interface document, section Ports, which also states that the unread APB inputs have no flip-flop behind
them.

Supply
------

The supply nets are ``VPWR`` and ``VGND``. Each has 37 straps on met5 that run the full width of the block.
The last 10 um of each strap at the west and the east edge is a supply pin, so each net has 74 pin shapes.
Inside the block the straps feed met4 straps and the met1 rails of the rows, and they cross every SRAM to
feed its ``vccd1`` and ``vssd1``.

Straps of run 017, read from ``hsc.lef``:

======== ======= ======= ======= ================================== ==================================
Net      Straps  Width   Pitch   Centres (y, um)                    Pins (x, um)
======== ======= ======= ======= ================================== ==================================
VGND     37      3.2 um  50 um   35.88 + 50 k, k = 0 to 36          0 to 10 and 2,813.36 to 2,823.36
VPWR     37      3.2 um  50 um   60.88 + 50 k, k = 0 to 36          0 to 10 and 2,813.36 to 2,823.36
======== ======= ======= ======= ================================== ==================================

The straps of the two nets alternate, 25 um apart from centre to centre. The lowest is ``VGND`` at
y = 34.28 to 37.48 um and the highest is ``VPWR`` at y = 1,859.28 to 1,862.48 um.

Connect the top's met5 grid to every strap end at both edges, at the same width and position. The block's
drop figure below was computed with all 74 pin shapes of each net held at the supply. A top that feeds the
straps from one edge only lengthens the path to the far side of the block, and that case was not analysed.

Static drop
~~~~~~~~~~~

The specification allows 2% of the supply per rail for the static drop from the chip's supply to the cells.
The drop of the top's grid up to the strap ends adds to the block's own drop, so the top may spend what the
block leaves. Sign-off's IR check of run 017 is static, at tt and 1.80 V, with the power of the workload
run and with every strap end held at the supply. It gives:

====== ====================== =========================================================== ==================
Rail   Block's drop, run 017  Worst point                                                 Left for the top
====== ====================== =========================================================== ==================
VGND   6.36 mV, 0.353%        ``gen_lane[1].u_lane.u_planes.u_macro`` (1,112.95, 359.15)  29.6 mV, 1.647%
VPWR   6.08 mV, 0.338%        ``gen_lane[1].u_lane.u_state.u_macro`` (1,783.97, 981.12)   29.9 mV, 1.662%
====== ====================== =========================================================== ==================

Both drops are estimates, because the SRAMs' power comes from their typical view and the 5 mW per macro
that the specification assumes (see Estimates). The workload drew 123.1 mW in all, 66.7 mW of it in the
eight SRAMs.

Clocks
------

``core_clk`` (90 MHz from release 1.4, 75 MHz before) and ``apb_pclk`` (25 MHz) are asynchronous to each other,
and inside the block each reaches its registers through its own tree. ``core_clk`` runs from a root buffer at
the pin through a designed trunk of inverters to taps near its sinks, and delay cells below the taps balance
every branch to the latest one. ``apb_pclk`` has a single tap of the same kind at its pin (Ortanique-HSC
specification, section Clock trunk). In shift mode both clocks run at 40 ns.

Insertion of run 017 in ns, by corner:

============ ============================================= ============= ============= =============
Clock        Figure                                        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
============ ============================================= ============= ============= =============
``core_clk`` Views' clock-tree arcs, earliest to latest    2.752 to      1.517 to      1.017 to
                                                           3.135         1.790         1.215
``core_clk`` Sign-off's mean arrival at the port registers 3.240         1.813         1.222
``core_clk`` Sign-off's port register farthest from mean   3.059         1.913         1.291
``core_clk`` Pin capacitance in the views (fF)             16.9          17.1          17.0
``apb_pclk`` Views' clock-tree arcs, earliest to latest    1.490 to      0.806 to      0.532 to
                                                           1.665         0.957         0.655
``apb_pclk`` Sign-off's mean arrival at the port registers 1.838         1.020         0.683
``apb_pclk`` Sign-off's port register farthest from mean   1.740         0.945         0.622
``apb_pclk`` Pin capacitance in the views (fF)             16.8          17.0          17.0
============ ============================================= ============= ============= =============

The views' arcs (``min_clock_tree_path`` and ``max_clock_tree_path``) give the tree's delay for a rising edge
at the pin, at the tables' smallest input slew, without the block's derates. Sign-off's figures are the
clock arrivals at the registers on port paths, 87 on ``core_clk`` and 52 on ``apb_pclk``, timed with the
block's constraints, which drive each clock pin by a ``sky130_fd_sc_hd__buf_2``. At ss every port register
lies within 0.181 ns of the mean on ``core_clk`` and within 0.098 ns on ``apb_pclk``. The farthest register
is early at every corner on ``apb_pclk``, and on ``core_clk`` early at ss but late at tt and ff.

The port budgets count from the mean arrival, which this document calls T. Balance the top's tree so that
``core_clk`` reaches the block's pin about T before it reaches the top registers that exchange data with the
block, and likewise for ``apb_pclk``. A top that clocks those registers at the time of the edge at the block's
pin sees the stream inputs ask for hold up to 2.26 ns after that edge at ss and 0.86 ns at ff (the views'
hold checks at their smallest slews).

The block's constraints limit every clock-path transition to 0.5 ns, the clock port included, so drive each
clock pin with an edge of 0.5 ns or less.

Port budgets
------------

A budget is the outside delay that the block accepts at a port, counted from T of the port's clock. For an
input it is the time from the launching edge to valid data at the pin. For an output it is the time that the
top needs from the pin to its capturing register. Every minimum is 0 ns, and the block's sign-off meets
every budget in both modes.

=========== ========================================================= ======== ============ ============
Edge        Ports                                                     Clock    Functional   Shift
=========== ========================================================= ======== ============ ============
West        ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``,    core     6.0 ns       16.0 ns
            ``s_axis_tuser`` (in)
West        ``s_axis_tready`` (out)                                   core     6.0 ns       16.0 ns
East        ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,    core     5.3 ns       16.0 ns
            ``m_axis_tuser`` (out)
East        ``m_axis_tready`` (in)                                    core     5.3 ns       16.0 ns
South       APB inputs                                                APB      16.0 ns      16.0 ns
South       APB outputs                                               APB      16.0 ns      16.0 ns
North       ``scan_in[6:0]`` (in), ``scan_out[6:0]`` (out)            core     4.444 ns     16.0 ns
North       ``scan_in[7]`` (in), ``scan_out[7]`` (out)                APB      16.0 ns      16.0 ns
North       ``scan_en``, ``test_mode`` (in)                           core     held         held
South       ``core_rst_n``, ``apb_presetn`` (in)                      own      bound        bound
=========== ========================================================= ======== ============ ============

So the top must meet these conditions at each port, with its own clock measured from T:

* At an input, the top's clock arrival, its register's clock-to-output and its wires to the pin take at
  most the budget at the slow corner, and at least 0 ns at the fast corner.
* At an output, the top's wires from the pin and its register's setup, less its clock arrival, take at most
  the budget at the slow corner. The top's hold requirement at its register, less its wires, is at most 0 ns
  at the fast corner.
* The scan ports and, in shift mode, every port take 40% of the clock period, so that the tester's timing
  has as much room as the block's (Ortanique-HSC specification, section Clocks, resets and modes).
* ``scan_en`` and ``test_mode`` are held constant in each mode and have no timed path (see Test).
* Each reset port is bounded at one period of its own clock from the pin (11.111 ns for ``core_rst_n`` from
  release 1.4, 13.333 ns before, and 40 ns for ``apb_presetn``) and has no hold check, because the block
  releases each reset through a synchronizer.

The block's worst slack against these budgets in run 017, from ``hsc_slack.txt``, in ns:

=============================== ============ =========== ===========
Ports                           Setup, ss    Hold, ss    Hold, ff
=============================== ============ =========== ===========
``s_axis`` inputs               4.2824       0.5519      0.1779
``s_axis_tready``               4.2340       2.2021      0.7189
``m_axis`` outputs              4.1401       2.1997      0.7102
``m_axis_tready``               2.1309       1.1696      0.4098
APB inputs                      21.0326      0.9718      0.2454
APB outputs                     21.2349      0.9964      0.3293
``scan_in[6:0]``, shift         19.9135      0.7128      0.1588
``scan_out[6:0]``, shift        20.4623      1.4361      0.4365
``scan_in[7]``, shift           20.7453      1.6401      0.4965
``scan_out[7]``, shift          20.3478      2.5417      0.8234
``core_rst_n``, functional      6.4546       none        none
``apb_presetn``, functional     37.2379      none        none
=============================== ============ =========== ===========

The rows without a mode are the functional mode. The slack is the block's own margin behind the budget.
It is not a margin that the top may take, because the next layout can spend it. Thirty-two APB inputs
(``apb_paddr[1:0]`` and ``apb_pwdata[31:2]``) have no timed path, because no register reads them.

Constraints for the top
~~~~~~~~~~~~~~~~~~~~~~~

``hsc.sdc`` holds the block's functional constraints as the timer held them once the tree was built. These
are both clocks with their uncertainty (0.4 ns setup, 0.05 ns hold), the case analysis of ``scan_en`` and
``test_mode``, the derates, the transition limits, the port delays and loads, and the bounds of the clock
crossings and resets. Each port delay refers to the clock pin of the register nearest the mean clock arrival
(``-reference_pin``), so the budgets count from T at every corner. The driving cell of the inputs
(``sky130_fd_sc_hd__buf_2``) names no library, so that each corner takes its own. The file carries no
comments. The reason for each exception stands in the block's source constraints, ``constraints/func.sdc``
and ``constraints/common.sdc``.

Use ``hsc.sdc`` for a flat run of the block in place, with ``hsc.v`` and the SPEF of the corner read for the
instance (``read_spef -path``). In the top's own constraints, give the block's ports the budgets above.
Constrain the paths between ``core_clk`` and ``apb_pclk`` as the block does, bounded to one core period with
no hold check, or as asynchronous groups.

Resets
------

The Ortanique-HSC interface document, section Resets, gives the full behaviour. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, so the logic leaves reset two to three
cycles of its own clock after the port rises. Keep that clock running while the reset is released. A reset of
one domain leaves the other domain running.

=================== ==========================================================================================
Reset alone         What the top sees
=================== ==========================================================================================
``core_rst_n``      ``s_axis_tready`` and ``m_axis_tvalid`` go low at once and stay low until the core is out
                    of reset. Every tile in flight is abandoned. A packet in transfer is cut short with no
                    ``m_axis_tlast``, so the downstream must drop a packet whose next word is a header. The
                    first input beat after the release is taken as a new header or dropped. The APB side keeps
                    running, and STATUS.CORE_READY reads 0 during the reset.
``apb_presetn``     ``apb_pready`` is low during the reset. Every register returns to its reset value, so
                    CTRL.ENABLE is 0 and no further header is accepted until software sets it again. Tiles
                    already accepted are coded and sent normally. An access that is in progress when the reset
                    comes, starts during it or starts in the first cycles after it is held with ``apb_pready``
                    low and completes normally.
=================== ==========================================================================================

Test
----

Every register is a scan flop. The block has eight scan chains, seven on ``core_clk`` and one on
``apb_pclk``, so no chain mixes clocks and none needs a lockup latch (Ortanique-HSC specification, section
Test). Chain i runs from ``scan_in[i]`` to ``scan_out[i]`` and shifts on the rising edge of its clock.

Chains of run 017:

====== ============ ======== ======================== =========================
Chain  Clock        Flops    ``scan_in[i]`` at x (um)  ``scan_out[i]`` at x (um)
====== ============ ======== ======================== =========================
0      ``core_clk`` 1,219    1,167.25                 1,154.37
1      ``core_clk`` 1,220    1,166.33                 1,155.29
2      ``core_clk`` 1,220    1,165.41                 1,156.21
3      ``core_clk`` 1,219    1,164.49                 1,158.05
4      ``core_clk`` 1,220    1,159.89                 1,158.97
5      ``core_clk`` 1,220    1,157.13                 1,160.81
6      ``core_clk`` 1,220    111.09                   1,161.73
7      ``apb_pclk`` 225      110.17                   1,162.65
====== ============ ======== ======================== =========================

The chains hold 8,763 flops, every register of the block. All scan pins are on the north edge.

Set the two test controls as follows in each mode:

============== ============= =========== ============== ==============
Mode           ``test_mode`` ``scan_en`` ``core_clk``   ``apb_pclk``
============== ============= =========== ============== ==============
Functional     0             0           11.111 ns      40 ns
Shift          1             1           40 ns          40 ns
============== ============= =========== ============== ==============

In shift mode ``scan_en`` selects every flop's scan input and opens every clock gate, and ``test_mode`` takes
each reset port straight to its flops. Each of the two controls reaches its loads through a buffer tree that
the placement stage plans from the port and that the later stages leave as it is (Ortanique-HSC
specification, section Test control trees). Hold ``core_rst_n`` and ``apb_presetn`` high while you shift. Only
these two modes are signed off. Each mode holds ``scan_en`` and ``test_mode`` constant, so no path from them
is timed in sign-off or in the views. Change them only while both clocks are stopped.

Routing keep-outs
-----------------

The abstract blocks these layers for the top (run 017, ``hsc.lef``):

=============================== ======================================================================
Layers                          Obstruction
=============================== ======================================================================
nwell, pwell, li1, met1 to met4 The whole outline, (0, 0) to (2,823.36, 1,882.24)
met5                            The 74 straps, 3.2 um each, from x = 10 to 2,813.36, with the supply pins
                                on the 10 um at each end
=============================== ======================================================================

So the top routes no signal across the block below met5. On met5 it may cross the block in the 21.8 um
between neighbouring straps, below the lowest strap (y = 0 to 34.28 um) and above the highest
(y = 1,862.48 to 1,882.24 um), at met5's spacing from the straps. Below met5 the block has 246.9 mm of
signal wire on met4 in run 017, 37.5 mm of it in the clock nets above the leaf level. A top wire on met5
over the block couples to them, and neither the block's SPEF nor its timing views count that coupling. Keep
top signals over the block short, or time them flat with an extraction of both levels.

Timing views
------------

Each view is a single cell ``hsc`` in a library ``hsc_<corner>``. The router wrote it in a session with that
corner alone, from the routed block with its parasitics of that corner and the functional constraints
without the ports' driving cell, because the model would count that cell into every arc.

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

The check of the views (see Rebuilding the views) reads the views of run 017 back and times these arcs at
20 fF, with both clocks at 0 ns at the block's pins:

====================================== ============== ============== ==============
Arc, run 017                           ss_100C_1v60   tt_025C_1v80   ff_n40C_1v95
====================================== ============== ============== ==============
``core_clk`` to ``m_axis_tdata[0]``    5.551 ns       3.066 ns       2.033 ns
``apb_pclk`` to ``apb_prdata[0]``      3.520 ns       1.926 ns       1.270 ns
Setup of ``s_axis_tdata[0]``           -0.880 ns      -0.642 ns      -0.473 ns
Hold of ``s_axis_tdata[0]``            2.110 ns       1.232 ns       0.829 ns
Setup of ``apb_psel``                  0.411 ns       0.112 ns       0.016 ns
====================================== ============== ============== ==============

The views' minimum periods in run 017 are 11.98, 6.26 and 4.28 ns for ``core_clk`` and 13.66, 6.90 and
4.38 ns for ``apb_pclk`` (ss, tt, ff). They cover the paths inside the block, SRAMs included, and are
estimates.

The model leaves out the path exceptions that name ``-to``. In the block these are the bounds between its two
clocks. A port path that crossed from one clock to the other would be timed in the view without that bound.

Estimates
---------

The SRAMs have a typical view only (tt, 1.8 V, 25 C, graded), which every corner uses with 10% more derate
than the cells. These figures of this document rest on that view and are estimates:

=================================================== ==========================================================
Figure                                              How it rests on the SRAMs' typical view
=================================================== ==========================================================
Static drop of both rails, and the power behind it  The macros' power comes from that view and the
                                                    specification's 5 mW per macro
Views' minimum periods                              They cover the paths through the SRAMs
Any arc or slack on a path to or from an SRAM pin   The macro's own timing arcs and checks
Clock insertion, in part                            The eight SRAM clock pins load their leaf nets with that
                                                    view's capacitance
=================================================== ==========================================================

The port arcs and the port slack start or end at the registers at the pins, and no port path passes through
an SRAM.

The parasitics come from OpenROAD's extractor, which sign-off runs as well, with the kit's rules of each
corner and the cut resistances of the technology LEF. On the layout of run 017 they match sign-off's to within
0.01% of total capacitance at every corner (see Parasitics of the views). At the stream and APB ports, the slow
view's slack lies within 0.05 ns of sign-off's. Its setup checks at the inputs are up to 0.05 ns optimistic and
its hold checks there up to 0.05 ns pessimistic, and its output arcs are within 0.02 ns.

Rebuilding the views
--------------------

Build the layout and sign it off first, then write the views::

  make gds
  make signoff
  make handoff

``make handoff`` takes the routed database, its DEF and the flow's GDS as inputs and rebuilds no flow stage.
A missing input stops it at the first stamp that reads it. It also needs a sign-off run of the same layout.
The slack and parasitics reports read that run's ``report.json``, its endpoint tables
(``timing/<mode>/<corner>/sta.tsv``) and its SPEF of each corner, and they stop where the run read another
DEF (the DEF's SHA-256 is looked up among the run's inputs). ``make handoff`` also stops where a section of a
report is empty or cannot be parsed, and where the clock layers fail.

The check of the views (``make handoff-check``) reads them back in a session of OpenROAD. It checks the
abstract's pins by layer and its obstructions, the pins of each timing view against the abstract, and the arcs
above on a top with one instance of the block. It links the netlist against the kit's cells and SRAM abstracts
as installed, compares its ports with the abstract, and reads ``hsc.sdc`` on that netlist with every query
matching an object. The check prints ``handoff check: PASS`` twice, and the target fails on any ``FAIL``
line.

Every view and report is rebuilt only when the content of one of its inputs changed (the database, the DEF,
the GDS, the sign-off run, the constraints, the graded libraries, the extraction rules or the scripts), so a
second ``make handoff`` writes nothing. A clean build of all views, the check and the reports took about 7
minutes on run 017. These variables name other copies of the inputs and the output:

==================== ============================== ==================================================
Variable             Default                        Content
==================== ============================== ==================================================
``HANDOFF_OUT``      ``build/handoff``              Views and reports
``HANDOFF_STAGE``    ``12_eco``                     Flow stage whose database is read
``HANDOFF_DB``       ``build/flow/12_eco.odb``      Routed database
``HANDOFF_DEF``      the DEF beside the database    Layout that the extraction and the timing read
``HANDOFF_GDS``      ``build/flow/hsc.gds``         GDS
``HANDOFF_SIGNOFF``  ``build/signoff/hsc``          Sign-off run of the same layout
==================== ============================== ==================================================

To take the views from another stage, give its name, for example ``make handoff HANDOFF_STAGE=9_route``. The
sign-off run must then have read that stage's DEF, and the GDS is still the flow's final one.

The views and reports of this document were rebuilt from the database of run 017 (commit 55f9fc0) in a clean
clone, after the whole sign-off of that run had passed on the same DEF, with the defaults above::

  make handoff

``make handoff-check-fault`` runs the check on a copy whose abstract lacks ``apb_irq``. ``make handoff-faults``
runs that, the clock-layer report on a copy of the database with one trunk net rerouted, the parasitics
comparison of the slow SPEF against sign-off's fast one and the slack report with an empty part. Each of them
must fail, and on the layout of run 017 each did (commit d35fe80, whose damage step takes the net behind the
clock pin's first cell, ``clock_trunk_spine_0``, since the designed trunk has no net of the old tree's name).

Hand-off reports
----------------

``make handoff`` writes three reports beside the views: the aged-corner slack, the clock layers and the
parasitics of the views against sign-off's. The excerpts below are those of run 017.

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

The timing runs in OpenROAD, whose timer sign-off uses. On run 013 the router's timer, on the same layout and
SPEF, gave 1.6 ps less setup slack and 1.5 ps less hold slack at ss, and there the core ports' budgets referred
to another register than in sign-off. That comparison was not repeated on run 017. On run 017 the functional
mode at ss reads::

  Worst slack of each kind of check (ns)
    max  output_setup     4.1401  u_packer.m_axis_tvalid$_DFFE_PP0P_/Q -> m_axis_tvalid
    max  recovery         2.4285  u_core_reset.second_stage$_DFF_PN0_/Q -> gen_lane[1].u_lane.start_seen$_DFFE_PP0P_/RESET_B
    max  setup            1.3586  u_lifting.u_datapath_b.detail_last[1]$_DFFE_PP0P_/Q -> u_lifting.u_datapath_b.total_3[15]$_DFF_PP0_/D
    min  hold             0.3039  gen_lane[1].u_lane.buffer_data[30]$_DFF_P_/Q -> gen_lane[1].u_lane.u_planes.u_macro/din0[30]
    min  output_hold      0.9964  u_regs.apb_pslverr$_DFF_PP0_/Q -> apb_pslverr
    min  removal          0.5675  u_apb_reset.second_stage$_DFF_PN0_/Q -> u_regs.apb_prdata[31]$_DFF_PP0_/RESET_B

    group      side       WNS       TNS  failing
    core_clk   max     1.3586    0.0000        0
    core_clk   min     0.3039    0.0000        0
    apb_pclk   max    11.1106    0.0000        0
    apb_pclk   min     0.5675    0.0000        0
    s_axis     max     4.2340    0.0000        0
    s_axis     min     0.5519    0.0000        0
    m_axis     max     2.1309    0.0000        0
    m_axis     min     1.1696    0.0000        0
    apb        max    21.0326    0.0000        0
    apb        min     0.9718    0.0000        0
    scan       max     3.9133    0.0000        0
    scan       min     0.7128    0.0000        0
    reset      max     2.4285    0.0000        0
    reset      min     0.5675    0.0000        0
    crossings  max    11.1106    0.0000        0
    crossings  min  no hold check (set_false_path -hold between the clocks)

    port               dir    clock         max     min     setup      hold
    s_axis_tuser       input  core_clk    6.000   0.000    4.2824    0.8240
    s_axis_tdata[24]   input  core_clk    6.000   0.000    4.7807    0.5519
    m_axis_tvalid      output core_clk    5.300   0.000    4.1401    2.6788
    apb_paddr[7]       input  apb_pclk   16.000   0.000   21.2947    0.9718

The worst hold path at ss ends at an SRAM data pin, so its figure is an estimate. At ff_n40C_1v95 the worst
hold slack is 0.1079 ns in both modes, from ``gen_lane[1].u_lane.buffer_data[31]`` to the scan input of
``buffer_data[17]``.
Thirty-four ports have no timed path in the functional mode: ``apb_paddr[1:0]`` and ``apb_pwdata[31:2]``,
which the register file does not read, and ``scan_en`` and ``test_mode``, which the mode holds constant. At ff
the two reset ports join them, because they have no hold check.

The report ends with the comparison with sign-off. On run 017 every worst slack agrees with sign-off's to its
last printed digit (0.4 ps at most, on the setup slack of 17.7456 ns in shift, which sign-off prints as
17.746 ns), and the slack of every port agrees with sign-off's endpoint table to within 0.05 ps::

    mode   corner        check             report   sign-off diff (ps)
    func   ss_100C_1v60  setup             1.3586     1.3586      -0.0
    func   ss_100C_1v60  hold              0.3039    0.30386      +0.0
    func   ss_100C_1v60  removal           0.5675    0.56755      -0.0
    shift  ss_100C_1v60  setup            17.7456     17.746      -0.4
    shift  ss_100C_1v60  recovery         23.8059     23.806      -0.1
    func   ff_n40C_1v95  hold              0.1079    0.10787      +0.0
    func   ff_n40C_1v95  removal           0.1712    0.17116      -0.0

    func   ss_100C_1v60    278 port slacks, largest difference 0.0 ps at m_axis_tdata[23] (min)
    func   ff_n40C_1v95    138 port slacks, largest difference 0.0 ps at apb_prdata[29] (min)

Clock layers
~~~~~~~~~~~~

``hsc_clock_layers.txt`` is the project's check of the clock-layer target, read from the routed database in
the same script as ``make clock-layers``. A net above the leaf level drives no register or SRAM clock pin. It
must run on met3 and met4 at twice the layer's minimum width (0.60 um on both), at the layer's own spacing.
Within 6 um of a pin it may leave these layers or taper to single width. For each such net the report gives
its layers, length, width and driver, and it counts the leaf nets apart. On run 017 it reads, with the lines
of the other upper nets left out::

  1006 nets above the leaf level
  net                                                                layers               length_um   met3_um   met4_um width_um    driver
  core_clk                                                           met2,met3,met4            29.6      17.1      12.2  0.60-0.60  port core_clk
  apb_pclk                                                           met2,met3,met4            17.6       5.2      12.2  0.60-0.60  port apb_pclk
  clock_trunk_spine_0                                                met2,met3,met4           690.0      16.1     670.8  0.60-0.60  clock_trunk_root (sky130_fd_sc_hd__buf_16)

  1440 nets at the leaf level, not held to the clock layers, 84787 um in all:
    met1      40552 um
    met2      43146 um
    met3        891 um
    met4        199 um

  1572 um of pin access below met3 or at single width
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width

The 1,006 upper nets have 91.4 mm of wire, 52.3 mm of it on met3 and 37.5 mm on met4. On the damaged copy of
run 017's layout, in which ``clock_trunk_spine_0`` runs 200 um on met2 and 200 um on met3 at single width, the
report ended with::

  clock layers: FAIL, 2 faults on the clock nets above the leaf level

Parasitics of the views
~~~~~~~~~~~~~~~~~~~~~~~

``hsc_parasitics.txt`` compares the views' SPEF with sign-off's at each corner, by ground, coupling and total
capacitance and by resistance, and fails where the totals differ by more than 2%. Each coupling capacitor
counts under both of its nets, as the timer sees it.

The views were first extracted by the router, which read more capacitance than sign-off on the same layout
(run 013).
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

The router's figures are differences from sign-off's SPEF of run 013, and the extraction by the router was
not repeated on run 017. OpenROAD's figures are differences from sign-off's SPEF of run 017, whose totals are
510.07 pF at ss, 473.65 pF at tt and 425.61 pF at ff. The two extractions of OpenROAD differ by less than
1 fF in total at every corner. On run 013 the router's extraction read 2% to 3% less resistance as well.

The report then times the slow view on a top with one instance, with each stream and APB port driven or held
as in the flat run, and compares the view's slack at each port with sign-off's. A positive difference means
that the view is optimistic. With the router's parasitics the view of run 013 was up to 0.21 ns optimistic for
setup at the stream inputs. With OpenROAD's parasitics, which match sign-off's, the remaining difference comes
from the timing model. The router's column is of run 013 and OpenROAD's of run 017:

========================== ================== ====================== ======================
Ports                      Check              Router's parasitics    OpenROAD's parasitics
========================== ================== ====================== ======================
``s_axis_*`` inputs        setup              +108 to +214 ps        +29 to +48 ps
``s_axis_*`` inputs        hold               -239 to -105 ps        -42 to -21 ps
``s_axis_tready``          setup, hold        -154 ps, +136 ps       -9 ps, +4 ps
``m_axis_tready``          setup, hold        +105 ps, -151 ps       +35 ps, -28 ps
``m_axis_*`` outputs       setup              -235 to -53 ps         -18 to -10 ps
``m_axis_*`` outputs       hold               +65 to +186 ps         +1 to +7 ps
APB inputs                 setup              +53 to +89 ps          +30 to +45 ps
APB inputs                 hold               -87 to -50 ps          -39 to -22 ps
APB outputs                setup              -110 to -33 ps         -3 to -1 ps
APB outputs                hold               +40 to +91 ps          +4 to +6 ps
========================== ================== ====================== ======================

``apb_presetn`` is left out, because its bound is a ``set_max_delay`` that the view does not hold.
