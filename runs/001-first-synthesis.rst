001 First synthesis of the full RTL
===================================

Synthesis (``make synth``) of the RTL at commit 4c7975c, flat, at the graded slow corner with the
functional constraints, registers kept as written. The count by unit comes from a second build of the
same sources with the units kept apart, which optimizes across them alike (28,597 cells against 28,575
in the netlist).

::

  [FLOW-040] 28575 cells, 8661 of them registers, area 2394614.3; the clock of 13.33 ns is met
  with 0.15 ns to spare, by an estimate of the layout

========================= ====== ========= ===================
Unit                      Cells  Registers Planned cells
========================= ====== ========= ===================
gen_lane[0].u_lane        5,941  1,902
gen_lane[1].u_lane        5,865  1,902
gen_lane[2].u_lane        5,784  1,902     22,500 (3 lanes)
u_predictor               1,685  447
u_lifting                 1,757  738
u_loader                  3,119  700
u_scheduler               150    57
u_stream_in               569    210       9,500 (front end)
u_packer                  2,479  452       2,000
u_regs                    1,056  291       2,500
u_prev_tile, u_work_tile  116    56
u_core_reset, u_apb_reset 4      4
top level                 72     0         500 (with wrappers)
total                     28,597 8,661     37,000
========================= ====== ========= ===================

The design is 23% below the planned 37,000 cells. The lanes take 17,590 cells against 22,500 planned,
and the front end 7,280 against 9,500. Registers are 30% of the cells, so the scan swap adds about
15% to the cell area. The standard cells take 362,102 um2 before scan, which with the macros' 2,032,512
um2 sets the core at 46% (run 005).

The latest path of the estimate is the MQ coder's context read into the decision row
(``gen_lane[0].u_lane.u_mq.fifo_read[0]`` to ``decision_row[18]``). The wide enable nets of the context
modeler (116 pins) are left to the flow's buffering.

Not checked here: the planned size in the specification is the specification owner's to update.
