Run 029: whole sign-off of releases 1.2 and 1.3
===============================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean clone of commit 6fa0b3d, with an empty ``build/``, in
40 minutes 50 seconds. It rebuilt release 1.2's flow, release 1.0's layout
in its worktree (DEF checked by SHA-256 against 4ccebae448e8...), release 1.3's patched copy, its synthesis, its
changed registers, its mapped terms and the change on the spare cells, and then ran both sign-offs side by side
(7 jobs each) and the project's own checks on both layouts.

* Release 1.2's DEF came out byte for byte as run 026's (SHA-256 a4c22b9e57ed...), and release 1.3's as the
  working tree's trial c of run 028 (52e08dacd545...).
* ``signoff run signoff/hsc.toml``: SIGNOFF PASS, 30 checks passed, with rebuilt, levels, faults and record not
  applicable (a record run writes its figures).
* ``signoff run signoff/hsc_halt_on_error.toml``: SIGNOFF PASS, 30 checks passed, the same four not applicable.
  It wrote 18 figures of ``hsc_halt_on_error`` to ``runs/signoff.csv``; release 1.2's rows were unchanged.
* Own checks, release 1.2 and release 1.3 alike: clock tree, clock layers, SRAM capture hold, utilization, the
  four-state reset check, the scan shift of the eight chains, the SDC targets and the floorplan and scan check
  passed.

Release 1.3 against release 1.2
-------------------------------

=================================== ========================== ==========================
Figure                              Release 1.2                Release 1.3
=================================== ========================== ==========================
Spare cells used                    0 of 1,584                 16 (groups 5, 6, 29)
Cells added, removed, moved,        (base-layer re-spin)       0, 0, 0, 0 (goals 0)
resized
Nets rerouted                                                  42 (goal 138 at most)
Frozen base layers, ports, pins,                               0 changes; clock tree 1,
pin order, outline, via4, met5                                 the excepted spare flop
Wire length                         2,653,313 um               2,655,688 um (+2,375 um)
Vias                                359,656                    359,849 (+193)
Wire by layer met1 to met4 (um)     978,249, 811,766,          978,954, 812,466,
                                    629,833, 233,466           630,593, 233,676
Registers                           8,766                      8,767
``apb_pclk`` insertion, skew (own   1.393 ns, 0.302 ns         1.395 ns, 0.299 ns
check, ss)
``apb_pclk`` mean arrival at ports  1.388, 0.773, 0.523 ns     1.390, 0.775, 0.523 ns
(ss, tt, ff)
``core_clk`` insertion, skew (own)  3.110 ns, 0.405 ns         3.110 ns, 0.402 ns
Setup, func and shift, ss           +1.496 ns, +17.563 ns      +1.496 ns, +17.563 ns
Hold, ff                            +0.108 ns                  +0.105 ns
Slew, capacitance, fanout           pass                       pass
DRC (KLayout deck, 236 rules)       0 markers                  0 markers
LVS                                 clean                      clean, 294,278 instances,
                                                               40,970 nets, 178 ports
Antenna                             0 nets                     0 nets
Power, clock power (estimate, tt)   114.18 mW, 15.83 mW        114.19 mW, 15.83 mW
Static IR drop                      0.34% (6.09 mV)            0.34% (6.09 mV)
Coverage, lines and branches        98.97%, 97.52%             98.97% (1,544 of 1,560),
                                                               97.52% (630 of 646)
Mutants, all and control            28 of 30, 16 of 20         28 of 30, 16 of 20
Equivalence, rtl check              pass                       pass
Scan chain 7                        228 flops                  229 flops
GDS layers that differ (hand-off                               ``mcon``, ``met1``, ``via``,
of this layout)                                                ``met2``, ``via2``, ``met3``,
                                                               ``via3``, ``met4``; no base
                                                               layer
LEF                                                            identical
=================================== ========================== ==========================

The hold slack of release 1.3 is 2 ps less than release 1.2's at its worst endpoint, which the change does not
touch: the extraction of the rerouted neighbours moves it. Every power and SRAM figure rests on the SRAMs'
typical view. The goals of release 1.3 held as committed before its first layout run (619866d): no cell added,
removed, moved or resized, 42 of at most 138 nets rerouted.

The mutants of release 1.3 drew none in the changed logic, and the six survivors are release 1.0's; the
register file's new behaviour is held by the bench and the collision unit bench with its planted fault
(verification plan, section Release 1.3). The GDS and LEF rows come from ``make handoff`` run afterwards in
the same clone (16 minutes, hand-off check PASS for both releases), with the Liberty comparison of the APB
ports run by hand there with ``scripts/liberty_compare.py``, which commit c3a9ac1 then added to ``make
handoff``; run 030's hand-off gave the same files.

Not run here: the release bars (run 030).
