036 Compact floorplan fixes
===========================

Run 035 left 169 gcell edges over their adjusted capacity after global route and its repair, 163 of them at
the east mouth of the channel between rows a and b. This record keeps each change that was judged at global
route on the compact derivative, the reason for it and what it gave, so that the committed settings can be
traced to measured routes.

Run
---

Each trial is a settings file that the flow's settings read last (``FLOW_TRIAL``), built from the floorplan to
global route in a folder of its own (``make build/flow-c-NAME/8_global_route.odb PRODUCT=hsc_compact
FLOW_TRIAL=...``), on four threads, three or four trials side by side. Each took four to six minutes. The count
is the flow's own: gcell edges in the router's congestion report after global route, and after the timing repair
and the incremental route that follows it. Where a count was high, the report's edges were binned by 100 um to
find the place. The committed seed of the placer is 1; seeds 2 and 3 are the other draws.

Trials
------

The changes are against run 035's settings (channel caps at 45%, placement density 0.58, channels of 72 um
between rows a and b and 104 um between rows b and c, lane 0's state macro in R0). "Stopped" means that a
stage stopped on its own check: the global router on too much overflow (GRT-0116), global placement on a
region that could not hold its cells (GPL-0301), or the placement stage on the scan enable tree's depth
bound.

===== ============================================================ ==== =============== ================================
Trial Change                                                       Seed Edges over      Where
                                                                        (route, repair)
===== ============================================================ ==== =============== ================================
035   The plan                                                     1    132, 169        channel ab's east mouth
T1    No channel cap, density 0.55                                 1    825, 848        channel bc filled with logic
T2    No channel cap, one site of padding, density 0.50            1    stopped         global route
T3    T1 with lane 0's state macro in MY                           1    311, 315        channels bc and ab
T4    Lane 0's state macro in MY                                   1    19, 17          channel ab's east mouth
T5    T4 with the channel cap at 35%                               1    stopped         global placement
T6    T4, channel bc 94 um (ab 82 um)                              1    33, 157         ab's mouth, moved east
T7    T4, channel bc 90 um (ab 86 um)                              1    17, 17          ab's mouth
T8    T4 with a 30% cap over ab's east mouth                       1    84, 94          ab's mouth, bc's west end
T9    T7 with the same cap                                         1    15, 14          bc's west end, APB pins
T9    (the same)                                                   2    2,354           everywhere
T9    (the same)                                                   3    60, 79          open area east of lane 0's state
T10   T4 with the scan stitch by leaf-level gate (run 037)         1    26, 28          ab's mouth
T10   (the same)                                                   2    stopped         global route
T10   (the same)                                                   3    stopped         global route
T11   T4, channel bc 94 um, mouth cap                              1    126, 113        west channel, bc
T14   T9 with a 30% cap at bc's west end                           1    66, 65          west channel, APB pins
T15   T7, stitch, routability aim 0.9                              1    stopped         scan enable tree 13 deep
T16   T15 with the mouth cap, tree bound 14                        1    26, 22          APB pins (16)
T16   (the same)                                                   2    586, 807        top channel, ab's mouth
T16   (the same)                                                   3    22, 29          ab's mouth
T17   T4, stitch, routability aim 0.9                              1    23, 43          ab's mouth
T18   T16 without caps at the core edges                           1    40, 42          top channel, APB pins
T19   Lane 0's state macro moved east in row a (516 um gap), R0    1    1,186, 1,442    channel bc, open area
T19   (the same)                                                   2    97, 285         top channel, open area
T20   T19, routability aim 0.9                                     1    1,423, 1,670    channel bc
T22   T10 with the clock reach at 3.5 mm (rows to x + y = 3,500)   1    161, 175        channels ab and bc
T22   (the same)                                                   2    610, 370        everywhere
T22   (the same)                                                   3    stopped         global route
T25   T10 with one site of padding                                 1    225, 306        channel bc
T25   (the same)                                                   2    1,725, 1,274    everywhere
===== ============================================================ ==== =============== ================================

Findings
--------

The channel caps are needed: without them (T1, T2, T3) the placer fills the channel between rows b and c with
the lanes' logic and the route overflows there by hundreds of edges. A lower cap (35%, T5) leaves global
placement no room for its regions. With the caps, the worst place is the east mouth of the channel between
rows a and b. Turning lane 0's state macro to MY (T4) took that mouth from 169 to 17 edges, since its port 0
address pins then face lane 0's logic. A wider channel between rows a and b and a 30% cap over the mouth (T9,
T16) cleared the mouth on seed 1, and left the APB pins' fan-out under lane 2's state macro and the west end of
the channel between rows b and c.

No setting met zero on all three seeds. The counts swing by two orders of magnitude between seeds of the same
settings (T9: 15, 2,354 and 79; T16: 22, 807 and 29), and two trials that gave the lanes more room in other
ways made it worse: lane 0's state macro moved east to open an area above its buffer (T19, T20), and rows kept
out to 3.5 mm from the clock pin instead of 3.3 mm (T22). One site of padding in place of two (T25) was worse
as well. The committed settings are T16's: the count on seed 1 is 26 after global route and 22 after the
repair, at the APB pins (16) and single edges elsewhere, and the detailed router then left no violation.

The committed layout's scan stitch by leaf-level gate (run 037) and the scan enable tree's bound of 14 came in
with T15 and T16, because the stitch changes the placement, and T15 stopped on the tree's old bound of 12.

The ECO stage then met a clock pin slew over sign-off's 150 ps limit on 35 pins at the typical corner (236 ps
worst): the tree stage's legalization had left one of lane 0's MQ registers 900 um from its leaf cluster, so its
leaf net spanned 918 um. The ECO stage now sizes up a leaf net's driver when its register clock pins see more
than 0.22 ns at the slow corner, and moves a register that stands farther than the leaf span from its net's
other sinks back beside them (``eco_clock_slew``): two drivers were sized up and the register moved. Sizing up
alone left 15 pins at 159 ps.

Outcome
-------

Zero overflow on the committed seed and two other draws is not met after these attempts. The row
``own:compact_global_route`` in the pending list keeps the committed layout's figure (22 edges after the
repair, 16 of them at the APB pins' fan-out under lane 2's state macro) and the other seeds' figures (T16:
807 and 29). The picture of the committed layout's congestion is ``doc/images/hsc_compact_congestion.png``.
