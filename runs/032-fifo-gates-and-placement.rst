032 Byte FIFO clock gates and the placement's room for routes
=============================================================

Run 031 left two misses at 11.111 ns: the clock group at 20.41 mW against its goal of 19.0 mW, and 24 gcell
edges over their adjusted capacity after global route, at the west mouth of the south band. This record keeps
the trials that decided the RTL change and the placement settings of release 1.4. Each trial ran the flow as
committed at its time in a folder of its own under ``build/``, with the change that the tables give, through
global route (and to the GDS where a figure below needs it), on four threads. The placer's seed is the one
random draw of the flow: it seeds global placement and the annealing (``PLACE_SEED``).

Byte FIFO clock gates
---------------------

The RTL change of commit 7fc822e puts each byte of a lane's byte FIFO on a clock gate of its own, with the
unchanged flow of run 031 otherwise (one site of padding, no routability passes, seed 1). Its first runs
stopped twice in the flow, and the leaf-level gates of commit df5095c mend both:

* The test enable tree gave each of the 192 new gates a ``buf_8`` of its own, as it does for the nine gates
  above the leaf level, and its main branch grew to 11 cells against the bound of 10.
* The tree stage copied a gate whose eight registers straddle two 200 um squares, and could not connect the
  copy's test enable to the tree's leaf net, which is held from every change.

With the gates at the leaf level the flow ran to the GDS. Sign-off's power check on that layout
(``signoff run signoff/hsc.toml --only power``):

==================================== ================ ================
Figure                               Run 031          Gated FIFOs
==================================== ================ ================
Power                                130.75 mW        123.19 mW
Clock group                          20.41 mW         18.88 mW
Leaf nets                            7.13 mW          6.14 mW
Trees behind the gates               6.34 mW, 620     5.04 mW, 510
Clock gates and their copies         0.71 mW, 122     1.07 mW, 306
Delay cells                          1.06 mW, 174     1.47 mW, 206
Setup, hold (flow's own timing)      +1.295, +0.112   +0.935, +0.104 ns
Edges over after global route,       19, 24           4, 4
after its repair
==================================== ================ ================

The gates themselves cost 0.36 mW and the tree 0.41 mW more in delay cells, against 2.29 mW less in the leaf
nets and the trees behind the lane gates. The four edges left lay in the channel between the middle and the
south-east macro rows, at lane 0's and lane 2's byte FIFOs (x 807 to 986 um and 1,732 um, y 573 to 648 um),
and one at the west edge.

RTL gating of the MQ coder's 28 contexts of each lane was tried as well and dropped: the MQ coder's unit
bench, which clocks the coder from the bench's clock directly, failed on it (wrong code bytes from the first
pass), while the lane bench, where the coder sits behind the lane's gate, passed. The cause was not settled;
the change is not in the RTL.

Placement
---------

Each row gives the change from the row above it (cumulative unless it says otherwise), the gcell edges over
their adjusted capacity after global route and after its repair for each seed, and the worst setup slack at
global route after the repair (estimated from the routes).

======= ================================================ ============== ============== ==============
Trial   Change                                           Seed 1         Seed 2         Seed 3
======= ================================================ ============== ============== ==============
fifo    Gated FIFOs, the flow of run 031                 4, 4  +0.78
rd      Routability-driven global placement              2, 1  +1.01
rd2     rd with its congestion target at 0.9 (dropped)   4, 2  -0.04
ra      rd on the router's adjusted capacities           5, 5  +1.01    101, 100 +1.50 2, 1  +0.56
c2      ra with the south band 40 um taller and the      1,461 edges    885 edges
        north band 20 um lower (dropped)
mi      ra with the south band's west mouth held to      5, 4  +1.31    stopped: test  2, 2  +1.02
        30% density in global placement                                 enable tree 11
                                                                        deep
d40     mi at a density of 0.40 (dropped)                1, 2  +0.78    stopped, as mi 1, 1  +1.01
p2      mi with two sites of padding on each side        1, 1  +1.03    0, 0  +0.43    2, 1  +0.50
pi      p2 with 100 rounds of the router against         as p2          as p2          as p2
        overflow (dropped)
gp      p2 with two more sites beside the cells at each  1, 1 after two                1, 1 after two
        edge left over, for two rounds (dropped)         rounds                        rounds
h15     p2 with a 15 um macro halo (dropped)             1, 1  +1.06    11, 58  +0.74  3, 3  +0.74
t9      mi with its congestion target at 0.9 (dropped)   6, 4  +0.95    9, 8  +0.52    1, 1  +0.56
======= ================================================ ============== ============== ==============

c2 moved the macro rows off the router's gcell grid and was stopped. ra's seed 2 put the plane loader's
registers into the south band's west mouth and left 100 edges there, the place of run 031's 24. Capping the
density there in global placement (mi) ended that on every seed; the cap is a partial blockage that global
placement alone sees, since legalization counts the taps under it as misplaced (a first attempt that drew it in
the floorplan stopped there). Two sites of padding (p2) then gave the fewest edges; the 100 router rounds
changed nothing, since the router had not ended early, and padding the cells beside the edges left over did not
free them, since the wires there only pass.

p2 was committed at first (commit 08b7ecb) with seed 2 as its draw, the one with no edge over. Its edges left
on the other two draws, one each after the repair, lie at the west channel beside the working tile's
north-west corner (x 55 um, y 1,166 um, vertical, capacity 11) on seed 1, and in the south band under lane 1's
buffer's write port (x 925 um, y 90 um) on seed 3: one track over, away from the byte FIFOs and the mouth. The
clock power then moved the flow once more (below).

