031 First synthesis and layout at 11.111 ns
===========================================

Release 1.4 is a 90 MHz grade of the block. This run takes release 1.3's RTL, folded into ``rtl/`` (commit
00a9548), through synthesis and the whole flow with the core clock at 11.111 ns (commit 5e61792) and nothing
else changed, and then through the whole sign-off, so that the plan for the new period starts from measured
paths, routes and power. The goals of ``signoff/hsc.toml`` (period at most 11.111 ns, power at most 137.0 mW,
clock power at most 19.0 mW) were committed before it (7fe2362).

Run
---

``make place`` and then ``make gds`` in the working tree at 5e61792, on four threads: synthesis, every flow
stage and the GDS took under four minutes. Release 1.2's databases were kept aside for comparison. Then the
whole sign-off on eight jobs, ``signoff run signoff/hsc.toml -j 8 --out build/signoff/base14`` (28 minutes),
and ``scripts/path_classes.tcl`` on the placement stage (``CHECK_STAGE=6_place``, slack window 2.0 ns) and on
the global route stage.

Synthesis
---------

29,456 cells with 8,767 registers (29,254 in the count with the units apart). Synthesis's own estimate of the
layout met 11.11 ns with 0.001 ns to spare, against 0.04 ns at 13.333 ns for release 1.2's netlist; its latest
path ran inside lane 1's MQ coder, from a decision FIFO read pointer to the decision row.

Paths after placement
---------------------

The placement stage's repairs left a worst setup slack of +1.33 ns and a worst hold slack of +0.06 ns
(estimated wires, ideal clocks). No path fails, so no class calls for pipelining. 283 endpoints lie within
2.0 ns of failing; the report groups them by start and end unit, with the lanes folded together:

===== ======= ========= ============ ===================================================================
Paths Worst   Logic     Wire share   Class (start unit to end unit) and its worst path
      slack   depth                  
===== ======= ========= ============ ===================================================================
4     1.333   11        0.003        byte FIFO to byte FIFO: lane 2's count bit 5 to count bit 6
8     1.484   18 to 20  0.000        lifting datapath b within: ``total_3[3]`` to ``low_out[15]``
4     1.498   17 to 18  0.001        lifting engine to datapath b: ``in_tag[13]`` to ``sum_1[15]``
23    1.608   15 to 21  0.001        predictor within: ``lift_desc[29]`` to ``part_odd[2][18]``
201   1.610   21 to 27  0.001        MQ coder within: lane 1's ``entry_flush`` to ``code[15]``
3     1.717   17 to 23  0.000        lifting datapath a within
33    1.722   5         0.044        port ``m_axis_tready`` to the packer's output registers
4     1.769   17 to 19  0.001        lifting engine to datapath a
1     1.769   16        0.001        previous-band tile's read register to the predictor
1     1.894   0         0.033        packer's ``m_axis_tvalid`` register to its port
1     1.961   26        0.001        lane 1's cycle count to the register file's ``cycles_changed``
===== ======= ========= ============ ===================================================================

Logic depth leaves out buffers, inverters and delay cells; the wire share is the net delay over the data path
delay, which the placement's estimate puts almost wholly into the driving cells.

After global route the worst class was the port ``m_axis_tready`` into the packer (35 paths, +1.04 ns). The
routed layout gave +1.295 ns of setup and +0.112 ns of hold in the flow's own timing, and sign-off's slack
check passed with +1.160 ns of setup and +0.106 ns of hold.

Sign-off
--------

29 checks passed. Two failed:

* goals: ``clock_power_mw`` 20.408 mW, over its goal of 19.0 mW. ``period_ns`` (11.111) and ``power_mw``
  (130.75 mW, goal 137.0) met theirs.
* record: ``runs/signoff.csv`` still holds release 1.2's figures (13.333 ns, 114.18 mW, 28,817 cells and so
  on), as expected before this release records its own.

``scripts/power_breakdown.py`` split the clock group as follows (the same table for release 1.2 is in run 026,
at 13.333 ns):

==================================== ======= ==========
Part of the clock                    Cells   Power
==================================== ======= ==========
Trunk cells                          87      0.79 mW
Trunk wires                                  1.94 mW
Delay cells                          174     1.06 mW
Clock gates and their copies         122     0.71 mW
Trees behind the gates               620     6.34 mW
Trees behind the register taps       182     2.44 mW
Leaf nets                                    7.13 mW
Clock in all                         1,185   20.41 mW
==================================== ======= ==========

The leaf nets and the trees behind the gates, most of them the three lane gates, take 13.47 of the 20.41 mW.
Each lane's byte FIFO holds 512 of its 1,920 registers, which take the clock on every edge and hold their
value through an enable multiplexer on all but the one edge that writes them.

Global route
------------

24 gcell edges stayed over their adjusted capacity after global route and its repair, each by one track, all
in one place: x 703 to 787 um, y 0 to 159 um, the west mouth of the south band under the south-east macro row,
at the corner of lane 1's buffer and beside the APB pins. 725 nets pass that window: 520 between unnamed
logic cells, 118 of the plane loader, 35 of the register file and 32 to the ``apb_prdata`` pins. Lanes 1 and 2
turn their buffers' write ports, driven by the plane loader, down into the south band, and lane 2's state
macro turns its neighbour read port down too, so the band's west mouth carries those wires past the register
file and the APB input registers; in this draw the placer had also put the loader's transpose registers there.

Plan
----

The classes above need no pipelining and no restructuring at 11.111 ns: the least margin after placement is
1.33 ns, and 1.16 ns after routing. The MQ coder keeps one decision a cycle with 1.61 ns to spare after
placement. The run leaves two misses, which the plan takes up:

* Clock power, 1.41 mW over its goal: gate the byte FIFO's storage in the RTL, each byte on a clock gate of its
  own that passes only the edge that writes it (run 032).
* Global route: the byte FIFOs and the south band's west mouth (run 032).
