039 Sign-off of both products
=============================

The whole sign-off of release 1.5: ``hsc`` (release 1.4's layout, which the flow rebuilds byte for byte) and
``hsc_compact``, the compact derivative as runs 036 and 037 left it.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit 601b875, whose build folder held the
stages that the same commit's flow had built (each stage stamped by the content of its inputs), on 15 cores:
the two products' sign-offs side by side with seven jobs each, then each product's own checks. Release 1.0's
layout was rebuilt in its worktree for hsc's frozen check, because the build folder's worktree had lost its link;
its DEF matched its SHA-256. Release 1.4's layout, for the derivative's frozen check, was the worktree's build
of 9fa5a51, checked against its SHA-256 (d2caaecdce60...). The run took 42 minutes; the derivative's
sign-off alone took 30 minutes. ``runs/signoff.csv`` holds both products' figures.

Verdicts
--------

* hsc: SIGNOFF PASS, 30 checks passed. Its DEF is release 1.4's byte for byte (d2caaecdce60...), and its figures
  equal run 033's.
* hsc_compact: SIGNOFF OPEN, 29 checks passed, the goals check open on its power goal (124.55 mW against
  123.54 mW), which the pending list holds. Lock, design, bench, coverage, mutants, gate simulation,
  equivalence, the RTL check, structure, crossings, the frozen check of ports and pin order against release
  1.4's DEF, placement, macros, grid, routing, antennas, power, IR drop, DRC, LVS, corners, parasitics, timing
  in both modes, clocks and the constraint checks passed.

The project's own checks passed on both layouts: the four-state reset check, the scan shift through all eight
chains, the constraint check, the clock tree, clock layers, SRAM capture hold, utilization and the floorplan
check (keep-outs, pin sides, macro orientation, chains, routing layers, spares).

Release 1.4 against the compact derivative
------------------------------------------

================================== ========================= =========================
Figure                             hsc (release 1.4)         hsc_compact
================================== ========================= =========================
Die                                2,823.36 x 1,882.24 um    2,468.40 x 1,645.60 um
Die area                           5,314,241 um2             4,061,999 um2
Core area                          5,214,516 um2             3,975,355 um2
Starting and final utilization     45.78%, 49.70%            60.05%, 64.84%
Placed cells (spares)              41,387 (1,572)            42,044 (1,308)
Wire length                        2,880,008 um              3,001,143 um
Setup, ss, functional              +0.482 ns                 +0.851 ns
Hold, every corner                 +0.117 ns                 +0.104 ns
Power in all (estimate)            123.54 mW                 124.55 mW
Clock power (estimate)             18.88 mW                  18.81 mW
Insertion, skew (own check)        3.397, 0.555 ns           3.150, 0.433 ns
Clock pin slew, typical            142 ps                    141 ps
Static drop                        0.37% (6.62 mV)           0.33% (5.96 mV)
Hold cells                         967                       480
Gcell edges over after global      0                         22 (807 and 29 on seeds 2
route and repair (seed 1)                                    and 3)
DRC, LVS, antennas                 0, clean, 0               0, clean, 0
================================== ========================= =========================

The derivative's wires are 4% longer in all although its die's sides are 0.87 times as long: its lanes' logic
stands in the open areas away from the macro ports in the narrow channels, and its setup repair added about
1,300 more buffers, which take the extra 1.1 mW of combinational power. Its clock tree is shorter (insertion
0.25 ns less) and its skew lower, and its scan stitch halves the hold cells.

Not run
-------

The power goal stays open (pending list). Zero overflow after global route on three draws of the placer is not
met (pending list, run 036).
