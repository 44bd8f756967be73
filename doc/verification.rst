Ortanique-HSC verification plan
===============================

The block is verified at its ports by one self-checking testbench, ``tb/hsc_tb.sv``, against the reference
model in ``model/``. The model implements the Ortanique-HSC specification bit for bit, writes the input and
expected output of every test case into ``tests/cases/``, and decodes its own output back to the input cube,
which shows that the format can be decoded. ``make model`` regenerates the cases and runs the decoder on each.

Test cases
----------

Each case is a folder ``tests/cases/NAME/`` written by the model's generator. The files are generated; do not
edit them.

``input.hex`` has one 36-bit word per line, in hexadecimal (nine digits):

=========== ==================================================================================
Bits        Meaning
=========== ==================================================================================
[35:34]     Kind: 0 an input beat, 2 a core reset point, 3 the end of the input
[33]        Beat: ``s_axis_tlast``
[32]        Beat: ``s_axis_tuser``
[31:0]      Beat: ``s_axis_tdata``. Reset point: the number of cycles to wait after the previous beat
            was transferred before pulsing ``core_rst_n`` low for 10 cycles
=========== ==================================================================================

``expect.hex`` has one 32-bit word per line. The first word is the number of band tiles ``R``. Each band tile
then has:

* a word ``{tile[7:0], band[7:0], segment[7:0], planes[3:0], flag, predict, sequence[1:0]}``, where the
  segment is the number of reset points before the tile's header;
* a word with the number of code bytes ``N``;
* ``ceil(N / 4)`` words of code bytes, first byte in bits [7:0], unused bytes zero.

``counters.hex`` has four words: the expected TILES_IN, TILES_OUT, FRAMING_ERRORS and FLAGGED_TILES after the
case, counted from the last reset point.

The bench keys each packet by (tile, band, sequence number) within the current segment. A band tile of an
earlier segment may be missing or cut short by the reset, but if its last packet arrived it must match.

Runs
----

The bench runs in the simulator with ``+test=NAME``; each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and
a watchdog ends a run that stops making progress.

=================== ================== ==========================================================================
Run                 Case               What it shows
=================== ================== ==========================================================================
``workload``        ``workload``       Three tile positions of six bands of 6-bit residuals, bursting source,
                                       random output stalls; prints ``FIGURE tile_cycles`` (TILE_CYCLES_MAX)
                                       and ``FIGURE samples_per_kcycle``. Covers slot release over several
                                       tile positions (review R1)
``random``          ``random``         Full-range samples and random weights
``backpressure``    ``random``         Long and random ``m_axis_tready`` low periods (review R5)
``paced``           ``workload``       A source that sends one beat every 8 cycles; prints
                                       ``FIGURE paced_samples_per_kcycle`` (review R8)
``framing``         ``framing``        Early and missing ``s_axis_tlast``, a header inside a tile, a band skip,
                                       a tile change, each followed by good tiles (review R3)
``core_reset``      ``core_reset``     Core reset alone in mid-traffic, then a new stream whose first beat
                                       arrives in the first cycle that ``s_axis_tready`` allows
``apb_reset``       ``workload``       APB reset alone in mid-traffic; an access in the first cycle after
                                       release; output and coding continue
``registers``       ``workload``       Register reads and writes in mid-traffic, ENABLE cleared and set between
                                       tiles, counters and interrupt checked
``worstcase``       ``worstcase``      The sign pattern that maximizes HH2; coefficients near 25,600 (R6)
``owner_idle``      ``owner_idle``     The lane that holds band ``b-1`` idles while the next lane still reads
                                       its state macro (R2)
``deadlock``        ``deadlock``       A noisy band followed by a quiet one with long output stalls, so that a
                                       lane waits on its neighbour while the packer serves others
``lane_cycles``     ``workload``       The case's first band tile coded alone in each lane in turn, each time
                                       after a core reset and all-zero tiles in the lanes before it, with the
                                       output always ready. Then the same tile with the output held off for
                                       70,000 cycles
=================== ================== ==========================================================================

Every run also bounds TILE_CYCLES_MAX from the ports: a lane's count can be no longer than the time from the
band tile's last input beat to its last output packet, or to the core reset that abandons it. The
``registers`` run reads the register in mid-traffic and checks that it never falls.

The ``lane_cycles`` run holds TILE_CYCLES_MAX to tighter rules, read with the block at rest after each band
tile:

* every count lies between 511 and the tile's own span from its last input beat to its last packet;
* each lane gives the same count on the case's tile;
* the register keeps its value over a core reset, and the next count replaces it even when it is smaller;
* the register reads 65,535 after the tile whose output was held off.

