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

The committed flow is p2 with seed 2 as its draw (commit after this record). Its edges left on the other two
draws, one each after the repair, lie at the west channel beside the working tile's north-west corner
(x 55 um, y 1,166 um, vertical, capacity 11) on seed 1, and in the south band under lane 1's buffer's write
port (x 925 um, y 90 um) on seed 3: one track over, away from the byte FIFOs and the mouth. No edge is over on
the committed draw.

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
