013 Clock insertion delay in the ECO
====================================

The routed design of run 012 passed sign-off but not the project's insertion check: core_clk reached its
latest sink 3.508 ns after the clock pin, against the specification's 3.5 ns (slow corner, the kit's
maximum RC, no derate). The ECO stage (``make eco``, ``flow/eco.tcl``) now sizes up the clock tree's cells
on the routed database before its timing repair, and routes them again with the rest of its changes.

Latest path before
------------------

Read on ``12_eco.odb`` of run 012 with the kit's maximum RC at the slow corner, without derates. Each line
gives the cell, its master, its fanout and the span of the net that it drives, and the arrival at its
output (rising at the sink)::

  core_clk pin                                                     0.176
  clkbuf_0_core_clk            clkbuf_16   fanout 1,  682 um       0.604
  clkbuf_1_0_0_core_clk        inv_12      fanout 1, 1214 um       0.862   edge 0.442 ns
  clkbuf_2_0_0_core_clk        clkinv_16   fanout 2, 1096 um       1.184
  clkbuf_3_1_0_core_clk        clkinv_16   fanout 3,  743 um       1.497
  clkbuf_4_3_0_core_clk        clkinv_16   fanout 3, 1454 um       1.884
  clkbuf_5_11__f_core_clk      buf_12      fanout 3,  428 um       2.309
  clkbuf_leaf_30_core_clk      clkbuf_8    fanout 11, 250 um       2.835
  gen_lane[0]...u_cell_copy10  sdlclkp_2   fanout 2,   40 um       3.320
  two leaf inverters           inv_2, inv_1                        3.684
  gen_lane[0].u_lane.out_end$_DFFE_PP0P_/CLK                       3.684

1,739 of the 8,554 sinks arrived more than 3.40 ns after the pin. Every sink passes through the first three
cells, which took 1.01 ns. The single inverter at the second level drives 1.2 mm of trunk to the middle of
the die alone, with a rising edge of 0.44 ns, and the root buffer took 0.43 ns. Each of the three levels
below spent 0.31 to 0.43 ns, and the gate copy and its leaf driver took another 1.0 ns on the lanes' side.

Change
------

The ECO reads the tree as the insertion check does, walks it from the clock pin, and visits the buffers,
inverters and clock gates above any sink later than 3.40 ns after the pin, the trunk first. For each such
cell it tries every larger size, also of the other family of the same function (``buf`` and ``clkbuf``,
``inv`` and ``clkinv``), and keeps the size that most reduces the time that the sinks below the cell's
parent spend past 3.40 ns, without making the latest of them later. The new cells then take the place of
the old ones in the ECO's own legalization and incremental route, with the clock nets above the leaf level
kept on met3 and met4 at double width. On this build it chose four cells of the trunk, all common to many
sinks, so the skew and hold barely moved::

  flow: core_clk tree of 1661 cells, latest sink 3.508 ns from the pin, 60.4 ns past the aim in all
  flow: clkbuf_0_core_clk sky130_fd_sc_hd__clkbuf_16 -> sky130_fd_sc_hd__buf_16
  flow: clkbuf_1_0_0_core_clk sky130_fd_sc_hd__inv_12 -> sky130_fd_sc_hd__inv_16
  flow: clkbuf_3_1_0_core_clk sky130_fd_sc_hd__clkinv_16 -> sky130_fd_sc_hd__inv_16
  flow: clkbuf_4_0_0_core_clk sky130_fd_sc_hd__inv_12 -> sky130_fd_sc_hd__inv_16
  flow: pass 1, 4 cells sized up, latest sink 3.361 ns from the pin, 0.0 ns past the aim in all
  flow: 197 nets routed again
  flow: setup 1.320 ns, hold 0.126 ns, 0 slew and 0 capacitance misses

The plain ``buf_16`` and ``inv_16`` are faster at the slow corner than ``clkbuf_16`` and ``clkinv_16`` on
these loads, whose rising edge decides the check. A first trial took the cells' masters and places after
the sizing, so the resized cells were held in place and their nets were not freed for routing; the stage
now takes them before the sizing.

Latest path after
-----------------

