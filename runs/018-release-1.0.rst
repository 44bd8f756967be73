018 Release 1.0
===============

Release 1.0 is built from commit 452668c, which holds ``runs/signoff.csv`` of run 017. The run is
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of that commit beside the
project, with an empty ``build/``, so that sign-off's lock check reads the locked limits and its record check
holds the run to the committed ``runs/signoff.csv``. It took 50 minutes and 40 seconds from the grade to the
last hand-off view, on eight sign-off jobs and four threads for each flow stage.

Sign-off
--------

At a release sign-off applies the release bars and counts no extra bench; the main bench holds every test,
the lane cycles case among them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 38 s
  PASS  bench        16 of 16 items passed, 54 s
  PASS  crossings    7 of 7 items passed, 112 s
  PASS  antenna      1 of 1 items passed, 181 s
  PASS  parasitics   3 of 3 items passed, 208 s
  PASS  electrical   19 of 19 items passed, 209 s
  PASS  grid         7 of 7 items passed, 220 s
  PASS  slack        45 of 45 items passed, 223 s
  PASS  coverage     3 of 3 items passed, 234 s
  PASS  corners      17 of 17 items passed, 238 s
  PASS  placement    4 of 4 items passed, 278 s
  PASS  macros       11 of 11 items passed, 366 s
  PASS  clocks       16 of 16 items passed, 396 s
  PASS  exceptions   3 of 3 items passed, 396 s
  PASS  constrained  19 of 19 items passed, 396 s
  PASS  sdc          23 of 23 items passed, 397 s
  PASS  equiv        6 of 6 items passed, 539 s
  PASS  gatesim      24 of 24 items passed, 558 s
  PASS  power        4 of 4 items passed, 561 s
  PASS  routing      6 of 6 items passed, 640 s
  PASS  ir           2 of 2 items passed, 674 s
  PASS  mutants      2 of 2 items passed, 804 s
  PASS  rtl          7 of 7 items passed, 923 s
  PASS  lvs          11 of 11 items passed, 1168 s
  PASS  drc          3 of 3 items passed, 2132 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Frozen, rebuilt, levels and faults have nothing to judge in this project. The DEF is byte for byte that of run
017 (sha256 4ccebae448e8), and every figure of sign-off's report equals run 017's but the bench's simulation
time (11.6 s against 12.2 s).

Own checks and hand-off
-----------------------

``make signoff`` ran the project's own checks on the same layout and netlist::

  clock tree: core_clk: insertion 3.221 ns (limit 3.5), skew 0.355 ns (limit 0.6)
  clock tree: apb_pclk: insertion 1.749 ns (limit 3.5), skew 0.187 ns (limit 0.6)
  clock tree: PASS
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  capture hold: PASS at every corner
  utilization: final: 39980 cells, 519437 um2, taps 50909 um2, utilization 49.92%
  utilization: PASS
  check-reset: PASS in 1 s
  check-scan: PASS in 1 s
  check-sdc: PASS in 26 s

``make handoff`` then wrote the views and the three reports into ``build/handoff`` and read the views back::

  handoff check: PASS
  handoff check: PASS
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  spef compare: PASS, total capacitance within 2.0% at every corner

The abstract is identical to the one built from run 017. The GDS has the same size, and differs in 3,318
bytes, the first of which lie in the library header's date fields.

The fault runs of the layout checks and of the hand-off (``make layout-faults``, ``make handoff-faults``) are
not part of the release run. They ran on the same layout in the project's build at commit d35fe80, after the
release commit, whose clock-layer fault still named a net of the old tree: each check failed on its damaged
copy, as it must.

Figures
-------

The README's targets table gives the figures of this run, which equal those of run 017 in every line.

Open
----

- One gcell edge over its adjusted capacity by one track after global route and after its repair (run 014).
- The six mutant survivors are argued, not proved (``doc/verification.rst``).
- Every SRAM figure rests on the typical view and is an estimate.