The run builds its own list of expected band tiles from the case's first tile and the all-zero tiles, whose
code bytes are the weight followed by 0xFF 0x7F. Its cases were first written as a second testbench, which
sign-off counts for coverage and mutants but not at a release. They now run in the main testbench, so the
second testbench and its sign-off entry were removed, because a second copy of the same test would only add
run time.

Unit benches
------------

Each unit group has a self-checking bench of its own, run with ``make unit-front``, ``unit-lane``,
``unit-mq`` and ``unit-misc``. The lane and MQ benches take their cases from ``tests/cases/lane`` and
``tests/cases/mq``, which the model writes; the front-end bench takes its cases from ``tests/cases/front``,
written by ``tests/front/make_front_cases.py`` from the model.

The lane bench instantiates ``coding_lane`` alone, so it can watch what the top hides: the lane's gated clock
(``lane_clk``) and the inside of the lane. After each band tile it leaves the lane idle for 8 to 40 cycles and
checks the following.

* ``lane_clk`` has no rising edge while ``idle`` is high and neither ``assign_valid`` nor ``start_valid`` is.
* ``cycles_valid`` is high for exactly one cycle per band tile, and never while ``idle`` is high.
* The context modeler's state write queue stays empty during the slot clear.

``make unit-lane-fault`` builds copies of the lane, without the RTL's assertions as in the sign-off's mutant
runs, and runs the ``all_zero`` case on each. The copy without a fault must pass. Each faulted copy must fail
with the message of the check that it targets. CI runs it with the other fault runs (``make ci-checks``). At
commit ``7e5ee74`` it passed in 126 s from an empty build folder, on a machine shared with other jobs.

======================= ========================================================= ================================
Fault                   Change in ``coding_lane``                                  Check that stops it
======================= ========================================================= ================================
``cycles_valid_stuck``  ``cycles_valid`` stuck at 1                                ``cycles_valid`` while idle
``clock_enable_open``   The ``cycles_valid`` term of the clock gate enable at 1    ``lane_clk`` while idle
``clear_pops_queue``    ``port0_queue`` set by the slot clear's writes             Write queue during the clear
======================= ========================================================= ================================

Own checks
----------

========================= ====================================================================================
Target                    What it checks
========================= ====================================================================================
``check-reset``           A four-state simulation of the RTL from an all-unknown start: no control output is
                          unknown after reset, the stream and APB ports are quiet during their resets, and
                          every register reads its reset value
``check-scan``            The stitched netlist in shift mode: each chain returns a marked pattern after
                          exactly the length that the flow listed
``check-sdc``             The ageing and typical-view derates, the transition limits and the clock periods
                          and uncertainties of both modes, as the timer reads them
``check-floorplan``       Utilization, keep-outs, pin sides, macro orientation, chains and routing layers of
                          the placed design
========================= ====================================================================================

Each has a target ending in ``-fault`` (``check-floorplan`` has its faults in run 006) that runs it on a
deliberately broken copy and passes only when the check fails.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and must catch 26
and 14 of them. Its runs leave out the RTL's assertions, so a mutant that only an assertion sees survives there.
At a release only the main testbench counts, and it is now the only one.

The figures below were taken at commit ``7e5ee74``, whose RTL is that of run 013, with the following commands:

* ``signoff run signoff/hsc.toml --only design,bench --out build/signoff/tests2-bench -j 8``: all 12 runs
  pass, in 18.2 s of simulation together (1.5 s of it ``lane_cycles``);
* ``signoff run signoff/hsc.toml --only coverage,mutants --out build/signoff/tests2-cm -j 8``.

The row before the move repeats the figures of the main testbench alone at commit ``6221fc9``, taken with
``signoff run --only coverage,mutants`` on a copy of ``signoff/hsc.toml`` without its ``[[extra_bench]]``
entry.

==================== ============= ============ ============= ===================== =====================
Main testbench       Commit        Mutants, all Control logic Lines                 Branches
==================== ============= ============ ============= ===================== =====================
Before the move      ``6221fc9``   28 of 30     15 of 20      99.0%                 97.4%
With ``lane_cycles`` ``7e5ee74``   28 of 30     16 of 20      98.97% (1540 of 1556) 97.52% (630 of 646)
==================== ============= ============ ============= ===================== =====================

Mutant 104, in the update of lane 0's tile count, survived the main testbench alone before the move. The
``lane_cycles`` run now catches it: after the held tile TILE_CYCLES_MAX reads 65,504, not 65,535. The
comparison of the lanes' counts does not see this mutant, because the same tile gave 8,355 cycles in every lane.

The survivors are listed below. None was proved equivalent by a tool, and the reasons are argued from the RTL.