::

  core_clk pin                                                     0.207
  clkbuf_0_core_clk            buf_16      fanout 1,  681 um       0.598
  clkbuf_1_0_0_core_clk        inv_16      fanout 1, 1213 um       0.836   edge 0.358 ns
  clkbuf_2_0_0_core_clk        clkinv_16   fanout 2, 1093 um       1.145
  clkbuf_3_0_0_core_clk        inv_16      fanout 2,  870 um       1.379
  clkbuf_4_0_0_core_clk        inv_16      fanout 5, 1064 um       1.777
  clkbuf_5_3__f_core_clk       buf_16      fanout 4,  599 um       2.259
  clkbuf_leaf_10_core_clk      buf_12      fanout 7,  289 um       2.647
  clkbuf_leaf_51_core_clk      buf_6       fanout 6,  436 um       3.117
  u_lifting.u_clock_gate.u_cell_copy5  sdlclkp_1                   3.560
  u_lifting.done_desc[27]$_DFFE_PP0P_/CLK                          3.560

The larger input of ``buf_16`` loads the driver outside the block, so the edge reaches the pin 31 ps later
(0.207 ns against 0.176 ns). The check counts from the pin; counted from the old start, the latest sink is
3.384 ns later. ``make clock-tree`` on the new ``12_eco.odb``::

  clock tree: core_clk: 0.207 ns at the pin, from the driver outside it
  clock tree: core_clk: earliest 3.070 ns at u_predictor.prev_rd_addr[5]$_DFF_PP0_/CLK
  clock tree: core_clk: latest 3.560 ns at u_lifting.done_desc[27]$_DFFE_PP0P_/CLK
  clock tree: core_clk: insertion 3.353 ns (limit 3.5), skew 0.490 ns (limit 0.6)
  clock tree: core_clk: derated insertion 3.749 ns, derated skew 1.050 ns (late against early, not judged)
  clock tree: PASS

Figures
-------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the ECO stage and the GDS, ran the whole sign-off with eight
jobs in 37 minutes and then the project's own checks, and rewrote ``runs/signoff.csv``::

  PASS  electrical   19 of 19 items passed, 346 s
  PASS  slack        45 of 45 items passed, 350 s
  PASS  clocks       16 of 16 items passed, 570 s
  PASS  lvs          11 of 11 items passed, 1353 s
  PASS  drc          3 of 3 items passed, 2238 s
  SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================================ ================== ==================
Figure                                           Run 012            This run
================================================ ================== ==================
Insertion, core_clk, slow, maximum RC, from pin  3.508 ns (FAIL)    3.353 ns
Latest sink after the pin's old arrival          3.508 ns           3.384 ns
Skew, core_clk, same reading                     0.480 ns           0.490 ns
Derated insertion, derated skew (not judged)     3.924 ns, 1.065 ns 3.749 ns, 1.050 ns
Sign-off's mean core_clk arrival, slow           3.545 ns           3.402 ns
Sign-off's skew reading                          0.523 ns           0.447 ns
Sign-off's port skew                             0.253 ns           0.291 ns
Setup WNS, func, slow                            +1.219 ns          +1.302 ns
Hold WNS, func, fast                             +0.121 ns          +0.121 ns
Hold WNS, func, slow                             +0.409 ns          +0.446 ns
SRAM capture hold, worst slack slow/typ/fast     0.328/0.595/0.712  0.318/0.570/0.693
Clock pin slew, typical                          138 ps             138 ps
Router violations, DRC, LVS                      0, 0, pass         0, 0, pass
Static drop                                      6.2 mV             6.2 mV
Cell area                                        501,861 um2        501,916 um2
Wire                                             2,498,556 um       2,498,873 um
Sign-off                                         PASS               PASS
================================================ ================== ==================

Hold at the fast corner kept its figure; its worst path runs from ``u_lifting.u_datapath_b.even_2[2]`` to
``even_3[2]``. The clock layer, capture hold, utilization, reset, scan and constraint checks passed. Paths through the SRAMs rest on
their typical view and are estimates, and so are the power and the static drop.

The layout checks' fault runs (``make layout-faults``) still fail on each damaged copy, as they must; the
clock tree check read 6.516 ns of insertion and 3.653 ns of skew there.

Open
----

- The check counts from the clock pin. The larger root buffer delays the edge outside the block by 31 ps at
  the slow corner, with the constraints' driving cell; the payload top sees this as a later pin.
- The sizing reads the routes from before the ECO and estimated the latest sink at 3.537 ns; on the new
  routes of the trunk nets it is 3.560 ns, 23 ps later. The margin to the limit is 0.147 ns. A change of the placement or the tree
  still moves the latency by 0.2 ns and more (run 009), and the ECO then sizes the cells of that tree.
- The hand-off views and the integration notes' clock figures came from the database of run 012.
