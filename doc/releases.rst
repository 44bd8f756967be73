Releases
========

Each release of ``hsc`` is a commit of this repository from which its layout, its sign-off and its hand-off
views are rebuilt. Release 1.0 is the first tape-out, releases 1.2 and 1.4 are base-layer re-spins, 1.4 the
90 MHz grade, and releases 1.1, 1.3 and 1.7 change the function of a released layout, 1.1 with a patch on
release 1.0's routed database, 1.3 in the metal layers alone on release 1.2's spare cells, and 1.7 in the metal
layers alone on the spare cells of release 1.4's layout and of release 1.6's compact one. Releases 1.5 and 1.6
add and lay out the compact derivative. The README gives the release list with its commits, and the targets
and results of the current release.

Rebuilding a release
--------------------

You rebuild a release from a clean clone of its commit, with an empty ``build/``. ``build/`` can be a link to
an empty folder elsewhere, for example on a larger disk; without the link, ``make`` writes into the clone::

  git clone REPOSITORY hsc-1.3 && cd hsc-1.3 && git checkout 1e92001
  ln -s /path/to/an/empty/folder build
  make signoff SIGNOFF_ARGS=--release && make handoff

The same commands with ``452668c`` rebuild release 1.0, with ``4f44e77`` release 1.1, with ``ae73704``
release 1.2, with ``9fa5a51`` release 1.4, with ``2b99473`` release 1.5, with ``a2560dc`` release 1.6 and with
``29f8ac9`` release 1.7. Each section below says what the two targets build at its commit.

Sign-off's lock check compares the clone's held files with the locked copies that the sign-off command reads
(``signoff help lock``). Each release run below passed that check against the locked copies of its time. With
the copies of a later release, the lock check fails on every held file that has changed since, and sign-off
fails with it.

Release 1.0
-----------

Release 1.0, commit 452668c, is the first tape-out of the block. Its RTL was frozen at commit f1dc703, and its
outline with it. At 452668c ``make signoff`` builds and signs off release 1.0. Run 018 (51 minutes) is its
release run: SIGNOFF PASS with the release bars, the project's checks and the hand-off check passed, and the
layout came out byte for byte as signed off.

The figures come from the whole sign-off of run 017 (``make signoff SIGNOFF_ARGS=--record`` from a clean clone
of commit 55f9fc0), and the release run 018 and run 020 gave the same. Runs 017, 018 and 020 give SIGNOFF PASS
for release 1.0. The bench figures come from sign-off's bench check.

================================== ========================== ============================== =============
Target                             Limit                      Release 1.0                    Runs
================================== ========================== ============================== =============
Sign-off command                   SIGNOFF PASS               SIGNOFF PASS                   017, 018, 020
Lane time per band tile            12,000 cycles at most      8,380                          017
Input rate, bursting source        250 samples/kcycle min.    390                            017
Cells                              about 37,000 and eight     28,850 synthesized, 39,980     017
                                   SRAM macros                placed, 8 SRAMs
Starting utilization               46%                        46.00% (49.9% final)           017
Setup, ss 1.60 V 100 C, aged       0 ns                       +1.359 ns func, +17.75 ns      017
                                                              shift
Hold, every corner                 0 ns                       +0.108 ns (ff, both modes)     017
Insertion delay, slow, from pin    3.5 ns at most (3.35 ns    3.221 ns                       017
                                   before ECO)
Clock skew, slow                   0.6 ns at most             0.355 ns                       017
Clock layers above the leaves      met3 and met4, 2x width    all on met3/met4, 2x           017
Max transition, data and clock     0.75 ns and 0.5 ns         pass                           017
Clock pin slew, typical            150 ps at most             126 ps                         017
Static IR drop                     2% per rail                0.35% (6.36 mV)                017
DRC, LVS                           clean                      0 markers, clean               017
Coverage, lines and branches       90%                        99.0%, 97.5%                   017
Mutants, all and control           26 of 30, 14 of 20         28 of 30, 16 of 20             017
Clock power (estimate)             18.0 mW at most (1.2 goal) 24.3 mW                        017
Power (estimate)                   117.0 mW at most (1.2      123.1 mW                       017
                                   goal)
Global-route edges over capacity   none (closure target)      1                              014, 017
after repair
================================== ========================== ============================== =============

Release 1.0's open items are listed in the README of its release commit.

Release 1.1
-----------