========================================== =========================================================================
Survivor                                   Why it survives
========================================== =========================================================================
Slot release condition always true         Grants go in order, so a slot's reader has always finished before its
(``tile_scheduler``)                       lane is idle again. The release is never what holds a grant
Address bit of a lifting issue tag outside Such tags are invalid or flushes. Their address reaches no write
its read state (``lifting_engine``)
MQ output space term (``mq_coder``)        Differs only when the hold register is empty and the output register
                                           full, which happens only after a codeword's last byte
Bit 7 forced on a lane's held tile count   The held count is read only while counting or at saturation, where
(``coding_lane``)                          bit 7 is already set
A lane's tile count strobe stuck high      The count changes only at a tile's end and then holds, so the register
(``coding_lane``)                          file's maximum takes nothing new from the extra strobes. The stuck
                                           strobe holds the lane's clock gate open while the lane is idle, which
                                           costs power only. The lane's unit bench catches it
Write queue flag during the slot clear     The clear writes take port 0 ahead of the queue, so each of the 512
(``coding_lane``)                          clear writes pops the empty queue. Its 3-bit count and 2-bit read
                                           pointer wrap back to their starting values by the end of the clear,
                                           and its entries, the state macro and the lane's ports are unchanged.
                                           The modeler's assertion catches it in ``make bench``, and the lane's
                                           unit bench catches it without assertions
========================================== =========================================================================

Release 1.1
-----------

Release 1.1 tests the flagged-tile interrupt with the bench of its release commit (4f44e77), where a bench
patch applied with the RTL patch to a copy of the sources. Both patches are now part of ``tb/`` and ``rtl/``,
and the bench is held as release 1.1 has it. The bench
keeps its twelve runs, since sign-off allows no more. The register checks expect the ID 0x48534302 and three
IRQ bits, every run's closing checks hold IRQ_STATUS bit 2 to FLAGGED_TILES and ``apb_irq`` to all three
bits, and the ``framing`` run, whose case holds flagged tiles, now also runs the interrupt's own sequence with
only bit 2 enabled:

* bit 2 is set by a flagged tile of the case in mid-traffic, and writes of 0 and of 1 to bits 0 and 1 leave it;
* ``apb_irq`` follows IRQ_ENABLE bit 2, and a write of 1 clears the bit, which only a tile counted after the
  clear sets again;
* the framing error interrupt is checked with only bit 1 enabled, as in release 1.0;
* the run then sends flagged all-zero tiles of its own and moves the write of 1 from two edges before to two
  edges after the edge that counts the event. A write on or before that edge leaves the bit set, a later one
  clears it and drops ``apb_irq`` one edge later, and the run fails if no write met the event's edge. It
  prints ``FIGURE flag_event_apb_cycles`` (176 APB cycles from the header to the event) and
  ``FIGURE flag_same_cycle_writes`` (1 with seed 1);
* with bit 2 alone set, ``apb_irq`` is low for IRQ_ENABLE 3 and high for 7 and 4;
* core reset alone keeps bit 2, its enable, FLAGGED_TILES and the ID, with an APB read that starts in the
  cycle in which the reset ends, and the next tile comes out flagged and sets bit 2;
* APB reset alone clears bit 2, its enable and the counters, the first access after it reads IRQ_STATUS 0,
  and a further flagged tile sets bit 2 again.

The register file's unit bench drives the events directly and checks bit 2 on the exact edge: set, held
through writes of 0 and of bits 0 and 1, cleared by a write of 1, ``apb_irq`` one edge after the status or
enable, and a flagged event moved one core cycle at a time across a write of 1 (seven times before, three on
the same edge and once after). ``make unit-apb-regs`` runs it.

Each new check was seen to fail on a copy of the patched register file with one fault planted, before the
interrupt sequence moved into the ``framing`` run, and three of the faults again on that run:

=================================================== =========================================== =====================
Fault in the copy                                   First failure of the bench                  Unit bench
=================================================== =========================================== =====================
A clear wins over a new event (bit 2)               ``apb_irq`` never rose after the write on   fails
                                                    the event's edge (``framing`` run as well)
Bit 2 not cleared by APB reset                      IRQ_STATUS reads 4 after APB reset          fails
ID left at 0x48534301                               ID after reset (``framing`` run as well)    fails
Bit 2 does not drive ``apb_irq``                    ``apb_irq`` low with bit 2 set and enabled  fails
                                                    (``framing`` run as well)
Any write to IRQ_STATUS clears bit 2                IRQ_STATUS after writing 0                  fails
Bit 2 cleared by core reset                         IRQ_STATUS after core reset                 fails
IRQ_ENABLE bit 2 not writable                       ``apb_irq`` low with bit 2 set and enabled  fails
Bit 2 set by the framing error event                bit 2 set with FLAGGED_TILES at 0           fails
=================================================== =========================================== =====================

