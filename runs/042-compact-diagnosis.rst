042 Compact layout diagnosis
============================

Release 1.5's compact derivative routes 4% more wire than release 1.4, although its die's sides are 0.87
times as long. Its setup repair also added about 1,300 more buffers (run 039). This record places the extra
buffers and wire by unit. It also measures how far each lane's logic stands from the macro ports that it
uses, and follows the registers that the clock tree stage moved.

Run
---

``make layout-diagnosis PRODUCT=hsc_compact``, with the script that this record was committed with, on four threads. Because hsc's unit file was
missing, it ran ``make layout-diagnosis`` for hsc first. Both runs read the kept build folders of release 1.4
(``build/flow``) and of the compact derivative (``build/flow-compact``). Both folders were built at commit
c1a6d80, and the target does not rebuild them. The two runs took 50 s in all. The results are in
``build/diagnosis/flow`` and ``build/diagnosis/flow-compact``.

The open tool cannot read the router's databases, so the script reads the DEF that each stage writes beside
its database. It takes 12_eco for the routed figures, 6_place and 7_cts for the register moves, and 1_floorplan
for the rows.

A cell takes the unit in its hierarchical name. Failing that, it takes the unit of the hierarchical net that it
drives, and a cell that drives a port counts to top. Synthesis and repair cells have flat names, so most cells
take the unit that is most common among the nearest named cells in their fan-out. Cells that feed only macro
pins take it from their fan-in instead. In hsc, 8,884 cells were placed by name, 28,477 by fan-out and 1,132 by
fan-in. In the compact derivative the counts were 8,883, 29,440 and 1,198. No cell was left over. Top holds
the reset synchronizers, the wrappers of the two shared tiles and the output port buffers. For each lane, the script
follows the address and select pins of the previous lane's state port 1 back through buffers and checks that
this lane drives them. The script stops on a missing database or DEF, or on a unit that has no cell. Both
layouts passed these checks.

Repair cells are counted by the names that the repairs give them:

* setup: ``rebuffer`` and ``split`` (the rebuffer cells include the inverter pairs of the setup repair)
* slew, capacitance and length: ``load_slew``, ``max_cap``, ``max_length`` and ``wire``
* hold: ``hold``

Neither layout has a ``split``, ``max_length`` or ``wire`` cell. Clock cells drive a clock net and are
counted apart: 1,299 in hsc and 1,156 in the compact derivative. These are the tree builder's buffers, the
trunk, the taps, the pads, the skew buffers and the clock gates. No repair cell drives a clock net. The
gates named ``remap`` (1,359 and 1,684) are logic cells, not buffers, so the tables leave them out. They also
leave out the port and antenna buffers.

A clock net is one that the DEF marks as such. That is 1,301 nets in hsc and 1,158 in the compact derivative,
and no other net reaches a clock pin. Power and ground are the special nets, and every other net is a signal
net. Each net's length is the detailed route's length from ``report_wire_length``. A net counts to the unit of
its driver. A net that a port drives counts to top, and a net that a macro drives counts to the macro's unit.
The spare cells' tie nets are kept apart. Summed over all nets, the lengths are 2,880,486 um and 3,001,941 um.
These are 478 um and 798 um more than the totals in run 039 (2,880,008 um and 3,001,143 um). The cause of this
difference was not looked into.

Figures
-------

Repair cells by unit:

==================== ===== ======= ====== ===== ======= ====== ===== ======= ======
Unit                 Setup                Design rules         Hold
-------------------- -------------------- -------------------- --------------------
\                    hsc   compact change hsc   compact change hsc   compact change
==================== ===== ======= ====== ===== ======= ====== ===== ======= ======
gen_lane[0].u_lane   1,366 1,736   +370   124   143     +19    144   89      -55
gen_lane[1].u_lane   1,293 1,357   +64    187   81      -106   89    83      -6
gen_lane[2].u_lane   1,243 1,819   +576   217   260     +43    195   88      -107
u_loader             767   826     +59    36    53      +17    58    17      -41
u_lifting            336   448     +112   15    11      -4     105   75      -30
u_packer             921   828     -93    42    20      -22    128   103     -25
u_predictor          400   578     +178   48    54      +6     34    16      -18
u_regs               204   216     +12    42    58      +16    132   3       -129
u_stream_in          74    64      -10    3     1       -2     62    0       -62
u_scheduler          29    73      +44    4     7       +3     12    5       -7
top                  163   145     -18    52    29      -23    8     1       -7
Total                6,796 8,090   +1,294 770   717     -53    967   480     -487
==================== ===== ======= ====== ===== ======= ====== ===== ======= ======

