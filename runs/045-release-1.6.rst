045 Release 1.6
===============

The release run of release 1.6 from a clean clone of the release commit a2560dc, with an empty build folder.

Run
---

::

  git clone main rel16          # at a2560dc, no build folder
  make signoff SIGNOFF_ARGS=--release
  make handoff

on 15 cores, the sign-off's seven jobs for each product side by side. ``make signoff`` took 1,459 s and exited
0, ``make handoff`` 967 s and exited 0. Both rebuilt everything from the grade up: both products' layouts, release
1.0's layout (452668c) for hsc's frozen check, release 1.4's (9fa5a51) for the derivative's, release 1.3's
views for hsc's hand-off and release 1.4's and release 1.5's (2b99473) for the derivative's.

Every DEF rebuilt byte for byte:

================================= ============== ====================================================
DEF                               SHA-256        Against
================================= ============== ====================================================
hsc, ``build/flow/12_eco.def``    d2caaecdce60   release 1.4 (``flow/release-1.4.sha256``), run 039
hsc_compact                       87dd9601f28e   run 044's layout
Release 1.0 in its worktree       4ccebae448e8   ``flow/release-1.0.sha256``
Release 1.4 in its worktree       d2caaecdce60   ``flow/release-1.4.sha256``
Release 1.5 in its worktree       95bbfac65800   ``flow/release-1.5.sha256``
================================= ============== ====================================================

Verdicts
--------

::

  SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS hsc_compact: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both (20 of 20 figures within 2% of ``runs/signoff.csv`` for the derivative), and
the derivative's figures are run 044's: power 121.96 mW, setup +1.2234 ns, hold +0.093158 ns, wire
2,565,697 um. The project's own checks passed on both layouts, with run 044's figures for the derivative
(insertion 2.923 ns and skew 0.474 ns for ``core_clk``, floorplan and scan, clock layers, capture hold,
utilization, the four-state reset check, the scan shift and the constraint check).

Hand-off
--------

Both products' views were written and read back (``handoff check: PASS``). The derivative's comparisons:

* Against release 1.4's abstract: ``pin places: PASS, 176 signal pins on the same edges in the same order``;
  104 of 176 pins at release 1.4's offset along their edge, 72 moved along it by up to 470 um.
* Against release 1.5's compact abstract (``hsc_pins_compare_1.5.txt``): ``pin moves: 72 of 176 signal pins
  moved along their edge, the largest 470.000 um (s_axis_tdata[0])``, order kept on all four edges: the 36
  stream input pins by +470 um up the west edge and the 36 stream output pins by +180 um up the east edge.
* Port arcs against release 1.5's compact views (``hsc_arcs_compare_1.5.txt``): every arc table of the same
  size changed, at ss 698 tables by -0.979 to +1.465 ns (192 with other index points), at tt 714 by -0.525 to
  +0.681 ns, at ff 632 by -0.321 to +0.679 ns. The largest: ``apb_pclk``'s minimum period +1.465 ns at ss,
  ``scan_out[5]``'s clock-to-output -0.979 ns and ``s_axis_tlast``'s setup +0.899 ns.
* The aged-corner slack report: setup +1.2234 ns (func, ss), output setup +2.0075 ns at
  ``m_axis_tdata[18]``, hold +0.4766 ns at ss; every group without a failing endpoint. At 75 MHz setup
  +3.445 ns.

Figures from ``build/handoff-compact/hsc_pins_compare_1.5.txt``, ``hsc_arcs_compare_1.5.txt``,
``hsc_slack.txt`` and ``hsc_slack_75mhz.txt`` of the clone.
