006 Flow checks seen to fail
============================

Each of the flow's own checks ran once on a damaged copy of the stitched placement (run 005), made by a
scratch script in ``build/``.

=============================== ================================================ ==================================
Check                           Damage                                           Result
=============================== ================================================ ==================================
``scripts/check_floorplan.tcl`` lane 2's state macro turned to R0, m_axis_tvalid FAIL, 12 items: orientation,
                                moved to the west edge                           halo, pin side (exit 1)
``flow/check_layout.tcl``       one cell's VPWR pin taken off its net, and the   FAIL, 3 items: supply pin, grid of
                                macro above turned                               VGND (exit 1)
``flow/check_layout.tcl``       lane 1's state macro moved 30.002 um west        FAIL, 4 items: grid, spacing
                                                                                 30.00 um, grid of both nets
``flow/check_constraints.tcl``  a false path to a port that does not exist       FAIL, 2 constraints that match
                                                                                 nothing (exit 1)
=============================== ================================================ ==================================

::

  check: FAIL macro gen_lane[2].u_lane.u_state.u_macro (lane2_state) is R0, the floorplan gives MX
  check: FAIL port m_axis_tvalid is on the west edge, the floorplan gives east
  check: FAIL _20738_/VPWR is not on VPWR
  check: FAIL gen_lane\[0\].u_lane.u_planes.u_macro and gen_lane\[1\].u_lane.u_state.u_macro are 30.00 um apart, less than 60 um
  check: FAIL build/fault.sdc: [WARNING STA-0366] port 'no_such_port' not found.

On the undamaged placement all four pass (``make ci-flow``).