Release 1.1, commit 4f44e77, is release 1.0's layout with a functional patch: IRQ_STATUS and IRQ_ENABLE bit 2
(FLAGGED) and the ID 0x48534302. At 4f44e77 ``make signoff`` builds release 1.0, patches it (``eco/flag_irq``,
``flow/patch.tcl``) and signs off both, and ``make handoff`` writes release 1.0's views in ``build/handoff``
and release 1.1's in ``build/handoff-1.1``. The patch also needs ``patch`` and the Z3 solver. Run 021 (113
minutes) is its release run: SIGNOFF PASS with the release bars, the project's checks and the hand-off check
passed, and each layout came out byte for byte as signed off.

The figures come from run 020 (commit 1b6455b), held by the release run 021 (commit 4f44e77), and runs 020
and 021 give SIGNOFF PASS for release 1.1. The patch's goals scale the synthesized change by the start
layout's cells and nets per synthesized cell and net (run 019).

================================== ========================== ============================== =============
Target                             Limit                      Release 1.1                    Runs
================================== ========================== ============================== =============
Sign-off command                   SIGNOFF PASS               SIGNOFF PASS                   020, 021
Lane time per band tile            12,000 cycles at most      8,380                          020
Input rate, bursting source        250 samples/kcycle min.    390                            020
Cells                              about 37,000 and eight     28,825 synthesized, 40,015     020
                                   SRAM macros                placed, 8 SRAMs
Starting utilization               46%                        46.00% (49.92% final)          020
Setup, ss 1.60 V 100 C, aged       0 ns                       +1.359 ns func, +17.75 ns      020
                                                              shift
Hold, every corner                 0 ns                       +0.108 ns (ff, both modes)     020
Insertion delay, slow, from pin    3.5 ns at most (3.35 ns    3.221 ns                       020
                                   before ECO)
Clock skew, slow                   0.6 ns at most             0.355 ns                       020
Clock layers above the leaves      met3 and met4, 2x width    all on met3/met4, 2x           020
Max transition, data and clock     0.75 ns and 0.5 ns         pass                           020
Clock pin slew, typical            150 ps at most             126 ps                         020
Static IR drop                     2% per rail                0.35% (6.36 mV)                020
DRC, LVS                           clean                      0 markers, clean               020
Coverage, lines and branches       90%                        98.97%, 97.52%                 020
Mutants, all and control           26 of 30, 14 of 20         28 of 30, 16 of 20             020
Clock power (estimate)             18.0 mW at most (1.2 goal) 24.35 mW                       020
Power (estimate)                   117.0 mW at most (1.2      123.12 mW                      020
                                   goal)
APB input to its register          at the pin                 617 um for ``apb_pwdata[2]``   020
Global-route edges over capacity   none (closure target)      1 (release 1.0's route)        014, 017
after repair
Frozen ports, pins, outline        unchanged                  unchanged                      020
Cells added, removed, moved by the 74, 79, 0 at most (1.1     71, 36, 0                      020
patch                              goals)
Nets rerouted by the patch         204 at most (1.1 goal)     198                            020
================================== ========================== ============================== =============

``runs/signoff.csv`` still holds the ``hsc_flag_irq`` rows that release 1.1's sign-off wrote, which the current
configuration does not read. Release 1.1's open items are listed in the README of its release commit.

Release 1.2
-----------

Release 1.2, commit ae73704, is a base-layer re-spin with release 1.1's function in the RTL, the clock tree's
power recovered, spare cells, and release 1.0's outline and pins. It keeps the outline, every pin and the
supply straps of release 1.0, so the payload top's floorplan and routing to the block stay as they are. Its
clock tree is balanced to a skew target with 188 low-power delay cells in place of 481, which brought the clock
power from 24.35 to 15.83 mW and the block's from 123.12 to 114.18 mW (sign-off's estimates, run 026). 132
groups of spare cells in the base layers serve a later fix in metal alone, and the ``apb_pwdata[2]`` register
stands at its pin.

.. image:: images/hsc_spares.png
   :width: 480

The picture is release 1.2's layout with the spare groups in green (run 026).

An earlier layout of release 1.2, without the placement's annealing, was signed off at commit 91e54ec (runs
023 and 024) and replaced before hand-off by the layout of ae73704, which meets the global route's closure
target (run 025).

