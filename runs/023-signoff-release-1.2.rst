023 Whole sign-off of release 1.2
==================================

Release 1.2 carries release 1.1's function in its RTL, the clock tree of run 022 (a 0.23 ns placed skew target,
low-power delay cells, gate copies in 200 um squares, leaf clusters of 48 pins within 120 um), 132 spare
groups, every APB input's register at its pin, and release 1.0's outline and pins as fixed numbers. This run
is its whole sign-off from a clean build, with the goals that run 022 set before the first layout.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of the project, with an empty ``build/``: the grade,
synthesis, every flow stage to the GDS, release 1.0's layout rebuilt in a worktree of commit 452668c and
checked against its SHA-256 (``build/flow/12_eco.def: OK``), the whole sign-off on eight jobs, and then the
project's own checks.

The first run, on commit ab6dc16 (50 minutes), failed one item of the DRC check and passed every other check::

  FAIL  drc          3 of 4 items passed, 2199 s
          fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1383.30, 1527.15) in hsc
  SIGNOFF FAIL hsc (not signed off): 29 passed; failed: drc; not applicable: rebuilt, levels, faults, record

The marker lay where a ``buf_1`` repair buffer abutted an ``and2_0`` on its left. The ``and2_0`` layout's nitride
poly cut reaches its left side for only 0.16 um before it steps down, so the abutting cut of the ``buf_1``
leaves a notch of 0.16 um against the rule's 0.27 um. ``scripts/npc_edges.py`` looks for such sides in every
cell of the kit and finds two, ``conb_1`` (both sides, already kept a site apart) and ``and2_0`` (left side). A
check of every pair of the design's masters whose cuts reach the abutting sides found no pair whose cuts stand
apart by less than 0.27 um. Commit c9dcf3d adds ``and2_0`` to the cells that keep a free site on each side at
every legalization, placement included; in the new layout no padded cell abuts another cell.

The second run, on commit c9dcf3d (49 minutes in all, the sign-off 38 of them), gave SIGNOFF PASS and wrote
``runs/signoff.csv``. Its DEF (SHA-256 36d5da3e7906...) is byte for byte the one that the same commit built in
the working tree.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        16 of 16 items passed, 128 s
  PASS  coverage     3 of 3 items passed, 337 s
  PASS  frozen       4 of 4 items passed, 417 s
  PASS  power        4 of 4 items passed, 473 s
  PASS  slack        45 of 45 items passed, 324 s
  PASS  equiv        6 of 6 items passed, 540 s
  PASS  mutants      2 of 2 items passed, 877 s
  PASS  rtl          7 of 7 items passed, 1060 s
  PASS  lvs          11 of 11 items passed, 1332 s
  PASS  drc          3 of 3 items passed, 2255 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS hsc: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check passed as well (design, size, structure, crossings, grid, antenna, placement, parasitics,
electrical, corners, exceptions, constrained, clocks, sdc, gatesim, macros, routing, ir). The frozen check
compared ports, pins, pin order and outline with release 1.0's DEF and found no change. The rtl check again
left 63 of 26,885 compare points to 20,000 random cycles.

The project's own checks then passed on the same layout: clock tree, clock layers, capture hold, utilization,
the four-state reset check, the scan shift of all eight chains, the SDC check, and the floorplan check of the
final layout (1,584 spares in 132 full groups, every logic cell within 140.8 um of one).

The floorplan check fails, as it must, on a layout without spares: on this build's stitched placement
(``CHECK_STAGE=5_stitch``), before the spares stage, it printed 13 failures and exited 1::

  check: FAIL the spares are 0.00% of the placed cells, under 1%
  check: FAIL region channel_ba holds no full spare group
  check: FAIL lane 0's area holds no full spare group
  check: FAIL no full spare group serves the 36537 logic cells
  check: FAIL, 13 floorplan and scan checks failed

Clock power
-----------

``scripts/power_breakdown.py`` on this run's power table, against release 1.1's (run 020):

==================================== ================ ================
Part of the clock                    Release 1.1      Release 1.2
==================================== ================ ================
Trunk cells                          0.66 mW, 88      0.65 mW, 83
Trunk wires                          2.08 mW          1.61 mW
Delay cells                          3.27 mW, 481     0.86 mW, 179
Clock gates and copies               1.39 mW, 286     0.60 mW, 125
Trees behind the gates               8.18 mW, 1,241   4.59 mW, 535
Trees behind the register taps       2.98 mW, 348     1.61 mW, 148
Leaf nets                            5.79 mW          5.93 mW
Clock in all                         24.35 mW         15.86 mW
==================================== ================ ================

The leaf nets are now the largest part, at 37% of the clock. The rest of the block is within 0.1 mW of release
1.1 in every unit, and the 1,584 spare cells, held still, draw under 0.01 mW.

Before and after
----------------

===================================== ========================= =========================
Figure                                Release 1.1 (run 020)     Release 1.2 (this run)
===================================== ========================= =========================
Clock power, estimate                 24.35 mW                  15.86 mW (goal 18.0)
Power, estimate                       123.12 mW                 114.46 mW (goal 117.0)
Insertion, own check, slow            3.221 ns (run 017)        3.052 ns
Skew, own check, slow                 0.355 ns (run 017)        0.401 ns
Sign-off clock skew, port skew        0.392, 0.181 ns           0.436, 0.232 ns
Clock pin slew, typical               126 ps                    131 ps
Delay cells                           481                       179
Clock cells in all                    2,444                     1,070
Hold buffers                          371                       252
Placed cells                          40,015                    39,979, 1,584 of them spares
Cell area, utilization                519,743 um2, 49.92%       514,995 um2, 49.83%
Wire length                           2,872,948 um              2,817,835 um
Setup, ss, func and shift             +1.359, +17.75 ns         +1.483, +17.77 ns
Hold, ff                              +0.108 ns                 +0.103 ns
Capture hold, slow, typical, fast     0.451, 0.662, 0.748 ns    0.456, 0.634, 0.733 ns
                                      (run 017)
Global-route edges over after repair  1 (release 1.0's)         1
DRC, LVS                              0 markers, clean          0 markers, clean
Spare cells                           none                      1,584 in 132 groups
``apb_pwdata[2]`` to its register     617 um                    42.1 um
===================================== ========================= =========================

The hold repair added 252 buffers against release 1.1's 371, although the skew grew by 0.05 ns, since the
tree has fewer and shorter branches. The global route still left three edges one track over before its
repair and one after it, in lane 2's byte FIFO (run 022).

Not run or not checked
----------------------

- The own clock power estimate of run 022 was not run on this layout; sign-off's figures above replace it.
- The fast corner's skew is judged only through sign-off's hold check.
