007 Capture registers held at their macros
==========================================

Run 005 found lane 0's state macro feeding its capture register through 1.5 ns of inverters and buffers,
because global placement pulled the register toward its reader. The specification keeps each capture
register at its macro. The global placement now puts the registers that sample each macro's read data
into a region of their own, a 24 um strip along the macro's data pins beyond its halo, and
``scripts/check_floorplan.tcl`` fails when such a register lies farther than the halo and strip from its
macro.

Both placements below start from the same netlist and scan swap (RTL working copy at 62e4025 with
edits to ``coding_lane``, ``hsc_pkg`` and ``spectral_predictor`` that were committed as bcc6291; 28,843
cells, 8,763 registers), at the slow corner in the functional mode with ideal clocks. A clean checkout of
8832ee4 gave the same netlist, the same figures and the same picture, with ``make ci-flow`` in 46 s and
``make ci-equiv`` (EQUIVALENT) in 16 s.

::

  flow: 200 capture registers held beside their macros
  check: 200 capture registers, 0 of them away from their macro

========================================= ================ ================
Figure                                    Without regions  With regions
========================================= ================ ================
Capture registers away from their macro   47 (up to 54 um) 0
Worst SRAM read into a capture register   +4.327 ns        +4.887 ns
Setup WNS                                 +1.459 ns        +1.887 ns
Setup TNS                                 0                0
Hold WNS (ideal clocks)                   +0.059 ns        +0.061 ns
Global route overflow                     0                0
========================================= ================ ================

Worst paths with regions:

================================================================== ==========
Path                                                               Slack (ns)
================================================================== ==========
``u_predictor.lift_desc[27]`` to ``part_even[2][18]`` (multiply)   +1.887
``u_predictor.part_odd[0][10]`` to ``scaled_odd[13]``              +2.059
``u_lifting.stage_tag[1][11]`` to ``u_datapath_b.total_3[15]``     +2.101
``gen_lane[0].u_lane.u_mq.fifo_read[1]`` to ``decision_row[43]``   +2.106
MQ loop into ``interval``, lanes 0, 1, 2                           +3.309, +3.409, +3.802
``u_prev_tile.u_macro`` read into ``dout1[25]`` (estimate)         +4.887
``u_prev_tile.dout1[9]`` into the predictor's multiply (estimate)  +2.020
stream output ``m_axis_tdata``                                     +4.199
================================================================== ==========

The farthest register stands 3,278 um from the clock pin, which gives an insertion delay of about 3.28 ns
by the specification's figures (0.45 ns a millimetre, 0.7 ns for a gate, 1.1 ns for the leaves). The SRAM figures rest on the macros' typical view and are estimates. ``doc/images/hsc_placed.png``
is the placement with regions.
