033 Whole sign-off of release 1.4
=================================

Run
---

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 6931232, with an empty ``build/``, in
41 minutes: the grade, synthesis, every flow stage to the GDS, release 1.0's layout rebuilt in a worktree of
452668c and checked against its SHA-256, the whole sign-off on twelve jobs and the project's own checks. It wrote
``runs/signoff.csv``. Its DEF (SHA-256 d2caaecdce60...) is byte for byte the one that the same flow built in
the working tree.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 4 s
  PASS  bench        16 of 16 items passed, 62 s
  PASS  slack        45 of 45 items passed, 174 s
  PASS  clocks       16 of 16 items passed, 284 s
  PASS  gatesim      24 of 24 items passed, 342 s
  PASS  frozen       4 of 4 items passed, 366 s
  PASS  power        4 of 4 items passed, 399 s
  PASS  equiv        6 of 6 items passed, 519 s
  PASS  mutants      2 of 2 items passed, 569 s
  PASS  rtl          7 of 7 items passed, 922 s
  PASS  lvs          11 of 11 items passed, 1163 s
  PASS  drc          3 of 3 items passed, 1840 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS hsc: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (design, size, structure, crossings, coverage, grid, placement, macros,
routing, antenna, parasitics, electrical, corners, exceptions, constrained, sdc, ir). The frozen check compared
ports, pins, pin order and outline with release 1.0's DEF and found no change. The rtl check again left 63 of
26,888 compare points to 20,000 random cycles. The goals: period 11.111 ns (at most 11.111), power 123.54 mW
(at most 137.0) and clock power 18.88 mW (at most 19.0).

The project's own checks then passed on the same layout: clock tree (``core_clk`` insertion 3.397 ns and skew
0.555 ns, ``apb_pclk`` 1.814 and 0.330 ns), clock layers (every net above the leaf level on met3 and met4 at
double width), capture hold (worst slack 0.424, 0.630 and 0.726 ns at slow, typical and fast), utilization
(45.78% at the start, 49.70% final), the four-state reset check, the scan shift of all eight chains, the SDC
check, and the floorplan check of the final layout (1,572 spares in 131 full groups, 3.80% of 41,364 placed
cells, every logic cell within 140.5 um of a group, at least 1% of the cells in every region).

Against release 1.3
-------------------

Release 1.3's figures are run 029's, at 13.333 ns.

======================================== ======================= =======================
Figure                                   Release 1.3 (run 029)   Release 1.4 (this run)
======================================== ======================= =======================
Core clock                               13.333 ns               11.111 ns
Setup, slow corner, functional / shift   +1.496 / +17.563 ns     +0.482 / +17.624 ns
Hold, fast corner                        +0.105 ns               +0.117 ns
``core_clk`` insertion, skew (own)       3.110, 0.402 ns         3.397, 0.555 ns
``apb_pclk`` insertion, skew (own)       1.395, 0.299 ns         1.814, 0.330 ns
Clock pin slew, typical                  133 ps (release 1.2)    142 ps
Power, clock power                       114.19, 15.83 mW        123.54, 18.88 mW
Static drop, worst rail                  0.34% (6.09 mV)         0.37% (6.62 mV)
Synthesized cells                        28,817 (release 1.2)    29,324
Placed cells, with spares                39,948, 1,584 spares    41,387, 1,572 spares
Cell area, final utilization             512,568 um2, 49.78%     508,595 um2, 49.70%
Wire length                              2,655,688 um            2,880,008 um
Hold buffers                             315 (release 1.2)       967
Coverage, lines and branches             98.97%, 97.52%          98.97%, 97.52%
Mutants, all and control                 28 of 30, 16 of 20      28 of 30, 16 of 20
DRC, LVS, antenna                        0, clean, 0             0, clean, 0
Gcell edges over after global route      0 (release 1.2)         0, and 0 and 3 on the
                                                                 other two seeds
======================================== ======================= =======================

Per unit time the block does more work at the same energy per cycle: at 90 MHz 123.54 mW is 1.373 nJ a cycle,
against 114.19 mW at 75 MHz, 1.523 nJ a cycle. The lanes' 1,536 byte registers now take the clock only when
written. The hold buffers tripled (967 cells named by the hold repair, against 315 in release 1.2); the gated
bytes take their clock a gate later than the registers that write them, but where the buffers stand was not
counted.

Path classes
------------

``scripts/path_classes.tcl`` on the routed layout with the flow's extraction (``CHECK_STAGE=12_eco``, window
2.5 ns) found 1,503 endpoints in 36 classes. The worst: the MQ coder's own class, 903 endpoints, worst +0.549 ns
from a decision FIFO read pointer to the decision row; ``m_axis_tready`` into the packer, 37 endpoints,
+0.558 ns; a lane's cycle count into the register file, +0.790 ns; the core reset into the lane gates' enables,
+0.883 ns; the byte FIFO's count, +0.926 ns. The byte gates' enables meet setup with +2.43 ns and hold with
+0.47 ns on the same extraction.

Power at 90 MHz
---------------

``scripts/power_breakdown.py`` on this run's power table, against run 031 (release 1.3's RTL at 11.111 ns):

==================================== ================ ================
Part of the clock                    Run 031          This run
==================================== ================ ================
Trunk cells                          0.79 mW, 87      0.76 mW, 88
Trunk wires                          1.94 mW          2.02 mW
Delay cells                          1.06 mW, 174     1.24 mW, 198
Clock gates and copies               0.71 mW, 122     1.08 mW, 308
Trees behind the gates               6.34 mW, 620     5.06 mW, 446
Trees behind the register taps       2.44 mW, 182     2.45 mW, 165
ECO leaf cells                       --               0.10 mW, 94
Leaf nets                            7.13 mW          6.17 mW
Clock in all                         20.41 mW         18.88 mW
==================================== ================ ================

By unit, without the clock group, a lane takes 14.7 mW (7.3 mW in its two SRAMs, 5.5 mW in its registers and
1.9 mW in its logic), against 16.5 to 16.7 mW in run 031 with 7.3 to 7.4 mW in its registers: the gated byte
registers take 1.9 mW less in each lane. The working and previous-band tiles take 5.2 and 5.1 mW, the lifting
engine 2.6, the packer 2.3, the predictor 2.2, the plane loader 1.7, the stream input 0.9 and the register file
and scheduler 0.7 mW together. Sign-off's total of 123.54 mW adds the SRAMs' 5 mW a macro that the limits give.