At release 1.1 no planted fault aimed at the check that a write one or two edges after the event drops
``apb_irq`` one edge later, and the same-edge write was met once in the ``framing`` run's sweep, with seed 1.
The sweep predicts the event from the previous tile's latency, which moved between 175 and 176 APB cycles, and
it fails after twelve tiles if it never meets the edge.

FLAGGED clear sweep
~~~~~~~~~~~~~~~~~~~

Release 1.2 adds a unit bench of its own for that case, ``tb/unit/flag_clear_tb.sv`` (``make
unit-flag-clear``), which drives the register file at its ports. For each offset from two APB edges before to
two after the edge on which a flagged event sets IRQ_STATUS bit 2, it starts from bit 2 clear and enabled,
sends the event and a write of 1 to bit 2 that takes effect at that offset. It finds the set edge from the
event itself, by the rise of ``apb_irq`` one edge later, and prints the offset that each write met. Each
offset runs in twelve phases, four alignments of the core clock to the APB clock times three core edges that
launch the event, so that the event's edge falls 14.6 to 51.2 ns after the request. It checks on every edge
that bit 2 ends set for a write on or before the set edge and clear for a later one, that FLAGGED_TILES
counts every event, that ``apb_irq`` rises one edge after the status and drops exactly one edge after the
clear, and that every transfer has one wait state. It fails if an offset is met in fewer than two phases.

Every offset was met in 12 of 12 phases, offset 0 included, with 72 events and no failed check; the bench
runs in 0.03 s and in continuous integration. ``make unit-flag-clear-fault`` builds the bench on copies of the
register file with one fault each, made by an edit at build time, and passes only if each fails on the check
that names it:

=================================================== ============================================ ==========
Fault in the copy                                   Check that fails                             Failures
=================================================== ============================================ ==========
``apb_irq`` stays high one edge longer after a      ``apb_irq drop``, offsets +1 and +2 and      72
clear                                               every setup clear
``apb_irq`` drops on the clear's own edge           ``apb_irq drop``                             72
A write of 1 wins over an event on the same edge    ``IRQ_STATUS bit 2`` at offset 0, and        24
                                                    ``apb_irq rise``
=================================================== ============================================ ==========

Two more checks were seen to fail on scratch copies only: FLAGGED_TILES on a register file that counts each
event twice, and the offset count with the write moved three edges later in the bench. The transfer check was
seen to fail only with its expected wait state changed in the bench, not on a faulty register file. In
simulation of the RTL the event's edge is found exactly, so every phase meets offset 0 by construction; the
bench shows the ordering of a write against an event, not the synchronizer's resolution.
The four-state simulator gave the same log as the two-state one (``unit-flag-clear-simulator`` in
``tools/``); the fault runs use the two-state simulator only.

``signoff run signoff/hsc_flag_irq.toml --only coverage,mutants`` at commit 3122ade gave lines 98.97% (1,540
of 1,556), branches 97.52% (630 of 646), and 28 of 30 mutants over all modules and 16 of 20 in control logic.
The survivors are the six of release 1.0 listed above; none lies in the register file, and the three mutants
drawn there were caught.

Release 1.3
-----------

Release 1.3 adds CTRL.HALT_ON_ERROR and the ID 0x48534303 (interface, section Halt on error) as a metal-only
change on release 1.2's spare cells. ``rtl/``, ``tb/`` and ``tests/cases/`` stay as release 1.2 has them; the
bench change is a patch, ``eco/halt_on_error/bench.patch``, applied with the RTL patch to a copy of the sources
under ``build/halt_on_error/src``, and the change's sign-off configuration runs the patched bench on the patched
RTL and netlists. The patched bench keeps the twelve runs of release 1.2 and must show, from the interface
text:

* a halt after a framing error with HALT_ON_ERROR at 1, with a header on the first beat after the erroneous
  tile: that tile is accepted and coded, the next header is not taken, ``s_axis_tready`` stays low, CTRL reads
  ENABLE 0 and HALT_ON_ERROR 1, and FRAMING_ERRORS and IRQ_STATUS[1] count the error;
* the resumption when software sets ENABLE again: the held header is taken and its tile coded;
* with HALT_ON_ERROR at 0, the same input gives release 1.2's output, counters and ENABLE;
* each reset alone in mid-traffic while halted, with an APB access in the first cycle after the reset ends:
  outcomes as the interface's table gives them;
* the ID 0x48534303, and CTRL bit 1 read back after writes of 0 and 1 and after each reset.

