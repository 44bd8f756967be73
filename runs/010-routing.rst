010 Routing, antennas and the first sign-off of the layout
==========================================================

``make gds`` runs the stages after the clock tree of run 009: global route with timing repair and antenna
repair (``8_global_route``), detailed route on eight threads (``9_route``), an antenna check by an open
checker with buffers on the gate pins that it lists (``10_antenna``), filler cells (``11_fill``), the timing
ECO on the extracted wires (``12_eco``), and the GDS. From the placement on, the stages take about four
minutes; each detailed route takes about 10 s of wall time and ends with no violation.

Global route
------------

The first three trials below took the stock tree of run 009, the last two the chosen one; the figures are
gcell edges over the capacity left after the adjustment, before and after the timing repair. Every such
edge still had free tracks.

=============================================== ============= ===========================================
Adjustment on met1, met2, met3, met4            Edges over    Note
=============================================== ============= ===========================================
0.45, 0.35, 0.1, 0.1                            123 / 153     met1 full along the channel between rows b
                                                              and c
0.3, 0.3, 0.1, 0.1                              5 / 18
0.25, 0.25, 0.1, 0.1 (kept)                     5 / 5
0.2 on every layer                              25 / 23
0.3, 0.25, 0.1, 0.05                            15 / 14
=============================================== ============= ===========================================

The edges left lie in the channel between macro rows b and c, most at its east mouth beside lane 1's
state macro::

  [INFO GRT-9011] Tightest area (2056.2, 690.0) (2083.8, 717.6) um: 113% of what detailed routing can fill

Two placement changes were tried on a copy of the flow. A partial blockage of that channel at 60% or 65%
stopped the scan stitch stage, whose legalization could not place 97 capture registers and buffers, and
whose placement check then failed on the taps under the blockage. A soft band 30 um high along the middle of
the channel cut the edges to 4 and 2, but the new placement gave a clock tree of 3.90 to 4.17 ns of latency
at the placement estimate, over the insertion limit, so neither was kept. The build of this record ends
global routing with 13 edges over the adjusted capacity by one track each, and the detailed router closes
them with no violation.

First sign-off
--------------

The whole sign-off (``make signoff``) on the first routed build failed, among the checks of the layout, on
antennas, slew and DRC::

  FAIL  antenna      0 of 1 items passed
        fail nets: 9 nets break an antenna rule: net37 on met4 at gen_lane[0].u_lane.u_planes.u_macro/addr0[4]
        (ratio 10102.93, at most 3486.68), net3973 on met4 at gen_lane[1].u_lane.u_fetch.own_sign[3]$_DFFE_PP_/D
        (ratio 3504.30, at most 3308.48) ...
  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 3 pins over; worst _21435_/S 1.178 ns (at most 0.75)
  FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ...' at (1131.22, 681.62) in hsc, (950.90, 1271.34) in hsc

Antennas. The kit's cell abstract gives the antenna diode's pin a gate area equal to its diffusion
(0.4347 um2), so the router's own check counted each diode as gate and read net37's met4 at a ratio of 228,
where sign-off, whose abstract gives the diode diffusion alone, reads 1,885 on the gate area and 10,103 on
the side area. No number of diodes protects 378 um of met4 on the SRAM's 0.06 um2 gate. The grade now writes
a run-time copy of the cell abstract without the diode's gate area, which every stage reads, so the
router's repairs see these nets. A new stage reads each routed DEF with an open checker and puts a buffer
next to every gate pin that it lists. On the first routed build the checker listed the same 9 pins as
sign-off, and one round of buffers left none; on the build of this record the router's own repairs (36
diodes and 25 repeaters at global route, 24 diodes after detailed route) already leave the checker nothing.

Slew. ``test_mode`` runs 1,518 um from its port buffer on the north edge to the reset multiplexers in the
south. Its case analysis hides the net from the repairs, while sign-off still holds it to 0.75 ns. The ECO
now counts slew with ``test_mode`` free and repairs with 15% of each limit in hand; on this build it found 3
misses and put in 14 buffers on 10 nets; its hold repair added 66 buffers.

DRC. Both markers lie between an ``o21ai_0`` and an ``and2_0`` that abut. Every legalization from the clock
tree on keeps a site free beside ``o21ai_0``, as it does beside the tie cell.

Figures
-------

========================================= ================ ================
Figure                                    First build      This build
========================================= ================ ================
Setup WNS after global route (slow)       +0.95 ns         +0.71 ns
Hold WNS after global route (fast)        +0.11 ns         +0.11 ns
Global route edges over adjusted capacity 6                13
Detailed route violations                 0                0
Setup WNS, extracted, after the ECO       +1.460 ns        +1.235 ns
Hold WNS, extracted, after the ECO        +0.098 ns        +0.126 ns
Antenna pins by the open checker          9                0
========================================= ================ ================

The extracted figures of the flow use the platform's extraction rules at one corner; sign-off's own
figures are in the sign-off record.
