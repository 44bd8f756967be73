017 Whole sign-off of the closure work
======================================

The closure work of runs 014 to 016 changed the placement (a density of 0.45 with a site of padding), planned
the ``scan_en`` and ``test_mode`` trees in the placement stage, and replaced the clock tree builder's own tree by
a designed trunk. The lane bench's idle and slot clear checks and the lane cycles run in the main bench came
in alongside (``doc/verification.rst``). This run is the whole sign-off of the result from a clean build.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 55f9fc0 with an empty ``build/``: the grade,
synthesis, every flow stage to the GDS, the whole sign-off on eight jobs, and then the project's own checks of
the layout and netlist. It took 38 minutes, and wrote ``runs/signoff.csv`` (commit 452668c). The clone stood
outside the project's usual place, so sign-off's lock check had no locked folder beside it and was not
applicable; ``signoff lock`` in the project passes, and the release run (run 018) judges it. The DEF of this
build is byte for byte the one that the same commit's scripts built in the working tree.

A first whole run on commit cf710b2 was stopped after its parasitics check failed: 11 nets of the planned
``scan_en`` tree had no parasitics in sign-off's timer, because the placement stage named the clock gates'
``scan_en`` buffers with bare brackets (``gen_lane[0].u_lane.u_clock_gate.u_cell_scan_en_buffer_net``), which
the timer did not match with the SPEF, and it then left the nets coupled to them unannotated as well. The
stage now keeps the database's own spelling of the gate's name (commit 49749ff), and the check passes. A
first clean build then stopped at the tree stage, which wrote its report before any stage had made the reports
folder; every stage now makes it (commit 55f9fc0).

Sign-off
--------

::

  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    7 of 7 items passed, 35 s
  PASS  bench        16 of 16 items passed, 63 s
  PASS  crossings    7 of 7 items passed, 116 s
  PASS  coverage     3 of 3 items passed, 182 s
  PASS  antenna      1 of 1 items passed, 229 s
  PASS  placement    4 of 4 items passed, 232 s
  PASS  grid         7 of 7 items passed, 255 s
  PASS  parasitics   3 of 3 items passed, 325 s
  PASS  electrical   19 of 19 items passed, 325 s
  PASS  slack        45 of 45 items passed, 328 s
  PASS  corners      17 of 17 items passed, 335 s
  PASS  power        4 of 4 items passed, 485 s
  PASS  routing      6 of 6 items passed, 509 s
  PASS  exceptions   3 of 3 items passed, 525 s
  PASS  clocks       16 of 16 items passed, 528 s
  PASS  constrained  19 of 19 items passed, 528 s
  PASS  sdc          23 of 23 items passed, 530 s
  PASS  gatesim      24 of 24 items passed, 536 s
  PASS  macros       11 of 11 items passed, 537 s
  PASS  equiv        6 of 6 items passed, 599 s
  PASS  ir           2 of 2 items passed, 614 s
  PASS  mutants      2 of 2 items passed, 774 s
  PASS  rtl          7 of 7 items passed, 864 s
  PASS  lvs          11 of 11 items passed, 1122 s
  PASS  drc          3 of 3 items passed, 1908 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS hsc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Own checks
----------

::

  clock tree: core_clk: insertion 3.221 ns (limit 3.5), skew 0.355 ns (limit 0.6)
  clock tree: apb_pclk: insertion 1.749 ns (limit 3.5), skew 0.187 ns (limit 0.6)
  clock tree: PASS
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  capture hold: slow worst gen_lane\[2\].u_lane.u_planes.dout1\[7\]$_DFF_P_, clock 0.634 ns after gen_lane\[2\].u_lane.u_planes.u_macro/clk1, hold -0.135 ns, slack 0.451 ns
  capture hold: PASS at every corner
  utilization: final: 39980 cells, 519437 um2, taps 50909 um2, utilization 49.92%
  utilization: PASS
  check-reset: PASS in 1 s
  check-scan: PASS in 1 s
  check-sdc: PASS in 26 s

``check-scan`` shifted a marked pattern through each of the eight chains of ``12_eco.v`` (1,219 or 1,220 flops
on ``core_clk``, 225 on ``apb_pclk``). ``make ci`` passed from a clean clone of commit 49749ff with an empty
HOME in 607 s, with its fault runs of the project's checks and the lane bench.

Figures
-------

Sign-off's figures of run 013 and of this run. Clock insertion and skew are the project's own reading (slow
corner, the kit's maximum RC, from the pin, no derate); sign-off's mean arrival and skew are its own.

=============================================== ==================== ====================
Figure                                          Run 013              Run 017
=============================================== ==================== ====================
Sign-off                                        PASS                 PASS
Setup WNS, func, ss                             +1.302 ns            +1.359 ns
Setup WNS, shift, ss                            +17.809 ns           +17.746 ns
Hold WNS, func and shift, ff                    +0.121 ns            +0.108 ns
Hold WNS, func, ss                              +0.446 ns            +0.304 ns
Insertion, core_clk (own check)                 3.353 ns             3.221 ns
Skew, core_clk (own check)                      0.490 ns             0.355 ns
Clock cells sized by the ECO                    4                    0
Sign-off's mean core_clk arrival, ss / tt / ff  3.402 / 1.905 /      3.240 / 1.813 /
                                                1.275 ns             1.222 ns
Sign-off's clock skew, port skew                0.447, 0.291 ns      0.392, 0.181 ns
Clock pin slew, typical                         138 ps               126 ps
SRAM capture hold, worst slack, ss / tt / ff    0.318 / 0.570 /      0.451 / 0.662 /
                                                0.693 ns             0.748 ns
Global-route edges over capacity, after repair  13                   1
Router violations, DRC markers, LVS             0, 0, clean          0, 0, clean
Static drop                                     6.21 mV (0.35%)      6.36 mV (0.35%)
Power (estimate), of which clock, SRAMs         112.5, 13.9, 66.7 mW 123.1, 24.3, 66.7 mW
Cell area, placed cells                         501,916 um2, 39,211  519,437 um2, 39,980
Utilization, final                              49.58%               49.92%
Wire                                            2,498,873 um         2,868,097 um
Coverage, lines and branches                    99.0%, 97.5%         99.0%, 97.5%
Mutants, all and control                        28 of 30, 16 of 20   28 of 30, 16 of 20
Bench: tile cycles, samples/kcycle, paced       8,380, 390, 169      8,380, 390, 169
=============================================== ==================== ====================

The designed trunk's 481 delay cells and its longer lines raised the clock's share of the power from 13.9 to
24.3 mW, and the lower placement density added 15% of wire. Both are within the targets, which set no power
limit; the power and every figure through an SRAM rest on the SRAMs' typical view and are estimates. Hold at
the fast corner is 13 ps less than in run 013, on the path from the APB reset synchronizer to a read data
register.

Open
----

- One gcell edge remains over its adjusted capacity by one track after global route and after its repair
  (run 014); the detailed router closes it.
- Sign-off's lock check was not applicable in the clean clone; the release run judges it.