A unit bench of its own drives the register file at its ports and sweeps a CTRL write deterministically from
two APB edges before to two after the edge on which a framing error is counted, with HALT_ON_ERROR at 1 and
writes of ENABLE 1 and of ENABLE 0, and checks ENABLE, HALT_ON_ERROR and the counter edge by edge. A copy of the
register file with a planted fault (the write winning over the halt) must fail it.

Coverage and mutant bars hold on the patched configuration, and a surviving mutant in the changed logic gets a
better test. Gate simulation, equivalence and the rtl check run on the patched netlist; the scan shift runs
through all eight chains of the patched layout, with chain 7 one register longer; and the four-state reset
check runs on the patched RTL.

Bench of release 1.3
~~~~~~~~~~~~~~~~~~~~

The bench patch expects the ID 0x48534303 in every run and compares the whole of CTRL wherever the bench reads it,
so bit 1 must read 0 after each reset and after writes to unmapped addresses. Each run still sets ENABLE with a
write of 1, so the case traffic of all twelve runs passes with HALT_ON_ERROR at 0, as under release 1.2's
software. The new checks go into four existing runs. In three of them, once the case has drained, a halt sequence
sends a tile with a framing error, then from the next beat a copy of the case's first tile under tile index 231,
then an all-zero tile 232, both band 0. The bench lists these two as expected band tiles with the sequence numbers
that the block must give them, so the header that the halt holds and the tile that a core reset abandons are in
the bench's own expectations, and the model and its cases are unchanged.

=============== ===================================================================================================
Run             New checks
=============== ===================================================================================================
``registers``   Before traffic, CTRL reads 2 after a write of 0xFFFFFFFE and 0 after a write of 0. Then the
                halt sequence with CTRL at 3 and ``s_axis_tlast`` on sample beat 200. IRQ_STATUS is polled from
                the start, and CTRL reads 2 as soon as bit 1 is seen. FRAMING_ERRORS counts one error. Tile 231,
                whose header transfers 1 cycle after the error, is taken, coded and sent. The header of tile 232
                stays at the input with ``s_axis_tready`` low while 231 is sent and for 3,000 cycles more, and
                then TILES_IN has counted 231 alone and STATUS reads idle. A write of 3 takes the held header.
                The same input then runs with CTRL at 1: both tiles are taken with no write, CTRL reads 1
                throughout, and the output and the counters are those of the model, as in release 1.2
``apb_reset``   The halt sequence on a header after sample beat 299, then APB reset alone while the packets of
                tile 231 are under way and the header of 232 is held. The first access starts in the first
                cycle after the reset and reads CTRL 0. IRQ_STATUS, IRQ_ENABLE and the counters read 0, the
                header stays held while 231 is sent, and a write of 1 takes it
``core_reset``  The halt sequence on beat 511 without ``s_axis_tlast``, then core reset alone while the packets
                of tile 231 are under way, with the header of 232 offered through the reset and from the first
                cycle after it. The first APB access starts in the cycle in which the reset ends and reads
                CTRL 2. IRQ_STATUS[1] and FRAMING_ERRORS keep their values, the header stays held for 3,000
                cycles, and a write of 3 takes it as the first tile of the new segment
``framing``     With HALT_ON_ERROR at 0, CTRL reads 1 after the case's six framing errors and after core reset
                alone, and 0 after APB reset alone
=============== ===================================================================================================

Every run also checks that ``s_axis_tready`` stays high from a sample beat that discards its tile to the next
header, for as long as the bench keeps ENABLE set, so that a header can follow on the next beat (interface,
section Halt on error). As first written from the interface text, this check failed (run ``halt-bench-3``): after
beat 511 without ``s_axis_tlast`` the block holds ``s_axis_tready`` low for one cycle, as after the last beat of
every tile, and the header offered on the next beat transfers one cycle later. The ``framing`` run failed on it
at cycle 12,501 and the ``core_reset`` run at cycle 30,639, each with no other mismatch, and the bench gave the
same failure on release 1.2's RTL, so the input logic has always behaved this way. The interface text was wrong
and now states the one low cycle. The check holds the corrected text: it allows one low cycle in the cycle after
a beat 511 without ``s_axis_tlast`` and no other. The one cycle stays inside the bound on accepted tiles, and the
header of tile 231 still transfers 2 cycles after the error. The allowance itself was not seen to fail on its
own.

