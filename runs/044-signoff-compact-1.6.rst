044 Sign-off of the compact derivative's new arrangement
=========================================================

The whole sign-off of release 1.6's compact layout (arrangement J of run 043 with the south row's gaps at
60 um), the project's own checks on it, and the figures of release 1.4, release 1.5's compact layout and this
one side by side.

Run
---

* ``make signoff SIGNOFF_ARGS=--record`` at commit 27ede27 (arrangement J with 40 um gaps in the south row):
  hsc SIGNOFF PASS with 30 checks, its DEF release 1.4's byte for byte (d2caaecdce60); hsc_compact SIGNOFF FAIL
  on the goals check alone, which found the power goal met (122.22 mW) under a pending row that said it was not.
  The project's floorplan check failed twice: 15 repair buffers in the south row's 40 um gaps stood 160 to 238
  um from the nearest spare group, since a 40 um gap holds none, and the seven core chains differed by 12 flops,
  since the scan stitch by leaf-level gate cut the chains only between gates. The power row was taken off the
  pending list; the gaps went to 60 um and the stitch now splits the gate that crosses a chain's bound (commit
  d9d96b7).
* At d9d96b7, the compact layout was built in a trial folder (``make build/flow-c-L1/hsc.gds
  PRODUCT=hsc_compact FLOW_OUT=build/flow-c-L1``) and again in the product's own folder; both DEFs are the same
  byte for byte (SHA-256 87dd9601f28e...). Seeds 2 and 3 were built to global route beside it.
* ``signoff run`` on a copy of ``signoff/hsc_compact.toml`` whose files name the trial folder's DEF and GDS, with
  the product's name, ``-j 7 --record``: 15 minutes. It wrote the derivative's rows of ``runs/signoff.csv``.
* The project's own checks on the same layout: ``make check-floorplan FLOORPLAN_STAGE=12_eco``, ``make -k
  layout-checks project-checks``, ``make hold-buffers``, ``make duty-cycle`` and ``make layout-diagnosis``, each
  with ``PRODUCT=hsc_compact FLOW_OUT=build/flow-c-L1``.

Verdict
-------

``SIGNOFF PASS hsc_compact: 30 passed; not applicable: rebuilt, levels, faults, record``. Excerpts of the
report::

  PASS  slack        45 of 45 items passed, 122 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  power        4 of 4 items passed, 321 s
  PASS  frozen       2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          11 of 11 items passed, 540 s
  figures: ... wire_length_um=2.5657e+06 power_mw=121.96 period_ns=11.111 setup_slack_ns=1.2234
  hold_slack_ns=0.093158 ...

The frozen check compared the ports and the pin order on each edge with release 1.4's DEF and passed with the
stream input and output pins moved along their edges.

Own checks, all passed::

  clock tree: core_clk: insertion 2.923 ns (limit 3.5), skew 0.474 ns (limit 0.6)
  clock tree: apb_pclk: insertion 1.345 ns (limit 3.5), skew 0.254 ns (limit 0.6)
  clock layers: PASS, every clock net above the leaf level is on met3 and met4 at double width
  capture hold: PASS at every corner
  utilization: final: 40179 cells, 495727 um2, taps 27518 um2, utilization 64.29%
  check: 1284 spare cells in 107 groups, 107 of them full, 3.20% of 40150 placed cells
  check: 38866 logic cells, the farthest 140.5 um from a full spare group (_26008_), 0 beyond 150 um
  check: chain 0 .. 6 of 1219 or 1220 flops on core_clk, chain 7 of 229 flops on apb_pclk
  check: PASS floorplan and scan
  check-reset: PASS; check-scan: PASS; check-sdc: PASS
  hold buffers: 396 hold cells in 62 classes, 6 still needed on this layout
  duty cycle: PASS at 45% and 55% (a high phase from 15.97% to 83.11% is allowed)

The floorplan check's starting utilization is 60.05%. The clock tree stage moved no register by more than 10 um
(549 of 8,767 by less), no register stands beyond the 150 um leaf span from its leaf net's other sinks, and the
ECO stage's move step moved none (layout diagnosis, and the ECO stage's log).

The ECO stage's hold repair, now without margin after the skew step, added 13 hold cells on this layout (383
to 396), and 18 on arrangement J with 40 um gaps at 27ede27 (453 to 471), against 106 at the 0.05 ns margin on the same layout before the ECO stage
(run 043). Sign-off's hold limits pass at every corner with it: +0.093 ns at ff, +0.210 ns at tt and
+0.477 ns at ss. The compact power at the margin of 0.05 ns was 122.23 mW (run 043, arrangement J's trial) and
is 122.22 mW without it (the recorded run above, same placement), so the margin's cells cost about 0.01 mW.

Before and after
----------------

Release 1.4 and release 1.5's compact figures are those of run 039 and run 042 (wire and buffers by the layout
diagnosis's count, all nets of the routed DEF); release 1.6's are this run's.

================================== ================= ================= =================
Figure                             hsc (release 1.4) compact, 1.5      compact, 1.6
================================== ================= ================= =================
Die area                           5.314 mm2         4.062 mm2         4.062 mm2
Core area                          5.215 mm2         3.975 mm2         3.975 mm2
Routed wire, all nets              2,880,486 um      3,001,941 um      2,566,149 um
Setup and design-rule buffers      7,566             8,807             7,320
Hold cells                         967               480               396
Power, sign-off's estimate         123.54 mW         124.55 mW         121.96 mW
Clock power                        18.88 mW          18.81 mW          17.62 mW
Insertion, skew (core_clk)         3.397, 0.555 ns   3.150, 0.433 ns   2.923, 0.474 ns
Setup, slow corner (func)          +0.482 ns         +0.851 ns         +1.223 ns
Hold, fast corner                  +0.117 ns         +0.104 ns         +0.093 ns
Edges over, seeds 1, 2, 3          0, 0, 3           22, 807, 29       3, 4, 11
================================== ================= ================= =================

Release 1.6's global route figures are those of the committed settings on placer seeds 1, 2 and 3: 3, 4 and 11
gcell edges over after global route and its repair (7, 4 and 16 before it), each one track over: 4 at the
south strip's west end under lane 0's buffer (x = 700 to 900 um), 11 at the west mouth of lane 2's strip
(x = 2,100 to 2,200 um, y = 500 to 700 um), 1 at the passage over lane 0's buffer and 2 east of the working
tile's north-east corner (x = 700 to 800 um, y = 1,000 to 1,100 um), from the congestion reports binned by
100 um. The pending list keeps them.

Weakness found: the placement put the packer and lane 0's byte FIFO in the south-west block, 2,376 um from the
packer's centroid to the output pins (layout diagnosis); sign-off's port budgets and slack pass, but the
output paths are the longest in the layout by distance.
