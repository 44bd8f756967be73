020 Whole sign-off of release 1.0 and its 1.1 patch
===================================================

This run signs off both configurations after the release 1.1 patch of run 019: ``signoff/hsc.toml`` on the
routed database of release 1.0 and ``signoff/hsc_flag_irq.toml`` on the patched one.

Run
---

``make signoff SIGNOFF_ARGS=--record`` in the working tree at commit 1b6455b, whose flow stages were current:
make redid only the GDS of release 1.0 and nothing else of it, and the patch stage ran from the checked start
(``build/flow/12_eco.def: OK``). The target runs both sign-offs on eight jobs, one after the other, and then the
project's own checks on both layouts. It took 89 minutes, 40 of them for release 1.0's sign-off and 45 for release 1.1's, and wrote
``runs/signoff.csv`` (commit 4f44e77). The commits made while it ran changed only documents, CI's package
list, a picture target and make's list of phony targets. The run was in the project's place, so the lock check
judged both configurations.

Sign-off of release 1.0
-----------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  (24 more checks pass)
  PASS  rtl          7 of 7 items passed, 1138 s
  PASS  lvs          11 of 11 items passed, 1433 s
  PASS  drc          3 of 3 items passed, 2396 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are those of runs 017 and 018, and ``runs/signoff.csv`` kept its ``hsc`` rows unchanged.

Sign-off of release 1.1
-----------------------

::

  PASS  lock         1 of 1 items passed, 1 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        16 of 16 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 284 s
  PASS  electrical   19 of 19 items passed, 386 s
  PASS  slack        45 of 45 items passed, 399 s
  PASS  frozen       8 of 8 items passed, 625 s
          note: placement: frozen.except allows 36 changes
          note: clock_tree: frozen.except allows 3 changes
          note: logic: frozen.except allows 8 changes
  PASS  equiv        6 of 6 items passed, 764 s
  PASS  mutants      2 of 2 items passed, 1100 s
  PASS  rtl          7 of 7 items passed, 1396 s
          note: not a full proof: 63 of 26885 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_modeler.vector_entry[107], ...)
  PASS  lvs          11 of 11 items passed, 1793 s
  PASS  drc          3 of 3 items passed, 2642 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS hsc_flag_irq: 30 passed; not applicable: rebuilt, levels, faults, record

Before and after
----------------

================================ ====================== ====================== ===========================
Figure                           Release 1.0 (``hsc``)  Release 1.1             Limit or goal
================================ ====================== ====================== ===========================
Cells added                                             71                     at most 74
Cells removed                                           36                     at most 79
Cells resized                                           0
Cells moved                                             0                      at most 0
Nets rerouted                                           198                    at most 204
Frozen ports, pins, pin order,                          0 changes each
outline
Frozen placement, clock tree,                           36, 3 and 8 changes,
logic                                                   each listed
Setup, ss, aged                  +1.359 ns              +1.359 ns              0 ns
Hold, ff                         +0.108 ns              +0.108 ns              0 ns
Router violations, DRC markers   0, 0                   0, 0                   0
LVS                              clean                  clean                  clean
Antenna                          pass                   pass
Static IR drop                   0.35%                  0.35% (6.36 mV)        2%
Power (estimate, SRAMs typical)  123.12 mW              123.12 mW
Cell area                        519,437 um2            519,743 um2
Wire length                      2.868 m                2.873 m
Timed endpoints                  52,628                 52,646
Synthesized cells (sign-off)     28,850                 28,817
Clock pin slew, typical          126 ps                 126 ps                 150 ps
``apb_pclk`` port skew, ss       0.098 ns               0.100 ns               1.2 ns
Bench runs                       12 pass                12 pass
Coverage, lines and branches     99.0%, 97.5%           98.97%, 97.52%         90%
Mutants, all and control         28 of 30, 16 of 20     28 of 30, 16 of 20     26 of 30, 14 of 20
RTL proof, undecided points      63 of 26,876           63 of 26,885
================================ ====================== ====================== ===========================

The worst setup and hold paths are away from the register file, so the patch left them as they were. The
new registers on ``apb_pclk`` moved its insertion from 1.749 to 1.764 ns and its skew from 0.187 to 0.200 ns
(own check), and its port skew from 0.098 to 0.100 ns. The 36
removed cells and the 8 registers whose logic changed are listed in the configuration's ``[frozen]`` table
with their reason; the three new registers are its clock tree changes.

The project's own checks passed on both layouts:

============================= ============================== ==============================
Check                         Release 1.0                    Release 1.1
============================= ============================== ==============================
Insertion and skew, slow      core_clk 3.221 and 0.355 ns;   core_clk the same; apb_pclk
                              apb_pclk 1.749 and 0.187 ns    1.764 and 0.200 ns
Clock layers                  PASS                           PASS, 1,006 upper nets
Capture hold, ss / tt / ff    0.451 / 0.662 / 0.748 ns       0.451 / 0.662 / 0.748 ns
Utilization, final            49.92%                         49.92% (40,015 cells)
Reset, four-state             PASS                           PASS on the patched RTL
Scan shift                    PASS, chain 7 of 225           PASS, chain 7 of 228
SDC targets                   PASS                           PASS
============================= ============================== ==============================

Not checked here
----------------

The hand-off views of both releases are built by ``make handoff`` and described in the integration notes. The
63 undecided compare points of the RTL proof are the same in both configurations, and nothing in the project
proves them (``doc/verification.rst``).
