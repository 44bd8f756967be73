035 First compact layout
========================

The compact derivative (``hsc_compact``) is release 1.4's design in a 3:2 die of 2,468.40 x 1,645.60 um
(specification, section Compact derivative). This run takes the plan as its review left it (commit 5047455)
through the flow to global route, so that the floorplan is judged on measured placement, routes, paths and hold
cells before anything else changes.

Run
---

``make build/flow-compact/8_global_route.odb PRODUCT=hsc_compact`` on four threads: floorplan to stitched
placement in 25 s, placement, tree and global route in under three minutes. Then ``make path-classes
PATH_STAGE=8_global_route`` and ``make hold-buffers HOLD_STAGE=8_global_route`` on the result, and the same hold
count on release 1.4's global route (``build/flow``) for comparison. ``make channel-tracks`` stopped on this
database: at one gcell the router's tracks differed from the saved route's, which the script does not accept,
so the congestion report and its picture stand in for it here.

Floorplan and placement
-----------------------

The floorplan check's figures: die 2,468.40 x 1,645.60 um (4,061,999 um2), core 2,448.12 x 1,623.84 um, starting
utilization 60.05%. Row c holds lane 2's state macro at its west end, over the APB pins. Global placement
spread 549,140 um2 of cells in its top-level region at 50.3% of the free area, against the target density of
0.58, with the channels above and below the macros capped at 45%. After the placement stage's repairs the
worst setup slack was +0.94 ns and the worst hold slack +0.06 ns (estimated wires, ideal clocks).

Global route
------------

132 gcell edges were over their adjusted capacity after global route and 169 after the repair. 163 of the 169
lie at the east end of the channel between rows a and b, where lane 0's state macro ends above lane 0's buffer
(x 1,200 to 1,400 um, y 1,000 to 1,200 um), 142 of them horizontal; the other six are single edges.

The picture (``doc/images/hsc_compact_congestion_run035.png``, made with ``scripts/congestion_map.tcl`` and
``scripts/congestion_map.py`` on the whole die) shows the cause. The cells of lane 0 stand at 40 to 48% of
the rows in the open area east of lane 0's state macro, and every wire between them and the capture registers
and pins inside the channel (the buffer's read data, the state macro's port 0, the neighbour read from lane 2's
state macro, the loader and the scheduler) passes the channel's east mouth. The state macro's own address pins
stand on its west edge in orientation R0, so lane 0's address wires cross the whole channel as well. The rest of
the die has no edge over; the west channel and the channel's mouth east of lane 1's state macro come nearest.

Paths
-----

At global route the flow's timing gave +0.34 ns of setup and +0.11 ns of hold after the repair. 721 endpoints
lie within 2.0 ns of failing (release 1.4's first layout had 283), in 21 classes. The worst classes:

===== ======= ======== ===================================================================
Paths Worst   Logic    Class (start unit to end unit)
      slack   depth
===== ======= ======== ===================================================================
529   0.621   20 to 27 MQ coder within (lane 0's ``fifo_entry[8]`` to ``decision_row[47]``)
36    0.769   3 to 4   port ``m_axis_tready`` to the packer
7     1.071   16 to 18 lifting engine to datapath b
7     1.084   14 to 18 lifting datapath b within
31    1.155   14 to 20 predictor within
23    1.214   17 to 22 previous-band tile's read register to the predictor
===== ======= ======== ===================================================================

No path fails. The MQ class is the lanes' decision loop, as in release 1.4, now 0.62 ns from failing before the
routed wires.

Hold cells
----------

The hold repairs of the tree and global route stages placed 774 cells (release 1.4's same stages: 818), 382 of
them on shift-mode hops between chain neighbours. ``make hold-buffers`` sorts them by cause; run 038 gives the
classes and the fix.

======================================= =========== ============
Cause                                   Release 1.4 First compact
======================================= =========== ============
Tree skew                               361         499
Leaf-level gate below the divergence    302         214
Input port                              96          3
Launch beside leaf-level gates          30          15
SRAM input                              29          43
All                                     818         774
======================================= =========== ============

Outcome
-------

The floorplan holds the cells and meets timing at global route, but the east mouth of the channel between rows
a and b is over its capacity. Run 036 gives the floorplan fixes.
