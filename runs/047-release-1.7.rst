047 Release 1.7
===============

The release run of release 1.7 from a clean clone of the release commit 29f8ac9, with an empty build folder.

Run
---

::

  git clone main hsc-rel        # at 29f8ac9, no build folder
  make signoff SIGNOFF_ARGS=--release
  make handoff

on 15 cores, two sign-offs side by side with seven jobs each. ``make signoff`` took 2,232 s and exited 0,
``make handoff`` 1,283 s and exited 0. Both rebuilt everything from the grade up: both products'
layouts and their changed layouts, release 1.0's layout (452668c) for hsc's frozen check, release 1.4's
(9fa5a51) for the derivative's, release 1.3's views (1e92001, with release 1.2's layout) for hsc's hand-off,
release 1.4's and release 1.5's (2b99473) for the derivative's, and each start layout's views.

Every DEF rebuilt byte for byte:

=============================================== ============== ==========================================
DEF                                             SHA-256        Against
=============================================== ============== ==========================================
hsc's start, ``build/flow/12_eco.def``          d2caaecdce60   ``eco/cycles_max/start_hsc.sha256``
hsc_compact's start                             87dd9601f28e   ``eco/cycles_max/start_hsc_compact.sha256``
hsc changed, ``build/spare_change/cycles_max``  897fbaaffe59   run 046
hsc_compact changed                             76c1420b3a97   run 046
Release 1.0 in its worktree                     4ccebae448e8   ``flow/release-1.0.sha256``
Release 1.4 in its worktree                     d2caaecdce60   ``flow/release-1.4.sha256``
Release 1.3 in its worktree                     52e08dacd545   ``flow/release-1.3.sha256``
Release 1.5 in its worktree                     95bbfac65800   ``flow/release-1.5.sha256``
=============================================== ============== ==========================================

Verdicts
--------

::

  SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS hsc_cycles_max: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS hsc_compact: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS hsc_compact_cycles_max: 31 passed; not applicable: rebuilt, levels, faults
  PASS  record       20 of 20 items passed        (each of the four)

The record check passed on all four against ``runs/signoff.csv``, so the changed layouts' figures are run
046's. The project's own checks passed on all four layouts: clock tree, clock layers, capture hold,
utilization, floorplan and scan (with the used spares on the changed layouts), the four-state reset check (on
the patched RTL for the changed layouts), the scan shift and the constraint check.

Hand-off
--------

Both changed layouts' views were written and read back (``handoff check: PASS``), and their comparison tables
are the same as those of the hand-off on the build of run 046, but for the run time in each layer table:

* Against the start layout's abstract (``hsc_lef_compare_start.txt``): ``LEF IDENTICAL`` for both products.
* Against the start layout's GDS (``hsc_layers_compare.txt``), for both products: ``gds layers: metal layers
  that differ: mcon.drawing 67/44, met1.drawing 68/20, via.drawing 68/44, met2.drawing 69/20, via2.drawing
  69/44, met3.drawing 70/20, via3.drawing 70/44, met4.drawing 71/20`` and ``gds layers: PASS, no base layer
  differs``. The masks differ only within (465, 95) to (781, 672) um in hsc and (566, 2) to (1,005, 275) um in
  the derivative.
* Port arcs against the start layout's views (``hsc_arcs_compare_start.txt``): in hsc 223 of 890 tables move
  at ss, every port arc by -4.6 to +0.06 ps and the core clock's minimum period by +205.9 ps; in the
  derivative 455 of 882 by -2.5 to +23.6 ps (``apb_prdata[7]``'s clock-to-output), ``apb_pclk``'s minimum
  period by +11.8 ps.
* The earlier comparisons still pass: hsc's pins against release 1.3's, the derivative's against release
  1.4's (``pin places: PASS, 176 signal pins on the same edges in the same order``) and its pin moves against
  release 1.5's compact abstract (72 of 176, the largest 470 um), unchanged from release 1.6.
* Aged-corner slack at 75 MHz: setup +2.654 ns in hsc and +3.445 ns in the derivative.

Not run here: continuous integration, which ran on a clean clone of the record commit (README, section Status).
