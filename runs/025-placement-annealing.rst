025 Placement annealing against the last crowded edge
=====================================================

Release 1.2 (runs 022 and 023) left one global-route edge one track over its adjusted capacity after the
repair, in lane 2's byte FIFO, against the closure target of none. The 15 trials of run 022 changed the
global placement, the padding, blockages and the router's rounds. None of them touched the placement after
legalization: the placement stage legalized the repairs and stopped, and the placer's annealing
(``improve_placement``), which the router's own guide gives as the step after legalization, was not in the
flow. This record keeps the trials that added it. Each ran on the spares stage's database of commit 1dc91cf
(release 1.2's netlist and spares), in a folder of its own under ``build/``, through the placement, tree and
global-route stages as committed, with the placement script changed as the table says.

Trials
------

Each row gives the change in the placement stage, the drop in half-perimeter wire length that the annealing
reported, the gcell edges over their adjusted capacity after global route and after its repair, the global
route's wire length, and the worst setup and hold slack at global route after the repair (slow and fast
corners, estimated from the routes).

====== ========================================= ======== ======= ======= ============ ======= =======
Trial  Change                                    HPWL     Edges   Edges   Wire         Setup   Hold
                                                          GR      repair
====== ========================================= ======== ======= ======= ============ ======= =======
base   The flow as committed (1dc91cf)           --       3       1       3,751,930 um 1.31 ns 0.12 ns
ip     Annealing after the setup repair, effort  -6.0%    0       0       3,539,943 um 1.31 ns 0.11 ns
       1, seed 1; the spare cells move with the
       rest (median 4.1 um, at most 41 um)
lock   ip with the spare cells locked            -5.9%    1       1       3,558,519 um 1.37 ns 0.11 ns
lock2  lock again (same database)                -5.9%    1       1       3,558,519 um 1.37 ns 0.11 ns
lock2s lock, seed 2                              -5.9%    2       2       3,547,751 um 1.53 ns 0.10 ns
ip2    ip, seed 2                                -5.8%    2       1       3,556,200 um 1.53 ns 0.11 ns
ip3    ip, seed 3                                -6.0%    4       3       3,546,386 um 1.45 ns 0.10 ns
e4s1   ip, effort 4                              -7.0%    3       1       3,524,059 um 1.28 ns 0.11 ns
e4s2   e4s1, seed 2                              -6.9%    1       1       3,511,652 um 1.47 ns 0.11 ns
e4s3   e4s1, seed 3                              -6.9%    2       1       3,507,059 um 1.43 ns 0.10 ns
e4lock lock, effort 4, seed 1                    -6.9%    0       0       3,517,899 um 1.29 ns 0.10 ns
====== ========================================= ======== ======= ======= ============ ======= =======

Every annealing trial shortened the global route's wires by 5.2 to 6.5%, and kept setup and hold within
0.2 ns of the base or better. The crowded edges did not go with them: of the nine distinct draws (``lock2``
repeats ``lock``), two gave no edge after the repair, five one, one two and one three, and every edge lay
again in a lane's byte FIFO, one track over. The lanes' byte FIFOs stay at the edge of what the channels hold, and the count of edges one track over
is a draw of the annealing's seed. Runs ``lock`` and ``lock2`` gave the same database, byte for byte, so a
draw repeats at the flow's fixed thread count.

``e4lock`` went into the flow: the annealing at effort 4 (whose last pass lets the timer judge moves of
cells on late paths) with seed 1, and the spare cells locked while it runs, so that the spare groups keep the
grid and the places of the spares stage. It was chosen for the shortest wire of the draws that keep the
spares in place, and it gave no crowded edge; ``ip`` gave none as well but moved the spares. The cost is one
minute of run time. The target of no edge is thus met on the committed draw with no margin: seeds 2 and 3
of the same step left one edge.

Whole flow
----------

The flow with ``e4lock`` in the placement stage (``build/flow``, 3 min 5 s from the placement to the ECO
stage) gave the same placement, byte for byte, and then:

============================================ =================== ===================
Figure                                       Release 1.2 (023)   With the annealing
============================================ =================== ===================
Edges over after global route, after repair  3, 1                0, 0
Router's tightest area                       106%                105%
Detailed-route violations                    0                   0
Core clock insertion, skew (own check)       3.052, 0.401 ns     3.110, 0.405 ns
Delay cells, core and APB clocks             170, 9              177, 11
Placed balance of core_clk (target 0.23 ns)  0.283 ns            0.281 ns
Setup, hold after the ECO (flow's timer)     +1.483, +0.103 ns   +1.404, +0.115 ns
                                             (sign-off)
Utilization (own check)                      49.83%              49.78%
============================================ =================== ===================

The own checks (clock tree, clock layers, capture hold, utilization, reset, scan, SDC) and the floorplan
check passed on that layout; every logic cell lies within 141.1 um of a full spare group. Run 026 is the
whole sign-off of the new layout.

Not run or not checked
----------------------

- Sign-off ran on none of the trials; the trials' slacks are the router's estimates.
- No trial changed the global placement, the padding or the router's settings: run 022's trials stand for
  those.
- Three seeds were drawn for two settings, which shows the spread of the count but not its odds.