From release 1.2 on, ``make signoff`` builds the release and, in a worktree under ``build/release-1.0``,
release 1.0's layout, whose DEF it checks by SHA-256 and hands to sign-off's frozen check. ``make handoff``
writes release 1.2's views in ``build/handoff``. Run 027 (41 minutes) is its release run: SIGNOFF PASS with the
release bars, the project's checks and the hand-off check passed, and both layouts came out byte for byte as
signed off. After ae73704 the flow's stages share one pair of procedures to hold cells around a legalization
(commit 28b6ee7), and a release run of e42c389 rebuilt release 1.2's layout byte for byte (run 027).
Continuous integration took 626 s on ae73704 and 633 s on e42c389.

Release 1.2 takes release 1.1's register file into the RTL (commit 5c10042). Sign-off's lock did not hold the
RTL for it, and an RTL change needed a reason from a report, a review finding or a failing test. The bench and
the test cases were held as release 1.1 has them.

The figures come from run 026 (``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit b1b5bba,
with the own checks' insertion and skew), held by the release run 027 (commit ae73704). Runs 026, 027, 029 and
030 give SIGNOFF PASS for release 1.2. Its power goals were set from the breakdown of release 1.1's power
before its first layout (run 022).

================================== ========================== ============================== =============
Target                             Limit or goal              Release 1.2                    Runs
================================== ========================== ============================== =============
Sign-off command                   SIGNOFF PASS               SIGNOFF PASS                   026, 027
Lane time per band tile            12,000 cycles at most      8,380                          026
Input rate, bursting source        250 samples/kcycle min.    390                            026
Cells                              about 37,000 and eight     28,817 synthesized, 39,948     026
                                   SRAM macros                placed (1,584 spares), 8 SRAMs
Starting utilization               46%                        45.99% (49.78% final)          026
Setup, ss 1.60 V 100 C, aged       0 ns                       +1.496 ns func, +17.56 ns      026
                                                              shift
Hold, every corner                 0 ns                       +0.108 ns (ff, both modes)     026
Insertion delay, slow, from pin    3.5 ns at most (3.35 ns    3.110 ns                       026
                                   before ECO)
Clock skew, slow                   0.6 ns at most             0.405 ns                       026
Clock layers above the leaves      met3 and met4, 2x width    all on met3/met4, 2x           026
Max transition, data and clock     0.75 ns and 0.5 ns         pass                           026
Clock pin slew, typical            150 ps at most             133 ps                         026
Static IR drop                     2% per rail                0.34% (6.09 mV)                026
DRC, LVS                           clean                      0 markers, clean               026
Coverage, lines and branches       90%                        98.97%, 97.52%                 026
Mutants, all and control           26 of 30, 14 of 20         28 of 30, 16 of 20             026
Clock power (estimate)             18.0 mW at most (1.2 goal) 15.83 mW                       026
Power (estimate)                   117.0 mW at most (1.2      114.18 mW                      026
                                   goal)
Spare cells                        1% of placed cells, in     3.97%, 132 groups, every       026
                                   every region               region
APB input to its register          at the pin                 51.7 um at most, 43.9 um for   026
                                                              ``apb_pwdata[2]``
Global-route edges over capacity   none (closure target)      0 (one draw, run 025)          025, 026
after repair
Frozen ports, pins, outline        unchanged                  unchanged                      026
================================== ========================== ============================== =============

Open, none of it against the requirements' targets:

* The global route meets its closure target of no edge over its adjusted capacity on the committed draw of
  the placement's annealing only: seeds 2 and 3 of the same step left one edge after the repair, each one
  track over in a lane's byte FIFO (run 025). The byte FIFOs' bank registers (``sedfxtp_1``) and read
  multiplexers stay at the edge of what the channels hold, and a change to the placement can bring such an
  edge back. The detailed router has closed every such edge with no violation.
* After the recovery the leaf nets, the registers' own clock pins, are the largest part of the clock power
  (5.9 of 15.8 mW, run 026), against 4.5 mW in the trees behind the gates. Gating enabled register groups
  in the RTL, the byte FIFOs' banks first, is the next step. Release 1.2 adds no clock gate, because the
  leaf nets were a quarter of the clock when the goals were set and the goals are met without it.
* The balance ends at 0.281 ns of placed spread against its 0.23 ns target. Every branch that is still early
  has 0.12 to 0.28 ns of room below the latest sink, less than the 0.28 ns of the smallest branch delay cell
  (run 026). The routed skew is 0.405 ns against the 0.6 ns limit. ``signoff/pending`` lists this miss.

Release 1.3
-----------

Release 1.3, commit 1e92001, is release 1.2's layout with CTRL.HALT_ON_ERROR and the ID 0x48534303, changed
in the metal layers alone on 16 of its spare cells. It is signed off against its own configuration,
``signoff/hsc_halt_on_error.toml`` at its release commit, whose goals were committed from the plan's bound
before its first layout run (commit 619866d). Its targets and results, from the recorded whole run 029 and
the release run 030, which give SIGNOFF PASS for it, with run 026's sign-off of release 1.2's layout, which the
change keeps:

==================================== =========================== ============================================= ========
Target                               Limit or goal               Release 1.3                                   Runs
==================================== =========================== ============================================= ========
Sign-off command                     SIGNOFF PASS                SIGNOFF PASS, release bars in run 030         029, 030
Lane time per band tile              12,000 cycles at most       8,380                                         029
Input rate, bursting source          250 samples/kcycle min.     390                                           029
Cells, utilization, as in 1.2        about 37,000, 8 SRAMs, 46%  39,948 placed, 8 SRAMs, 45.99% (49.78% final) 026, 029
Setup, ss 1.60 V 100 C, aged         0 ns                        +1.496 ns func, +17.563 ns shift              029
Hold, every corner                   0 ns                        +0.105 ns (ff)                                029
Insertion delay, skew, ``core_clk``  3.5 ns, 0.6 ns at most      3.110, 0.402 ns (own check, slow)             029
Insertion delay, skew, ``apb_pclk``  3.5 ns, 0.6 ns at most      1.395, 0.299 ns (own check, slow)             029
Clock layers above the leaves        met3 and met4, 2x width     own check passed                              029
Max transition, data and clock       0.75 ns and 0.5 ns          pass (after run 028's first two trials)       028, 029
Clock pin slew, typical              150 ps at most              133 ps on release 1.2, not reported for 1.3   026
Static IR drop                       2% per rail                 0.34% (6.09 mV)                               029
DRC, LVS, antenna                    clean                       0 markers, clean, 0 nets                      029
Coverage, lines and branches         90%                         98.97%, 97.52%                                029
Mutants, all and control             26 of 30, 14 of 20          28 of 30, 16 of 20                            029
Power, clock power (estimate)        117.0, 18.0 mW (1.2 goals)  114.19, 15.83 mW                              029
Cells added, removed, moved, resized 0, 0, 0, 0 (1.3 goals)      0, 0, 0, 0                                    029
Nets rerouted                        138 at most (1.3 goal)      42                                            029
Frozen layers, clock tree, pins      unchanged                   unchanged, the spare flop's clock excepted    029
Masks, LEF against release 1.2       metal only, pins unchanged  mcon, met1 to met4 and vias, LEF identical    029, 030
Spare cells used, scan chain 7       all eight chains shift      16 of 1,584 (groups 5, 6, 29), 229 flops      028, 029
==================================== =========================== ============================================= ========

Figures through an SRAM, the power and the IR drop rest on the SRAMs' typical view and are estimates.

At 1e92001 ``make signoff`` also applies ``eco/halt_on_error`` to copies of ``rtl/`` and ``tb/``, maps the
change onto the spare cells of release 1.2's routed database (``flow/spare_eco.tcl``), and signs off release
1.2 and release 1.3 side by side. ``make handoff`` writes release 1.3's views in ``build/handoff-1.3`` with the
comparisons against release 1.2's. Run 030 (58 minutes) is its release run: SIGNOFF PASS with the release bars
for both configurations, the project's checks and the hand-off check passed, release 1.2's layout byte for
byte as run 026's and release 1.3's as run 029's. The commit also has ``make halt-eco`` (the change on the
spare cells), ``halt-checks`` (the own checks on its layout), ``halt-unit-collision`` and
``halt-unit-collision-fault``, ``halt-eco-fault`` and ``halt-floorplan-fault`` (the stage and the floorplan
check on planted faults), ``gds-layers-fault`` (the GDS comparison on a planted base-layer edit) and
``halt-picture``.

For release 1.3, sign-off's lock held the RTL in ``rtl/``, the benches in ``tb/`` and the test cases as
release 1.2 has them, because a metal-only change leaves the frozen design's RTL as it is. The change's RTL
and bench patches stood in ``eco/halt_on_error`` and were applied to copies under ``build/halt_on_error``.

Continuous integration took 705 s from a clean clone of commit a26f107 with an empty HOME, with release 1.3's
bench and unit benches in it, and 760 s on 9c9eb70. After 1e92001 the change stage lost an unused variable
(commit 5fb507a), and its rerun rebuilt release 1.3's DEF byte for byte (52e08dacd545, with the same spares
and chains; no whole sign-off ran on it). The abstract comparison reads a LEF field in one place (commit
e7456f5), with the same output on both releases' LEFs and on planted changes. Up to commit 0cf6415 the other
later commits changed only the README, the integration notes and the run records. Commit 00a9548 then folded
release 1.3's RTL and bench patches into ``rtl/`` and ``tb/`` for release 1.4, and release 1.3's folder, make
file and sign-off configuration stay at its release commit.

