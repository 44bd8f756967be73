014 Congestion in the channel between macro rows b and c
=========================================================

Every build since run 010 started detailed routing with gcell edges over their adjusted capacity: 16 after
global route and 13 after its timing repair in the build of run 013, most in the channel between macro rows
b and c. The router's tightest area lay at that channel's east mouth, beside lane 1's state macro::

  [INFO GRT-9010] 16 gcell edges exceed the adjusted capacity by 16 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (2056.2, 690.0) (2083.8, 717.6) um: 113% of what detailed routing can fill; 0.4% of the die is above 100%.

Demand at the mouth
-------------------

``make congestion-map`` (``scripts/channel_demand.tcl``) counts the nets whose global-route guides run
through at least three gcells of a window, by the units of the registers, macros and ports at their ends.
On the global route of run 013, the window x = 2,011 to 2,100 um, y = 567 to 757 um (from state macro 1's east
edge into the channel) held::

  channel demand: 633 nets pass the window (2011.0 567.0) (2100.0 757.0) of 8_global_route
  channel demand: by layer: met1 286, met2 262, met3 269, met4 83
  channel demand:   282  combinational only
  channel demand:   270  gen_lane[2].u_lane.u_mq
  channel demand:    62  gen_lane[2].u_lane.u_fetch
  channel demand:    22  gen_lane[2].u_lane
  channel demand:    13  clock tree
  channel demand:    12  gen_lane[0].u_lane
  channel demand:    11  gen_lane[2].u_lane.u_planes

The demand is local logic, not traffic through the mouth. Lane 2's MQ coder sat there (registers from
x = 1,894 to 2,211 um), and its nets and the unnamed gates between them make up most of what passes. Of the
state macro's and the lane buffers' pins, only state macro 1's port 1 (its address, select and clock, 15 nets,
read by lane 2) and lane 2's buffer read data (11 nets) reach the window. The cells in the tightest 28 um square
stood at 67% density, taps included, against the placer's target of 55%, with 645 pins. The other edges over
capacity lay in the same kind of place: lane 1's byte FIFO at the channel's west mouth, the packer's queue and
lane 2's context modeler, all register banks with wide multiplexers. The channel's picture, from the guides of
run 013's global route, with the gcells at the router's edges over capacity in white:

.. image:: ../doc/images/hsc_congestion_channel_run013.png

The colour gives each gcell's worst layer: tracks that guides take across its edges against the tracks left
after the layer adjustment (blue under 50%, green, yellow at 80%, red at 100%, magenta above). It is an estimate
from the guides; the white marks are the router's own figures.

Trials
------

Each trial ran from the stage that it changed to global route in a folder of its own, with the clock tree
script of run 013. The figures are edges over the adjusted capacity after global route and after its timing
repair, the router's tightest area, and the clock tree builder's latency at the placement estimate.

============================================== ============ ================================= ===============
Change                                         Edges        Tightest area                     Latency
============================================== ============ ================================= ===============
None (run 013)                                 16 / 13      (2056, 690) 113%, 0.4% over       3.21-3.50 ns
Density 0.45                                   1 / 3        (2374, 690) 115%                  3.55-3.82 ns
Routability-driven placement                   16 / 13      unchanged                         3.21-3.50 ns
Routability-driven, demand aim 0.85            7 / 6        (2056, 676) 112%                  4.07-4.30 ns
Density 0.45, routability aim 0.85             34 / 26      (2387, 731) 108%                  3.49-3.72 ns
A site of padding each side                    19 / 15      (1104, 1228) 108%                 3.48-3.71 ns
Density 0.45 and a site of padding (kept)      1 / 1        (2470, 649) 106%, 0.0% over       3.53-3.78 ns
Same, second placement seed                    11 / 12      (745, 110) 109%                   4.15-4.47 ns
Density 0.40 and a site of padding             2 / 2        (745, 69) 103%                    4.29-4.56 ns
Density 0.45 and two sites of padding          107 / 105    (14, 1504) 116%                   3.94-4.22 ns
South band 80 um, channels 190.6 um            7 / 14       (2042, 676) 114%                  3.56-3.82 ns
Same with density 0.45                         10 / 6       (1904, 621) 110%                  3.71-3.95 ns
State macro 1 mirrored (port 1 facing down)    13 / 18      (2029, 718) 114%                  3.74-4.15 ns
met4 straps at 100 um in place of 50 um        2 / 3        (2056, 704) 116%                  4.79-5.05 ns
Density held to 40% in the channel (placer)    1,272 / 1,268 south band (1132, 41) 131%       3.13-3.41 ns
Padding around each crowded edge at global     16, 9, 32,   (2056, 718) 115%                  (tree of 013)
route, three rounds                            104
100 rounds of congestion repair                16 / 13      unchanged                         (tree of 013)
============================================== ============ ================================= ===============

Mirroring state macro 1 and widening the channel did not move the tightest area, which confirms that the
demand at the mouth is the lane's own logic. Padding at global route packed the padded cells tighter and made
every round worse, and a density limit on the channel alone pushed the cells into the south band. A lower
density for the whole die with a site of padding on each cell spread the dense banks most evenly, so the
placement stage now uses a density of 0.45 and a site of padding on each side (``flow/global.tcl``,
``flow/settings.tcl``). The residue moves with the placement: a second seed of the same settings gave 11
edges, most at the south-west corner of lane 1's buffer, where the loader's write buses turn into the south
band. The settings were not chosen by seed; the flow keeps its seed of 1.

With the scan enable tree of run 016 and the clock tree of run 013 on this placement, the channel's east
mouth held 468 passing nets, 82 of them lane 2's MQ coder, and global route ended with one edge over its
capacity, in lane 2's MQ context registers (``u_mq.context_state``), before and after the repair.

Result
------

The final build of run 017 (commit cf710b2, with the clock trunk of run 015) ends global route with one gcell
edge over its adjusted capacity, by one track, before and after the timing repair, where run 013 had 16 and
13. It lies at (1449, 635) um, at the north-east corner of lane 1's buffer, among lane 1's byte FIFO
registers (``u_bytes.bank``), not at the east mouth. ``make congestion-map`` on that build::

  flow: 1 gcell edges over their adjusted capacity after global route
  flow: 1 gcell edges over their adjusted capacity after timing repair
  [INFO GRT-9011] Tightest area (1890.6, 69.0) (1918.2, 96.6) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
  channel demand: 443 nets pass the window (2011.0 567.0) (2100.0 757.0) of 8_global_route
  channel demand:    79  gen_lane[2].u_lane.u_mq

.. image:: ../doc/images/hsc_congestion_channel.png

========================================= ================ ================
Figure                                    Run 013          Run 017
========================================= ================ ================
Edges over capacity after global route    16               1
Edges over capacity after timing repair   13               1
Tightest area                             113%             102%
Share of the die above 100%               0.4%             0.0%
Nets through the east mouth               633              443
Lane 2's MQ coder nets there              270              79
Detailed route violations                 0                0
========================================= ================ ================

The target of no edge over capacity is not met: one edge remains, by one track, and the detailed router
closes it. An earlier build of the same placement with an earlier version of the trunk ended with none, so
the residue moves with small changes of the tree, as it does with the placement seed.