Routed wire length by the unit of the net's driver, in um. The changes are taken from the unrounded lengths:

==================== ========= ========= ========
Unit                 hsc       compact   Change
==================== ========= ========= ========
gen_lane[0].u_lane   565,090   678,089   +112,999
gen_lane[1].u_lane   544,764   470,862   -73,902
gen_lane[2].u_lane   519,048   652,057   +133,009
u_loader             272,962   258,181   -14,781
u_lifting            159,408   189,452   +30,045
u_packer             249,126   171,691   -77,435
u_predictor          159,837   210,488   +50,651
u_regs               94,700    97,674    +2,974
u_stream_in          38,970    36,347    -2,623
u_scheduler          16,515    28,682    +12,167
top                  88,177    50,113    -38,064
Signal nets          2,708,594 2,843,635 +135,041
Spare tie nets       6,184     5,403     -781
Clock nets           165,708   152,903   -12,805
All nets             2,880,486 3,001,941 +121,455
==================== ========= ========= ========

Distances from each lane's logic to the macro ports that it uses, in um. The centroid is the mean of the
lane's logic cells. The spread is the 80th percentile of the cells' distances from the centroid. Each
distance is Manhattan, from the centroid to the mean of the port's connected pins. Lane k reads the state
macro of lane k-1, so lane 0 reads lane 2's:

====== ======= ===== ================ ======= ============= ============ ================
Lane   Layout  Cells Centroid         Spread  Buffer port 1 State port 0 Previous state 1
====== ======= ===== ================ ======= ============= ============ ================
0      hsc     7,671 1,516.3, 1,316.9 799.4   466.6         677.4        2,120.3
0      compact 8,073 1,504.9, 1,330.5 471.6   611.0         451.0        1,857.0
1      hsc     7,584 995.0, 1,070.3   855.7   755.8         947.4        793.1
1      compact 7,529 2,197.9, 558.9   624.2   227.7         624.8        2,157.5
2      hsc     7,741 2,096.0, 583.3   1,112.3 239.2         287.4        657.7
2      compact 8,429 1,178.4, 871.3   1,165.6 605.6         1,054.2      802.6
====== ======= ===== ================ ======= ============= ============ ================

There are 35 output pins on the east edge. The packer's centroid is 1,601.3 um from their centre in hsc and
1,049.1 um in the compact derivative. The loader's centroid is at 498.7, 217.2 um in hsc and at 236.8, 203.9
um in the compact derivative. Its distances to port 0 of the lane buffers are as follows:

======= ======= ======= =======
Layout  Lane 0  Lane 1  Lane 2
======= ======= ======= =======
hsc     1,116.3 546.6   1,289.7
compact 1,249.4 1,770.5 1,027.4
======= ======= ======= =======

Registers and clock leaf nets. Spare registers are left out. A leaf net is driven by a clock buffer or
inverter and reaches register clock pins. Each register is measured from the median of the other sinks of its
leaf net, against the settings' leaf span of 150 um:

============================================ ======== ===========
Figure                                       hsc      compact
============================================ ======== ===========
Registers compared, 6_place against 7_cts    8,767    8,767
Moved by the clock tree stage                640      397
Moved more than 10 um                        2        20
Moved more than 50 um                        0        4
Largest move                                 11.9 um  909.9 um
Clock leaf nets in 12_eco                    505      423
Largest distance from the other sinks        136.3 um 618.2 um
Registers beyond 150 um                      0        5 (5 nets)
============================================ ======== ===========

The compact derivative's largest moves by the clock tree stage, by lower left corner in um:

