007 Capture registers held at their macros
==========================================

Run 005 found lane 0's state macro feeding its capture register through 1.5 ns of inverters and buffers,
because global placement pulled the register toward its reader. The specification keeps each capture
register at its macro. The global placement now puts the registers that sample each macro's read data
into a region of their own, a 24 um strip along the macro's data pins beyond its halo, and
``scripts/check_floorplan.tcl`` fails when such a register lies farther than the halo and strip from its
macro.

Both placements below start from the same netlist and scan swap (RTL working copy at 62e4025 with
uncommitted edits to ``coding_lane``, ``hsc_pkg`` and ``spectral_predictor``; 28,843 cells, 8,763
registers), at the slow corner in the functional mode with ideal clocks.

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

The worst path is now in the predictor, ``u_predictor.lift_desc[27]`` to ``part_even[2][18]``, at
+1.887 ns. The SRAM figures rest on the macros' typical view and are estimates. ``doc/images/hsc_placed.png``
is the placement with regions.