The collision bench, ``tb/unit/halt_collision_tb.sv``, drives the patched register file at its ports, as the
FLAGGED clear sweep does (``make halt-unit-collision``). In each of twelve phases it measures the edge that counts
a framing error from the rise of ``apb_irq``, with only IRQ_ENABLE bit 1 set. It then moves five CTRL writes from
two APB edges before that edge to two after it: 3, 1, 2 and 0 with CTRL at 3 before, and 3 with CTRL at 1 before.
After each write it checks ENABLE, HALT_ON_ERROR, FRAMING_ERRORS and IRQ_STATUS[1] against the collision table. It
also checks ``core_enable`` after every core edge against ENABLE as it stood two or three core edges before, which
pins the edge of every change of ENABLE. A read of CTRL and a read of FRAMING_ERRORS are moved across the same
edge: a read whose ``apb_pready`` rises on the counting edge returns ENABLE 1 and the old count, and a later one
the new values. In four alignments of the clocks it then applies each reset alone while halted and between the
error and the halt, with an access in the first cycle after the reset.

Every offset of every write and read was met in 12 of 12 phases, with 448 framing errors and no failed check, in
0.17 s. Continuous integration runs it with its planted fault. An APB reset between the error and the halt gave the count after
the reset with CTRL at 1 in all four alignments. A core reset there lost the error in one alignment and counted
it, with the halt, in the other three, and the count and the halt always agreed.

``make halt-unit-collision-fault`` builds the bench on a copy of the patched register file with one fault, made by
an edit at build time, and passes only when the bench fails on the ENABLE check at offset 0:

================================= ===================================================================== ==========
Fault in the copy                 Checks that fail                                                      Failures
================================= ===================================================================== ==========
Write wins over the halt          ``ENABLE`` at offset 0, for writes of 3 and of 1 with CTRL at 3       24 and 24
                                  before, in every phase, and ``core_enable`` in the same trials
================================= ===================================================================== ==========

The edit adds an assignment from the CTRL write at the end of the block that holds ENABLE, so that the write
overrides the halt on the edge that counts a framing error.

The other checks of the collision bench were seen to fail only on scratch copies of the bench with their stimulus
or expectation changed: HALT_ON_ERROR, FRAMING_ERRORS, IRQ_STATUS bit 1 (with the clear left out, which also
failed ``apb_irq`` rise and the offset count), the APB transfer (two wait states expected), the offset count
(write moved three edges later), the read in the counting cycle (the boundary moved one edge), and the reset check
(APB reset while halted left out). The reset check was not seen to fail on the cases between the error and the
halt, or on core reset while halted.

The new checks of the main bench were seen to fail on release 1.2's RTL and on scratch copies of the bench with
one change each:

========================================== ======================================================================
Input                                      First failures
========================================== ======================================================================
Patched bench on release 1.2's RTL         ID reads 0x48534302, CTRL reads 0 after a write of 0xFFFFFFFE, CTRL
                                           reads 1 as IRQ_STATUS[1] is seen with HALT_ON_ERROR at 1, and an
                                           input beat is accepted while ENABLE is clear
CTRL set to 3 in the sequence at 0         CTRL reads 2 as IRQ_STATUS[1] is seen with HALT_ON_ERROR at 0, and
                                           the next tile is not taken
Tile 231's header 30 cycles late           Tile 231 is not taken, since its header comes after the halt
APB reset pulse left out                   CTRL reads 2 at the first access, IRQ_STATUS and the counters are not
                                           cleared, and CTRL, FRAMING_ERRORS and TILES_IN miss while halted
Write of 1 at once after the APB reset     An input beat is accepted while ENABLE is clear
Write of 3 at once after the core reset    An input beat is accepted while ENABLE is clear, and CTRL reads 3 in
                                           the first APB cycle after the reset
========================================== ======================================================================

Not seen to fail: the CTRL checks of the ``framing`` run, STATUS and TILES_IN while halted, IRQ_STATUS[1] and
FRAMING_ERRORS after core reset while halted, and the 13-cycle limit on the header after the error, because a late
header was held by the halt before that check could see it.

Each sign-off run was ``signoff run signoff/hsc_halt_on_error.toml --only CHECKS --out build/signoff/RUN -j 4`` on
the working tree with this patch applied by ``make halt-src``, at commit 9a3603b for the first two runs and
24ea000 for the third. The RTL patch, the cases and the function part of the sign-off configuration are the same
at both commits.

================ ======================= ========================================================================
Run              Checks                  Result
================ ======================= ========================================================================
``halt-bench-1`` ``lock,design,bench``   Pass, 12 of 12 runs, 11.7 s of simulation. The patch did not yet have
                                         the ``s_axis_tready`` check, or the read sweep of the unit bench
``halt-bench-2`` ``coverage,mutants``    Pass on the same patch, with lines 98.97% (1,544 of 1,560), branches
                                         97.52% (630 of 646), mutants 28 of 30 over all modules and 16 of 20 in
                                         control logic
``halt-bench-3`` ``lock,design,bench``   Fail, 10 of 12 runs pass, and ``framing`` and ``core_reset`` fail on
                                         the ``s_axis_tready`` check alone, as first written