============================================================ ====== ================= =================
Register                                                     Move   6_place           7_cts
============================================================ ====== ================= =================
gen_lane[0].u_lane.u_mq.decision_row[42]                     909.9  1,741.6, 1,539.5  1,299.5, 1,071.7
gen_lane[0].u_lane.u_modeler.vector_entry[57]                490.4  1,299.5, 1,588.5  809.1, 1,588.5
u_packer.first_pending[2]                                    354.1  1,901.6, 1,077.1  1,553.0, 1,071.7
gen_lane[0].u_lane.u_fetch.neighbour_low_byte[3]             145.6  1,576.0, 1,180.5  1,541.9, 1,069.0
============================================================ ====== ================= =================

The compact derivative's registers beyond the leaf span in 12_eco, by cell centre in um:

================================================ ======== ================ =====================
Register                                         Distance Place            Median of other sinks
================================================ ======== ================ =====================
gen_lane[0].u_lane.u_mq.decision_row[42]         618.2    1,547.9, 1,064.9 1,679.2, 1,551.8
gen_lane[0].u_lane.u_modeler.vector_entry[57]    571.8    1,306.9, 1,073.0 1,361.8, 1,589.8
gen_lane[0].u_lane.u_mq.entry_value[0]           452.1    1,548.4, 1,070.3 1,652.3, 1,418.5
gen_lane[0].u_lane.u_mq.entry_value[11]          396.4    1,558.9, 1,073.0 1,637.1, 1,391.3
u_packer.first_pending[2]                        196.5    2,049.3, 1,073.0 1,893.6, 1,113.8
================================================ ======== ================ =====================

The floorplan cuts every row where its far corner passes the clock reach (x + y = 3,300 um). The core area
without rows is measured from 1_floorplan's rows against the core box, less the macros:

============================================ ============== ==============
Figure                                       hsc            compact
============================================ ============== ==============
Core outside the macros                      3.182 mm2      1.943 mm2
Without rows beyond the clock reach          0.960 mm2      0.316 mm2
Share of the core outside the macros         30.2%          16.2%
Row places cut or removed                    509            292
============================================ ============== ==============

Findings
--------

The extra setup buffers are in the coding lanes. Lane 2 took 576 more and lane 0 took 370 more, which is
946 of the 1,294. The predictor took 178 more and the lifting engine 112 more, and the packer has 93 fewer.
The signal wire follows the same units. Lane 2 has 133,009 um more, lane 0 has 112,999 um more and the predictor
50,651 um more. Lane 1 (-73,902 um), the packer (-77,435 um) and top (-38,064 um) have less. The clock nets
are 12,805 um shorter. The compact derivative has 487 fewer hold cells and 53 fewer design-rule buffers.

Lane 2's logic stands 1,054.2 um from its own state macro's port 0 and 605.6 um from its own buffer's port 1,
against 287.4 um and 239.2 um in release 1.4. Its cells are the most spread of any lane (80% within
1,165.6 um). Lane 1 is the farthest from a port that it uses: 2,157.5 um from lane 0's state port 1, against
793.1 um in release 1.4. Lane 1 has only 64 more setup buffers and less wire, so its long neighbour read did
not add many buffers. The packer is closer to its east pins than in release 1.4 (1,049.1 um against
1,601.3 um).

In release 1.4 the clock tree stage moved no register by more than 11.9 um, and no register stands beyond the
leaf span. In the compact derivative it moved four registers by more than 50 um. Three of them belong to
lane 0 (its MQ coder, context modeler and column fetch) and one to the packer. The largest move was 909.9 um.
In the routed layout, five registers stand 196.5 um to 618.2 um from the other sinks of their leaf nets. Four of
them are in lane 0's MQ coder and context modeler, and one is in the packer. All five stand between
y = 1,064.9 um and y = 1,073.0 um. That is the band into which the clock tree stage moved decision_row[42]
and first_pending[2]. The ECO stage's log lists all five among the registers that it moved back beside their
leaf nets, so those moves did not last to the routed layout.

The compact outline leaves 0.316 mm2 of core without rows beyond the clock reach (16.2% of the core outside
the macros). Release 1.4 leaves 0.960 mm2 (30.2%).

No timing analysis was run, so the setup buffers are placed by unit only, not by path. Each cell's unit comes
from the fan-out rule above, so a buffer on a net between two units counts to the unit that it feeds.