Clock skew
----------

The project's clock tree check on the committed draw (``make clock-tree``) then failed: ``core_clk``
insertion 3.283 ns (limit 3.5) but skew 1.059 ns (limit 0.6), from 2.333 ns at lane 1's FIFO read pointer to
3.392 ns at a byte register of lane 0. Grouped by kind (late arrivals with derates), the FIFO's own pointers
and count came at 2.56 to 3.38 ns, the byte registers behind the gates at 2.98 to 3.55 ns and the rest of
each lane at about 3.38 to 3.6 ns: a leaf cluster that holds the leaf gates and the registers beside them
gives both one arrival, early enough for the registers behind the gates. Three remedies were tried from the
clock tree stage on:

====================================================== ================ ============ ==================
Remedy                                                 Skew, insertion  Setup, hold  Edges over after
                                                                                     global route
====================================================== ================ ============ ==================
Leaf gates of each gated net behind a buffer and a net        --        --           --
of their own, balanced as a branch (dropped: every
lane came 1.3 ns later in the tree stage's estimate)
The registers beside the leaf gates behind a delay     0.801, 3.298 ns  +0.637,      2, 1
cell of their own in the tree stage (15 leaf nets;     (0.513 with the  +0.101 ns
dropped: it moved the global route of the committed    step below)
draw off its zero)
The leaves evened out in the ECO stage on the routed   0.537, 3.283 ns  +0.394,      0, 0 (the stage
database (50 leaf nets; committed)                                      +0.094 ns    comes after it)
====================================================== ================ ============ ==================

The committed ECO step reads the tree at the slow corner with the kit's maximum RC and no derates, as the
check does, and puts the registers of each leaf net that arrive more than 0.5 ns before the latest sink behind
a small clock buffer or a delay cell together; on the committed draw 34 of the 50 took the small buffer and
16 a delay cell. The capture hold check passes at every corner after it.

Clock power
-----------

Sign-off's power check (``--only power,clocks,electrical,slack``) on the layouts with the gated FIFOs, the
placement of p2 and the leaves evened out in the ECO stage:

=============================================== ========= ========= ============= ==================
Layout                                          Power     Clock     Clock slew,   Edges over after
                                                                    typical       global route
=============================================== ========= ========= ============= ==================
p2, seed 2, delay cells at the leaves           123.81 mW 19.27 mW  210 ps (fail) 0, 0
p2, seed 2, leaf gates at size 2 (dropped)      123.71 mW 19.17 mW  326 ps (fail) 0, 0
A: gate copies in 300 um squares, seed 2        123.93 mW 19.19 mW  158 ps (fail) 0, 0
B: leaf clusters of 64 pins within 150 um,      122.75 mW 18.10 mW  121 ps        see below
seed 1, buffers at the leaves
BW: B with the west channel 80.7 um wide,       123.52 mW 18.85 mW  142 ps        0, 0
seed 1 (committed)
=============================================== ========= ========= ============= ==================

On p2 the clock group rose from the 18.88 mW of the gated FIFOs on release 1.3's placement to 19.27 mW: the
trees behind the gates took 5.65 mW against 5.04 mW, since the two sites of padding spread each lane over more
of the die, and the ECO stage's cells 0.11 mW. Leaf-level gates of size 2 saved 0.1 mW and slowed their
registers' edges past the limit, and gate copies in larger squares saved as little. Leaf clusters of up to 64
pins within 150 um (B) took 1.1 mW off, but moved the global route: seeds 2 to 6 left 1, 2, 1, 19 and 108
edges over, at lane 2's FIFO (seed 2) and in the south band under lane 1's write port (seed 3) among them;
seed 1 left one at the working tile's north-west corner in its first run, and none when the same settings
were built again in another folder later, which was not settled. Widening the channel west of rows a and b by three gcells (BW) cleared the first: seeds 1 and 2
leave no edge, seed 3 five after global route and three after its repair, all under lane 1's write port
(x 849 um, y 21 to 76 um). Reaching the density cap
down to the core's edge east of the APB input registers' boxes (BX, dropped) left 0, 1 and 2.

The delay cells that the ECO stage first put in front of early registers gave them 0.21 ns edges at the typical
corner; it now puts a clock buffer in front of them, of a size that keeps their edge within 0.2 ns at the slow
corner, and a delay cell only in front of that buffer.

The global route's demand over the south band's west mouth and the channel of the byte FIFOs, before and after
(``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py`` over x 450 to 2,350 um and y 0 to 800 um; the colour
runs from blue through green and yellow to red as a gcell's demand nears its estimated capacity, magenta marks
a gcell over it and white one at an edge over its adjusted capacity):

.. image:: ../doc/images/hsc_congestion_run031.png
   :width: 600

Run 031: 24 edges over at the mouth, 188 gcells at 90% of their capacity or more in the window.

.. image:: ../doc/images/hsc_congestion_release14.png
   :width: 600

The committed layout: no edge over, 23 gcells at 90% or more.

The committed flow is BW with seed 1: 18.85 mW in the clock group against the goal of 19.0 mW, 123.52 mW in
all against 137.0 mW, setup +0.484 ns and hold +0.114 ns at sign-off, clock slew 142 ps, and no gcell edge
over after global route and its repair on seeds 1 and 2, three on seed 3 after the repair.