``halt-bench-5`` ``lock,design,bench``   Pass, 12 of 12 runs, with the check holding the corrected interface
                                         text (commit of this section)
================ ======================= ========================================================================

No line or branch of the register file is left uncovered. The mutant draw put two mutants in the register file, in
the counters' adder and in the reset of the core-side cycle maximum, and both were caught. It put none in the
logic that the change adds, so the mutant figures say nothing about that logic. The survivors are the six listed
under Mutants above. The final patch's coverage, mutants and gate simulation are in the whole sign-off's run
record.

The register file's own unit bench in the patched copy expects CTRL to read 3 after a write of ones and 2 after a
write of 2, and it passes on the patched register file (``make halt-unit-apb-regs``).

Not run: the new benches in the four-state simulator, and a stopped ``apb_pclk`` (the interface's note on it is
not tested). The top-level runs do not sweep a header across edges 14 to 21 after an error, and they test the
resets between the error and the halt only in the collision bench. The four-state reset check runs on the patched
RTL with the patched package, whose ID is 0x48534303 (``make halt-project-checks``).

Release 1.4
-----------

Release 1.4 is the 90 MHz grade. ``rtl/`` takes release 1.3's RTL patch and ``tb/`` its bench patch, with the
collision unit bench ``tb/unit/halt_collision_tb.sv``, and sign-off's lock holds the top-level bench, the reset
and scan benches, the SRAM models, the register file's three unit benches and ``tests/cases/`` as release 1.3
left them. The design description and the bench run the core clock at 11.111 ns. The one RTL change puts each
byte of the lanes' byte FIFOs on a clock gate of its own (specification, section Clock power); nothing in the
function changes.

What shows the change:

* The top-level bench's sixteen runs on the RTL (sign-off's bench check) and on the synthesized and final
  netlists from three random starts and from all ones (gatesim): the FIFO's bytes reach the packer in order
  only if each byte is written on its own edge and read back unchanged. Runs 033 and 034.
* The lane unit bench (``make unit-lane``), all 18 runs of its six cases in three stall patterns, lint-clean
  on the lane's RTL, before the change was committed (run 032).
* Equivalence of the final netlist with the synthesized one and with the RTL, register by register with each
  register's clock, edge and reset: the gated bytes are compare points with their gate's clock. No swapped gate
  or enable was planted to see the checks fail on one.
* The scan shift through all eight chains of the final netlist (seven of 1,219 or 1,220 flops on ``core_clk``,
  229 on ``apb_pclk``), which passes only if ``scan_en`` opens every byte gate; and the four-state reset check
  of the RTL.
* Coverage and mutants over the whole RTL: 98.97% of lines (1,543 of 1,559) and 97.52% of branches (628 of
  644); 28 of 30 mutants caught overall and 16 of 20 in control logic, the same six survivors as before, none
  in the byte FIFO.

The bench's figures count cycles, and at 11.111 ns they are release 1.3's: 8,380 cycles a band tile, 390 input
samples per 1,000 cycles from a bursting source and 169 from a paced one. A framing error's count reaches the
APB side in 147 ``apb_pclk`` cycles against 176 at 75 MHz, since the core side's part of that latency is
shorter in time.

What is not shown:

* The collision unit bench is held as release 1.3's patch left it, and runs its clocks at 13.333 ns and 40 ns.
  The top-level halt runs take their header 0 to 2 cycles after the error beat, inside the 90 MHz bound of edge
  14 (interface, section Halt on error). Release 1.5's sweep bench (below) covers the 90 MHz ratio.
* The byte FIFO has no unit bench of its own. RTL gating of the MQ coder's 28 contexts on the same scheme
  failed the MQ coder's unit bench, whose coder takes the bench's clock directly, while the lane bench passed;
  the cause was not settled and that change was dropped (run 032). The FIFO's gates sit behind the lane's gate
  in every bench that runs them.

Release 1.5
-----------

Release 1.5 adds the compact derivative, ``hsc_compact``: release 1.4's RTL, benches and test cases in a
smaller outline, which sign-off's lock holds as release 1.4 has them. Both products share the design, the
benches and the synthesized netlist, so sign-off's bench, coverage and mutant checks serve both, and each
product's gate simulation, equivalence, scan shift and reset check run on its own layout.

