012 Sign-off of the routed design
=================================

``make signoff SIGNOFF_ARGS=--record`` rebuilt the stages whose inputs had changed, merged the GDS, ran the
whole sign-off with eight jobs in 34 minutes and then the project's own checks on the final netlist and
layout. The run wrote ``runs/signoff.csv``. It is the second whole run on a routed layout; the first, and
what it found, is in run 010.

::

  PASS  antenna      1 of 1 items passed, 174 s
  PASS  electrical   19 of 19 items passed, 292 s
  PASS  slack        45 of 45 items passed, 306 s
  PASS  clocks       16 of 16 items passed, 510 s
  PASS  routing      6 of 6 items passed, 546 s
  PASS  ir           2 of 2 items passed, 663 s
  PASS  lvs          11 of 11 items passed, 1141 s
  PASS  drc          3 of 3 items passed, 1921 s
  SIGNOFF PASS hsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's figures
------------------

================================= ============= ============= =============
Figure                            ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
================================= ============= ============= =============
Setup slack, func                 +1.219 ns     +4.717 ns     +5.358 ns
Setup slack, shift                +17.971 ns    +18.509 ns    +18.691 ns
Hold slack, func                  +0.409 ns     +0.233 ns     +0.121 ns
Hold slack, shift                 +0.409 ns     +0.240 ns     +0.121 ns
Mean core_clk arrival (derated)   3.545 ns      1.976 ns      1.321 ns
================================= ============= ============= =============

================================= =================================================
Figure                            Value
================================= =================================================
Clock skew (sign-off's reading)   0.523 ns
Clock pin slew, typical           138 ps (limit 150)
Port skew                         0.253 ns
Static drop                       6.2 mV, 0.35% (limit 2%)
Power                             112.5 mW, of which 66.7 mW in the SRAMs
Router violations, DRC, LVS       0, 0, 0
Utilization                       49.6% (46.0% at the start)
Placed cells, cell area           39,198, 501,861 um2
Wire                              2,498,556 um
================================= =================================================

Paths through the SRAMs rest on their typical view and are estimates, and so are the power and the static
drop, which take 5 mW for each macro.

Project checks
--------------

=============================== =========== ==========================================================
Check                           Result      Figure
=============================== =========== ==========================================================
``make clock-tree``             FAIL        insertion 3.508 ns (limit 3.5), skew 0.480 ns (limit 0.6),
                                            slow corner, maximum RC, from the pin; derated 3.924 ns
``make clock-layers``           PASS        598 nets above the leaf level on met3 and met4 at double
                                            width; 1,290 um of pin access within 6 um of the pins
``make capture-hold``           PASS        200 capture registers; worst slack 0.328 ns slow, 0.595 ns
                                            typical, 0.712 ns fast
``make utilization``            PASS        46.00% at the start, 49.58% final
``check-reset``, ``check-scan`` PASS        scan check on the final netlist
``check-sdc``                   PASS
=============================== =========== ==========================================================

The clock tree check passed during the run, when it still read the routes with the platform's extraction
rules and counted from the driver outside the pin (3.435 ns); the figure above is from the check as it now
stands (run 009), on the same layout.

Open
----

- The insertion delay of core_clk misses the limit by 8 ps (run 009). The block is therefore not signed
  off by the project's own checks, although sign-off passes.
- The global route leaves 13 gcell edges over the adjusted capacity by one track each (run 010); the
  detailed route closes them.
- The run is on the RTL, constraints and flow of commit d73e7e4; a later change of any of them needs
  another run.
