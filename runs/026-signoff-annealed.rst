026 Whole sign-off of release 1.2 with the placement's annealing
================================================================

Run 025 added the placer's annealing to the placement stage, which left no global-route edge over its
adjusted capacity. This run is the whole sign-off of that layout from a clean build, with the goals that run
022 set before the first layout of release 1.2. It replaces run 023's figures for release 1.2.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit b1b5bba, with an empty ``build/``: the
grade, synthesis, every flow stage to the GDS, release 1.0's layout rebuilt in a worktree of commit 452668c
and checked against its SHA-256 (``build/flow/12_eco.def: OK``), the whole sign-off on eight jobs, and then the
project's own checks. It took 38 minutes 29 seconds in all and wrote ``runs/signoff.csv``. Its DEF (SHA-256
a4c22b9e57ed...) is byte for byte the one that the same flow built in the working tree.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        16 of 16 items passed, 59 s
  PASS  coverage     3 of 3 items passed, 234 s
  PASS  slack        45 of 45 items passed, 284 s
  PASS  frozen       4 of 4 items passed, 337 s
  PASS  power        4 of 4 items passed, 533 s
  PASS  equiv        6 of 6 items passed, 589 s
  PASS  mutants      2 of 2 items passed, 686 s
  PASS  rtl          7 of 7 items passed, 804 s
  PASS  lvs          11 of 11 items passed, 1042 s
  PASS  drc          3 of 3 items passed, 1697 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS hsc: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (design, size, structure, crossings, grid, placement, antenna, parasitics,
electrical, corners, macros, exceptions, constrained, clocks, sdc, gatesim, routing, ir). The frozen check
compared ports, pins, pin order and outline with release 1.0's DEF and found no change. The rtl check again
left 63 of 26,885 compare points to 20,000 random cycles.

The project's own checks then passed on the same layout: clock tree (``core_clk`` insertion 3.110 ns and skew
0.405 ns, ``apb_pclk`` 1.393 and 0.302 ns), clock layers (467 nets above the leaf level, all on met3 and met4 at
double width), capture hold (worst slack 0.377, 0.607 and 0.711 ns at slow, typical and fast), utilization
(45.99% at the start, 49.78% final), the four-state reset check, the scan shift of all eight chains, the SDC
check, and the floorplan check of the final layout (1,584 spares in 132 full groups, 3.97% of 39,909 placed
cells, every logic cell within 141.1 um of a group).

Clock power
-----------

``scripts/power_breakdown.py`` on this run's power table, against release 1.1's (run 020) and the earlier
release 1.2 layout (run 023):

==================================== ================ ================ ================
Part of the clock                    Release 1.1      Run 023          This run
==================================== ================ ================ ================
Trunk cells                          0.66 mW, 88      0.65 mW, 83      0.63 mW, 81
Trunk wires                          2.08 mW          1.61 mW          1.59 mW
Delay cells                          3.27 mW, 481     0.86 mW, 179     0.88 mW, 188
Clock gates and copies               1.39 mW, 286     0.60 mW, 125     0.59 mW, 123
Trees behind the gates               8.18 mW, 1,241   4.59 mW, 535     4.54 mW, 512
Trees behind the register taps       2.98 mW, 348     1.61 mW, 148     1.70 mW, 146
Leaf nets                            5.79 mW          5.93 mW          5.90 mW
Clock in all                         24.35 mW         15.86 mW         15.83 mW
==================================== ================ ================ ================

The block's power fell by 0.28 mW against run 023.

Before and after
----------------

===================================== ========================= ========================= =========================
Figure                                Release 1.1 (run 020)     Release 1.2, run 023      Release 1.2, this run
===================================== ========================= ========================= =========================
Clock power, estimate                 24.35 mW                  15.86 mW                  15.83 mW (goal 18.0)
Power, estimate                       123.12 mW                 114.46 mW                 114.18 mW (goal 117.0)
Insertion, own check, slow            3.221 ns (run 017)        3.052 ns                  3.110 ns
Skew, own check, slow                 0.355 ns (run 017)        0.401 ns                  0.405 ns
Sign-off clock skew, port skew        0.392, 0.181 ns           0.436, 0.232 ns           0.468, 0.222 ns
Clock pin slew, typical               126 ps                    131 ps                    133 ps
Delay cells                           481                       179                       188
Clock cells in all                    2,444                     1,070                     1,050
Hold buffers                          371                       252                       315
Placed cells                          40,015                    39,979                    39,948
Cell area, utilization                519,743 um2, 49.92%       514,995 um2, 49.83%       512,568 um2, 49.78%
Wire length                           2,872,948 um              2,817,835 um              2,653,313 um
Setup, ss, func and shift             +1.359, +17.75 ns         +1.483, +17.77 ns         +1.496, +17.56 ns
Hold, ff                              +0.108 ns                 +0.103 ns                 +0.108 ns
Capture hold, slow, typical, fast     0.451, 0.662, 0.748 ns    0.456, 0.634, 0.733 ns    0.377, 0.607, 0.711 ns
                                      (run 017)
Global-route edges over after repair  1 (release 1.0's)         1                         0
DRC, LVS                              0 markers, clean          0 markers, clean          0 markers, clean
Static IR drop                        0.35%                     0.34%                     0.34% (6.09 mV)
Spare cells                           none                      1,584 in 132 groups       1,584 in 132 groups
APB input to its register, farthest   617 um                    48.5 um                   51.7 um
===================================== ========================= ========================= =========================

The wires are 5.8% shorter than in run 023, and the global route leaves no edge over. The annealing also
changed the placement below the taps: the balance took 188 delay cells against 179, and the hold repair 315
buffers against 252, still 56 fewer than release 1.1's. The capture hold slack at
the slow corner fell by 0.08 ns to 0.377 ns, with the same SRAM read port of lane 2's state macro as the
worst. In run 023 the farthest APB register stood 48.5 um from its pin (``apb_paddr[2]``); the 42.1 um given
until now as release 1.2's farthest was ``apb_pwdata[2]``'s alone. Here the farthest is ``apb_paddr[5]`` at
51.7 um, and ``apb_pwdata[2]`` stands 43.9 um from its pin.

Balance
-------

The tree stage's balance ended with the sinks of ``core_clk`` 0.281 ns apart at placement, against its
target of 0.23 ns. A scratch script, not committed, read the tree stage's database of the working tree,
whose final DEF is this run's byte for byte: it took every sink's slow-corner arrival, grouped the sinks by
their branch below a tap, and listed the branches whose earliest sink ends more than 0.23 ns before the
latest sink. Each of them had 0.124 to 0.277 ns between its own latest sink and the clock's latest, and the
smallest branch delay cell adds 0.28 ns, so the stage put none in. ``signoff/pending`` lists the miss.

Not run or not checked
----------------------

- Sign-off ran once on this layout; no check was repeated.
- The fast corner's skew is judged only through sign-off's hold check.
- The cause of the 63 more hold buffers was not traced beyond the changed placement of the branches.
