008 First bench runs on the full RTL
====================================

The top-level bench (``make bench``, eleven runs) and sign-off's bench and mutant checks
(``signoff run signoff/hsc.toml --only lock,design,bench,mutants``) on the full RTL.

Output withdrawn before it was taken
------------------------------------

The first RTL registered ``m_axis_tready`` at the pin before any use, so the packer could not know in time
that a word had been taken. It dropped ``m_axis_tvalid`` after each offer and offered the word again two
cycles later. Every run stopped at the first refused word::

  MISMATCH cycle 3838: output word 0x231e7496 changed or withdrawn before m_axis_tready

AXI4-Stream forbids this, and a downstream that waits for TVALID before it raises TREADY would never take
a word. The output stage became a register slice: ``m_axis_tready`` drives the load enable of the output
registers directly (one multiplexer level, inside the 8 ns that the 5.3 ns input budget leaves), and the
rest of the packer uses the pin-registered copy. The interface document states the exception.

============================ ============================= =============================
Figure                       Before                        After
============================ ============================= =============================
Runs passing                 0 of 11                       11 of 11
Output rate, ready sink      1 word per 2 cycles           1 word per cycle
``tile_cycles``              (no run passed)               8,380
``samples_per_kcycle``       (no run passed)               390
============================ ============================= =============================

A run that passed in one simulator build and hung in another
------------------------------------------------------------

Sign-off builds the bench with other options than ``make bench`` (random start values, split output
functions, a lower compiler optimization). In its build every run stopped by the watchdog with no output
word taken. Debugging the build showed ``m_axis_tvalid`` high and the bench's sink holding ``m_axis_tready``
low for good: the build lost the copy-back of the random generator's ``inout`` argument, so the generator
never advanced. The generator now takes its state by value and returns the next one. With that, all eleven
runs pass in both builds. In the same work every clock gate was opened during reset, so that gated
registers take their reset at a clock edge from any start state; this was not the cause of the hang, and it
is kept because a simulation from random start values otherwise depends on a reset edge reaching them.

Sign-off figures (commit 4c7975c)
---------------------------------

::

  PASS  bench        15 of 15 items passed, 31 s
  PASS  mutants      2 of 2 items passed, 280 s
  figures: bench_tile_cycles=8380 bench_samples_per_kcycle=390 bench_paced_samples_per_kcycle=169

Mutants: 28 of 30 caught over all modules and 15 of 20 in control logic (bars 26 and 14). The survivors
(numbers of that draw) are the slot-release condition of the scheduler (7), a tag constant of the lifting
engine (9), the MQ coder's output space term (95), bits of a lane's tile cycle counter (100, 104, 105) and the
write queue flag during the slot clear (106). They are open for better tests.
