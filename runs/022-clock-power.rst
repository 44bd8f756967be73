022 Clock power of release 1.2
==============================

Release 1.1's sign-off (run 020) estimated 24.35 mW of clock power in 123.12 mW, against 13.9 mW with the
stock tree of run 013. This record splits that power, sets release 1.2's goals from it, and keeps the trials
at the tree stage and at global route that decided the tree and the placement of release 1.2. Every trial ran
on release 1.2's netlist (release 1.1's function in the RTL) in a folder of its own under ``build/t12``, from
the working tree between commits 5c10042 and 3adf5ee.

Breakdown
---------

``scripts/power_breakdown.py`` reads sign-off's ``power/instances.tsv`` and the clock group of
``power/clocks.log`` of run 020, with the layout netlist for the connections::

  python3 scripts/power_breakdown.py build/signoff/hsc_flag_irq/power/instances.tsv \
    build/signoff/hsc_flag_irq/power/clocks.log build/signoff/hsc_flag_irq/layout/final.v build/grade/*tt*.lib ...

  part                                cells       mW   share
  trunk cells                            88     0.66    2.7%
  trunk wires                                   2.08    8.5%
  delay cells                           481     3.27   13.4%
  clock gates                           286     1.39    5.7%
  trees behind the gates               1241     8.18   33.6%
  trees behind the register taps        348     2.98   12.2%
  leaf nets                                     5.79   23.8%
  clock group                          2444    24.35

The instance table sums to 83.12 mW, and sign-off adds the limits' 5 mW for each of the eight SRAMs, which
gives its 123.12 mW. The table by unit is in the specification's section Clock power. The leaf nets, that is
the registers' and SRAMs' own clock pins with their last wires, take a quarter of the clock, so no register
group gets a new clock gate. The delay cells (191 ``bufbuf_8``, 290 ``clkbuf_2``) and the trees behind the 286
gates and gate copies take 11.45 mW.

The goals of ``signoff/hsc.toml`` are the bounds of the change, 18.0 mW for the clock and 117.0 mW in all. The
breakdown gave no ground to set them tighter before a layout: the trunk and its delay cells hold 6.01 mW, so
the rest of the 6.35 mW had to come from the trees. The goals were written into the configuration before the
first trial below ran, and committed with the breakdown in 976b82c after the first trials had run; they have
not changed since.

Tree stage trials
-----------------

Each trial ran the tree stage on one placement (release 1.2's netlist, no spare cells yet). The clock power is
the project's own estimate (``scripts/clock_power.tcl``: typical corner, the placement's parasitics, the
timer's default activity), which reads higher than sign-off's but ranks the trials. Insertion and skew are the
own clock tree check's, slow corner, from the placement.

===== ============================================ ======= ===== ========= ========= ==========
Trial Change                                       Delay   Gates Clock     Insertion Skew
                                                   cells         power
===== ============================================ ======= ===== ========= ========= ==========
base  Release 1.0's tree: within one cell of the   483     288   29.00 mW  3.105 ns  0.265 ns
      latest, ``bufbuf_8`` and ``clkbuf_2``
a     Skew target of 0.23 ns, ``clkdlybuf4s``      334     288   27.10 mW  3.058 ns  0.283 ns
      cells
b     a, leaf clusters of 48 pins within 120 um    333     288   21.90 mW  2.948 ns  0.284 ns
      (32 within 60)
c     a, gate copies in 150 um squares (100)       223     161   25.30 mW  2.986 ns  0.296 ns
d     b and c                                      204     161   20.20 mW  2.891 ns  0.298 ns
e     d, clusters of 64 pins within 150 um         199     161   19.60 mW  2.944 ns  0.335 ns
f     b, gate copies in 200 um squares             160     116   19.20 mW  2.904 ns  0.321 ns
g     d, tree builder's skew aim 0.15 ns (0.5)     204     161   20.20 mW  2.891 ns  0.298 ns
===== ============================================ ======= ===== ========= ========= ==========

Trial f went into the flow (commit 432bb5b). Trial g changed nothing, so the tree builder's own skew aim does
not bind. The balance of trial a ended at 0.286 ns against its target of 0.23 ns: a branch whose earliest sink
needs less than the smallest delay cell (about 0.27 ns at the slow corner) and whose latest sink leaves less
room than that stays early. Every trial's worst register clock pin slew at the typical corner read 133 ps from
the placement (limit 150 ps).

The whole flow with trial f's settings and the spare cells (``build/t12/full``, 3 min 41 s from the floorplan
to the ECO stage) gave, on the routed database:

============================================ =================== ===================
Figure                                       Release 1.1 (020)   Trial, routed
============================================ =================== ===================
Own clock power estimate, extracted wires    22.80 mW            13.60 mW
Sign-off clock power                         24.35 mW            not run
Core clock insertion, skew (own check)       3.221, 0.355 ns     3.058, 0.407 ns
                                             (run 017)
APB clock insertion, skew                    not read            1.386, 0.333 ns
Delay cells                                  481                 180
Hold buffers                                 371                 243
Worst capture hold slack, slow/typical/fast  0.451/0.662/0.748   0.516/0.690/0.770
Utilization                                  49.92%              49.82%
============================================ =================== ===================

The routed skew rose by 0.09 ns over the placed 0.32 ns, within the 0.37 ns that the target allows for.

Global route
------------

The flow left 3 gcell edges one track over their adjusted capacity after global route and after its repair,
against release 1.0's one. Every one of them lay in a lane's byte FIFO, among its ``sedfxtp_1`` bank registers
and their read multiplexers (``a221oi``, ``a22o``, ``nand4``). Those gcells had a horizontal capacity of 9 to
14 tracks against 18 in the open, and their usage was almost all local nets of the FIFO; no trunk wire crossed
them in the base trial. The trials, each judged at global route:

===== ============================================================ ======================================
Trial Change                                                       Edges over after repair
===== ============================================================ ======================================
base  The flow as committed                                        3, all in lane 2's byte FIFO
gr1   150 rounds of congestion repair in place of 50               3
gr2   A whole new global route after the repair, 150 rounds        3
gr3   Two more sites of padding on the cells within a gcell of     3 after each of three rounds
      each crowded edge, legalized and routed again
p1    Routability-driven global placement                          2, lane 2's byte FIFO
p2    Three sites of padding on the byte FIFOs' 1,593 cells        3, in the byte FIFOs of lanes 1 and 2
      before global placement
ta    p1, the two lines of a band 13.8 um apart                    3, now on the lines' gcell rows
tb    Soft blockages 14 um tall along the bands' middles           stopped in placement: the scan_en tree
                                                                   came out 11 cells deep (bound 10)
tc    tb and p1                                                    stopped as tb
td    Blockages at 50% density along the bands' middles            stopped in the stitch: fixed tap cells
                                                                   under a partial blockage (DPL-0033)
te    As td at 25%                                                 stopped as td
tf    p1, routability aim 0.85                                     2
tg    tf, cells swell up to 4 times                                2
th    One site each side of every ``sedfxtp_1`` in detailed        legalization added 69% of wire length,
      placement                                                    64,860 tracks over
ti    Two sites of padding on every cell in global placement       321
tj    ti and p1                                                    130
===== ============================================================ ======================================

None reached the target of no edge. The detailed router closed every trial's edges that it routed. The flow
keeps release 1.0's placement settings, and the target stays open.

Not run or not checked
----------------------

- Sign-off ran on none of these trials; its power and timing of release 1.2 are in run 023.
- The own clock power estimate uses the timer's default activity on gated clocks, not the bench's workload.