Open, none of it against the requirements' targets:

* Release 1.3's mutant draw put no mutant in the logic that the change adds. That logic is held by the
  bench's halt runs and the collision unit bench with its planted fault, not by the mutant bars.
* Release 1.3's top-level runs do not sweep a header across the edges after an error where the clocks' phase
  decides the halt (14 to 21 ``core_clk`` edges), and they test each reset between the error and the halt only
  in the collision unit bench. A stopped ``apb_pclk`` is not tested. The bench's one-cycle allowance for
  ``s_axis_tready`` after a beat 511 without ``s_axis_tlast`` was not seen to fail on its own.
* The change stage reads release 1.2's layout by its cell names (``eco/halt_on_error/spares.tcl``), which hold
  only for the start layout that ``start.sha256`` names. Sign-off's equivalence check proves the result.
* Groups 5 and 6, the spare groups nearest the register file, are now partly used. A later change there finds
  one NAND, one NOR, a multiplexer and a flop left in group 5 and one NOR, an AOI and a buffer in group 6. The
  next groups (7, 25 and 29) lie 150 to 300 um from the register file's logic, so their taps need buffers.
* The change stage's incremental global route logs no count of gcell edges over capacity, so release 1.3's
  global-route overflow was not measured in runs 028 to 030 (run 030).
