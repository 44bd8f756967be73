024 Release 1.2
===============

Release 1.2 is built from commit 91e54ec, which holds ``runs/signoff.csv`` of run 023. The run is ``make
signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of that commit, with an
empty ``build/``, so that the lock check reads the locked files and the record check holds the figures
to the committed ones. ``make signoff`` took 47.6 minutes (2,858 s) from the grade through release 1.2's flow,
release 1.0's flow in its worktree, the sign-off on eight jobs and the own checks; ``make handoff`` then built
release 1.2's views. Continuous integration ran in another clone beside it for part of that time.

Rebuild
-------

The clean build reproduced both layouts byte for byte::

  wrote build/flow/12_eco.def sha256=36d5da3e7906d0170262858579beb16bf666c62267249b308455846810517c41
  HEAD is now at 452668c Record the main figures of the whole sign-off of run 017 from a clean build ...
  wrote build/flow/12_eco.def sha256=4ccebae448e89df7a43b8ced440c99bcf1ace314e822b33256e67f4cf070b520
  build/flow/12_eco.def: OK

The first line is release 1.2's DEF of run 023; the last two are release 1.0's DEF, rebuilt in
``build/release-1.0`` and checked against ``flow/release-1.0.sha256`` before the frozen check read it.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 4 s
  PASS  bench        16 of 16 items passed, 94 s
  PASS  frozen       4 of 4 items passed, 454 s
  PASS  power        4 of 4 items passed, 518 s
  PASS  lvs          11 of 11 items passed, 1412 s
  PASS  drc          3 of 3 items passed, 2153 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in run 023. The own checks passed on the same layout: clock tree, clock layers,
capture hold, utilization, the reset check, the scan shift of all eight chains, the SDC check and the floorplan
check of the final layout.

Hand-off
--------

``make handoff`` wrote the GDS, the LEF abstract, the netlist, Liberty and SPEF at the three corners, the SDC
and the three reports into ``build/handoff``, and its checks passed::

  spef compare: PASS, total capacitance within 2.0% at every corner
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  handoff check: PASS

The views' SPEF matches sign-off's within 0.00% of total capacitance at every corner (497.86 pF at ss). The
aged-corner slack report gives setup +1.483 ns at ss in func, as sign-off does, and the clock-tree arcs of the
views are those of the integration notes' section Release 1.2. The whole run, sign-off and hand-off, took 54
minutes (3,215 s).

Not run or not checked
----------------------

- The release ran once; no check was repeated.
