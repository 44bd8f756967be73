027 Release 1.2
===============

Release 1.2 is built from commit ae73704, which holds ``runs/signoff.csv`` of run 026. The run is ``make
signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of that commit, with an
empty ``build/``, so that the lock check reads the locked files and the record check holds the figures
to the committed ones. Both took 40.5 minutes (2,431 s) from the grade through release 1.2's flow, release
1.0's flow in its worktree, the sign-off on eight jobs, the own checks and the views. Continuous integration
ran in another clone beside it for the first ten minutes.

It replaces run 024, the release run of release 1.2's earlier layout at commit 91e54ec, which had no
placement annealing and left one global-route edge over (runs 023 and 025).

Rebuild
-------

The clean build reproduced both layouts byte for byte::

  wrote build/flow/12_eco.def sha256=a4c22b9e57edf5de4c16d951ae09aa2d417cb17cc04fe48b6598c1d5f5848296
  HEAD is now at 452668c Record the main figures of the whole sign-off of run 017 from a clean build ...
  wrote build/flow/12_eco.def sha256=4ccebae448e89df7a43b8ced440c99bcf1ace314e822b33256e67f4cf070b520
  build/flow/12_eco.def: OK

The first line is release 1.2's DEF of run 026; the last two are release 1.0's DEF, rebuilt in
``build/release-1.0`` and checked against ``flow/release-1.0.sha256`` before the frozen check read it.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  bench        16 of 16 items passed, 57 s
  PASS  frozen       4 of 4 items passed, 267 s
  PASS  power        4 of 4 items passed, 316 s
  PASS  lvs          11 of 11 items passed, 971 s
  PASS  drc          3 of 3 items passed, 1596 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults

Every other check passed as in run 026. The own checks passed on the same layout: clock tree, clock layers,
capture hold, utilization, the reset check, the scan shift of all eight chains, the SDC check and the floorplan
check of the final layout.

Hand-off
--------

``make handoff`` wrote the GDS, the LEF abstract, the netlist, Liberty and SPEF at the three corners, the SDC
and the three reports into ``build/handoff``, and its checks passed::

  spef compare: PASS, total capacitance within 2.0% at every corner
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  handoff check: PASS

The views' SPEF matches sign-off's within 0.00% of total capacitance at every corner (466.22 pF at ss). The
aged-corner slack report gives setup +1.496 ns at ss in func, as sign-off does. Each corner's Liberty view,
written in a session of its own, is byte for byte the one that the working tree built from the same layout,
and its clock-tree arcs are those of the integration notes' section Release 1.2.

Repeat after the flow's procedures changed
------------------------------------------

Commit 28b6ee7 gives the placement, antenna and ECO stages one pair of procedures to hold placed cells around
a legalization, and commit e42c389 adds the own row of the clock balance's miss to ``signoff/pending``.
``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of e42c389 (34 minutes, without ``make handoff``)
built release 1.2's DEF byte for byte again (a4c22b9e57ed...) and release 1.0's (4ccebae448e8...), gave
SIGNOFF PASS with the release bars (31 checks, record 20 of 20), and every own check passed. The pending row
of the project's own did not stop the release bars.

Not run or not checked
----------------------

- The release ran once at ae73704; the repeat at e42c389 did not rebuild the views.
- The views were read by the hand-off check and compared with sign-off's parasitics; no top-level design read
  them.
