Run 030: release 1.3
====================

Release 1.3 was rebuilt and signed off from a clean clone of its release commit, 1e92001, with an empty
``build/``::

  make signoff SIGNOFF_ARGS=--release && make handoff

The two commands took 58 minutes 30 seconds: the flow, release 1.0's layout, release 1.3's change, both
sign-offs side by side, the own checks, and the hand-off of both releases with its comparisons. Sign-off's lock
check compared the clone's held files with the locked copies of that time.

::

   SIGNOFF PASS hsc: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS hsc_halt_on_error: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed (hsc), 2 of 2 (hsc_halt_on_error)
   PASS  record       20 of 20 items passed (each configuration)
   PASS  goals        9 of 9 items passed: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0),
                      nets_rerouted 42 (at most 138)
   PASS  frozen       9 of 9 items passed: base_layers 0 changes, clock_tree 0 changes beyond the excepted flop,
                      layer/via4 0 changes, layer/met5 0 changes

* The DEFs came out byte for byte: release 1.2 a4c22b9e57ed... (run 026's), release 1.3 52e08dacd545... (run
  029's), and release 1.0's 4ccebae448e8..., which ``make`` checked before the frozen check of release 1.2.
* The own checks passed on both layouts: clock tree, clock layers, SRAM capture hold, utilization, the
  floorplan and scan check (release 1.3's with its 16 used spares), the four-state reset check, the scan shift
  of all eight chains (chain 7 at 229 flops in release 1.3) and the SDC targets.
* ``make handoff`` wrote release 1.2's views in ``build/handoff`` and release 1.3's in ``build/handoff-1.3``:
  GDS, LEF, netlist, SDC, and Liberty and SPEF at three corners, with the reports. The hand-off check passed on
  both, and each view's SPEF matched its sign-off run within 0.00% (466.73 pF at ss for release 1.3).

Comparisons with release 1.2
----------------------------

* LEF: ``LEF IDENTICAL`` (178 pins, 324 pin shapes and 81 obstruction shapes in each).
* GDS, layer by layer over the flat top cell (``scripts/gds_layers.py``, 300 s on 4 threads): 53 layers, base
  layers that differ none, ``li1``, ``via4`` and ``met5`` the same. The layers that differ, all inside (561, 18)
  to (840, 312) um:

  ::

     67/44    mcon.drawing    metal   6348542 -> 6348558 shapes     1.8496 um2 XOR
     68/20    met1.drawing    metal   5471047 -> 5471233 shapes   170.5542 um2 XOR
     68/44    via.drawing     metal   1602264 -> 1602361 shapes     5.3325 um2 XOR
     69/20    met2.drawing    metal   3501202 -> 3501473 shapes   179.9463 um2 XOR
     69/44    via2.drawing    metal    137586 -> 137640 shapes      3.8400 um2 XOR
     70/20    met3.drawing    metal    400713 -> 400860 shapes    370.3009 um2 XOR
     70/44    via3.drawing    metal    101036 -> 101062 shapes      1.0400 um2 XOR
     71/20    met4.drawing    metal     95057 -> 95098 shapes      64.4334 um2 XOR
     gds layers: PASS, no base layer differs

  The comparison was seen to fail on a copy of release 1.2's GDS with one poly rectangle added (``make
  gds-layers-fault`` on the working tree's build of release 1.2, 302 s: ``gds layers: FAIL, base layers differ:
  poly.drawing 66/20``), and to pass on a copy with one ``met2`` rectangle added, naming ``met2`` alone.
* Liberty, the APB ports (``scripts/liberty_compare.py``): 281, 279 and 279 differences at ss, tt and ff, every
  one a few picoseconds. At ss the clock-to-output arcs moved by -4.5 to +13.9 ps, the setup constraints by
  -4.2 to -0.8 ps, the hold constraints by +1.0 to +3.6 ps, the ``apb_pclk`` clock tree path by +0.8 to +2.9
  ps and pin capacitances by 0.4 fF at most. The files are the same as those of run 029's layout.

Global-route overflow
---------------------

The change stage routes the touched nets with an incremental global route, whose log gives no count of gcell
edges over their adjusted capacity, and the stage counts none from its congestion report. Release 1.3's
overflow was therefore not measured, in this run or in runs 028 and 029, and the run table leaves their
overflow cells empty, as it does for every figure that a run did not measure. The detailed router left no
violation (run 028), and sign-off's routing and DRC checks passed in runs 029 and 030.

Not run here: the continuous integration, which ran on 9c9eb70 (760 s) and on the final commit (README).