* ``runs/signoff.csv`` held the ``hsc_halt_on_error`` rows of run 029 and the ``hsc_flag_irq`` rows of release
  1.1 until release 1.4's record run (commit 4bbb6cd) dropped them.

Release 1.4
-----------

Release 1.4, commit 9fa5a51, is the 90 MHz grade: a base-layer re-spin from the RTL with release 1.3's function
folded into ``rtl/`` and ``tb/`` (commit 00a9548), the core clock at 11.111 ns, release 1.0's outline, ports,
pins and pin order, and no more energy per cycle than release 1.2. Its goals (period at most 11.111 ns, power
at most 137.0 mW, clock power at most 19.0 mW) were committed before its first layout (commit 7fe2362). The
README gives its targets and results.

At 9fa5a51 ``make signoff`` builds release 1.4's layout, release 1.0's layout in a worktree of 452668c for the
frozen check, the whole sign-off and the project's own checks; ``make handoff`` writes the views in
``build/handoff`` and rebuilds release 1.3's abstract and timing views in a worktree of 1e92001 for the
comparisons (its DEF checked against 52e08dacd545...).

Runs: 031 (the first synthesis and layout at 11.111 ns, with the path classes and the plan), 032 (the byte FIFO
clock gates, the placement and global-route trials, the clock skew and clock power trials), 033 (the recorded
whole sign-off, from a clean clone of 6931232) and 034 (the release run).

After 9fa5a51, commit 6601986 keeps one test of a leaf-level clock gate for the clock tree stage and the test
enable tree and simplifies the ECO stage's leaf cells, and commit d487aa5 builds the worktrees of releases 1.0
and 1.3 with one recipe; the flow then rebuilt release 1.4's DEF byte for byte (d2caaecdce60...), and release
1.0's and release 1.3's DEFs matched their SHA-256.

Release 1.5
-----------

