037 Hold buffers by class and cause
===================================

Release 1.4 placed 967 hold cells against release 1.2's 309 (release 1.2's stage logs add up to 315, of which
the global route stage removed 6 again), and run 033 did not say where they stand. This record counts them by
the start and end class of the paths that they mend on release 1.4's layout and on the compact derivative's,
finds the cause, and gives the fix that the compact derivative takes.

Run
---

``make hold-buffers`` (``scripts/hold_buffers.tcl``, commit 7257870) on each routed or global-routed
database: every cell named by the hold repair (``hold<N>``), followed to the worst hold path through its output
at the fast corner, classed by the units of that path's start and end register, by mode (a functional path or
a shift-mode hop between chain neighbours), by the stage that inserted it, and by cause, on the clock branches
that the launch and capture registers do not share. It failed, as it must, on the placed database, which holds
no hold cell, and on a copy with one cell's name changed. Release 1.4's layout is ``build/flow`` (DEF
d2caaecdce60), release 1.2's ``build/flow-1.2`` (DEF a4c22b9e57ed, runs 026 and 027). Each run took under ten
seconds.

Release 1.4
-----------

967 cells: 383 from the tree stage, 435 from global route and 149 from the ECO stage; 522 on shift-mode hops and
445 on functional paths (release 1.2: 208 and 100). The largest classes:

===== ========== ======================================================================= ======
Cells Mode       Start class to end class                                                Skew
===== ========== ======================================================================= ======
63    shift hop  byte FIFO bank [leaf gate, ECO skew cell] to byte FIFO bank [leaf gate] 0.276
58    functional lane to packer                                                          0.308
56    functional port ``s_axis_tdata`` to the stream input                               --
53    shift hop  byte FIFO bank [leaf gate] to byte FIFO bank [leaf gate]                0.242
45    functional register file [leaf gate] to register file                              0.266
42    functional working tile's read register to the lifting engine                      0.322
===== ========== ======================================================================= ======

Skew is the median of the capture register's late arrival less the launch register's early one at the fast
corner with the derates, in ns. By cause:

====================================== ===== ==========================================
Cause                                  Cells Mode and stage
====================================== ===== ==========================================
Tree skew                              454   functional 234, shift 220
Leaf-level gate below the divergence   332   shift 283, functional 49
Input port                             97    functional 91; 91 at global route
SRAM input                             38    functional
Launch beside leaf-level gates         29    functional 23, shift 6
ECO skew cell below the divergence     17    functional 10, shift 7
====================================== ===== ==========================================

Cause
-----

Against release 1.2, the byte FIFO's leaf-level gates account for 251 of the 658 added cells, almost all on
shift-mode hops. The scan stitch orders each chain by place in strips 200 um wide, so a chain hops from a byte's
registers to a neighbouring byte's behind another gate, on another leaf net, under another gate copy, tap or
trunk line. Of the hops between different leaf nets with a leaf-gated end, 213 of 891 needed a hold cell
(24%), against none of 3,110 hops on one clock net and 1 of 487 on one leaf net through the gates; release 1.2
had 27 such hops. The functional writes into the banks took no hold cell. Next come the ECO stage's repair pass
(149 cells, 120 of them outside the byte FIFOs, which padded endpoints that already met hold narrowly after the
skew step), the input ports at global route (+93) and the register file's gated counters (+70). No hold cell in
either release lies on a path from SRAM read data.

Fix
---

The compact derivative stitches the registers behind each leaf-level clock gate one after another in their
chain (``stitch_leaf_groups``, commit 5f78b1f): each gate's registers form one unit at their centre, which the
strips and their order take as a whole, so that a hop between them stays on the gate's own leaf net. The chains
keep their lengths (1,219 and 1,220 flops, and 229 on ``apb_pclk``). Judged at global route on the same settings
otherwise (run 036, trials T4 and T10):

======================================= ======================== ========================
Cells at global route                   Without the fix (T4)     With the fix (T10)
======================================= ======================== ========================
All hold cells                          640                      427
On shift-mode hops                      470                      283
Leaf-level gate below the divergence    211                      25
======================================= ======================== ========================

Before and after
----------------

========================================= ============ ============== ==============
Hold cells                                Release 1.4  First compact  Compact
                                                       (run 035)      (committed)
========================================= ============ ============== ==============
Tree stage                                383          426            221
Global route stage                        435          348            161
ECO stage                                 149          not routed     98
All                                       967          774 (so far)   480
Shift-mode hops                           522          382            281
Functional paths                          445          392            199
Leaf-level gate below the divergence      332          214            39
========================================= ============ ============== ==============

The committed compact layout has half of release 1.4's hold cells. Its largest classes are the lanes' fetch
registers on shift hops (60) and the lifting engine (53), at a skew of about 0.21 to 0.22 ns. Release 1.4 keeps
its layout, so its 967 cells stand; the stitch order would move every one of its chains.

Not done
--------

The ECO stage's hold repair still pads endpoints that meet hold narrowly (98 cells on the compact layout).
Running it only where hold fails after the skew step would save most of them, but gives up padding that is part
of sign-off's hold slack, and was not tried.
