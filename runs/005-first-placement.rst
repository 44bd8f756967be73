005 First placement
===================

``make place report picture`` on the netlist of run 001: floorplan, power grid, scan swap, global
placement, stitch, and placement with port buffers, design-rule repair and setup repair. Timing is read at
the slow corner (ss, 1.60 V, 100 C) in the functional mode, with scan flops, clock gates, derates and
uncertainty, before the clock tree (ideal clocks) and with wires estimated from the placement. Every
figure on a path through an SRAM rests on its typical view and is an estimate.

Floorplan
---------

::

  flow: 362102 um2 of cells and 2032512 um2 in 8 macros
  flow: die 2819.28 x 1879.52 um, core 2798.64 x 1857.76 um, 683 rows of 6084 sites, utilization 46.06%
  flow: macro rows with 159.2 um channels between them
  flow: 507 rows cut at the clock reach of 3300.0 um, 0 removed

The macros stand in three rows from the north-west to the south-east, 60 um from the core edges and from
each other, so that every macro pin lies within 3.3 mm of the clock pin. The rows are cut where they pass
that reach, which leaves the north-east corner empty. ``make check-floorplan`` passes: die 3:2,
starting utilization 46.06%, no cell in a macro halo, the farthest register 3,281 um from the clock pin,
every port on its edge on met2 or met3, eight chains (7 x 1,205 or 1,206 flops on the core clock, 225 on
the APB clock).

Timing
------

============================== ===============
Figure                         Value
============================== ===============
Setup WNS                      +1.199 ns
Setup TNS                      0
Hold WNS (ideal clocks)        +0.061 ns
Cells (no taps, no macros)     36,129
Cell area                      462,251 um2
Global route overflow          0 (10.5% of the met1-met4 tracks used)
============================== ===============

Worst endpoints within 2 ns of failing, by unit:

======================== ========== ========== ==========
Unit                     Endpoints  Failing    Worst (ns)
======================== ========== ========== ==========
u_lifting                15         0          1.200
u_predictor              32         0          1.340
gen_lane[2].u_lane       2          0          1.840
gen_lane[0].u_lane       1          0          1.960
======================== ========== ========== ==========

The worst path is a lifting step, ``u_lifting.u_datapath_b.total_3[2]`` to ``low_out[14]``: a ripple of
ten full adders of 0.80 ns each, 11.43 ns of arrival against 12.63 ns required. The predictor's
multiply stages follow at +1.34 ns.

MQ coder loop, each lane:

========== ====================================== ==========
Lane       Worst path into the loop               Slack (ns)
========== ====================================== ==========
0          ``fifo_read[0]`` to ``decision_row``   +1.708
0          ``interval[0]`` to ``interval[10]``    +2.505
1          ``fifo_read[0]`` to ``decision_row``   +1.899
1          ``interval[0]`` to ``interval[14]``    +3.046
2          ``fifo_entry[22]`` to ``decision_row`` +2.040
2          ``interval[0]`` to ``interval[13]``    +2.339
========== ====================================== ==========

SRAM reads (estimates): the worst macro read is lane 0's state macro, port 1, into its capture register,
+3.807 ns. The macro's own arc is 0.48 ns after the falling edge, and 1.5 ns of inverters and buffers
follow it, because the capture register was placed toward its reader, lane 1, and not at the macro. The
worst path out of a capture register is ``u_prev_tile.dout1`` into the predictor's multiply, +1.542 ns.
The stream outputs leave the packer's registers at 2.75 ns, 4.88 ns inside their budget.

Reading the picture
-------------------

``doc/images/hsc_placed.png`` (made by ``make picture``) shows the cells in the channels between the macro
rows, with the densest band between rows b and c, where lanes 1 and 2 and the loader's writes meet. The
west block holds the front end, and the south band under row c is nearly empty. The global route finds
no overflow and uses at most 15.9% of met3, so the channels are not crowded at this stage.

Open
----

- Capture registers are not held at their macros; a placement constraint for them is still to come.
- Hold is not meaningful before the clock tree; the tree, its insertion delay and skew are not built.
