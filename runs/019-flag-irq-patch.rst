019 Release 1.1 patch on the routed release 1.0 database
=========================================================

Release 1.1 adds IRQ_STATUS and IRQ_ENABLE bit 2 (FLAGGED) and moves the ID to 0x48534302. The change is
``eco/flag_irq/rtl.patch``, applied with the bench patch to a copy of the sources in ``build/flag_irq/src``.
The copy was synthesized with the release's settings, and the patch stage ``flow/patch.tcl`` brought the changed
logic into the routed database of release 1.0. This record covers the runs of that stage, on the working tree
between commits fb8dd4d and 3122ade; the whole sign-off of the result is run 020.

Start
-----

The patch stage starts from ``build/flow/12_eco.odb`` of release 1.0. Before it runs, make checks its DEF
against ``eco/flag_irq/start.sha256``::

  build/flow/12_eco.def: OK
  4ccebae448e89df7a43b8ced440c99bcf1ace314e822b33256e67f4cf070b520  build/flow/12_eco.def

This is the SHA-256 of the DEF of runs 017 and 018, so the start is release 1.0's database byte for byte. The
RTL in ``rtl/`` is the locked RTL of release 1.0 (``signoff lock`` passes), and the flow's stamps showed no
changed input, so ``make gds`` redid only the GDS. A copy of that DEF with one character changed fails the
check (``sha256sum -c``: ``build/flow/12_eco.def: FAILED``), and the stage then does not run.

Synthesis difference
--------------------

The patched copy synthesized to 28,825 cells and 8,766 registers, against 28,850 cells and 8,763 registers for
release 1.0. ``scripts/eco_cones.py`` compares the two netlists register by register. Three ways of finding the
changed registers were tried:

======================================= ================================================================
Comparison                              Registers found changed
======================================= ================================================================
Structure of each input's cone          6,593: synthesis had rebuilt shared logic (reset buffers and
                                        decoders) in another shape, so equal functions looked different
Values over 2,048 random patterns       37, of which 33 only had another drive strength; with sizes
                                        ignored, 4 (the three new registers and ``apb_irq``)
Random patterns, and a solver proof for 7: ``apb_prdata[2:0]`` and ``apb_irq`` changed, three new registers
the register file's 294 registers
======================================= ================================================================

Random patterns missed ``apb_prdata[1:0]``, whose change shows only when the address decodes to the ID, one
address in 1,024, and ``apb_prdata[2]``. Every register of the register file, the only unit that the patch
touches, is therefore proved by the solver, which also found those three. The rest rest on random patterns, and
sign-off's equivalence and RTL checks of the final netlist judge the whole design.

::

  eco cones: 294 registers of u_regs. checked by the solver, 3 inputs differ
  eco cones: 7 registers to change (3 new), 0 removed, 0 output ports changed
  eco cones: new cones: 49 logic cells; old cells read only by the changed pins: 4
  eco cones: start layout: 39988 cells and 40671 nets against 28858 and 29572 synthesized, ratios 1.386 and 1.375
  eco cones: synthesized change: cells_added 53, cells_removed 57, nets_rerouted 148
  CHANGE BOUNDS: cells_added 74, cells_removed 79, cells_moved 0, nets_rerouted 204

The change's goals in ``signoff/hsc_flag_irq.toml`` are these bounds. They scale the synthesized change (49
cone cells, 3 registers and the input buffer of ``apb_pwdata[2]``; the 57 cells of the old cones, of which only
some can go; the 148 nets at those cells) by the start layout's own cells and nets per synthesized cell and net.
The first patch run (below) had been made before the goals were written, and its figures (53 cells added, 36
removed, 180 nets rerouted) were known when the scaling was chosen; the synthesis-only bound of 148 nets would
have failed it. The goals have not been changed since they were committed (f9dbfef).

Patch runs
----------

Each run took about a minute on eight routing threads.

=== ============================================================== ================================================
Run What changed                                                   Result
=== ============================================================== ================================================
a   First run                                                      Stopped: a new register's scan enable pin
                                                                   could not join the planned ``scan_en`` tree,
                                                                   whose nets are dont_touch (ODB-0373)
b   The mark is lifted for each connection and set again           Stopped: a removed net was read again in the
                                                                   sweep; instance names lacked the database's
                                                                   escaped brackets
c   Names as the database spells them; the sweep keeps net names   Routed with 0 violations and no antenna fault;
                                                                   frozen: 53 added, 36 removed, 180 nets
                                                                   rerouted; logic changed at 10 registers
d   The three new registers form one segment of chain 7 ahead of   Logic changed at 8 registers (one existing scan
    IRQ_ENABLE[0], in place of one each ahead of its like register input in place of three)
e   Run d in sign-off (logic, layout, decks, timing)               electrical failed: 56 pins over the 0.75 ns
                                                                   slew limit at the slow corner, worst 1.38 ns
                                                                   at ``flag_irq_cell32904/A1``
f   Slew and load repaired on the new nets alone, with every start 18 buffers and 6 new cells resized; electrical
    cell and net held                                              passes; frozen: 71 added, 36 removed, 0 moved,
                                                                   0 resized, 198 nets rerouted
=== ============================================================== ================================================

In run e the cone cells still had synthesis's smallest sizes, and the address decode of the read data drove
wires across the register file; at the placement estimate the flow showed no slew check. The stage now
repairs slew and load with a 20% margin after it legalizes the new cells, with every cell and net of the start
marked dont_touch for the repair, and legalizes the buffers with the start held.

Figures of run f, the layout that run 020 signs off:

================================ =============== ===============================================
Figure                           Run f           Goal
================================ =============== ===============================================
cells_added                      71              at most 74
cells_removed                    36              at most 79
cells_resized                    0
cells_moved                      0               at most 0
nets_rerouted                    198             at most 204
Router violations                0
Antenna faults (open checker)    0
Fillers taken out and put back   215,300 and 215,211, and the gaps filled again
================================ =============== ===============================================

Of the 198 nets, 53 are new, 36 went with the removed cells, 66 changed their pins and 25 only had their
wires moved by the router beside the new ones (a count of run c's DEF against the start). Among the 25 is the
upper clock net ``clock_apb_root_registers_clock``; the clock-layer check still passes on the patched layout.

Checks of run f
---------------

The project's own checks on the patched layout and netlist, each in its own session (``make flag-irq-checks``
runs the same commands):

* clock tree: PASS, ``apb_pclk`` insertion 1.764 ns and skew 0.200 ns;
* clock layers: PASS, 1,006 clock nets above the leaf level on met3 and met4 at double width;
* capture hold: PASS, worst 0.451 / 0.662 / 0.748 ns at ss / tt / ff;
* utilization: PASS, 49.92% final;
* check-scan: PASS, chain 7 returns the pattern after 228 shifts, the other chains as in release 1.0;
* check-reset on the patched RTL: PASS.

These figures are of run d; run f's own are in run 020.

Later commits (a78c696, 4343ab3) evaluate the Liberty functions for the patterns and the solver from one
parser, and make the stage stop if any start cell moved or changed size after its last legalization. The
cones and the patched DEF came out byte for byte the same (34f77169fddc). A copy of the stage that moves one
held cell by one site before the count stops with ``patch: 1 cells of the start moved or changed size``, and
the parser refuses ``(A&B``, ``A&&`` and ``A)``.

Not checked here
----------------

The whole sign-off of the patched layout, with bench, coverage, mutants and the hand-off views, is run 020.