Release 1.5, commit 2b99473, adds the compact derivative, ``hsc_compact``: release 1.4's RTL, benches,
90 MHz grade and pin order in a 3:2 die of 2,468.40 x 1,645.60 um (4.062 mm2 against 5.314 mm2) at 60.05%
starting utilization, laid out from the floorplan up by the same flow (``make ... PRODUCT=hsc_compact``, folder
``build/flow-compact``). Release 1.4, ``hsc``, stays a product, and the flow still builds its DEF byte for byte
(d2caaecdce60...). The derivative's goals (power at most 123.54 mW and clock power at most 18.88 mW, release
1.4's figures) and its frozen check of ports and pin order against release 1.4's routed DEF were committed
before its first layout (commit f6703b7); the plan and its review before it too (commits e8079d7, 5047455 and
the review rows C1 to C11). The README gives both products' targets and results.

At its release commit ``make signoff`` builds both products, release 1.0's layout (452668c) for hsc's frozen check
and release 1.4's layout (9fa5a51, DEF checked against d2caaecdce60...) for the derivative's, and runs both
sign-offs and the project's own checks side by side; ``make handoff`` writes hsc's views in ``build/handoff``
against release 1.3's and the derivative's in ``build/handoff-compact`` against release 1.4's, which release
1.4's own make writes in its worktree.

Runs: 035 (the first compact layout), 036 (the floorplan and ECO trials), 037 (the hold cells by class and
cause, and the scan stitch by leaf-level gate), 038 (the duty cycle of both layouts), 039 (the recorded whole
sign-off of both products) and 040 (the release run).

Not signed off for the derivative: its power goal (124.55 mW against 123.54 mW) and zero overflow after global
route on three draws of the placer (22 gcell edges on the committed one); the pending list keeps both with
their figures.

Release 1.6
-----------

Release 1.6, commit a2560dc, keeps release 1.4 (``hsc``, DEF d2caaecdce60...) and lays the compact derivative
out again with a macro arrangement of its own: two macro rows against the north and south edges, their busier
ports facing one central band that runs from the stream input on the west to the output on the east, the two
tiles one above the other at the west end, and lane 2's buffer at the band's east end, its body partly beyond
the clock reach (specification, section Compact derivative, Macro arrangement of release 1.6). The RTL,
benches, test cases, both limits files, the outline and the 60% starting utilization are release 1.5's. The
stream input pins move up the west edge by 470 um and the stream output pins up the east edge by 180 um, each
group in its order; every other pin stands where release 1.5 has it.

At its release commit ``make signoff`` builds both products, release 1.0's layout for hsc's frozen check and
release 1.4's for the derivative's; ``make handoff`` writes hsc's views against release 1.3's and the
derivative's against release 1.4's and, from this release on, against release 1.5's compact views, which
release 1.5's own make writes in a worktree at 2b99473 after its DEF (95bbfac65800...) is checked byte for
byte: a pin-move table and the port arcs at each corner.

Runs: 042 (the diagnosis of release 1.5's compact layout), 043 (eleven arrangements at global route on three
placer seeds), 044 (the recorded sign-off of the committed layout, with the before-and-after table) and 045
(the release run).

Both products gave SIGNOFF PASS with the release bars (run 045). Not met for the derivative: zero overflow
after global route on three draws of the placer; the committed layout leaves 3 gcell edges one track over, and
seeds 2 and 3 leave 4 and 11 (pending list). The detailed router leaves no violation. For that target the
derivative is not counted as signed off.

Release 1.7
-----------

Release 1.7, commit 29f8ac9, makes the core hand TILE_CYCLES_MAX across again after an APB reset alone,
as a change in the metal layers alone on the spare cells of both products' released layouts: release 1.4's
(DEF d2caaecdce60...) and release 1.6's compact one (87dd9601f28e...) (specification, section TILE_CYCLES_MAX
after an APB reset). The RTL and bench change stands as patches in ``eco/cycles_max``, which make applies to
copies of ``rtl/`` and ``tb/``, and the stage connects four spare flops, seven spare gates and two spare buffers
in each layout. Every cell, pin, strap and the outline stay as released, and eight metal masks change.

At its release commit ``make signoff`` builds both products and their changed layouts, release 1.0's layout
for hsc's frozen check and release 1.4's for the derivative's, and signs off all four; ``make handoff`` writes
the changed layouts' views, compared as in release 1.6 and also with the views of each start layout and, layer
by layer, with its GDS.

Runs: 046 (the change's trials and the recorded sign-off of both changed layouts, with the before-and-after
table) and 047 (the release run).

Both changed layouts gave SIGNOFF PASS with the release bars (run 047). The derivative's zero overflow after
global route on three draws of the placer, a target of release 1.6 that the change keeps, is still missed, so
it is not counted as signed off.
