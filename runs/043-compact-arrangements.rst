043 Compact arrangements at global route
========================================

The macro arrangements of the specification (section Compact derivative, Macro arrangement of release 1.6),
and the attempts that followed them, judged at global route on placer seeds 1, 2 and 3. Arrangement A is
release 1.5's three rows, the baseline.

Run
---

Each arrangement is a settings file that the flow's settings read last (``FLOW_TRIAL``), built from the floorplan
to global route in a folder of its own on four threads, three or four builds side by side: ``make
build/flow-c-NAME/8_global_route.odb PRODUCT=hsc_compact PLACE_SEED=N FLOW_TRIAL=...``. Each build took four to
seven minutes. Arrangement A is release 1.5's committed settings; its seed 1 is the committed compact layout as
run 039 left it. The figures come from ``make arrangement-figures`` on each folder:

* Edges over: gcell edges over their adjusted capacity after global route, and after its timing repair and
  the incremental route that follows it (the stage's own count).
* Wire: half-perimeter wire length of the signal nets after the stage, in mm.
* Repair: the setup and design-rule repair buffers (``rebuffer``, ``load_slew`` and the other repair names);
  hold: the hold cells (``hold``).
* Setup: the worst setup slack at the end of the stage, at the slow corner, with the wires of the global route.
* Power: the typical corner with the default activity and the placement's wire estimate, in all and in the
  clock group. This estimate is not sign-off's: it moves by up to 26 mW between seeds of one arrangement and does
  not follow the buffer count, so the choice does not rest on it; sign-off's power check was run on the chosen
  arrangement's routed trial instead (below).
* Moved: registers that the clock tree stage moved by more than 10 um and by more than 50 um, from the placement
  stage's DEF to the clock tree stage's.

The settings of each arrangement after C are in its heading; the macro places of B and C are the
specification's.

===== ==== ============== ======= ====== ===== ======= ============= ===========
Arr.  Seed Edges over     Wire    Repair Hold  Setup   Power, clock  Moved
           route, repair  (mm)                 (ns)    (mW)          >10, >50 um
===== ==== ============== ======= ====== ===== ======= ============= ===========
A     1    26, 22         2,616.1 8,807  382   +0.830  153, 22.4     20, 4
A     2    586, 807       2,810.1 8,839  814   -1.050  178, 24.4     549, 370
A     3    22, 29         2,548.7 7,824  520   +0.030  144, 23.0     184, 37
B     1    298, 308       2,232.5 6,572  567   +0.950  148, 22.4     53, 19
B     2    384, 333       2,233.3 7,123  686   +0.430  154, 20.8     221, 154
B     3    300, 292       2,155.0 6,769  450   +0.400  154, 20.8     65, 19
C     1    66, 65         2,095.5 6,503  285   +0.630  160, 21.3     1, 0
C     2    238, 240       2,128.0 6,759  725   +0.610  153, 21.9     0, 0
C     3    373, 356       2,178.4 6,581  405   +1.160  147, 21.1     34, 9
D     1    27, 31         2,148.1 6,450  395   +0.550  160, 21.5     4, 1
D     2    46, 40         2,173.8 6,493  449   +0.400  144, 21.8     5, 0
D     3    154, 147       2,141.3 6,505  324   +0.250  151, 21.5     4, 1
E     1    96, 130        2,101.1 6,513  271   -0.150  156, 21.3     22, 6
F     1    17, 16         2,161.5 7,115  472   +1.140  146, 21.5     16, 5
F     2    59, 53         2,169.3 6,493  386   +0.830  149, 21.6     19, 8
F     3    51, 39         2,179.4 7,055  343   +1.230  165, 21.5     2, 0
G     1    22, 18         2,153.3 6,940  324   +0.930  149, 20.9     0, 0
G     2    52, 54         2,120.4 6,419  364   +0.730  153, 20.7     3, 1
G     3    54, 64         2,167.6 6,919  331   +0.950  142, 21.5     20, 7
H     1    53, 49         2,198.8 6,836  441   +0.720  156, 21.7     88, 57
H     2    126, 113       2,190.6 7,229  338   +0.260  140, 21.1     7, 0
H     3    10, 8          2,186.7 6,941  341   +0.650  152, 21.0     2, 0
I     1    2, 2           2,209.4 6,630  653   +0.810  156, 21.6     35, 13
I     2    5, 5           2,208.7 6,429  409   +1.070  139, 21.1     15, 7
I     3    19, 26         2,205.2 6,968  397   +1.010  161, 21.1     27, 10
J     1    10, 4          2,188.5 7,282  453   +0.990  157, 21.4     2, 0
J     2    19, 19         2,192.6 7,040  308   +0.770  132, 20.9     2, 0
J     3    9, 5           2,151.1 6,629  362   +0.320  154, 21.1     5, 1
K     1    5, 4           2,225.3 7,057  472   +0.290  149, 21.8     11, 1
K     2    12, 7          2,246.2 6,525  481   +1.200  141, 21.5     12, 5
K     3    12, 10         2,216.2 7,147  438   +0.940  147, 21.1     13, 3
===== ==== ============== ======= ====== ===== ======= ============= ===========

Arrangements
------------

Each step below reads the congestion reports of the arrangement before it, binned by 100 um, and the nets
that they name.

* B (the plan's first candidate) fails where the plan's review said it would (design review, row F2): 298 to
  384 edges, most of them in the 123 um gap between lane 2's state macro and its buffer (x = 1,700 to 2,200 um,
  y = 500 to 600 um), which lane 2, lane 0 and the packer all crowd, and in the 40 um west channel.
* C (lane 2's buffer in MX at y = 700 um) opens lane 2's strip; its overflow (65 to 356 edges) stands almost
  all in the 40 um west channel beside the working tile, at y = 600 to 1,000 um, where the stream input's
  registers (``smp_even``, ``queue_first``, ``pin_data``) run north from the input pins at y = 608 to 656 um to
  the predictor between the tiles.
* D: the tiles 80 um from the west core edge, as release 1.4's west channel (the north row 40 um further east).
  27 to 154 edges, now in the gap between the tiles (82 um, the predictor), the west channel at the input pins,
  the south strip's west end and the east channel beside lane 2's state macro.
* E: the input pins moved up into the tile gap and the working tile 120 um lower; the passage between the
  south-west block and the band, over lane 0's buffer, closes (130 edges), and setup fails.
* F: the working tile at y = 620 um, the input pins moved up by 470 um into the 142 um gap between the tiles,
  the south strip 60 um, and the output pins moved up by 180 um into lane 2's strip, away from the 40 um east
  channel. 16, 53 and 39 edges: the passage over lane 0's buffer (seed 2), the east end of lane 2's strip and
  the east channel (seed 3). The clock tree stage moved five to eight of lane 1's fetch registers by 73 to
  187 um on seeds 1 and 2: global placement had packed them into the pocket between the buffers of lanes 1
  and 2 (41.6 um of free rows under lane 1's buffer's read port, closed to the east by the cut corner beyond the
  reach), and the stage's sizing and legalization found no room for them there.
* G (the working tile at x = 50.12 um, lane 2's state macro in R180) moves the overflow back into the west
  channel (53 edges on seed 2); H (the working tile at y = 650 um, lane 2's buffer at y = 680 um) leaves 8 to
  113 edges, and the clock tree stage moved 57 registers of lane 1 by more than 50 um on seed 1, up to 322 um,
  out of the same pocket made 20 um taller.
* I: F with density caps of 30% in global placement over the passage (x = 690 to 840 um, y = 480 to 640 um)
  and over the east end of lane 2's strip. 2, 5 and 26 edges; the pocket's moves stay (up to 207 um).
* J: I with a cap of 40% over the pocket (x = 1,725 to 2,031 um, y = 1,126 to 1,168 um) and of 20% over the east
  channel beside lane 2's state macro. 4, 19 and 5 edges after repair, and the clock tree stage moves no
  register by more than 50 um on seeds 1 and 2, and one (372 um) on seed 3.
* K: J with two more caps (under the south-west corner of lane 0's buffer, and at the west mouth of lane 2's
  strip). 4, 7 and 10 edges, but one, five and three registers moved by more than 50 um, up to 220 um.

Choice
------

Arrangement J is committed (settings of the compact derivative at commit 95bbfac, placer seed 1). Against A on
the same seed, every arrangement of two rows and a band from C to K has 333 to 690 mm (13 to 25%) less
half-perimeter wire and 677 to 2,420 fewer repair buffers, since the lanes' logic stands in the band at its
ports and not in open areas away from them. Among them J and K leave the fewest edges over on their worst seed (19 and 10), and
J moves fewer registers in the clock tree stage (none beyond 50 um on the committed seed, against one on K's);
K's two added caps move the overflow and the register moves around rather than removing them, so J is kept.
Neither leaves zero edges over on all three seeds: the remaining edges are each one track over, at the south
strip's west end under lane 0's buffer (seed 2) and at the west mouth of lane 2's strip (x = 1,900 to 2,100
um). The pending list keeps the figure.

J on seed 1, built through routing and the ECO stage in its trial folder: setup +1.185 ns and hold +0.122 ns in
the flow's own timing, no slew or load miss, no detailed route violation; sign-off's power check alone
(``signoff run ... --only power`` on a copy of the derivative's sign-off file that names the trial's DEF and
GDS) gave 122.23 mW, with 17.87 mW in the clock group, against goals of 123.54 and 18.88 mW. F on seed 1 gave
122.1 mW in the same check. The ECO stage's move step moved no register on J, and its hold repair at a 0.05 ns
margin added 106 hold cells (453 to 559).

Pictures of the committed layout: ``doc/images/hsc_compact_congestion.png`` (global route, the edges over
marked) and ``doc/images/hsc_compact_routed.png``, from ``make compact-pictures``.