The halt window at 90 MHz now has a bench of its own, ``tb/unit/halt_sweep_tb.sv`` (``make unit-halt-sweep``,
in continuous integration), beside the held collision bench. It runs the input logic and the register file
with the core clock at 11.111 ns and ``apb_pclk`` at 40 ns, and sends a second header at each ``core_clk`` edge
from 14 to 24 after an erroneous beat, in 28 phases of the two clocks, with both synchronizers resolving at
their first edge and, forced, one edge late (1,232 trials). It checks each outcome against the interface,
section Halt on error: a header at or before the first edge that sees the count is taken, one two edges later
is held, the count falls within its bound, and CTRL, IRQ_STATUS, FRAMING_ERRORS, TILES_IN and
``s_axis_tready`` agree with the outcome. Edges 14 and 24 gave their decided outcomes in every trial. With the
synchronizers resolving at their first edge, edges 15 to 18 gave both outcomes and edges 19 to 23 were always
held; the taken outcomes at edges 19 to 23 come only from the forced late resolution, which the interface
allows and the RTL never does itself. A halt planted one APB edge late (``make unit-halt-sweep-fault``) failed
the header outcome check 321 times and the decided edge check 34 times.

What is not shown: the sweep covers one error kind (``s_axis_tlast`` on the first sample beat, with an empty
input queue), no reset, no stopped ``apb_pclk`` and no APB period but 40 ns, and the data that it checks are
the input logic's outputs, not packets. It runs only in the two-state simulator.

Release 1.7
-----------

Release 1.7's change of TILE_CYCLES_MAX after an APB reset alone (specification, section TILE_CYCLES_MAX after
an APB reset) comes with a bench patch, ``eco/cycles_max/bench.patch``, which sign-off's design description of
the change (``eco/cycles_max/design.json``) runs on the patched RTL and on both changed layouts' netlists. The
patch adds a step at the end of the ``apb_reset`` run, after the run's traffic has drained:

#. With the output always ready, a copy of the case's first band tile (tile 240) is sent with the output held
   for 10,000 cycles after its last beat, so that its count, 14,921, outlasts the span of every earlier tile
   (10,376 at most). TILE_CYCLES_MAX is read with the block at rest, and the run stops unless that count is
   above every earlier span, since it must be the core-side maximum.
#. ``apb_presetn`` is held low for 3 ``apb_pclk`` cycles with ``core_rst_n`` high. Four cycles after the
   release, the bench sets ENABLE and every interrupt enable.
#. Three more copies (tiles 241 to 243) are sent with the output ready, each spanning 9,940 cycles. After each
   last packet, with the block at rest, TILE_CYCLES_MAX must read 14,921 and TILES_OUT 1, 2 and 3.

``make cycles-bench-fault`` runs the patched bench on the released RTL, where the ``apb_reset`` run must fail:
it reports TILE_CYCLES_MAX at 0 after each of tiles 241 to 243 with TILES_OUT at 1, 2 and 3, and nothing else.
The step's own stops were seen to fail on copies of the bench: without the APB reset pulse (TILES_OUT reads 4),
without the hold on tile 240 (its count of 8,380 is no more than the earlier spans) and with the hold on the
later tiles (a span of 16,506 is not less than the maximum). The step adds 50,194 cycles to the run.

What is not shown: an APB reset while a crossing of the maximum is in flight, an APB reset together with a core
reset, and the second crossing of the same maximum that can follow an APB reset are not run; the synchronizer
of the new level resolves at its first edge in every run.

The bench's targets for the four-state simulator in ``tools/bench.mk`` have no rule, because the Makefile does
not include that file. Run through ``make -f Makefile -f tools/bench.mk``, the target judges every run by its
last log line, which is the simulator's count of repeated warnings after ``BENCH PASS``, so it reports every
run as failed, on the released bench and RTL too. Neither target is in continuous integration or sign-off.

Proof of the RTL
----------------

Sign-off's rtl check proves the final netlist equal to the RTL register by register, and a compare point that
its solver leaves undecided rests on 64 random runs of 20,000 cycles. On release 1.0
(``signoff run signoff/hsc.toml --only rtl``, on the DEF of run 017 and 018, 433 s) 63 of its 26,876 compare
points were undecided: the next states of 18 bits of each lane's ``u_modeler.vector_entry`` (54 in all) and of
3 bits of each lane's ``u_mq.decision_row`` (9 in all). The random runs found no difference. Its list of what
is not proved also names the 12 bits of ``u_fetch.block_sign`` (4 in each lane), which exist only in the RTL.
Most of the undecided bits are constant, or nearly so, in the RTL's load value.

``make ci-equiv`` does not prove them. Its equivalence check frees the registers, so it compares only the 71
outputs and the 397 SRAM input pins, of the stitched netlist, and no register is a compare point. A copy of
its job on the final netlist, with the resets named, proved the same outputs and pins equal, and again compared
no register. The checker refuses to pair the registers one to one, because 211 registers of the RTL have no
partner in the netlist. Nothing in the project proves these 63 points; they are listed as open in the README.
