038 Duty cycle of the core clock
================================

``core_clk`` had no duty-cycle bound (design review, row N3), and the SRAM reads after the falling edge were timed
at a high phase of 50%. This run times both routed layouts with the high phase at 45% and at 55% of the
11.111 ns period, to give the payload top the duty cycle that its clock must hold and the paths that set it.

Run
---

``make duty-cycle`` (``scripts/duty_cycle.tcl``, commit 375f58c) on each routed database with the flow's routed
extraction: ``build/flow`` for hsc (DEF d2caaecdce60) and ``make duty-cycle PRODUCT=hsc_compact`` for the compact
derivative (DEF 95bbfac65800). For each high phase the script writes a copy of the functional constraints in
which only the waveform of ``core_clk`` changes, times setup and hold at the slow and fast corners with the
constraints' derates and propagated clocks, and checks that each half-cycle class moves by exactly
(d - 0.5) x period against 50%. Each run took about 10 s. ``make duty-cycle-fault`` failed, as it must, at high
phases of 5% and 95%.

Results
-------

No register or latch uses the falling edge. The eight SRAMs launch their read data on it, so the half-cycle
paths are the SRAM reads into their capture registers; every path into an SRAM pin is a full cycle. Worst setup
slack at the slow corner of the half-cycle classes, in ns:

============================================ ========= ========= ========= ========= ========= =========
Class (falling edge to rising edge)          hsc 45%   hsc 50%   hsc 55%   comp. 45% comp. 50% comp. 55%
============================================ ========= ========= ========= ========= ========= =========
2 KB SRAM ``dout1`` to register              3.757     3.201     2.646     3.892     3.337     2.781
1 KB SRAM ``dout0`` to register              3.902     3.347     2.791     4.318     3.763     3.207
1 KB SRAM ``dout1`` to register              4.206     3.651     3.095     4.105     3.550     2.994
============================================ ========= ========= ========= ========= ========= =========

Hold of these classes stays above 4.7 ns at both corners. The worst slack over all paths does not move with the
phase at the slow corner (+0.549 ns for hsc, +0.823 ns for the compact derivative in the flow's timing), and both
layouts pass at 45% and at 55%.

==================================================== ================= =================
Range of the high phase that the layout allows       hsc               hsc_compact
==================================================== ================= =================
Half-cycle paths alone                               0.51 to 78.81%    2.02 to 80.03%
With the clock pins' minimum pulse widths            11.36 to 78.81%   14.85 to 80.03%
==================================================== ================= =================

The upper bound is set by the 2 KB SRAMs' port 1 reads into their capture registers (the working tile's
``dout1[31]`` on hsc, lane 0's buffer's ``dout1[11]`` on the compact derivative), the lower bound by the minimum
high pulse width at the register clock pins. The payload top's clock must therefore keep its high phase between
45% and 55% of the period, which leaves more than 20 points of margin to either bound on both layouts.

Not checked
-----------

The SRAMs have only a typical view, so every figure through them is an estimate. Only the functional mode was
timed; the shift mode runs at 40 ns. No duty-cycle jitter beyond the constraints' uncertainty was modelled. The
figures use the flow's extraction, not sign-off's per-corner extraction.
