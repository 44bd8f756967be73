034 Release 1.4
===============

Release 1.4 is built from commit 9fa5a51, which holds ``runs/signoff.csv`` of run 033. The run is ``make
signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` in a fresh clone of that commit, with an empty
``build/``, so that the lock check reads the locked files and the record check holds the figures to the
committed ones. Both took 51 minutes from the grade through release 1.4's flow, release 1.0's flow in its
worktree, the sign-off on twelve jobs, the own checks, release 1.3's views rebuilt in a worktree of 1e92001 and
release 1.4's views. Both ended with exit status 0.

Sign-off: SIGNOFF PASS with the release bars, 31 checks passed (lock 3 of 3, record 20 of 20, goals 7 of 7;
rebuilt, levels and faults not applicable). The DEF came out byte for byte as run 033's, SHA-256
d2caaecdce60..., and release 1.0's DEF, which the frozen check reads, matched its SHA-256. The project's own
checks passed: clock tree, clock layers, capture hold, utilization, the four-state reset check, the scan shift
of all eight chains, the SDC check and the floorplan check.

Hand-off, in ``build/handoff``:

* The hand-off check read the views back and passed in both of its sessions.
* Release 1.3's DEF, rebuilt at 1e92001, matched 52e08dacd545...; its LEF and three timing views were written
  there for the comparisons.
* The LEF against release 1.3's: 178 pins, 324 pin shapes and 81 obstruction shapes in both; 1,143 differences,
  every one an antenna statement, on 128 pins. No pin, shape, size, layer or obstruction differs.
* The timing arcs of every port against release 1.3's: at ss 642 of 642 tables of the same size changed (426
  up by at most +2.473 ns, 216 down by at most -1.548 ns) and 248 have other index points; at tt 613 of 613
  (+0.656 to -0.786 ns, 277 with other points); at ff 571 of 571 (+0.414 to -0.547 ns). No port or arc is
  missing. The largest moves at ss: ``core_rst_n``'s setup constraint +2.473 ns (its bound is the 11.111 ns
  period), ``m_axis_tready``'s setup constraint -1.548 to -1.387 ns, ``apb_prdata``'s clock-to-output +0.459 to
  +1.619 ns, ``m_axis_tdata``'s -0.881 to +1.085 ns and ``core_clk``'s minimum period -1.361 ns.
* The aged-corner slack report at 11.111 ns: setup +0.482 ns (``m_axis_tready`` into the packer), output setup
  +1.989 ns, recovery +1.125 ns, hold +0.326 ns, output hold +1.140 ns and removal +0.403 ns at ss; hold
  +0.117 ns (a scan hop between two byte registers of lane 1's FIFO), output hold +0.309 ns and removal
  +0.122 ns at ff.
* The same layout at 13.333 ns, for a top that keeps 75 MHz (``hsc_slack_75mhz.txt``): setup +2.704 ns,
  output setup +4.017 ns and recovery +3.347 ns at ss.
* The clock-layer report passed.
