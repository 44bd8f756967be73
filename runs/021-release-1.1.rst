021 Release 1.1
===============

Release 1.1 is built from commit 4f44e77, which holds ``runs/signoff.csv`` of run 020. The run is
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of that commit beside the
project, with an empty ``build/``, so that the lock check reads the locked files and the record check holds both
configurations to the committed figures. ``make signoff`` took 97.5 minutes (5,850 s) from the grade through
release 1.0's flow, the patch, both sign-offs on eight jobs and the own checks of both layouts;
``make handoff`` then built the views of both releases. Continuous integration ran in another clone beside it
for part of that time.

Rebuild
-------

The clean build reproduced both layouts byte for byte::

  wrote build/flow/12_eco.def sha256=4ccebae448e89df7a43b8ced440c99bcf1ace314e822b33256e67f4cf070b520
  build/flow/12_eco.def: OK
  CHANGE BOUNDS: cells_added 74, cells_removed 79, cells_moved 0, nets_rerouted 204
  34f77169fddc8566d122b6efda488e97b5828f7a9ce296c7d356ff9f68fba42e  build/flag_irq/patch.def

The first line is release 1.0's DEF of runs 017, 018 and 020, which the patch stage checked as its start. The
patched DEF equals run 020's, and the synthesis difference printed the same bounds as the goals in the
configuration.

Sign-off
--------

Release 1.0::

  PASS  lock         2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2586 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS hsc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1::

  PASS  lock         1 of 1 items passed, 3 s
  PASS  bench        16 of 16 items passed, 95 s
  PASS  coverage     3 of 3 items passed, 328 s
  PASS  frozen       8 of 8 items passed, 563 s
  PASS  equiv        6 of 6 items passed, 767 s
  PASS  mutants      2 of 2 items passed, 983 s
  PASS  rtl          7 of 7 items passed, 1182 s
  PASS  lvs          11 of 11 items passed, 1555 s
  PASS  drc          3 of 3 items passed, 2408 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hsc_flag_irq: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both configurations passed as well. The release bars left nothing open, and the record
check found every figure within 2% of run 020's.

Own checks
----------

================================ ================================= =================================
Check                            Release 1.0                       Release 1.1
================================ ================================= =================================
Insertion and skew, slow         core_clk 3.221 and 0.355 ns,      core_clk 3.221 and 0.355 ns,
                                 apb_pclk 1.749 and 0.187 ns       apb_pclk 1.764 and 0.200 ns
Clock layers                     PASS                              PASS
Capture hold                     PASS at every corner              PASS at every corner
Utilization, final               49.92%, 39,980 cells              49.92%, 40,015 cells
Reset, four-state                PASS                              PASS on the patched RTL
Scan shift                       PASS, chain 7 of 225 flops        PASS, chain 7 of 228 flops
SDC targets                      PASS                              PASS
================================ ================================= =================================

Hand-off
--------

``make handoff`` wrote release 1.0's views into ``build/handoff`` and release 1.1's into ``build/handoff-1.1``,
each with its three reports, and read both back::

  handoff check: PASS
  handoff check: PASS
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  spef compare: PASS, total capacitance within 2.0% at every corner
  ss_100C_1v60   total fF             511046.0       511045.5      +0.00%

The lines are release 1.1's; release 1.0's read the same but for its own capacitance. Both abstracts and
release 1.1's netlist are identical to those that ``make handoff`` built in the project's build from run 020.
The whole run, sign-off and hand-off, took 113 minutes (6,761 s).

Not part of this run
--------------------

The fault runs of the hand-off reports on the release 1.1 layout (``make handoff-faults`` with the release 1.1
views) ran in the project's build at commit 940c709: the clock-layer report, the parasitics comparison and the
slack report each failed on their damaged input, and the read-back check failed on an abstract without
``apb_irq``, as they must.
