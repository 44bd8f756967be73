041 Sign-off excerpts at the final commit
=========================================

The whole sign-off of both products again, at the final commit 06d44e3 (whose layouts are release 1.5's), so
that the records hold the reports' own lines. Runs 039 and 040 give their figures but no excerpt.

Run
---

``make signoff`` without ``--record`` or ``--release``, in the working tree at 06d44e3 with a new, empty build
folder, on 15 cores. It rebuilt both products' layouts and release 1.4's layout for the compact derivative's
frozen check. It then ran both whole sign-offs side by side (7 jobs each) and the project's own checks. It took
17 minutes (1,031 s) and ended with exit status 0. Both DEFs are run 040's byte for byte (hsc d2caaecdce60...,
hsc_compact 95bbfac65800...).

hsc
---

Excerpt of sign-off's log (the other 18 checks passed as well)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        16 of 16 items passed, 35 s
  PASS  frozen       4 of 4 items passed, 165 s
  PASS  slack        45 of 45 items passed, 186 s
  PASS  clocks       16 of 16 items passed, 258 s
  PASS  equiv        6 of 6 items passed, 289 s
  PASS  power        4 of 4 items passed, 292 s
  PASS  rtl          7 of 7 items passed, 405 s
  PASS  lvs          11 of 11 items passed, 513 s
  PASS  mutants      2 of 2 items passed, 522 s
  PASS  drc          3 of 3 items passed, 858 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults

Figures: power 123.54 mW, setup slack 0.482 ns, hold slack 0.117 ns.

hsc_compact
-----------

Excerpt of sign-off's log (the other 21 checks passed as well)::

  PASS  slack        45 of 45 items passed, 113 s
  PASS  frozen       2 of 2 items passed, 154 s
  PASS  clocks       16 of 16 items passed, 181 s
  PASS  routing      6 of 6 items passed, 254 s
  PASS  power        4 of 4 items passed, 286 s
  PASS  ir           2 of 2 items passed, 320 s
  PASS  lvs          11 of 11 items passed, 460 s
  PASS  drc          3 of 3 items passed, 695 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail power_mw: 124.55 (at most 123.54) [open: ...]
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF OPEN hsc_compact (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults

Figures: power 124.55 mW, setup slack 0.851 ns, hold slack 0.104 ns. The bracket holds the pending row's
reason, shortened here.

Own checks
----------

Excerpts of the project's own checks, from each product's log::

  hsc:         clock tree: core_clk: insertion 3.397 ns (limit 3.5), skew 0.555 ns (limit 0.6)
  hsc:         clock tree: apb_pclk: insertion 1.814 ns (limit 3.5), skew 0.330 ns (limit 0.6)
  hsc:         utilization: start: 29324 cells, 354615 um2, utilization 45.78% (target 46%)
  hsc:         utilization: final: 41387 cells, 508595 um2, taps 50679 um2, utilization 49.70%
  hsc_compact: clock tree: core_clk: insertion 3.150 ns (limit 3.5), skew 0.433 ns (limit 0.6)
  hsc_compact: clock tree: apb_pclk: insertion 1.266 ns (limit 3.5), skew 0.233 ns (limit 0.6)
  hsc_compact: utilization: start: 29324 cells, 354615 um2, utilization 60.05% (target 60%)
  hsc_compact: utilization: final: 42044 cells, 512151 um2, taps 33107 um2, utilization 64.84%

On both products, the reset check, the scan shift, the SDC check, clock layers, capture hold at every corner,
utilization and the floorplan check passed.

Outcome
-------

The result is the same as run 039's. hsc is signed off. hsc_compact is not: its power goal stays open, with the
row in the pending list, and so does its global route (run 036).
