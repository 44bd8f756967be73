040 Release 1.5
===============

The release run of release 1.5, from a clean clone of the release commit 2b99473 with an empty build folder.

Run
---

``make signoff SIGNOFF_ARGS=--release``, then ``make handoff``, in a clone of 2b99473 under ``/work`` whose build
folder was a new, empty folder, on 15 cores. The run synthesized the design, built both products' layouts, built
release 1.0's layout in a worktree of 452668c and release 1.4's in a worktree of 9fa5a51 for the frozen checks,
ran both products' whole sign-offs with the release bars side by side and the project's own checks, and then
wrote both products' hand-off views, rebuilding release 1.3's and release 1.4's views in their worktrees for the
comparisons. The sign-off part took 44 minutes (2,652 s) and the hand-off 21 minutes (1,289 s).

Results
-------

Every DEF was rebuilt byte for byte: hsc d2caaecdce60... (release 1.4's), hsc_compact 95bbfac65800... (run
039's), release 1.0's 4ccebae448e8... and release 1.4's d2caaecdce60..., each checked against its SHA-256.

* hsc: SIGNOFF PASS with the release bars, 31 checks, the record check among them (every main figure within 2%
  of ``runs/signoff.csv``).
* hsc_compact: SIGNOFF FAIL with the release bars: 30 checks passed, the record check among them, and the goals
  check failed on ``power_mw`` (124.55 mW against 123.54 mW). The release bars allow no open item, so the row
  that ``signoff/pending`` holds for it counts as a failure here; without them the verdict is SIGNOFF OPEN (run
  039). ``make signoff`` therefore ended with an error, and ``make handoff`` was run after it on its own.
* The project's own checks passed on both layouts: reset, scan shift, constraints, clock tree, clock layers,
  capture hold, utilization and the floorplan check.
* ``make handoff`` ended with exit status 0: both products' hand-off checks passed, the clock layer report
  passed, and each SPEF is within 2% of the extraction that sign-off read. The compact pin table reports "pin
  places: PASS, 176 signal pins on the same edges in the same order", and the compact LEF is byte for byte the
  one that the working tree writes (SHA-256 81fa99532514...).
* Port arcs of hsc_compact against release 1.4: at ss 656 tables moved, by -1.784 to +0.767 ns; at tt 648, by
  -0.802 to +0.366 ns; at ff 604, by -0.531 to +0.264 ns. hsc's arcs against release 1.3 are those of run 034
  (ss 642 tables, -1.548 to +2.473 ns; tt 613; ff 571).

The derivative is not signed off: its power goal and zero overflow after global route on three draws of the
placer (run 036) are missed and stand in the pending list with their figures.
