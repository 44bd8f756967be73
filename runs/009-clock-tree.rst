009 Clock tree within the insertion limit
=========================================

The clock tree stage (``make cts``, ``flow/cts.tcl``) builds the tree from the clock pin at the south-west
corner on the placement of run 007, with the SRAM clock pins among the sinks. Each trial below started from
the same placement (``build/flow/6_place.odb``) and was read with the placement's wire estimate at the slow
corner, without derates, as the specification measures insertion delay and skew.

Stock tree
----------

The first tree, with ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` only, a 0.4 ns slew aim and a 0.45 ns skew
bound, met the skew but not the insertion delay::

  [INFO CTS-0901]  Latency 4165.0 - 4796.7 ps, skew 631.7 ps, largest slew at a register 374.8 ps
  [WARNING CTS-0927] core_clk reaches a clock gate or divider 3049.9 ps before its last register.

Each lane has one clock gate in front of about 1,900 registers spread over the channels, so the gated clock
needed a subtree of six levels of its own behind the gate, 2.7 ns of the 4.85 ns. The levels above the gate
branch in twos from the middle of the die, at 0.3 to 0.57 ns a level at the slow corner.

Changes
-------

1. Clock gates at the leaf level. The stage copies each clock gate into every 100 um square that holds
   registers of its gated clock, next to them (225 copies), as the floorplan intends. A copy takes the
   gate's clock, enable and test enable, so that the gated registers see the same function.
2. Free choice of tree cells. With no cell list, the tree builder also takes inverters and the plain
   buffers, whose stages are faster than ``clkbuf`` stages.
3. Sharp leaves. Sign-off holds register clock pins to 150 ps of slew at the typical corner. A tree that
   aims at 0.4 ns at the slow corner left 5,079 pins over that. The leaves now aim at 0.27 ns with at most
   32 sinks in 60 um, and the levels above at 0.4 ns, which keeps the tree shallow.
4. SRAM clock pins. The tree balanced each lone macro clock pin with ``clkbuf_1`` or ``sdlclkp_1``, whose
   edge at the macro pin was 0.25 ns at the slow corner and 0.16 ns at the typical one. The stage gives
   each such driver the next size up.

================================================ =============== ========= ===========================
Trial (estimated wires, slow, no derate)         Latency (ns)    Skew (ns) Typical pins over 150 ps
================================================ =============== ========= ===========================
Stock, ``clkbuf`` cells only                     4.61 to 4.85    0.24      not read
``clkbuf_16`` only                               4.03 to 4.47    0.43      not read
Gate copies at 100 um                            3.74 to 4.08    0.34      not read
Gate copies, free cell choice, 0.4 ns aim        2.87 to 3.31    0.43      5,079
Same, 0.25 ns aim                                3.59 to 3.95    0.36      967
Same, 0.2 ns aim                                 3.69 to 3.90    0.21      6 (SRAM pins)
0.22 ns aim, leaves of 32 in 60 um               3.32 to 3.56    0.24      8 (SRAM pins)
0.4 ns above, 0.27 ns at the leaves (chosen)     3.04 to 3.32    0.28      7 (SRAM pins)
================================================ =============== ========= ===========================

Copying the clock gates at 200 um, or at 60 um, and larger leaf clusters (48 in 80 um) gave no better
latency. The gate copies have no subtree behind them, so the tree builder reports no gate reached early.

Result
------

On the routed layout of the final build (``make clock-tree`` on ``build/flow/12_eco.odb``), extracted
with the kit's maximum RC, which goes with the slow corner, and counted from the clock pin:

::

  clock tree: core_clk: 8554 sinks, 16 of them SRAM clock pins
  clock tree: core_clk: 0.176 ns at the pin, from the driver outside it
  clock tree: core_clk: insertion 3.508 ns (limit 3.5), skew 0.480 ns (limit 0.6)
  clock tree: core_clk: derated insertion 3.924 ns, derated skew 1.065 ns (late against early, not judged)
  clock tree: FAIL core_clk insertion delay 3.508 ns is over 3.5 ns
  clock tree: apb_pclk: insertion 1.305 ns (limit 3.5), skew 0.178 ns (limit 0.6)

=============================== ============ ============
Figure                          Stock tree   Final tree
=============================== ============ ============
Insertion, core_clk             4.85 ns      3.508 ns
Skew, core_clk                  0.24 ns      0.480 ns
Setup WNS after the tree        +0.40 ns     +1.09 ns
Hold WNS after the tree, fast   +0.12 ns     +0.12 ns
Tree cells, core_clk and APB    343 + 15     1,443 + 53
=============================== ============ ============

The stock figures are from the placement estimate, the final ones from the routed layout. The check first
read the routes with the platform's extraction rules and counted from the driver outside the pin, which
gave 3.435 ns and passed; read as the specification measures it, at the slow corner's RC and from the pin,
the insertion delay is 8 ps over the limit. 482 sinks lie within 50 ps of the latest, so resizing a few
leaf drivers would pass the check by a few picoseconds without changing the tree. Sign-off's own figure,
the mean derated arrival, is 3.545 ns (run 012). Most tree cells are leaf drivers (1,094 of 1,443), since
the leaves hold at most 32 sinks.

The final build keeps a site free beside ``o21ai_0`` from the tree stage on (run 010), which moved cells by
a site and the tree's latency at the placement estimate from 3.04 to 3.32 ns to 3.21 to 3.50 ns. Other
settings of the chosen tree, each routed and read the same way at maximum RC, came out later:

======================================================== ========================
Change from the chosen settings                          Latest sink (ns)
======================================================== ========================
None (the final build)                                   3.684 (3.508 from the pin)
Tree levels at 0.45 ns, skew bound 0.55 ns               the same tree
Leaves of 24 in 50 um                                    4.090
Leaves of 40 in 80 um                                    5.072
Clock gate copies in 150 um squares                      4.600
Clock gate copies in 70 um squares                       4.524
No size-1 buffers, inverters or gates in the tree        3.666 from the pin
No size-1 or size-2 buffers, inverters or gates          4.584 from the pin
======================================================== ========================

Open
----

- The insertion delay misses the specification's 3.5 ns by 8 ps at the slow corner with maximum RC, after
  three approaches (the stock tree, leaf-level gate copies, free cell choice with sharp leaves) and the
  settings above. The tree builder balances every sink to the slowest branch through 9 to 11 levels of
  0.3 to 0.45 ns at the slow corner; the specification's estimate of 0.45 ns a millimetre assumes a
  double-width trunk with taps, which the builder does not make. A hand-built trunk from the south-west
  pin with the tree builder below its taps is the next step.
- Small changes of the placement move the latency by 0.2 ns and more, so a change of the RTL can take the
  skew (0.12 ns to spare) or the insertion further over; the stage does not try other settings by itself.
- Equivalence of the netlist after the gate copies with the RTL rests on sign-off's ``equiv`` and ``rtl``
  checks, which passed (run 012); the flow's own equivalence check reads the stitched netlist, before the
  tree.
