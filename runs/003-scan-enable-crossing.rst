003 Scan enable timed against one clock
=======================================

The first global placement of the full netlist (RTL working copy of about 16:40), with the flow's
constraints, reported::

  wns max -6.92
  tns max -52508.20

  gen_lane[2].u_lane.u_mq.code[23]$_DFFE_PP0P_/SCE   12.77   19.69   -6.92 (VIOLATED)   [path delay group]

Every failing endpoint was a scan flop's ``SCE`` in the core domain. ``scan_en`` and ``test_mode`` had
an input delay against both clocks, and the one against ``apb_pclk`` (40% of 40 ns, 16 ns) made the
port's path into the core domain a crossing, bounded at one core period (13.333 ns) by the crossing
constraint. The port delay alone was over the bound.

The fix times both test controls against the core clock alone. Their paths into the APB domain are then
crossings, which the bound covers. In the shipped modes both ports are held by case analysis, so only the
flow's own constraints, which leave ``scan_en`` free, see these paths.

==================================== ================ ==============
Placement timing, flow constraints   Before           After (run 005)
==================================== ================ ==============
WNS                                  -6.92 ns         +1.20 ns
TNS                                  -52,508 ns       0
==================================== ================ ==============

The ideal clock of a placement is assumed in both figures.
