Run 028: release 1.3's change on the spare cells
================================================

Release 1.3 adds CTRL.HALT_ON_ERROR and the ID 0x48534303 in the metal layers of release 1.2's routed database
(specification, section Metal-only changes on spare cells). The sign-off configuration and its goals were
committed at 619866d, before the first layout run: no cell added, removed, moved or resized, and at most 138
nets rerouted. Every trial started from release 1.2's routed DEF (SHA-256 a4c22b9e57ed..., checked by make), ran
``make halt-eco halt-gds`` and then ``signoff run signoff/hsc_halt_on_error.toml --only logic,timing,layout`` in
a folder of its own, with 8 threads. The patched RTL, its synthesis and the changed registers found by
``scripts/eco_cones.py`` were the same in all three: the inputs of ``u_regs.apb_prdata[0]``,
``u_regs.apb_prdata[1]`` and ``u_regs.ctrl_enable``, and the new ``u_regs.ctrl_halt``.

Trials
------

============================ ================== ================== ==================
Figure                       a (9a3603b)        b                  c (d7bd771)
============================ ================== ================== ==================
Terms tap                    address registers  decode gates       registers, OR and
                                                                   AND cells
Gates, buffers, flop         23, 0, 1           10, 0, 1           13, 2, 1
Groups used                  2, 5, 6, 7, 25     5, 6               5, 6, 29
Nets touched by the stage    50                 27                 35
Router violations            0                  0                  0
Antenna faults (open check)  0                  0                  0
Frozen check                 pass (clock tree   pass               pass
                             except added)
``nets_rerouted``            63                 27                 42
Wire length                  2,659,361 um       2,655,346 um       2,655,688 um
Slew at ss (limit 0.75 ns)   21 pins over,      22 pins over,      met
                             worst 1.305 ns     worst 1.346 ns
Setup, hold (worst)          +1.496, +0.107 ns  +1.496, +0.107 ns  +1.496, +0.105 ns
============================ ================== ================== ==================

Trial a wrote the terms over the ten registered address bits, the write and write data registers, the
response strobe and the old register inputs. Only groups 5 and 6 lie within 100 um of the register file's
logic, and the 23 gates needed 8 NOR and 6 NAND, so the nearest free ones of those types were in groups 2, 7
and 25, 200 to 300 um away. Two taps broke the slew limit:

::

   spare_7_nor2_1/B          0.750000    1.304921   -0.554921 (VIOLATED)   u_regs.write, sdfrtp_1, to groups 7 and 25
   spare_5_inv_2/A           0.750000    1.286824   -0.536824 (VIOLATED)   _32906_/Y, a41oi_1, apb_prdata[1]'s old input

The frozen check's one failure, the spare flop's clock pin now on an ``apb_pclk`` leaf net, was excepted with
its reason (the only entry under ``except``). Trial b took the register file's own decodes (read strobe,
address 0 and 1, CTRL write strobe) and needed only 10 gates in groups 5 and 6, but each of those decodes is a
single-stage gate of the smallest size, 60 to 130 um from the groups:

::

   _40588_/Y                 0.750000    1.345824   -0.595824 (VIOLATED)   nor3_1, the CTRL write strobe
   _32906_/Y                 0.750000    1.254687   -0.504687 (VIOLATED)   a41oi_1, apb_prdata[1]'s old input
   _32900_/Y                 0.750000    1.155968   -0.405968 (VIOLATED)   nor2_1, address 0
   _32899_/Y                 0.750000    1.033676   -0.283676 (VIOLATED)   a21oi_1, apb_prdata[0]'s old input
   u_regs.gen_event[2]...Q   0.750000    0.913020   -0.163020 (VIOLATED)   sdfrtp_1, 410 um to group 6
   _32883_/Y                 0.750000    0.807972   -0.057972 (VIOLATED)   nand3b_1, address 1 low bits

The taps of non-inverting cells (an ``or3_1`` and an ``a22o_1``, 110 um) met the limit in the same trial. So
trial c taps only register outputs and non-inverting cells: the address registers 0, 1, 8 and 9, the
``or3_1`` and ``or4_1`` of the address decode, the ``and3_1`` of write, response strobe and address bits 8 and
9, the write data register, the error event's register and ENABLE's ``a22o_1``. The read data change enters
on the buffered input of each final read gate (``rebuffer4486`` at ``_32899_/A2`` and ``rebuffer4075`` at
``_32906_/A3``, both ``buf_1``), so the read strobe stays release 1.2's. The stage drives a tap beyond a
group's reach from its gates through the nearest free spare buffer to its driver: the error event (264.7 um,
``spare_29_buf_1``) and write data bit 1 (154.8 um, ``spare_5_buf_1``). Trial c met every check of the three
groups, 21 of 21 (``build/signoff/halt-partial-3``).

Trial c's spares (``reports/spares_used.txt``):

============ ========== ========== ==================================================================
Group        x um       y um       Spares used
============ ========== ========== ==================================================================
5            640        82         ``nand2_2``, ``nor2_2``, two ``inv_2``, ``a21oi_2``, ``o21ai_2``,
                                   ``buf_4`` (write data bit 1's repeater)
6            785        83         ``sdfrtp_1`` (CTRL.HALT_ON_ERROR), ``nor2_2``, two ``nand2_2``, two
                                   ``inv_2``, ``mux2_2``, ``o21ai_2``
29           555        305        ``buf_4`` (the error event's repeater)
============ ========== ========== ==================================================================

The new register, ``spare_6_flop_1``, takes the leaf net ``clknet_leaf_9_clock_apb_root_registers_clock``
(23.3 um to its nearest sink), the reset and scan enable nets of ``u_regs.counters[101]``, and stands in scan
chain 7 ahead of that register (7.3 um), which makes the chain 229 flops long.

Checks of trial c
-----------------

Sign-off's logic, timing and layout groups passed: equivalence with the patched RTL's synthesis, the rtl
check, structure, crossings, frozen (9 of 9 with the one exception), placement, routing, antenna, grid, power
(114.19 mW), drop, slack (setup +1.496 ns func and hold +0.105 ns at ff), clocks, electrical, SDC, constraints
and exceptions. ``make halt-checks`` passed every own check on the changed layout: clock tree, clock layers,
SRAM capture hold, utilization, the floorplan and scan check with the used spares, the four-state reset check
on the patched RTL, the scan shift of all eight chains with chain 7 at 229 flops, and the SDC targets. The
change stage stopped with its own error on a planted move of one start cell (``make halt-eco-fault``), and the
floorplan check failed on an unused spare listed as used (``make halt-floorplan-fault``). The stage's reader of
the mapped netlist stopped on a copy with one ``assign`` line added (``eco: ... line not understood``), run by
hand with ``ECO_MAPPED`` pointing at the copy.

Not run in these trials: the bench, coverage, mutants, gate simulation and the decks; the whole sign-off of
run 029 runs them.
