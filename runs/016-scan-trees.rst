016 Scan enable and test mode trees
==================================

In run 013 ``scan_en`` reached its 8,772 pins through a tree that the placement's design-rule repair had grown
from synthesis's inverters: 855 buffers and inverters after the ECO, up to 16 cells from the port, with
fanouts up to 36. ``test_mode`` ran 1,518 um from its port buffer to the two reset multiplexers unbuffered,
hidden from the repairs by its case analysis, with a 2.41 ns edge at placement, until the ECO put 11 buffers
on it with the case analysis lifted. The placement stage now plans both trees by region before any repair and
marks their cells and nets ``dont_touch``, so that no later stage changes them. The specification's test
section gives the structure and the bounds.

The trials ran every stage after the stitch in a folder of their own from ``5_stitch.odb`` of the build of run
013, with the clock tree and routing scripts of run 013, four threads for detailed routing, and two sets of
flow constraints: those of run 013, and the same with ``set_max_delay 40.0 -from [get_ports scan_en]`` added.

Trials
------

A single tree rooted at the centre of the loads reached the ``apb_pclk`` flops and the clock gates 4.5 to
5.0 ns after the port at the slow corner, where the tree of run 013 took 2.6 to 2.9 ns. The flow's
constraints time ``scan_en`` at the functional period, and the ``apb_pclk`` flops as a crossing whose input
delay counts the core clock's mean latency, so the clock tree stage saw these paths as its critical ones::

  [INFO RSZ-0094] Found 308 endpoints with setup violations.
      final |     651 |    5297 |      551 |      0 |     0 |    +0.1% |   -1.799 |     -396.5 |    238 | u_regs.gen_event\[0\].u_counter_gate.u_cell/SCE
  worst slack max -1.63

The tree now gives the ``apb_pclk`` flops a branch of their own, and hangs each clock gate's buffer on the
highest upper buffer within 800 um that has load to spare. Even rows of repeaters are inverters. At
placement the ``apb_pclk`` flops then see ``scan_en`` 2.5 ns after the port, the gates 3.3 ns and the
``core_clk`` flops 5.2 ns, and the worst slack of the flow's constraints is 1.53 ns (1.62 ns in run 013).

With the committed constraints the clock tree builder, which looks at the data paths, still came out
different: 12 levels and a latency of 3.87 to 4.17 ns, against 11 levels and 3.21 to 3.50 ns in run 013.
Global routing then missed setup on the ``apb_pclk`` flops by 0.16 ns, and the ECO's insertion step sized
579 clock cells and left the latest sink at 3.748 ns, over the 3.5 ns limit::

  flow: core_clk tree of 993 cells, latest sink 4.220 ns from the pin, 4857.1 ns past the aim in all
  flow: pass 3, 42 cells sized up, latest sink 3.748 ns from the pin, 1040.6 ns past the aim in all

With ``scan_en`` bounded at the shift period of 40 ns, the latency was 3.46 to 3.70 ns and the flow's
slack stayed above 1.1 ns at every stage. The same constraint without the new trees gave 3.62 to 3.85 ns,
so the tree builder's latency moves by about 0.3 ns with any small change of the placement. On this build
the ECO sized 6 clock cells (latest sink 3.900 to 3.388 ns) and left 15 clock pins over the 0.5 ns clock
edge, which sign-off reads as two pins over 0.75 ns::

  FAIL  electrical   17 of 19 items passed, 156 s
          fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_4_1_0_core_clk/A 0.7651 ns (at most 0.75)

No pin of either test control tree is over a limit in the flow's reports or in sign-off's.

Figures
-------

The trials' figures are read on their ``12_eco.odb`` with the flow's extraction and the shift mode's
constraints, the case analysis lifted, by the script that ``make test-trees`` now runs
(``scripts/test_trees.tcl``). The last column is the final build of run 017 (commit cf710b2), with the
placement of run 014, the clock trunk of run 015 and the 40 ns bound in ``constraints/flow.sdc``
(commit 3b92407). Sign-off figures of that build are in run 017.

============================================= ===================== =============== =====================
Figure                                        Run 013               Trial, 40 ns    Run 017
============================================= ===================== =============== =====================
``scan_en`` cells to a flop                   16                    9               9
``scan_en`` cells to a clock gate             15                    13              13
``scan_en`` buffers and inverters             855                   508             479
``scan_en`` insertion to the flops, slow      1.04 to 3.75 ns       1.73 to 4.63 ns 1.75 to 4.97 ns
``scan_en`` insertion to the flops, fast      0.42 to 1.61 ns       0.76 to 1.94 ns 0.75 to 1.98 ns
``scan_en`` latest clock gate enable, slow    4.17 ns               6.65 ns         6.88 ns
``scan_en`` worst edge, slow                  0.505 ns              0.501 ns        0.483 ns
``test_mode`` cells to a multiplexer          11                    3               5
``test_mode`` insertion, slow                 2.10 to 3.12 ns       0.88 to 1.04 ns 1.15 to 1.35 ns
``test_mode`` insertion, fast                 0.77 to 1.16 ns       0.38 to 0.43 ns 0.49 to 0.60 ns
Shift setup, worst slack, slow / fast         17.92 / 18.64 ns      17.78 / 18.62   17.80 / 18.65 ns
Shift hold, worst slack, slow / fast          0.471 / 0.126 ns      0.467 / 0.127   0.295 / 0.118 ns
Pins of the two trees over 0.75 ns            0                     0               0
============================================= ===================== =============== =====================

In run 017 the clock tree stage copies each clock gate into the squares of its registers (run 015), so the
gate enables reach 286 gate pins; the repairs buffer those nine nets behind the planned ``buf_8`` cells, and
the latest gate enable arrives 13 cells and 6.88 ns after the port at the slow corner, with 15.06 ns of shift
setup slack. ``test_mode`` takes two repeater pairs more than in the trial, since its multiplexers stand
farther from the north edge on the new placement. Every cell that the placement stage planned keeps its
master and its nets from placement to the ECO.

Open
----

- The nine clock gate enable nets are left to the repairs, since the gate copies hang on them.
- ``scan_en`` and ``test_mode`` have no timing of their own in the functional mode, where sign-off holds them
  by case analysis; the shift mode times ``scan_en`` at 40 ns.
