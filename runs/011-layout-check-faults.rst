011 Layout checks seen to fail
==============================

Each of the project's layout checks ran once on a damaged copy of the final database, made by
``scripts/damage.tcl``, and failed with its own verdict. ``make layout-faults`` repeats all four and fails
if a check passes on its damaged copy.

=============================== =============================================== =====================================
Check                           Damage                                          Result
=============================== =============================================== =====================================
``scripts/clock_tree.tcl``      three delay cells in front of one register's    FAIL, insertion 6.585 ns and skew
                                clock pin, placed and routed                    3.639 ns (exit 1)
``scripts/clock_layers.tcl``    the root net of the core clock rerun as 200 um  FAIL, 2 faults: met2 away from the
                                on met2 and 200 um of single-width met3         pins, met3 at 0.30 um (exit 1)
``scripts/capture_hold.tcl``    three delay cells in front of the clock pin of  FAIL at all three corners, 1.518 ns
                                one capture register of the previous-band tile  fast to 4.214 ns slow (exit 1)
``scripts/utilization.tcl``     the core made a tenth lower                     FAIL, starting utilization 51.11%
                                                                                (exit 1)
=============================== =============================================== =====================================

::

  clock tree: FAIL core_clk insertion delay 6.585 ns is over 3.5 ns
  clock tree: FAIL core_clk skew 3.639 ns is over 0.6 ns
  clock layers: FAIL clknet_0_core_clk runs 200.14 um on met2 at (199.93 99.93), away from its pins
  clock layers: FAIL clknet_0_core_clk has a 0.30 um wire on met3 at (199.85 299.85), narrower than 0.60 um
  capture hold: FAIL fast u_prev_tile.dout1\[3\]$_DFF_P_ arrives 1.518 ns after u_prev_tile.u_macro/clk1, over 0.986 ns
  utilization: FAIL starting utilization 51.11% is not 46%

The first damage of the clock tree check left the delay cells unrouted, and the extraction refused the
layout (``RCX-0577``), so the check stopped with an error, not its verdict. The damage script now places
and routes the cells it adds. The first damage of the utilization check removed rows, which does not
change the core area that the database keeps, and the check passed; it now makes the core smaller.

The clock layer check first flagged 556, then 90 faults on the undamaged layout. The first were nets
behind ``bufinv`` and ``bufbuf`` cells, which the clock tree stage did not count above the leaf level and so
left at single width; the stage now walks through every buffer and inverter. The rest were runs on met2,
or at single width, where a wire enters a cell pin: the router tapers a wire with the double-width rule
to the pin's own width, and climbs from the pin to met3 through met1 and met2. The check takes a shape
within 6 um, two cell rows, of one of the net's pins as pin access, and reports how much there is. At 3 um
it flagged 3 such tapers of 3.2 to 3.75 um in the final build. On the final layout it passes:

::

  clock layers: 598 clock nets above the leaf level, 1134 leaf nets
  clock layers: 1290 um of pin access below met3 or at single width, within 6 um of the pins
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width

The nets above the leaf level carry 40,229 um of met3 and 38,426 um of met4, so pin access is 1.6% of
their wire. Every one of them uses met3 or met4 (``build/flow/reports/clock_layers.txt`` lists each net).
