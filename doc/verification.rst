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
=================== ================== ==========================================================================
