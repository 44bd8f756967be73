Ortanique-HSC specification
===========================

Ortanique-HSC compresses a hyperspectral cube without loss. Tiles of 32x32 pixels arrive band after band on
an AXI4-Stream input. Each tile is predicted from the same tile of the previous band, transformed by a
two-level reversible 5/3 wavelet, and handed to one of three coding lanes. A lane codes its tile bit plane by
bit plane with the three standard passes and an MQ arithmetic coder, and uses the significance of the previous
band's co-located coefficient as an extra context. A packer merges the lanes' bytes into one AXI4-Stream
output. An APB3 register file on its own clock controls the block. The block is flat: one level, ``hsc``.

The ports, stream formats, register map and reset behaviour are in the Ortanique-HSC interface document. The
stripe scan, the context window and the sign-magnitude bit-plane storage follow "A high speed bit plane coder
for JPEG 2000 and its FPGA implementation" (Sarawadekar and Banerjee), sections 2 to 5, with its asynchronous
state updates made synchronous. The MQ coder and its probability table are those of ITU-T T.800, Annex C.

This specification defines the output bit for bit. The reference model in ``model/`` implements it, and its
decoder rebuilds every test cube from the output.

Data flow
---------

A band tile moves through the block in this order. The front end (stream input, predictor, lifting engine,
plane loader) holds one tile at a time; the lanes take tiles in turn.

================== ======================== ================================================== ======================
Unit               Module                   Function                                           Memory
================== ======================== ================================================== ======================
Stream input       ``stream_in``            Registers the input at the pins, parses headers,   none
                                            checks framing, keeps the reference record
Spectral predictor ``spectral_predictor``   Forms the residual, writes ``x`` back as the next  previous-band tile
                                            band's reference
Lifting engine     ``lifting_engine``       Two levels of reversible 5/3 lifting, rows then    working tile
                                            columns, in place
Plane loader       ``plane_loader``         Turns the working tile into sign-magnitude         working tile (read),
                                            bit-plane words, finds the top plane, fills a      lane buffers (write)
                                            lane's buffer
Tile scheduler     ``tile_scheduler``       Assigns band tiles to lanes in turn, owns state    none
                                            slots
Coding lane (x3)   ``coding_lane``          Context modeler, MQ coder, byte FIFO, neighbour    lane buffer, state
                                            read                                               macro
Packer             ``packer``               Drains the lane FIFOs into packets on the output   none
Register file      ``apb_regs``             APB3 slave, control, status, counters, interrupt   none
Crossings          ``sync_bit``,            Every signal between the clocks and each reset's   none
                   ``cdc_handshake``,       release
                   ``reset_sync``
Wrappers           ``clock_gate``,          The kit's clock gate and SRAMs; no other module    the eight macros
                   ``sram_512x32``,         instantiates a kit cell
                   ``sram_1024x8``
================== ======================== ================================================== ======================

``LANES`` in ``hsc_pkg`` sets the number of lanes, 2 to 4; it is 3.

Prediction
----------

For sample ``x`` at pixel ``i`` of a tile that uses prediction (interface document, section Framing)::

    pred = clamp((w * prev[i] + 8192) >> 14, 0, 4095)
    r    = x - pred

``w`` is the header's signed weight, ``prev[i]`` the same pixel of the previous band's tile, and ``>>`` an
arithmetic shift (rounding toward minus infinity). Without prediction ``r = x``. The residual lies in
[-4095, 4095]. Every sample ``x`` of every tile is written to the previous-band tile at pixel ``i``; a
discarded tile leaves that memory partly overwritten, which is harmless because a framing error clears the
reference record.

The residual tile is written to the working tile as 16-bit two's complement values, two per word: word
``a = 16 row + column / 2``, the even column in bits [15:0] and the odd column in bits [31:16]. Word ``a`` is
also the index of the sample beat that carried the pair.

Lifting
-------

The one-dimensional forward transform of ``x[0..N-1]``, ``N`` even, is::

    d[n] = x[2n+1] - floor((x[2n] + x[2n+2]) / 2)        n = 0 .. N/2-1, with x[N] = x[N-2]
    s[n] = x[2n]   + floor((d[n-1] + d[n] + 2) / 4)      n = 0 .. N/2-1, with d[-1] = d[0]

and the result is stored in place: ``s[n]`` at position ``2n`` and ``d[n]`` at position ``2n+1``. Division
rounds toward minus infinity.

The tile transform is, in this order:

1. Level 1 rows: each of the 32 rows, ``N`` = 32.
2. Level 1 columns: each of the 32 columns, ``N`` = 32.
3. Level 2 rows: rows 0, 2, ..., 30, restricted to the even columns (``x[k]`` = tile[row][2k]), ``N`` = 16.
4. Level 2 columns: columns 0, 2, ..., 30, restricted to the even rows, ``N`` = 16.

The coefficients stay in this interleaved arrangement, and the lanes code them in it.

Coefficient bound
~~~~~~~~~~~~~~~~~

The analysis low-pass filter of the 5/3 transform is (-1, 2, 6, 2, -1)/8, whose absolute sum is 1.5, and the
high-pass filter is (-1, 2, -1)/2, whose absolute sum is 2. The level-2 filters, applied to the original
samples, are the level-1 low-pass followed by the level-2 filter at twice the spacing. The level-2 high-pass
is (1, -2, -8, 2, 14, 2, -8, -2, 1)/16, with an absolute sum of 2.5, and the level-2 low-pass has an
absolute sum below 2.5 as well. A coefficient of HH2 can therefore reach 2.5 x 2.5 x 4095, about 25,600, plus
a few units of rounding; every other band and every intermediate value is smaller (HH1 reaches 4 x 4095 =
16,380). All coefficients fit 15 magnitude bits and a sign. Saturation cannot occur and the design has
none. The update step adds two differences of up to about 25,600, so the lifting engine adds in 17 bits and
stores 16.

The bench's worst-case run drives the sign pattern that maximizes HH2 and checks the tile through the model's
decoder.

Bit planes
----------

Each coefficient ``C`` is held as a sign (1 for negative) and a 15-bit magnitude ``|C|``. Magnitude plane
``p`` (0 to 14) holds bit ``p`` of ``|C|``; plane 15 holds the sign bits.

The number of coded planes ``NP`` is 0 when every coefficient is 0, else ``floor(log2(max |C|)) + 1``. Planes
``NP-1`` down to 0 are coded.

A stripe is four rows (stripe ``s`` holds rows ``4s`` to ``4s+3``), and a block is eight columns. A lane
buffer word holds one plane of one stripe and block:

* address = ``32 plane + 4 stripe + block``, where ``block`` = ``column / 8``;
* bit = ``4 (column mod 8) + (row mod 4)``.

The loader reads the working tile 32 coefficients (one stripe and block) at a time, writes the 16 plane words
of that group, and finds ``NP`` on the way.

Coding
------

Scan order
~~~~~~~~~~

Planes are coded from ``NP-1`` down to 0. Within a plane, stripes are coded in order 0 to 7. Each stripe is
coded on its own: a neighbour outside the stripe, or outside columns 0 to 31, counts as insignificant.

Within a stripe the three passes are merged into one scan over steps ``c`` = 0 to 32:

1. If ``c`` <= 31, the significance propagation decisions of column ``c``, rows 0 to 3.
2. If ``c`` >= 1, the refinement and cleanup decisions of column ``c-1``, rows 0 to 3.

Every context then sees the same neighbour states as in the standard order of three whole passes, apart from
the refinement rule below, which restores it.

State
~~~~~

The state of a coefficient is a 4-bit code: 0 while it is insignificant and ``p+1`` once it became significant
in plane ``p``. A code is written once per tile. Within the current plane a lane also keeps, for each
coefficient of the columns in its window, a flag ``visited`` that is set when the coefficient is coded in the
significance propagation step of this plane. Both are cleared at the start of the tile; ``visited`` is cleared
at the start of each stripe scan.

A coefficient is *significant* when its code is not 0. A coefficient is *significant for refinement* when it is
significant and not (code = ``p+1`` and not visited); that is, coefficients that became significant in this
plane's cleanup do not count. Note that the rule changes no context: a neighbour of a coefficient that was
significant before plane ``p`` has ``Z`` > 0 in its significance propagation step, so it is visited and never
becomes significant in the cleanup. A lane may therefore use the codes alone for the refinement context.

Contexts
~~~~~~~~

For a coefficient, ``H`` is the number of significant left and right neighbours, ``V`` of upper and lower
neighbours and ``D`` of the four diagonal neighbours, using current states.

The zero-coding label ``Z`` (0 to 8):

===== =========================== =====
H     V and D                     Z
===== =========================== =====
2     any                         8
1     V >= 1                      7
1     V = 0, D >= 1               6
1     V = 0, D = 0                5
0     V = 2                       4
0     V = 1                       3
0     V = 0, D >= 2               2
0     V = 0, D = 1                1
0     V = 0, D = 0                0
===== =========================== =====

The previous-band bit ``B`` is 1 when the tile uses inter-band contexts and the co-located coefficient of the
previous band has code ``>= p+1`` (it was significant at plane ``p`` or above). The zero-coding context is
``Z`` when ``B`` = 0 and ``19 + Z`` when ``B`` = 1.

Sign coding: for each of the horizontal and vertical pairs of neighbours, a significant positive neighbour
counts +1 and a significant negative one -1; the sums, clipped to [-1, 1], are ``h`` and ``v``. The context
and the XOR bit ``X`` are:

====== ====== ======== ===
h      v      Context  X
====== ====== ======== ===
1      1      13       0
1      0      12       0
1      -1     11       0
0      1      10       0
0      0      9        0
0      -1     10       1
-1     1      11       1
-1     0      12       1
-1     -1     13       1
====== ====== ======== ===

The coded sign decision is ``sign XOR X``.

Refinement: context 16 when the code is not ``p+2`` (the coefficient was refined in an earlier plane), else
15 when any of the eight neighbours is significant for refinement, else 14.

Run length: context 17. Uniform: context 18.

Decisions
~~~~~~~~~

Significance propagation of column ``c``, for rows 0 to 3 in order: a coefficient with code 0 and ``Z`` > 0 is
coded. It gets ``visited`` = 1 and one zero-coding decision, bit ``p`` of its magnitude. If that bit is 1, its
code becomes ``p+1`` and its sign decision follows at once.

Refinement and cleanup of column ``c-1``. The column is in run mode when all four rows have code 0, are not
visited, and have ``Z`` = 0. In run mode:

* one decision in context 17: 1 when any of the four has bit ``p`` set, else 0;
* if 1, the row ``q`` of the first such coefficient as two decisions in context 18, most significant bit
  first; that coefficient's code becomes ``p+1`` and its sign decision follows; rows ``q+1`` to 3 are then
  coded as cleanup rows below.

Otherwise, for rows 0 to 3 in order:

* code above ``p+1`` (significant before this plane): one refinement decision, bit ``p`` of the magnitude;
* code 0 and not visited: a cleanup row, one zero-coding decision with the current ``Z`` and ``B``; if the
  bit is 1, the code becomes ``p+1`` and the sign decision follows;
* otherwise (became significant in this plane, or visited and still 0): no decision.

MQ coder
~~~~~~~~

The lane's MQ coder is the encoder of ITU-T T.800, Annex C (procedures INITENC, ENCODE, CODEMPS, CODELPS,
RENORME, BYTEOUT and FLUSH), with 28 contexts. Each context holds a state index ``I`` and an ``MPS`` bit.
At the start of each band tile every context has ``MPS`` = 0 and ``I`` = 0, except contexts 0 and 19
(``I`` = 4), 17 (``I`` = 3) and 18 (``I`` = 46). The register start values are ``A`` = 0x8000, ``C`` = 0,
``CT`` = 12, and the byte buffer ``B`` holds a placeholder 0 that is never output.

State table (T.800, Table C.2):

===== ====== ==== ==== ====== ===== ====== ==== ==== ======
I     Qe     NMPS NLPS SWITCH I     Qe     NMPS NLPS SWITCH
===== ====== ==== ==== ====== ===== ====== ==== ==== ======
0     0x5601 1    1    1      24    0x1C01 25   22   0
1     0x3401 2    6    0      25    0x1801 26   23   0
2     0x1801 3    9    0      26    0x1601 27   24   0
3     0x0AC1 4    12   0      27    0x1401 28   25   0
4     0x0521 5    29   0      28    0x1201 29   26   0
5     0x0221 38   33   0      29    0x1101 30   27   0
6     0x5601 7    6    1      30    0x0AC1 31   28   0
7     0x5401 8    14   0      31    0x09C1 32   29   0
8     0x4801 9    14   0      32    0x08A1 33   30   0
9     0x3801 10   14   0      33    0x0521 34   31   0
10    0x3001 11   17   0      34    0x0441 35   32   0
11    0x2401 12   18   0      35    0x02A1 36   33   0
12    0x1C01 13   20   0      36    0x0221 37   34   0
13    0x1601 29   21   0      37    0x0141 38   35   0
14    0x5601 15   14   1      38    0x0111 39   36   0
15    0x5401 16   14   0      39    0x0085 40   37   0
16    0x5101 17   15   0      40    0x0049 41   38   0
17    0x4801 18   16   0      41    0x0025 42   39   0
18    0x3801 19   17   0      42    0x0015 43   40   0
19    0x3401 20   18   0      43    0x0009 44   41   0
20    0x3001 21   19   0      44    0x0005 45   42   0
21    0x2801 22   19   0      45    0x0001 45   43   0
22    0x2401 23   20   0      46    0x5601 46   46   0
23    0x2201 24   21   0
===== ====== ==== ==== ====== ===== ====== ==== ==== ======

Termination
~~~~~~~~~~~

After plane 0 (or at once when ``NP`` = 0) the coder runs FLUSH: ``T = C + A``; ``C = C | 0xFFFF``; if
``C >= T`` then ``C = C - 0x8000``; then ``C = C << CT``, BYTEOUT, ``C = C << CT``, BYTEOUT. The band tile's
codeword is every byte that BYTEOUT moved out of ``B`` (the placeholder excluded) followed by the final ``B``,
except that a final ``B`` of 0xFF is dropped. A tile with ``NP`` = 0 gives the two bytes 0xFF 0x7F.

The code bytes of a band tile are the header's prediction weight, low byte first, followed by the codeword, so
a decoder needs nothing but the output to undo the prediction. The weight is sent for every band tile, also
for one that is not predicted.

Decoding
~~~~~~~~

The model's decoder reads the packet headers, takes the weight from the first two code bytes, runs the T.800
MQ decoder over the rest of the band tile's bytes (bytes past the end read as 0xFF), repeats the scan above with the same state rules, rebuilds the coefficients,
inverts the lifting and the prediction, and so rebuilds the cube. Every test case is decoded, which shows that
the format can be decoded.

Coding lanes
------------

Lane assignment and state slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Band tiles that reach the lanes are numbered ``n`` = 0, 1, 2, ... from core reset (discarded tiles get no
number). Tile ``n`` goes to lane ``n mod LANES`` and to state slot ``(n / LANES) mod 2`` of that lane. Tile
``n`` reads tile ``n-1``'s slot when it uses inter-band contexts; tile ``n-1`` is then always the previous band
of the same tile index, because the reference record is the last cleanly framed tile and every such tile is
numbered.

Each lane's state macro holds two slots of 512 bytes. The byte at address ``512 slot + 64 stripe + 2 column +
half`` holds the codes of rows ``2 half`` (bits [3:0]) and ``2 half + 1`` (bits [7:4]) of that stripe column.
When a lane takes a tile it clears the tile's slot (512 writes) while the loader fills its buffer.

Tile ``n``'s slot is released when tile ``n+1`` has finished coding, whether or not tile ``n+1`` read it.
Tile ``n`` may be assigned when its lane has finished tile ``n - LANES``, has sent every byte of it to the
packer, and tile ``n - 2 LANES`` (the slot's last user) is released. Tile ``n+1`` always arrives before tile
``n + 2 LANES`` needs the slot, and each wait points from a later tile to an earlier one, so slots cannot
deadlock.

Progress and the neighbour read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane keeps, for each slot, the lowest plane ``F`` whose coding is complete with all of its state writes
done. ``F`` is set to 15 when the slot is assigned (nothing finished while the slot is cleared), to ``NP`` when
the tile starts (planes above the top plane count as finished) and to ``p`` when plane ``p`` is complete; the
value holds until the slot is assigned again. A lane that uses inter-band
contexts starts plane ``p`` only when the previous tile's slot shows ``F <= p``. It therefore trails the
previous band by at least one plane, and the codes that it reads at plane ``p`` can still change only to values
``<= p``, which give ``B`` = 0 either way.

Lane ``k`` reads the state macro of lane ``k-1`` (modulo ``LANES``) through port 1. The request is registered
in lane ``k``, the macro samples it at the next rising edge, its data is captured at the macro at the following
rising edge, and an arrival register in lane ``k`` delivers it to the context window four cycles after the
request. Port 1 and its capture register run on lane ``k``'s clock. When lane ``k-1`` writes, through port 0,
the byte that lane ``k`` requests in the same cycle, lane ``k-1`` holds its write for one cycle.

Context modeler and MQ pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The modeler holds a window of four columns (``c-2`` to ``c+1``) of codes, visited flags, magnitude bits and
sign bits, and the previous-band bits of columns ``c-1`` and ``c``. The lane buffer reads (plane ``p`` and the
sign plane) and the state reads of a column are prefetched, so a column costs two cycles or its number of
decisions, whichever is more. State writes go through a short queue in which port 0 reads have priority.

Decisions pass through a short FIFO to the MQ coder, which takes one decision a cycle. The next decision's
context entry is read a cycle early, with a bypass when the context repeats. Both possible next states are
looked up in parallel with ``A - Qe``. The renormalized interval is a four-way select of ``A - Qe``,
``(A - Qe) << 1``, ``(A - Qe) << 2`` and the normalized ``Qe`` with its shift count from the table, since
``A - Qe`` is at least 0x29FF when it is kept. The code register, the carry and the byte output run one stage
behind the interval loop, from the recorded shift count and add flag.

Read pipelines
~~~~~~~~~~~~~~

A read through a macro cannot be stopped once issued, because the macro drives its output to X one nanosecond
after the next rising edge. Every unit that reads an SRAM issues a read only when the place where its data will
land is free (a credit for each read in flight), or gives the arrival register a skid buffer as deep as the
pipe. In a lane, a full byte FIFO stops the MQ coder, a full decision FIFO stops the modeler, and the modeler
stops issuing reads before it stops consuming them.

Packer and deadlock
~~~~~~~~~~~~~~~~~~~

Each lane has a 64-byte FIFO. The packer serves the lanes in turn. It opens a packet for a lane whose FIFO holds
at least 60 bytes, or holds the last byte of its band tile; the packet carries ``min(60, bytes held)`` bytes,
all of which are in the FIFO when the packet opens, and is the last packet of the band tile when it ends with
the tile's last byte. The packer therefore never waits for a lane in mid-packet. A lane that waits for its
neighbour's progress does not block the packer, and a lane whose FIFO is full is drained by the packer while
the output moves, so no wait between lanes, slots and the packer closes a loop.

Memories
--------

All eight memories are the kit's dual-port macros. Port 0 reads or writes; port 1 only reads. Read data
appears after the falling edge and is valid only at the next rising edge, so each wrapper registers ``dout``
at that edge, next to the macro, with no logic in front of the register.

================================ ==================================== ==================================== ====================
Instance                         Macro                                Port 0                               Port 1
================================ ==================================== ==================================== ====================
``u_prev_tile``                  sky130_sram_2kbyte_1rw1r_32x512_8    Predictor writes ``x``               Predictor reads
``u_work_tile``                  sky130_sram_2kbyte_1rw1r_32x512_8    Predictor and lifting write          Lifting and loader
                                                                                                           read
lane ``u_planes``                sky130_sram_2kbyte_1rw1r_32x512_8    Loader writes                        Own lane reads
lane ``u_state``                 sky130_sram_1kbyte_1rw1r_8x1024_8    Own lane reads and writes            Next lane reads
================================ ==================================== ==================================== ====================

A write and a read of one address in one cycle, on the two ports, return undefined data. The predictor reads
pixel ``i`` of the previous-band tile before it writes it. The state macro's owner holds such a write (section
Coding lanes).

Each SRAM port and its capture register run on the clock of the unit that issues the port's reads. Port 1 of a
state macro runs on the reading lane's clock and keeps working while the owner's clock gate is shut.

The macros have a typical 25 C Liberty view only. Every figure on a path through them is an estimate, and the
run records mark it so. The kit's one hot view, of a sibling macro, gives read delays twelve times its own slow
view, which is not credible, so it is not used.

Clocks, resets and modes
------------------------

=============== =============== ================================= ===============
Clock           Port            Functional mode                   Shift mode
=============== =============== ================================= ===============
``core_clk``    ``core_clk``    11.111 ns (90 MHz)                40 ns
``apb_pclk``    ``apb_pclk``    40 ns, asynchronous to core_clk   40 ns
=============== =============== ================================= ===============

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released through ``reset_sync`` in their own
domain. The interface document gives what each reset alone does to traffic in flight.

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at
40 ns, and ``test_mode`` passes each reset port straight to its flops. Every register is a scan flop. Clock
gates are ``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, with ``SCE`` on ``scan_en``, in front of each
lane, the lifting engine, the loader's transpose buffer and the register bank. From release 1.4 each byte of
a lane's byte FIFO also runs on a gate of its own at the leaf level, 64 in each lane, whose enable is the
write of that byte (section Clock power, Release 1.4 at 90 MHz). No other register group is gated: up to
release 1.3 the clock power's breakdown found the registers' own clock pins a quarter of the clock's power,
below its trees and its trunk's balance.

The scan ports (``scan_en``, ``scan_in``, ``scan_out``) and, in shift mode, every port have an input and an
output budget of 40% of the clock period, so that the tester's timing has as much room as the block's.

Crossings
~~~~~~~~~

Every signal between the clocks goes through ``sync_bit`` (two flip-flops) or ``cdc_handshake``. Core events
(tile accepted, tile done, framing error, flagged tile, a new tile-cycle maximum) are counted in a small pending
counter on the core side and handed across one at a time by a four-phase request and acknowledge; the APB side
counts a request's rising edge, so a reset of either side can lose a pending event but never count a false one.
The TILE_CYCLES_MAX value is held stable on the core side while its request is high. CTRL.ENABLE and the status
levels cross through ``sync_bit``. From release 1.7 on, the APB side also holds a level that its reset clears
and a delivered maximum sets, which crosses to the core through ``sync_bit``, so that the core hands its
maximum across again after an APB reset alone (section TILE_CYCLES_MAX after an APB reset).

Units and their connections
---------------------------

All units run on ``core_clk`` except the APB side of ``apb_regs``. Signals are active high.

* ``stream_in`` to ``spectral_predictor``: a header strobe with tile, band, weight, ``predict`` and ``flag``;
  a sample strobe with the beat index and the two samples, at most one a cycle and never stalled; an end strobe
  with ``clean``. ``stream_in`` accepts a header only when ENABLE is set and the front end is free.
* ``spectral_predictor`` to ``lifting_engine``: a start strobe with the tile's descriptor once every write of a
  clean tile has been made.
* ``lifting_engine`` to ``plane_loader``: a done strobe with the descriptor.
* ``plane_loader`` and ``tile_scheduler``: the loader requests a lane; the scheduler grants lane ``n mod LANES``
  with its slot and sequence number when the rules of section Coding lanes allow, and tells the lane to clear
  its slot; the loader fills that lane's buffer through port 0, releases the working tile (the front end is then
  free), and reports ``NP``; the scheduler then starts the lane with the full descriptor.
* Tile descriptor: weight, tile, band, ``NP``, ``flag``, ``predict`` (which also selects inter-band contexts),
  sequence number, own slot, previous tile's slot, and whether a previous tile exists.
* Lane ``k`` and lane ``k-1``: read enable and address from lane ``k`` to port 1 of lane ``k-1``'s state macro;
  the captured byte back; lane ``k-1``'s per-slot progress ``F``; lane ``k``'s clock to port 1 of lane
  ``k-1``'s state macro and its capture register.
* Lane to packer: the four oldest FIFO bytes, the byte count held, whether the tile's last byte is held, the
  descriptor of the tile in the FIFO, and a pop count of 0 to 4 from the packer.
* Lane to ``tile_scheduler``: idle (finished and FIFO empty) and a done strobe with the previous tile's slot.
* Lane to ``apb_regs``: the tile's cycle count when its last byte enters the FIFO.
* Events to ``apb_regs``: tile accepted, framing error, flagged tile (from ``stream_in``), tile done (from the
  packer, when a last packet is sent), and the core busy level.

Timing budget
-------------

From release 1.4 the core clock is 11.111 ns (90 MHz) at ss, 1.60 V, 100 C; releases 1.0 to 1.3 ran at
13.333 ns (75 MHz), and the figures at that period stand beside the new ones below. Setup uncertainty is 0.4 ns and hold
uncertainty 0.05 ns. Cells take a late derate of 1.12 (5% OCV and 7% end of life) and an early derate of 0.95
in every corner; nets take 5% both ways; the SRAMs, with a typical view only, take 10% more. ``apb_pclk`` and
the scan shift stay at 40 ns.

A scan flop takes about 0.75 ns from clock to output and 0.48 ns of setup at ss. Between registers on one leaf
clock: 11.111 - 0.4 - 1.12 x 0.75 - 0.48 = 9.39 ns of derated path, or 9.39 / 1.12 = 8.4 ns of underated
slow-corner cells, about seven full adders at 1.2 ns each (eight at 13.333 ns). Between registers on different
trunk branches, the unshared clock is taken at the insertion limit: the root and the spine, which every path
shares, take about 0.6 ns of the 3.5 ns, so up to 2.9 ns is unshared. The derates on it cost
(1.12 - 0.95) x 2.9 = 0.49 ns and the skew up to 0.6 ns more, which leaves 9.39 - 0.49 - 0.6 = 8.30 ns derated,
or about 7.4 ns of underated cells. The 3.35 ns closure target would give (1.12 - 0.95) x 2.75 = 0.47 ns and
8.32 ns; the budget takes the limit so that it holds for any tree that meets it.

SRAM read: the macro samples its address at the rising edge, and its read lands after the falling edge, on an
arc that the typical view gives as 0.38 to 0.53 ns from ``clk0`` falling (0.46 to 0.65 ns with the 1.22
derate). The half cycle is 5.556 ns; less the 0.4 ns uncertainty and a 0.48 ns setup it leaves 4.68 ns for
that arc and the short wire to the capture register, which sits at the macro. This is an estimate on the
typical view alone, as every SRAM figure is. A path from an SRAM output register has a full cycle.

Paths that need pipelining from the first synthesis: the MQ loop (above), the predictor's 12x16 multiply
(three stages), each lifting step (two stages), the zero-coding context sum, and the long hops from the loader
to the lane buffers and between lanes (a register at each end). At 11.111 ns the MQ coder keeps one decision a
cycle. Its loop runs from the interval register through the ``A - Qe`` subtraction and the four-way select back
to the interval register, the state index and ``MPS``. The 1.61 ns of run 031 is not the loop's figure. It is
the worst path of the MQ coder's class after placement, lane 1's ``entry_flush`` to ``code[15]``, which ends in
the code register a stage behind the loop, and it was read with ideal clocks and the placement's wire
estimate. Synthesis's estimate at the 11.111 ns period left 0.001 ns on its latest path, also inside lane 1's MQ
coder (a decision FIFO read pointer to the decision row), so the margin after placement rests on the
placement's repairs. On release 1.4's routed layout, with propagated clocks and the flow's extraction, the
MQ coder's class is the block's worst: 903 endpoints within 2.5 ns of failing, the worst +0.549 ns from a
decision FIFO read pointer to the decision row, the path that reads the next decision's context a cycle early
(``scripts/path_classes.tcl``, run 033). Sign-off's slack for the whole block at the slow corner is the figure
that holds it (run 033).

SRAM read capture hold: read data stays valid until 1 ns after the next rising edge at the macro's clock pin,
and the capture register samples at that same edge. Its clock may arrive later than the macro's by at most
1 ns less the register's hold time and margin. The clock tree balances each capture register with its macro's
clock pin, and a project check reads both arrivals from the routed database at every corner, derated. The
period does not enter this bound.

Neighbour read: lane ``k`` registers its request at edge 0, the macro of lane ``k-1`` samples it at edge 1,
the capture register at that macro takes the byte at edge 2, and lane ``k``'s arrival register at edge 3
delivers it to the context window at edge 4 (section Progress and the neighbour read). The one long hop is
from the capture register at lane ``k-1``'s state macro to lane ``k``'s arrival register, about 2,000 um at
most between the state macros of the three rows; with repeaters at about 0.5 ns a millimetre that is about
1 ns of the 8.30 ns between trunk branches. The four cycles stay as they are.

Stream ports: the limits give the stream input ports (``s_axis_*``, on the west edge) 6.0 ns of input and
output delay and the stream output ports (``m_axis_*``, on the east edge) 5.3 ns, counted from the clock's mean
arrival at the registers. A port register may take its clock up to 0.5 ns before or after that mean (sign-off's
bound on port registers is 3% of the period or 500 ps in a block with macros; run 031 measured 0.16 ns at ss).
An output budget runs from the mean arrival to the data at the port and loses the register's late clock and its
clock-to-output of 0.84 ns derated. An input budget runs from the data at the port to the capture register's
clock pin at the mean arrival of the next edge and loses the register's 0.48 ns setup and its early clock. The
0.4 ns uncertainty comes off both:

===================================== ====== ===================================== ============ ============
Ports                                 Kind   Budget at 11.111 ns                   Left at      Left at
                                                                                   11.111 ns    13.333 ns
===================================== ====== ===================================== ============ ============
``m_axis_tdata``, ``m_axis_tvalid``,  output 11.111 - 5.3 - 0.4 = 5.41 ns, less    4.07 ns      6.29 ns
``m_axis_tlast``, ``m_axis_tuser``           0.5 and 0.84
``m_axis_tready``                     input  11.111 - 5.3 - 0.4 = 5.41 ns, less    4.43 ns      6.65 ns
                                             0.48 and 0.5
``s_axis_tdata``, ``s_axis_tvalid``,  input  11.111 - 6.0 - 0.4 = 4.71 ns, less    3.73 ns      5.95 ns
``s_axis_tlast``, ``s_axis_tuser``           0.48 and 0.5
``s_axis_tready``                     output 11.111 - 6.0 - 0.4 = 4.71 ns, less    3.37 ns      5.59 ns
                                             0.5 and 0.84
===================================== ====== ===================================== ============ ============

What is left covers the port buffer, the wire between the pin and the register and any logic in front of an
input's capture register. The stream input's registers stand at the west pins, and ``s_axis_tready`` leaves
from a register at its pin, so the west budgets carry only a buffer and a short wire. The output registers sit
within about 2 mm of wire of the east pins. ``m_axis_tready`` also drives the output registers' load enable and
the packer's pop logic, whose worst path in run 031 had five levels of logic, so its 4.43 ns take the input
buffer, the wire from the east pin and that logic. That class lost 0.68 ns between placement (+1.722 ns) and global route (+1.04 ns) in
run 031, where it was the worst class after global route. Its slack at sign-off on release 1.4's layouts comes
from run 032.

Insertion delay: the limit of 3.5 ns is 32% of the period (26% at 13.333 ns). The port budgets count from the
mean arrival and the crossings and reset bounds are set with ``-ignore_clock_latency``, so the insertion delay
itself takes nothing from a path; the spread of arrivals does, through the skew limit of 0.6 ns.

Throughput
----------

A count over random 6-bit residual tiles after the two wavelet levels gives about 7,100 decisions and 7,500
cycles a tile at two cycles a column. With a 520-cycle load, a lane needs about 8,100 cycles, inside the 12,000
of the target. The front end needs about 512 cycles to take the tile, 1,800 to lift and 560 to load, about 2,900
a tile, so three lanes are fed with margin when the upstream bursts (1,024 samples each 2,900 cycles, about 350
samples per 1,000 cycles, against 250). An upstream that paces its beats evenly at the target rate gets only
about 160 samples per 1,000 cycles, because the front end holds one tile at a time; the interface document
states the burst condition, and the paced bench run reports its figure.

Limits and bench figures count cycles of ``core_clk``, so they hold at any period. At 90 MHz the bench's
figures of release 1.3 (8,380 cycles a band tile and 390 samples per 1,000 cycles, run 029) are 93.1 us a band
tile in each lane and 35.1 million input samples a second from a bursting upstream; the target of 250 samples
per 1,000 cycles is 22.5 million samples a second at 90 MHz, against 18.75 million at 75 MHz.

=================================== ============================================================== ==============
Figure                              Meaning                                                        Limit
=================================== ============================================================== ==============
``FIGURE tile_cycles N``            TILE_CYCLES_MAX after the workload                             12,000 at most
``FIGURE samples_per_kcycle N``     Input samples accepted per 1,000 cycles, from the first beat   250 at least
                                    of the second band tile to the last input beat
=================================== ============================================================== ==============

Two lanes cannot meet 250 samples per 1,000 cycles (each would need under 8,192 cycles a tile, with no
margin), so ``LANES`` is 3.

Size
----

The requirements place the block as about 37,000 standard cells and eight SRAM macros. The plan counted
37,000 cells for three lanes. The RTL has three lanes and the eight macros, and gives fewer cells:

=================================================== ================= =================================
Count                                               Cells             Source
=================================================== ================= =================================
Plan                                                37,000            architecture estimate
First synthesis of the full RTL                     28,597            run 001
Synthesis of the frozen RTL                         28,850            ``make utilization``, run 017
Placed and routed, without taps and fill            39,980            ``make utilization``, run 017
Release 1.2 synthesis (release 1.1's register file) 28,817            ``make utilization``, run 026
Release 1.2 placed and routed, 1,584 spares of them 39,948            ``make utilization``, run 026
Release 1.4 synthesis (gated byte FIFOs), 11.111 ns 29,324            ``make utilization``, run 033
Release 1.4 placed and routed, 1,572 spares of them 41,387            ``make utilization``, run 033
Four lanes and ten SRAM macros, units kept apart    35,160            scratch synthesis, run 017
=================================================== ================= =================================

Scan flops replace the registers one for one, and the placed count adds the clock tree, the planned test
control trees, the port buffers and the timing and hold repairs to the synthesized netlist. Nothing is padded
or cut to meet the plan's figure. The four-lane count comes from the synthesis that keeps the units apart,
which gives 28,877 cells for three lanes.

``LANES`` stays at 3. Two lanes cannot meet 250 samples per 1,000 cycles (each would need under 8,192 cycles
a tile, with no margin; see Throughput). Four lanes would bring the synthesized count to about 35,000, but
each lane has its own buffer and state macro, so four lanes need ten SRAM macros where the requirements fix
eight.

By unit, the first synthesis gave:

=================================================== ================= =================
Unit                                                Planned cells     First synthesis
=================================================== ================= =================
Three coding lanes                                  22,500            17,590
Predictor, lifting engine, loader, scheduler, input 9,500             7,280
Packer                                              2,000             2,479
Register file and crossings                         2,500             1,060
Clock gates, resets, wrappers                       500               188
Total                                               37,000            28,597
=================================================== ================= =================

Floorplan
---------

The die is a 3:2 rectangle whose core holds the cells and macros at 46% utilization. The plan estimated 0.44 mm2
of cells. At RTL freeze the synthesized cells take 0.362 mm2 and the macros 2.033 mm2, which gives a die of
2,823.36 um x 1,882.24 um and a core of 2,802.78 um x 1,860.48 um (run 005).

The payload top places the block in that footprint and routes to its pins, so from release 1.2 on the
floorplan states the die and the core, (10.12, 10.88) to (2,812.90, 1,871.36) um, as fixed numbers. Every
signal pin stands where release 1.0 placed it, with its layer and shape, from a table
(``flow/pins.txt``) that ``scripts/release_pins.py`` generates from release 1.0's routed DEF. Release 1.1
kept every pin. The starting utilization is only reported, 45.99% for release 1.2's netlist.

Every APB input meets its register at the pin. Global placement holds each APB input's register in a box
24 um deep along the south edge at its pin, and pins that stand close together share one box. Release 1.0
placed the then unread ``apb_pwdata[2]`` pin at x = 70.61 um, far west of the other APB pins near x = 680 to
700 um, and release 1.1's patch left its new register 617 um from it; release 1.2 holds it in a box of its
own.

The data flows west to east, from the input pins through the front end and the lanes to the packer. The
previous-band and working tiles sit near the west edge beside the front-end logic. Each lane's buffer faces the
loader with its port 0 and the lane's logic with its port 1, and each state macro faces its port 1 toward the
lane that reads it. Macros are flush with the core edges or at least 60 um apart, and the rows beside them are
either 14 um high or more, or blocked.

From release 1.4 the channel west of rows a and b is 80.7 um wide, 20.7 um (three gcells) wider than the
other channels: it carries the predictor's wires between the two tiles' ports and the west block, and its
gcell at the working tile's north-west corner stayed over its capacity on one placement seed of three at
60 um (run 032).

The macros stand in three rows that run from the north-west to the south-east, so that every macro pin lies
within 3.3 mm of the clock pin. Row a, at the north edge, holds the previous-band tile, its read port turned
down to the predictor, and lane 0's state macro. Row b holds the working tile, its write port turned up to the
predictor, lane 0's buffer and lane 1's state macro. Row c, at the south-east, holds the buffers of lanes 1
and 2 and lane 2's state macro. The logic fills the channels between the rows, the west block and the south
band. Placement rows beyond the clock reach are cut, which leaves the north-east corner empty.

Registers, including the packer's, gather in the west of the die and in the channels between the macro rows,
and the macros turn their port pins toward the logic.

Global placement spreads the cells to a density of 0.45 with a site of padding on each side (run 014). After
the setup repair the placer's annealing shortens the wires, with the spare groups held still, and the global
route then leaves no gcell edge over its adjusted capacity (run 025). The lanes' byte FIFOs, whose bank
registers and read multiplexers fill their channels, stay at that bound: other seeds of the annealing left
one edge one track over there.

Release 1.4 must leave no gcell edge over its adjusted capacity after global route and its repair on the
committed layout and on two other draws of the placer's seed. At 11.111 ns with release 1.3's RTL (run 031)
24 edges stayed over, all at the west mouth of the south band: lanes 1 and 2 turn their buffers' write
ports, which the plane loader drives, down into the band, and lane 2's state macro its neighbour read port, so
the mouth under the corner of lane 1's buffer carries those wires past the register file and the APB input
registers at their pins. The plan mends both places at their cause:

* Byte FIFOs (RTL): each byte of the banks on a clock gate of its own (section Clock power), which takes the
  enable multiplexer out of each of the 512 bank registers of a lane; the read multiplexers stay.
* Placement: global placement swells the cells where its own global routes, on the router's adjusted
  capacities, find a channel over its capacity (routability-driven placement), and caps the cell density at
  the south band's west mouth, above the APB input registers' boxes, while the cells spread. The cap is taken
  out before legalization, so the taps under it stay legal.

Each choice was judged at global route on three seeds of the placer (run 032). With the gated FIFOs, the
routability-driven placement, the density cap, two sites of padding, the wider west channel (above) and the
leaf clusters of the clock tree (section Clock trunk), the committed seed and one other leave no edge over
after global route and its repair; the third leaves three, each one track over, in the south band under lane
1's write port, where the plane loader's writes reach that buffer's pins. No edge is over at the byte FIFOs or
at the south band's west mouth on any of the three.

Clock trunk
~~~~~~~~~~~

The core clock enters at the south-west corner and reaches the registers and SRAM clock pins through a
trunk that the clock tree stage lays from the pin, and trees that the tree builder adds below the trunk's
taps. Insertion delay must stay at 3.5 ns or less and skew at 0.6 ns or less, counting the SRAM clock pins as
sinks, both measured at the slow corner from the clock pin with the tree's own delays and no OCV or ageing
derate; the derated figure is reported beside them. Every net above the leaf level is routed on met3 and met4
at double width.

The trunk has four parts:

* a root buffer (``buf_16``) at the pin, whose small input leaves the edge at the pin as the driver outside
  the block gives it;
* a spine of ``clkinv_16`` stages up the west edge of the core;
* lines of ``clkinv_16`` stages along the middle of the free bands between the macro rows (the south band,
  the channels between rows c and b and between rows b and a, and the strip above row a). The taps of a band
  are split from west to east into lines of at most 1.2 mm, and each line leaves the spine through its own
  junction inverter and runs bare to its first tap, so that the far taps share no stage and no load with the
  near ones;
* taps. The sinks are grouped in 350 um squares, and each group has one tap on the nearest band's line. A tap
  on an inverted line is a ``clkinv_8``, or a ``clkinv_16`` where its own net comes to more than 0.2 pF, and
  a tap on a true line is a ``buf_16``. A tap drives its clock gates directly, its registers through a
  ``clkbuf_8`` and the tree below it, and each SRAM clock pin through a ``clkbuf_8`` of its own beside the pin.

The script finds the macro rows, bands, sinks and taps in the placed database, so it serves any floorplan
that keeps the clock pin at the south-west corner and the macros in rows.

Each clock gate is copied into every 200 um square that holds its registers, and each copy, and the gate
itself for its own square, stands at the centre of the pins that it drives; an SRAM counts at its clock pin.
A gate at the leaf level, which clocks no more registers than a leaf buffer of the ``scan_en`` tree drives
(32), is not copied and stands at the centre of its registers; the byte FIFO's gates are such gates.
The tree builder then builds the trees below the taps' register buffers and behind every clock gate. It
balances each of these trees on its own, so the stage delays the early branches: a line at its junction,
then a tap at its input, then each branch below a tap (a gate, a register buffer or an SRAM buffer) at its
input.

The balance aims at a skew target, not at the latest branch. Routing moved single branches by -0.12 to
+0.25 ns against the placement estimate on which the balance works (run 015), so the placed arrivals of all
sinks may spread by the 0.6 ns limit less those 0.37 ns, or 0.23 ns. A line, tap or branch gets a delay
cell only where its earliest sink ends more than 0.23 ns before the latest sink of the clock. The stage takes
the smallest cell that brings that sink within the target, and never one that makes the point's latest sink
later than the latest of the clock. The smallest cell adds about 0.27 ns at the slow corner, so a point
whose need is smaller than that but whose room is smaller still stays early, and the placed spread ends a
little above the target. Release 1.0 balanced every branch to within one cell of the latest with 481 cells.

From release 1.4 the leaf clusters hold up to 64 pins within 150 um, against 48 within 120 um before: on
release 1.4's wider placement (two sites of padding) that took 1.1 mW off the clock group (run 032).

The byte FIFO's leaf-level gates sit in the same leaf clusters as registers of their lane, and a cluster
gives all its pins one arrival, early enough for the registers behind the gates: the registers beside the
gates (the FIFO's pointers and count, and some of the lane's descriptor registers) come about 0.4 to 0.6 ns
before the rest, and the placed spread of release 1.4 ends at 0.95 ns against the 0.23 ns target, with a
routed skew of 1.06 ns (run 032). The ECO stage therefore evens out the leaves on the routed database, read
as the skew check reads it (slow corner, maximum RC, no derates): the registers of each leaf net that arrive
more than 0.5 ns before the clock's latest sink take a clock buffer in front of them together (size 2, 4 or
8), whichever brings their earliest nearest to that bound without making any of them the latest and keeps
their edge within 0.2 ns at the slow corner before the new net's wire; where no buffer brings them far
enough, a delay cell goes in front of that buffer, whose sharp edge the registers keep. A delay cell that
drove the registers itself gave them edges of 0.21 ns at the typical corner, over sign-off's 150 ps (run 032).
The 0.1 ns below the 0.6 ns limit is kept for the nets that the stage routes again. Balancing the
leaf gates as branches of their own in the tree stage was tried and made every lane 1.3 ns later.

The APB clock serves one corner of the south band, and its root at the pin is a single tap of the same kind.

Stage delay
^^^^^^^^^^^

A stage of the trunk is one inverter and the wire that it drives. On met3 at double width (0.6 um) the wire
has 0.047 ohm a square, or 78 ohm a millimetre, and about 0.19 fF a micron in the placement estimate, so a
millimetre of trunk adds 0.19 pF and only 0.5 x 78 ohm x 0.19 pF = 7 ps of its own RC delay. The delay of a
stage is therefore the cell's, set by its load:

=============================== ================ ================= ================
Cell, slow corner, 0.25 ns edge Input (pF)       Rise at 0.2 pF    Rise at 0.3 pF
=============================== ================ ================= ================
``clkinv_16``                   0.038            0.28 ns           0.35 ns
``buf_16``                      0.013            0.44 ns           0.55 ns
``clkbuf_16``                   0.007            0.50 ns           0.61 ns
=============================== ================ ================= ================

An inverter stage takes about half of a buffer stage, so the trunk is made of inverters, and a tap takes the
inverter or the buffer that gives its sinks the true clock. A stage may drive at most 0.32 pF, which keeps its
edge near 0.3 ns at the slow corner and under 0.5 ns once routed. Bare, that is (0.32 - 0.038) / 0.19 fF,
about 1.5 mm of line; a repeater otherwise stands at the last tap before the stage would pass the load.

The stages of the latest path after routing, read with the kit's maximum RC at the slow corner (run 015):

============================================ ============ ================
Level                                        Drives       Delay
============================================ ============ ================
Root ``buf_16``                              0.68 mm, 4   0.33 ns
Spine ``clkinv_16``                          0.63 mm, 4   0.28 ns
Line junction ``clkinv_16``, bare            1.23 mm, 2   0.26 ns
Line repeater ``clkinv_16`` with taps        0.60 mm, 5   0.37 ns
Tap ``clkinv_8``                             0.56 mm, 9   0.34 ns
Clock gate ``sdlclkp_4``                     one stage    0.31 ns
Tree behind the gate, three levels           100 um       0.46 ns
============================================ ============ ================

A bare stage thus costs about 0.22 ns a millimetre and a stage that carries taps about 0.6 ns a millimetre.
The farthest sinks lie about 3.3 mm from the pin along the trunk: root and spine 0.6 ns, a junction and one or
two line stages 0.6 to 1.0 ns, the tap 0.35 ns, the gate 0.3 to 0.45 ns and its tree 0.45 to 0.5 ns give 2.3
to 2.9 ns before the balance, and the branches below the largest taps end up to 0.2 ns later. In release 1.0
the delay cells lifted every branch to the latest one: the stage's estimate read 3.08 ns of insertion and
0.21 ns of skew, and the routed tree 3.22 ns and 0.36 ns with the kit's maximum RC (run 015). In release 1.2
they lift only the branches that would miss the skew target, and the balance ends with the sinks
0.28 ns apart, the routed tree 3.110 ns and 0.405 ns (run 026). The balance misses its target by 0.05 ns: each
branch that is still early has 0.12 to 0.28 ns of room below the latest sink, less than the 0.28 ns of the
smallest branch delay cell, so no cell fits (run 026). That leaves 0.24 ns of the 3.35 ns closure target
for changes of the placement, and 0.19 ns of the 0.6 ns skew limit.

Clock power
^^^^^^^^^^^

The power figures are sign-off's estimate at the typical corner in the functional mode, on the switching
activity of the held bench's workload. The SRAMs' share rests on their typical view and on the 5 mW a macro
that the limits add, so every power figure is an estimate. ``scripts/power_breakdown.py`` splits sign-off's
table of instance power by the clock group of its report and by unit. On release 1.1's layout (run 020) the
clock took 24.35 mW of 123.12 mW:

==================================== ======= ========= ======
Part of the clock                    Cells   Power     Share
==================================== ======= ========= ======
Trunk cells (root, spine, lines,     88      0.66 mW   2.7%
taps, tap buffers)
Trunk wires                                  2.08 mW   8.5%
Delay cells                          481     3.27 mW   13.4%
Clock gates and their copies         286     1.39 mW   5.7%
Trees behind the gates               1,241   8.18 mW   33.6%
Trees behind the register taps       348     2.98 mW   12.2%
Leaf nets to the register and SRAM           5.79 mW   23.8%
clock pins
Clock in all                         2,444   24.35 mW
==================================== ======= ========= ======

A cell's internal power counts to its part, and the switching power of the net that it drives to the wires
of its part, or to the leaf nets where the net reaches a register or SRAM clock pin. The rest of the block:

==================== ======= ========== ========== ========== ==========
Unit                 Cells   SRAMs      Registers  Logic      All
==================== ======= ========== ========== ========== ==========
Lanes 0, 1 and 2     22,795  18.39 mW   18.38 mW   4.73 mW    41.49 mW
Working tile         62      4.18 mW    0.13 mW    0.01 mW    4.32 mW
Previous-band tile   66      4.16 mW    0.08 mW    0.02 mW    4.26 mW
Lifting engine       2,241              1.65 mW    0.57 mW    2.22 mW
Packer               3,663              1.64 mW    0.24 mW    1.89 mW
Predictor            2,270              1.64 mW    0.21 mW    1.85 mW
Plane loader         4,029              1.07 mW    0.29 mW    1.36 mW
Stream input         754                0.76 mW    0.01 mW    0.77 mW
Register file, tile  1,716              0.63 mW               0.64 mW
scheduler, resets
SRAMs, the limits'                      40.00 mW                          40.00 mW
5 mW a macro
==================== ======= ========== ========== ========== ==========

Logic cells without a unit in their name take the unit of the nearest named cell in their fan-out. The
registers' own clock pins take the leaf nets' 5.79 mW, a quarter of the clock, against 11.16 mW in the trees
above them and 6.01 mW in the trunk and its delay cells. Gating more register groups in the RTL would thus
save less than the trees and the trunk's balance, so release 1.2 adds no clock gate and recovers the power
in the tree:

* The trunk is balanced to a skew target, not to within one cell of the latest branch, which
  leaves most of the 481 delay cells out.
* The delay cells are ``clkdlybuf4s18_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s50_2`` and ``clkbuf_2``.
  ``bufbuf_8`` takes about twice their energy a transition for half their delay.
* Each clock gate is copied into every 200 um square of its registers rather than every 100 um square, and
  the tree builder forms leaf clusters of up to 48 pins within 120 um rather than 32 within 60 um. That
  halves the gate copies on the tap nets, each of which had a tree of its own.

The trunk's stage load stays at 0.32 pF. The routed trunk's worst edge was 0.44 ns against the 0.5 ns
limit (run 017), and its cells take only 0.66 mW, so fewer and more loaded stages would save little and
break the limit first.

Release 1.2's goals were set from this table before its first layout: at most 18.0 mW for the clock and
117.0 mW in all (``signoff/hsc.toml``). Those are 6.35 mW below release 1.1, which the delay cells and the
trees behind the gates can give.

Release 1.4 at 90 MHz
'''''''''''''''''''''

Release 1.4's goals keep release 1.2's energy per cycle: its 114.18 mW in all and 15.83 mW in the clock group
at 13.333 ns (run 026) scale by 90/75 to 137.0 and 19.0 mW at 11.111 ns, where nearly all of the power is
switching and internal power that follows the clock (leakage is 0.1 mW at the typical corner). They were set
before the first layout (``signoff/hsc.toml``).

The first layout at 11.111 ns (run 031, release 1.3's RTL unchanged) gave 130.75 mW in all and 20.41 mW in
the clock group, 1.41 mW over its goal: the leaf nets took 7.13 mW and the trees behind the gates 6.34 mW,
against 5.90 and 5.0 mW at 13.333 ns. Each lane's byte FIFO holds 512 of the lane's 1,920 registers, and they
take every edge of the lane clock while only one byte is written in a cycle. The plan gates them in the RTL:
each byte of the FIFO's banks runs on a clock gate of its own (``sdlclkp``, with ``scan_en`` opening it in
shift) whose enable is the write of that byte, so 1,536 registers drop off the leaf nets, and their enable
multiplexers, 512 in each lane's FIFO, drop out of the routing (section Floorplan). A gate at the leaf level
clocks 8 registers; it is not copied by the tree stage, and its test enable is a leaf load of the ``scan_en``
tree (section Test control trees).

The repairs at the shorter period (upsizing, more repair and hold buffers) add to the logic's share, and the
plan leaves for them the 6 mW between run 031's 130.75 mW and the 137.0 mW goal. On release 1.3's placement the gated
FIFOs gave 18.88 mW in the clock group and 123.19 mW in all (run 032): 2.29 mW less in the leaf nets and the
trees behind the lane gates, 0.36 mW more in the gates and 0.41 mW more in delay cells. Release 1.4's wider
placement then took 0.6 mW back in the trees behind the gates, and leaf clusters of up to 64 pins within
150 um gave most of it back: the committed layout takes 18.85 mW in the clock group and 123.52 mW in all
(run 032; the whole sign-off's figures are in run 033). Static drop grows with the
power: run 031 read 0.38% on ``VGND`` and 0.36% on ``VPWR`` at 130.75 mW, against the 2% limit, so the grid
needs no change.

Signals use met1 to met4. The supply nets are ``VPWR`` and ``VGND``, with met1 rails, met4 straps and met5
straps; the SRAMs' ``vccd1`` and ``vssd1`` join them through met5 straps across each macro. The block's supply
pins are the ends of its met5 straps at the west and east die edges. Static drop must stay at 2% or less per
rail with 5 mW in each SRAM.

Spare cells
~~~~~~~~~~~

Spare cells stand in the base layers so that a later functional fix can be made in the metal layers alone.
They come in groups, which a stage between the scan stitch and the placement stage places on the stitched
global placement. You will find each group's name, centre, region and cell count in the stage's report
(``reports/spares.txt`` in the flow's output folder), which the integration notes list.

Each group contains these cells:

======================= ======================== ======= ============================================
Kind                    Cell                     Count   Inputs
======================= ======================== ======= ============================================
NAND                    ``nand2_2``              2       ``A``, ``B`` low
NOR                     ``nor2_2``               2       ``A``, ``B`` low
Inverter                ``inv_2``                2       ``A`` low
Multiplexer             ``mux2_2``               1       ``A0``, ``A1``, ``S`` low
AND-OR-invert           ``a21oi_2``              1       ``A1``, ``A2``, ``B1`` low
OR-AND-invert           ``o21ai_2``              1       ``A1``, ``A2``, ``B1`` low
Buffer                  ``buf_4``                1       ``A`` low
Scan flop with reset    ``sdfrtp_1``             1       ``CLK``, ``D``, ``SCD``, ``SCE``, ``RESET_B`` low
Tie                     ``conb_1``               1       ``LO`` holds the inputs, ``HI`` is open
======================= ======================== ======= ============================================

A fix usually taps nets up to the reach of a group away and drives more than one load, so the gates take
the ``_2`` size rather than the smallest one, and the buffer the ``_4`` size, which can also drive a
rerouted long net or split a load. Larger sizes would add area to every group and load on the nets that a
fix taps. The flop is the design's own register type, so a new register can take the block's reset and be
timed like the others.

Names and marks
^^^^^^^^^^^^^^^

A spare is named ``spare_<group>_<kind>_<n>`` (for example ``spare_17_nand2_2``), and its group's tie net
``spare_<group>_tie_low``. Groups are numbered from the south-west, row by row.

The inputs of a group are tied to the low output of the group's tie cell, and the outputs are left open.
The gates then hold a defined level and draw only leakage. The flop has its clock, data and scan inputs
low and is held in reset by ``RESET_B`` low, so its output stays low and it never toggles. The tie
cell's high output is free for a fix that needs a constant one.

The gates, the tie cell and the tie net are marked ``dont_touch`` in the database, so the repairs neither
resize nor remove them. The flop is not marked, because the clock tree builder stops on a ``dont_touch``
flop. With its clock tied it is on no clock tree, and with ``SCD`` and ``SCE`` tied it is in no scan
chain. A fix must lift the marks of the spare and of its tie net before it moves a pin off the tie net,
because the database refuses to disconnect a pin of a marked cell. The tie cell keeps one free site on
each side at every legalization, as the design's own tie cells do, because some neighbours break the
kit's npc.2 rule when they abut it.

Grid and reach
^^^^^^^^^^^^^^

Every logic cell must lie within 150 um of a group's centre, counted along x and y as a wire runs. The
places within reach r of a centre then form a diamond of area 2r², and diamonds tile the core when the
groups stand in rows r apart, with the groups of a row 2r apart and every second row shifted by r. The
stage lays the groups out for r = 140 um, which leaves 10 um for legalization and for the spread of a
group's cells (20.7 um x 5.44 um on two rows). The grid is thus 280 um x 140 um, and in the open it takes
one group for every 0.039 mm².

The stage finds the free places by query: the rows, cut at the macros with their 10 um halo and at the
capture regions, and already cut beyond the clock reach. A grid point that falls on a macro moves to the
nearest free spot within 70 um, or is dropped. The channels between the macro rows are only 160 to 190 um
tall, so near the macro edges some places lie beyond the reach of every grid group. For each of these,
from the south, the stage tries spots around it, 70 um apart, and takes the one that serves the most
places still unserved. It then drops each grid group that the added ones cover. A group stands in a gap
between two macros of a row only where no other spot serves. The groups serve all rows rather than only
the cells placed so far, because the repair buffers and the clock tree's cells land on rows that were
empty when the stage ran.

The spares must make at least 1% of the placed cells. The reach, not that floor, sets the count, since a
channel needs a line of groups about 130 um apart. On release 1.2's layout (run 026) the stage gave:

=================================================== ====================
Figure                                              Release 1.2
=================================================== ====================
Groups on the grid, added, dropped, kept            70, 72, 10, 132
Spare cells                                         1,584
Share of the placed cells at the stage              4.16% of 38,121
Share of the placed cells in the final layout       3.97% of 39,909
Spare cell area                                     13,708 um²
Farthest logic cell from a group, final layout      141.1 um
=================================================== ====================

The spare area, from the cells' sizes, is 3.7% of the synthesized cell area and adds 0.26% of the core to
the starting utilization.

Release 1.4's layout (run 033) holds 131 full groups, 1,572 spare cells, 3.80% of its 41,364 placed cells, and
every logic cell lies within 140.5 um of a group. The stage put 70 groups on the lattice, added 73 for the places
that it misses and dropped 12 that others cover (release 1.2: 70, 72 and 10). Every region keeps at least 1% of its cells as spares (``make
check-floorplan``).

By region of the floorplan, in the final layout:

=================================== ================ ============
Region                              Logic cells      Groups
=================================== ================ ============
South band                          5,497            22
West block (west of row c)          6,617            16
Between the macros of row c         434              6
East of row c                       175              3
Channel between rows c and b        9,034            24
West of row b                       211              2
Between the macros of row b         511              10
East of row b                       2,159            10
Channel between rows b and a        7,803            16
West of row a                       222              3
Between the macros of row a         173              3
East of row a                       4,827            8
North band                          662              9
=================================== ================ ============

The floorplan check holds the layout to this plan. It fails where a channel between the macro rows, or
another region that holds 1% or more of the logic cells, has no full group, and where a lane's area has
none. A lane's area is every 150 um square of the core that holds ten or more of the lane's named cells;
in the final layout the areas of lanes 0, 1 and 2 hold 29, 32 and 32 groups. It also fails where the spares make
under 1% of the placed cells, where a logic cell lies more than 150 um from a full group, where a spare's
input is not tied low or its output drives a net, and where a mark is missing or a flop is marked.

Test
----

Scan flops replace every register after the floorplan, and the chains are stitched by location after the first
global placement. There are eight chains, seven on ``core_clk`` and one on ``apb_pclk``, so no chain mixes
clocks and none needs a lockup latch. No chain ends on a synchronizer's first stage. A project script shifts a
pattern through every chain in simulation of the netlist.

Test control trees
~~~~~~~~~~~~~~~~~~

``scan_en`` enters on the north edge and reaches 8,772 pins up to release 1.3: the ``SCE`` pins of 8,538
flops on ``core_clk``, 225 flops on ``apb_pclk`` and the nine clock gates. Release 1.4 adds the ``SCE`` pins of
the 192 byte FIFO gates at the leaf level. ``test_mode`` also enters on the north edge and selects
the two reset multiplexers in the south, 1.5 mm away. The placement stage plans a buffer tree for each of them
by region, after the port buffers and before any repair, and marks every cell and net of the tree
``dont_touch`` in the database. The later repairs, the clock tree stage and the ECO therefore leave the trees
as they are, so the trees must meet the slew limit on the routed wires by their own sizing.

Each tree starts at its port buffer, which is sized up to ``buf_16``. The loads are cut into regions by
halving the longer side of a region until it fits one leaf buffer, and each region's buffer stands on the
load nearest to the region's centre, which keeps it off the macros and the empty corner. An upper buffer
takes the halves of the regions below it, the largest first, for as long as its fanout and load allow.
A wire longer than 800 um gets repeaters at equal steps.

================= ============================ ======================================================
Level             Cell                         Bound
================= ============================ ======================================================
Leaf              ``buf_12``                   32 loads, all within 300 um, 0.28 pF
Upper             ``buf_16``                   8 buffers, 0.32 pF
Repeater          ``inv_16`` in pairs          one every 800 um or less
Clock gate        ``buf_8``                    one for each gate, on the gate's own enable net
================= ============================ ======================================================

The bounds come from the slow corner (ss, 100 C, 1.60 V, with the grade) and aim at a 0.5 ns edge, which
leaves a third of the 0.75 ns limit to the routed wires and the extraction, because no repair can mend a
tree later. At a 0.3 ns input edge, ``buf_12`` gives a 0.5 ns rising edge at 0.28 pF and ``buf_16`` at
0.32 pF. An ``SCE`` pin takes at most 4.0 fF, so 32 of them take 0.13 pF and leave 0.15 pF, about 870 um
of wire at the placement estimate's 0.172 fF/um. Eight ``buf_16`` inputs take 0.11 pF and leave about
1,200 um. An 800 um step with the next repeater's input takes 0.17 pF, half of an upper buffer's bound, so
the port buffer can drive the first wires of two branches. A row of repeaters is all inverters when it is
even, and starts with a ``buf_16`` when it is odd; ``inv_16`` is about 0.1 ns faster than ``buf_16`` on
such a wire.

``scan_en`` has two branches. The ``core_clk`` flops take the main one. The ``apb_pclk`` flops take an early
branch of their own, since their paths leave from the port's ``core_clk`` budget and are bounded as
crossings. Each clock gate above the leaf level gets a ``buf_8`` of its own, in the branch whose loads lie
nearer, and hangs on the highest upper buffer within 800 um that has load to spare, because its enable is
checked against the early clock at the gate. The clock tree stage later copies each such gate next to its
registers onto that gate's own enable net, so these nine nets are the only ones that the repairs may buffer.
A gate at the leaf level (section Clock trunk) is never copied and takes its clock late, among its registers,
so its ``SCE`` pin is a leaf load of the main branch like theirs.

A branch that grows deeper than 12 cells from the port, the port buffer included, stops the placement
stage. Up to release 1.3 the bound was 10 and the main branch took 9 or 10; release 1.4's wider placement (two
sites of padding) and the 192 gate loads made 11 on one of six trial placements (run 032). At the slow corner
a ``buf_12`` or ``buf_16`` stage at its bound takes about 0.45 ns, so 12 cells take about 5.4 ns of the shift
budget of 40% of 40 ns. The flow's constraints time the paths of ``scan_en`` at the shift period of 40 ns, since it changes
only between shift cycles; at the functional period the clock tree stage and the repairs would take them for
the critical paths.

On the final layout (run 017, ``make test-trees``, the flow's extraction, shift mode with the case analysis
lifted), the trees give:

======================================== ===================== =====================
Figure                                   Slow corner           Fast corner
======================================== ===================== =====================
``scan_en`` cells to a flop              9                     9
``scan_en`` cells to a clock gate        13                    13
``scan_en`` insertion to the flops       1.75 to 4.97 ns       0.75 to 1.98 ns
``scan_en`` latest clock gate enable     6.88 ns               2.78 ns
``scan_en`` worst edge                   0.48 ns               0.28 ns
``test_mode`` cells to a multiplexer     5                     5
``test_mode`` insertion                  1.15 to 1.35 ns       0.49 to 0.60 ns
``test_mode`` worst edge                 0.21 ns               0.12 ns
======================================== ===================== =====================

Insertion counts from the port buffer's input. The clock gate enables are the nine nets that the repairs
buffer behind the planned cells, which the gate copies of the clock tree stage make 286 pins.

Functional changes after a release
----------------------------------

A change to a released layout is made as a patch on its routed database, so that the released design stays
as it is and ``make`` still rebuilds it. The RTL change and its bench change are patches in ``eco/NAME/``, which
``make`` applies to a copy of ``rtl/`` and ``tb/`` under ``build/NAME/src``. The copy is synthesized with the
release's settings. Release 1.1 (``eco/flag_irq`` at commit 4f44e77) is the first such change; its function
has since been folded into the RTL.

The changed registers are found by comparing the two synthesized netlists, register by register. Each register
input is evaluated over 2,048 random patterns of register outputs and ports in both netlists, and the
registers of the patched units are also proved equal by a solver, because random patterns rarely reach one
address of a decoder. A register whose input differs, and every new register, gets its whole input cone from
the new netlist. The stage then:

#. checks that its start is the released database byte for byte (``eco/NAME/start.sha256``);
#. creates each new register as the scan twin of its synthesized cell, on the clock, reset and scan enable
   nets of a like register, and stitches the new registers as one segment of that register's chain;
#. adds the cones, with an input buffer for each input port that nothing read before, and moves each changed
   register's input to its new cone;
#. removes the cells that only the old inputs read, repair buffers included;
#. places each new cell at the middle of the cells it connects to and legalizes the new cells alone, with
   every start cell held;
#. repairs slew and load on the new nets alone, with a 20% margin;
#. puts back every filler that no new cell overlaps, fills the rest, and routes the touched nets again in an
   incremental global and detailed route.

The change's sign-off configuration compares the result with the start (``[frozen]``) and holds it to goals on
the cells added, removed and moved and the nets rerouted. The goals scale the synthesized change by the start
layout's cells and nets per synthesized cell and net, because repair, tree and scan buffers make the layout
larger than its netlist.

Metal-only changes on spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.2 on, the base layers are fixed, and a functional change goes into the metal layers alone, on
the spare groups that release 1.2 placed (section Spare cells). Release 1.3 (``eco/halt_on_error``) is the
first: CTRL.HALT_ON_ERROR and the ID 0x48534303 (interface, section Halt on error). Its plan:

#. The patched copy is synthesized with the release's settings, and ``scripts/eco_cones.py`` compares it with
   release 1.2's netlist as above. It finds four register inputs to change and one new register:
   ``u_regs.apb_prdata[0]`` (ID bit 0), ``u_regs.apb_prdata[1]`` (CTRL bit 1 on read), ``u_regs.ctrl_enable``
   (the halt) and the new ``u_regs.ctrl_halt``. Their new cones in the patched netlist hold 51 cells of any
   type, so they are not copied. The change is written instead as new terms on the old register inputs
   (``eco/halt_on_error/delta.sv``): each changed pin takes its old net combined with a term over nets that the
   layout already has, so that the old cones stay in place. Release 1.2's read data registers each take
   ``~((A & B ...) | read_strobe_n)`` from one final gate, so ID bit 0 and CTRL bit 1 enter as a new low-active
   term on one buffered input of the final gates of ``apb_prdata[0]`` and ``apb_prdata[1]``, and the read
   strobe stays theirs. The terms read registered address bits, the outputs of two OR cells and an AND cell of
   the register file's decode, the registered write data bit 1, and the framing error event as the APB side
   counts it (``u_regs.gen_event[2]``, the third of the event channels in counter order, which counts
   FRAMING_ERRORS). Every tapped net is a register output or a non-inverting cell's output, because a group
   can lie 150 um away and a smallest single-stage gate breaks the slew limit on a tap of 100 um (run 028).
   The connection table (``eco/halt_on_error/spares.tcl``) names the cell pin of release 1.2's layout that
   gives each of them.
#. The terms are synthesized onto the spare groups' gate types alone (``nand2_2``, ``nor2_2``, ``inv_2``,
   ``mux2_2``, ``a21oi_2``, ``o21ai_2`` and ``buf_4``; every other cell barred), which gives 13 gates: 4
   inverters, 3 NAND, 2 NOR, 2 OAI, 1 AOI and 1 multiplexer. The new register is the group's ``sdfrtp_1``.
   Sign-off's equivalence check proves the patched netlist against the patched RTL's synthesis, register by
   register, and so proves the table's nets as well. Two earlier mappings, over the address registers and
   over the decode's own single-stage gates, broke the slew limit on their long taps (run 028).
#. Each mapped cell takes the nearest free spare of its type to the pins that it joins (the least sum of
   distances along x and y), the register first, then the gates in order from the inputs, and then each gate
   again with all its neighbours placed. A tapped net whose driver lies beyond a group's reach (150 um) from a
   gate that reads it is driven through the nearest free spare buffer to its driver. The new register is
   clocked from the nearest ``apb_pclk`` leaf net, reset from the APB side's synchronized reset net of the
   nearest APB register, takes that register's ``scan_en`` net, and is stitched into scan chain 7 ahead of the
   nearest register of that chain, so that chain 7 is one flop longer. A leaf net is one that a clock buffer drives, never a clock gate, and
   ``u_regs.ctrl_enable`` is on such a net, so the halt needs no clock gate's enable.
#. The stage works on release 1.2's routed database, which it first checks against ``start.sha256``: it
   starts an incremental global route, lifts the ``dont_touch`` marks of each used spare and its tie net, takes
   the used spares' inputs off their tie nets, connects them, puts the marks back, destroys the wires of every
   net whose pins changed, ends the incremental global route and routes in detail. It adds, removes, moves and
   resizes no cell, fill and taps included, and stops with an error if any start cell differs in master,
   place or orientation. Unused spares stay as they are.
#. Hold is repaired, if needed, with spare buffers or by routing alone, and an antenna violation by a jumper
   to an upper layer, since a diode is a base-layer cell. The nets of the change route on ``met1`` to
   ``met4``, as every signal does, and the router may move a neighbour's wire on any of them. ``via4`` and
   ``met5`` carry the straps alone, so they are held, and the change's sign-off configuration compares them
   with release 1.2's. The masks that may change are ``li1`` to ``met4`` and the contacts and vias between them. The hand-off compares
   every layer of the GDS with release 1.2's and fails on any base layer, and the run record lists every layer
   that differs.
#. The project's own checks run on the changed layout as on release 1.2's: clock tree, clock layers, SRAM
   capture hold, utilization, scan shift, the four-state reset check and the floorplan check. The floorplan
   check takes the stage's list of used spares, holds the unused ones to the tie, output and mark rules, and
   requires every input of a used one on a net of the change. It judges reach against the groups as release
   1.2 placed them, since reach is a property of the base layers.

The bound on the rerouted nets was set from the first mapping, before any layout run, and holds for the final
one, which touches 35. The first mapping touched 24 new nets (19 inside the mapped logic, 4 new register inputs
and the new register's output), 17 nets that it taps (the 10 address bits, write, write data bit 1, the
response strobe, the counted error event and the three old register inputs), the new register's clock, reset
and scan enable nets and the scan net that it takes over (4), and the tie net of each group that it uses, at
most one for each of its 24 cells: 69 at most. The router also moves
wires of nets beside the new ones; release 1.1's patch moved 25 such nets beside 173 touched ones
(run 019). The bound allows as many neighbours as touched nets, so ``nets_rerouted`` is at most 138. Cells
added, removed, moved and resized are each at most 0. A spare taken for hold or antenna repair would add its
nets to the touched count.

TILE_CYCLES_MAX after an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.7 makes the core hand its tile-cycle maximum across again after an APB reset alone (interface,
section Register map), as a metal-only change on the spares of both products' layouts: release 1.4's (``hsc``)
and release 1.6's compact one (``hsc_compact``). The core side used to request a crossing only when a lane's count
exceeded its maximum, and the APB reset clears the APB copy, so the copy read 0 until a longer tile came. The
change (``eco/cycles_max``) adds four registers to the register file:

=================================== ========= ====================================================================
Register                            Clock     Function
=================================== ========= ====================================================================
``u_regs.cycles_delivered``         apb_pclk  Cleared by the APB reset, set while the handshake acknowledges a
                                              delivered maximum
``u_regs.u_delivered_sync``         core_clk  Two-flop synchronizer of ``cycles_delivered``
``u_regs.cycles_kept``              core_clk  Set once the maximum has changed since core reset, so the maximum is
                                              not 0
=================================== ========= ====================================================================

``u_regs.cycles_changed``, the core's request flag, is also set while ``cycles_kept`` is 1 and the synchronized
level is 0. A core reset alone clears ``cycles_kept``, so the APB copy keeps its value until a new maximum, as
before. After an APB reset the flag may be set once more while the first crossing is still in flight, and the
same maximum then crosses twice, which software cannot see.

``scripts/eco_cones.py`` finds one changed register input, ``u_regs.cycles_changed``'s, and the four new
registers. In both layouts that input is driven by a NAND of terms, so the change enters as one more low-active
term on one input of that NAND (``eco/cycles_max/delta.sv``), which keeps the comparator cone in place. The
tapped input is the one whose driver reaches a spare group within the slew limit: a ``clkbuf_1`` whose term
gate stands 102 um away in ``hsc``, and an ``inv_1`` whose term gate stands 25 um away in the compact layout,
where no input has a non-inverting driver. The terms map onto 7 spare gates (4 inverters, 2 NOR and 1 OAI). Each layout has its own connection
table (``spares_hsc.tcl``, ``spares_hsc_compact.tcl``) and start SHA-256, and the stage
(``flow/spare_eco.tcl``) places each new register at the nearest free spare flop to a named cell:

=================================== ======================================= =======================================
Register                            ``hsc``                                 ``hsc_compact``
=================================== ======================================= =======================================
``cycles_delivered``                ``spare_25_flop_1``, chain 7            ``spare_7_flop_1``, chain 7
``u_delivered_sync.first_stage``    ``spare_52_flop_1``, chain 2            ``spare_3_flop_1``, chain 2
``u_delivered_sync.q``              ``spare_55_flop_1``, chain 2            ``spare_16_flop_1``, chain 2
``cycles_kept``                     ``spare_40_flop_1``, chain 2            ``spare_21_flop_1``, chain 2
Spare buffers                       ``changed`` (193.5 um),                 ``changed`` (182.6 um),
                                    ``cycles_delivered`` (477.2 um)         ``cycles_delivered`` (218.4 um)
=================================== ======================================= =======================================

Each register is clocked from the nearest leaf net of its clock with no clock gate on its path, and takes the
reset and scan enable of the register that it stands ahead of in its chain. The synchronizer's first stage
stands just ahead of its second stage, and nothing stands between them. Chain 2 passes beside the register
file's core side in both layouts, so it takes the three core registers and becomes 1,223 flops long, and chain
7 becomes 230. The floorplan check judges the balance of the core chains without the change's spare flops. A
register output that reaches beyond a group's reach (150 um) drives its loads through the nearest free spare
buffer, as a far tap does.

The goals were set from the first mapping, before the first whole sign-off run. The change touches at most 55
nets: the 4 nets inside the mapped logic, its 3 outputs, the 4 new registers' outputs, 7 repeated nets at most
(one for each of the 3 taps and 4 register outputs), the 3 tapped nets, the clock, reset, scan enable and scan
input of each new register (16), and the tie net of each spare used, at most 18 (7 gates, 4 flops and 7
buffers). With as many neighbours again, ``nets_rerouted`` is at most 110, and cells added, removed, moved and
resized are each at most 0. The stage touched 32 nets in
``hsc`` and 33 in the compact layout.

Compact derivative
------------------

The compact derivative (``hsc_compact``, release 1.5) is release 1.4's design in a smaller outline, for a
payload chip that has less room for the block. It keeps release 1.4's RTL, benches, 90 MHz grade, port
budgets, clock limits, clock layers, IR limit, pin edges and pin order, and the clock pin at the south-west
corner. The same flow builds it from the floorplan up: its outline, macro places, channels and trunk settings
stand in ``flow/settings_hsc_compact.tcl``, which the flow's settings read after their own when ``make`` is
given ``PRODUCT=hsc_compact``, and every script finds the macros, rows and bands by query. Release 1.4 (``hsc``)
stays a product and builds byte for byte as before.

Outline
~~~~~~~

The core holds release 1.4's synthesized cells and the eight macros at 60% starting utilization. The
synthesized netlist has 354,615 um2 of cells and the macros take 2,032,512 um2, so the core needs
2,387,127 / 0.60 = 3,978,545 um2. With the same margins as release 1.0 (22 sites and four rows, 10.12 um and
10.88 um on each side), a 3:2 die of that core has a core height of 1,624.5 um, which is 597 rows of 2.72 um
(1,623.84 um). A die of exactly 3:2 on that height is 1,645.60 um high and 2,468.40 um wide, which leaves a
core of 5,322 sites (2,448.12 um):

============================ ======================== ========================
Figure                       hsc (release 1.4)        hsc_compact
============================ ======================== ========================
Die                          2,823.36 x 1,882.24 um   2,468.40 x 1,645.60 um
Die area                     5.314 mm2                4.062 mm2
Core                         (10.12, 10.88) to        (10.12, 10.88) to
                             (2,812.90, 1,871.36) um  (2,458.24, 1,634.72) um
Rows and sites               684 x 6,093              597 x 5,322
Starting utilization         45.78%                   60.05%
============================ ======================== ========================

The die area lies inside the limits' window of 4,050,000 to 4,080,000 um2. The floorplan check
(``make check-floorplan PRODUCT=hsc_compact``) reports the starting utilization from the synthesized netlist
and fails beyond 0.5 points of 60%.

Pins
~~~~

Every signal pin keeps its edge, its offset along that edge, its layer and its shape from release 1.4. Pins
on the south and west edges therefore stand exactly where they did, and the pins on the north and east edges
move with their edge, by -236.64 um in y and by -354.96 um in x. The order of the pins along each edge is
release 1.4's, and sign-off's frozen check compares the ports and pin order with release 1.4's routed DEF.
The south edge holds 84 APB pins at 50 to 730 um and the clock and core reset at 12 and 18 um, the west edge
36 stream input pins at 608 to 656 um, the east edge 36 stream output pins at 401 to 449 um, and the north
edge 18 test pins at 110 to 1,167 um. The pitch is unchanged, so every pin keeps its spacing to the next.

Macros and channels of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros keep release 1.4's three rows and orientations, in the same order along the data flow. Stream
input enters on the west, beside the previous-band tile (row a) and the working tile (row b), whose ports face
the predictor between them. The loader writes the lane buffers from below: lane 0's buffer in row b, and the
buffers of lanes 1 and 2 in row c, whose write ports face the south band. Each lane's logic lies between its
buffer's read port and its own state macro's port 0: lane 0 in the channel between rows a and b, lanes 1 and
2 in the channel between rows b and c. Each state macro turns its port 1 toward the lane that reads it
(lane 0 reads lane 2's state, lane 1 lane 0's, lane 2 lane 1's). The packer lies in the east, beside the
output pins.

Row c is shorter than the core by less than in release 1.4, so it starts at x = 416.74 um, west of the APB
pins (x = 50 to 730 um). Row c therefore holds lane 2's state macro at its west end, over the APB pins, then
lane 2's buffer and, at the east end, lane 1's buffer below lane 1's state macro in row b. The south band
under the APB pins then holds only the state macro's port 1 (11 pins, lane 0's neighbour read), and the
loader reaches the two buffers' write ports through the 60 um gaps west of each, not past the APB pins.
Lane 1's buffer and state macro face each other across the channel between rows b and c, and lane 2 spans
that channel from its state macro to its buffer.

The three rows are each 446.46 um high, the height of a state macro, so 284.46 um of the core's height is left
for the four horizontal channels, against 521.1 um in release 1.4. The channels are sized from the global
route of release 1.4 (run 033's layout) and of run 031, measured by ``make channel-tracks``: at each cut across a
channel, the tracks that the global route used in the layers that run along it, against the tracks left
after the router's adjustments. The measured peak, divided by 90% of the tracks offered per micron, gives the
width that the same demand would need:

============== ========== ========== =============== ============ ================================
Channel        hsc width  Peak use   Needed width    Compact      Crossing the peak cut
                          (tracks)   (peak, 90%)     width
============== ========== ========== =============== ============ ================================
Above row a    60.0 um    109        44 um           40.0 um      lane 0, lane 0 state's port 1
Rows a and b   190.5 um   255        102 to 148 um   72.0 um      lane 1, predictor
Rows b and c   190.5 um   368        145 to 153 um   104.0 um     packer with lanes 1 and 2
South band     140.0 um   247        100 to 157 um   68.46 um     lane 2 (run 033), loader (031)
West channel   80.7 um    138        66 um           80.7 um      predictor, previous tile
East channel   100.0 um   147        77 um           100.0 um     lane 2
Gaps in a row  60.0 um    24 to 114  12 to 58 um     60.0 um      lanes 0 and 1
============== ========== ========== =============== ============ ================================

The needed widths add up to about 400 um against the 284.46 um left, so the channels cannot carry release
1.4's demand as it stood. Most of that demand is logic that release 1.4's placement put inside the wide
channels, not wires that must pass them: at the peak cut of the channel between rows b and c, 254 of the
362 wires belong to the packer, and at the south band's 214 of 239 to lane 2. The macro pins and the wires
that must pass a channel are far fewer (for example 38 connected port 0 pins of each buffer and 11 of lane 2's
state into the south band). The compact floorplan therefore keeps the vertical channels at release 1.4's widths,
splits the horizontal height in proportion to the measured need (with the channel above row a at 40 um, the
least that holds the capture registers of lane 0's state port 1), and moves logic out of the horizontal
channels into the open areas that the smaller rows leave:

* the south-west area under the working tile and west of row c (about 400 x 620 um), which takes the
  stream input, the register file and the APB input registers, and the lifting engine;
* the area east of lane 0's state macro above row b (about 600 x 560 um, less the corner beyond the clock
  reach), which takes lane 0 beside the east end of the channel between rows a and b;
* the area east of row b above lane 1's buffer (about 416 um wide and 306 to 722 um high inside the clock
  reach), which takes the packer beside its output pins and part of lane 1.

The loader stays in the channel between rows b and c near the three buffers' write ports. The widths in the
table are between the rows; where the ports of two macros face each other the channel is wider, since the
tiles and buffers are 30 um lower than the state macros (101.92 to 131.84 um between rows a and b, 133.92 um
between rows b and c).

Release 1.4's global placement spread 640,985 um2 of padded cells (two sites on each side, and the timing-driven
growth) at a density of 0.35. The compact core leaves 1,284,607 um2 of free area, so the same cells need a
density of 0.50, and more outside the channels: the placement's target density is 0.58. Global placement
caps the cell density in the horizontal channels at 45% while the cells spread, as release 1.4 capped the
south band's west mouth, over the width that each macro shares with the macro facing it, so that a unit whose
pins open into a channel keeps its registers at the pins (the capture registers are held there) and spreads
its other logic into the open area beside it. The lanes and the packer cannot all leave the channels: about
0.21 mm2 of their padded cells stay there, which a cap of 30% would not hold. The level is judged at global
route on the first compact layout. The capture registers stand in strips 16 um deep, against 24 um in release
1.4, so that two strips facing each other leave room for wires between them.

Rows beyond the clock reach are cut as in release 1.4: the reach of 3.3 mm from the clock pin cuts the
north-east corner beyond x + y = 3,300 um, about 0.31 mm2 of the core. Every macro clock pin lies inside the
reach: the farthest, lane 1's state macro's port 1 clock, is about 3,050 um from the clock pin.

The neighbour reads run from lane 2's state macro at the west end of row c to lane 0 (about 1.8 mm around
the macros, through the gap between the working tile and lane 0's buffer), from lane 0's state macro's port 1
above row a to lane 1 at the east end of the channel between rows b and c (about 1.7 mm), and from lane 1's
state macro's port 1 to lane 2 (about 1.5 mm), within the 2,000 um that section Timing budget
allows the hop. The request paths that end at a state macro's port 1 rest on the typical view, and are estimates.

Clock trunk
~~~~~~~~~~~

The trunk is built by the same stage from the same rules (section Clock trunk). The bands lie in the middles of
the four horizontal channels, at about 45, 578, 1,112 and 1,615 um. The spine up the west edge is 1.6 mm
long against 1.8 mm, and the lines are at most 2.4 mm against 2.8 mm, so every sink lies as far along the
trunk as in release 1.4 or less, and the farthest register stays within the 3.3 mm reach. The estimate of
section Clock trunk (about 0.22 ns a millimetre bare, 0.6 ns a millimetre with taps, 1.1 ns of root, tap,
gate and tree) gives at most the 3.4 ns of release 1.4 at 3.3 mm, within the 3.5 ns insertion limit. Taps
stay in 350 um squares: the rows are narrower, so more taps share a band line, and the lines are split at
1.2 mm as before. Skew must stay within 0.6 ns with the ECO stage's leaf balance.

The reach is measured from the pin, but a tap takes the nearest band in height, so a sink's path along the
trunk is longer than its distance from the pin: 8.5% of the compact rows' sites lie beyond 3.3 mm along the
trunk (at most 3.82 mm), as 468 of release 1.4's sinks did (at most 3.87 mm), whose tree still met 3.397 ns
of insertion (run 033). The clock tree check on the routed layout (``make clock-tree``) judges the figure.

Power grid and static drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is release 1.4's: met1 rails, met4 straps and met5 straps at a 50 um pitch, fed at the ends of the
met5 straps on the west and east die edges. The block draws about the same current (123.5 mW at 1.8 V, about
69 mA), over fewer and shorter straps: 32 met5 straps of 2.47 mm a net, against 37 of 2.82 mm. The current
of a strap grows by 37/32 and the farthest point from an edge comes 0.875 times as near, so the drop of a
strap, which grows with its current and its half length, changes by about 1.16 x 0.875, or 1.01 times. From
release 1.4's 0.37% (run 033), the compact derivative is expected near 0.4%, against the 2% limit. The cells
stand 1.41 times as dense in the rows, and a drop that grew in that ratio would still be 0.52%.

Power
~~~~~

The goals hold the derivative to release 1.4's sign-off estimates, 123.54 mW in all and 18.88 mW in the clock
group (run 033). The cells, activity and clock gating are release 1.4's, and the wires are shorter: the die's
sides are 0.87 times as long, so the switching power of the signal nets and of the trunk should fall. Against
that, the denser rows may take more repair and hold buffers. The plan expects the derivative within both
goals, and the first compact layout's sign-off power estimate judges it.

Spare cells
~~~~~~~~~~~

The spare groups follow section Spare cells on the compact layout: the same kinds, a grid of groups every
280 um, with added groups where a logic cell is more than 140 um from a group, and at least 1% of the placed
cells of every region as spares. The stage's rules, worked on the compact rows, give 108 groups against
131.

Layout changes after the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first compact layout (run 035) left 169 gcell edges over their capacity at the east mouth of the channel
between rows a and b, where lane 0's logic in the open area meets its buffer's read port and its state macro's
port 0. The trials of run 036 settled these changes, each in the derivative's settings:

* Lane 0's state macro stands in orientation MY, so that its port 0 address pins face lane 0's logic on its
  east side instead of crossing the whole channel from its west side. Its clock pins stay inside the reach
  (2,479 and 2,378 um from the clock pin).
* The channel between rows a and b is 86 um and the channel between rows b and c 90 um (72 and 104 um in the
  plan), and global placement holds the area east of lane 0's state macro above lane 0's buffer
  (x = 1,289.2 to 1,517.0 um, y = 1,056.3 to 1,300.0 um) to 30% while the cells spread.
* The routability passes of global placement aim at 90% of the tracks in the worst 1% of gcells, where the
  placer's own aim left the mouths over while its estimate read 0.99 of it.
* The scan stitch keeps the registers of each leaf-level clock gate together (run 037), which halves the hold
  cells.
* The main ``scan_en`` branch may be 14 cells deep (section Test control trees), since the denser rows take it
  to 12 or 13 cells on some placements; 14 stages of about 0.45 ns take 6.3 ns of the 16 ns of the shift mode.
* The ECO stage sizes up the driver of each leaf net whose register clock pins see an edge slower than
  0.18 ns at the slow corner, as long as the driver's own input stays within 0.45 ns, and moves a register that
  stands more than the leaf span (150 um) from the middle of its leaf net's other sinks back beside them, or
  more than twice the span on a net within the aim. The tree stage's legalization had left registers of lane 0
  up to 900 um from their leaf clusters, where their clock pins read 236 ps at the typical corner against
  sign-off's 150 ps. A moved register's new nets are judged only once they are routed, so the stage repairs
  slew and load once more after its routes where any is left over (two nets on the compact layout). Its skew step may use a ``clkbuf_16`` and keeps
  the edge at its registers within 0.15 ns at the slow corner before the new net's wire, since a ``clkbuf_8``
  that took 23 registers read 161 ps once routed.

No change removed every edge over capacity on all three draws of the placer; run 036 gives the counts, and
the row in the pending list keeps the committed layout's figure.

Macro arrangement of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's three rows left four horizontal channels of 284.46 um in all against 521.1 um, pushed the lanes'
logic into open areas away from the macro ports that it serves, and left about 0.31 mm2 of the core beyond the
clock reach without rows or macros (run 042 gives the measured figures: lanes 2 and 0 hold 946 of the
1,294 extra setup buffers, and lane 2's logic stands 1,054 um from its own state macro's port 0). Release 1.6 designs the arrangement
for the compact core from the data flow. Three arrangements are planned here and judged at global route on
placer seeds 1, 2 and 3 (run 043); the outline, the 60% starting utilization, the pin edges and the pin order
stay.

The figures below come from the floorplan budget (``make floorplan-budget``) on each arrangement's
floorplan stage: the cell area of each unit, the free row area of each region (rows outside the macros and
their 10 um halos, cut at the clock reach) and the centre of each macro port's pins. A port pair is named by the
macro (its port 0 and port 1, section Memories).

=================== ==================== ============ ============ ============
Unit                Cell area (um2)      Unit         Cell area    Padded at
                                                      (um2)        x 1.81
=================== ==================== ============ ============ ============
Each lane           76,556 to 76,840     Loader       34,365       62,200
Lifting             27,169               Predictor    19,167       34,700
Packer              15,726               Registers    11,222       20,300
Stream input        8,109                Scheduler    4,009        7,300
=================== ==================== ============ ============ ============

A cell that synthesis numbers takes the unit of most cells on its nets. The padding factor is release 1.4's:
its global placement spread 640,985 um2 of padded and grown cells for 354,615 um2 of cells (section Compact
derivative, Macros and channels of release 1.5). The three lanes need about 417,000 um2 at that factor, and
the front end (stream input, predictor, lifting, loader, registers, scheduler and the macro wrappers) about
197,000 um2.

Arrangements
^^^^^^^^^^^^

* A, the baseline: release 1.5's three rows (section Macros and channels of release 1.5), 1,458,287 um2 of
  free rows.
* B, two rows and a band: the macros stand in a north row and a south row with their busier port facing one
  central band that runs from the stream input on the west to the output on the east. The two tiles stand one
  above the other at the west end, the previous-band tile in the north row and the working tile in the band,
  so that their facing ports hold the predictor between them and the stream input pins (y = 608 to 656 um)
  enter under the working tile. The south row starts east of the APB pins (x = 50 to 730 um), so the south-west
  corner is a block of 0.32 mm2 for the APB input registers, the register file, the stream input, the
  lifting engine and the loader's reads of the working tile. The rows cannot hold all eight macros: their
  widths add up to 4,781 um against two rows of 2,448 um, and the north row must end where its last clock
  pin meets the reach (about x = 2,000 um). Lane 2's buffer therefore stands at the band's east end, in
  orientation MY, with its body partly beyond the reach and both clock pins inside it. 1,516,101 um2 of free
  rows.
* C, arrangement B with lane 2's buffer in MX at y = 700 um: its port 1 then faces down to lane 2's state
  macro across a strip of 203 um that holds lane 2, and its port 0 faces up and west to the loader in the
  band, where in B port 0 faces the east edge, 1.8 mm from the loader's place in B's plan. 1,535,236 um2 of
  free rows, since the raised buffer covers more of the corner beyond the reach.

Places of B and C (lower left corner, um), with the port that faces the band and where the other port stands:

============= =================== ====== ============================== =========================================
Macro         Place               Orient Port toward the band           Other port
============= =================== ====== ============================== =========================================
prev          50.12, 1,178.18     MX     1, down to the predictor       0, north-west corner: west channel and
                                                                        north strip (predictor's writes)
state1        793.22, 1,148.26    R0     0, down to lane 1              1, north-east corner: the 60 um gap to
                                                                        lane 1's buffer (lane 2's reads)
planes1       1,308.52, 1,178.18  MX     1, down to lane 1              0, north-west corner: the same gap and
                                                                        the north strip (loader)
work          50.12, 680.00       MX     0, up to the predictor and     1, down to the south-west block (lifting
                                         lifting                        and loader reads)
planes0       744.54, 50.88       R0     1, up to lane 0                0, south-west corner, facing the
                                                                        south-west block (loader)
state0        1,467.64, 50.88     MX     0, up to lane 0                1, south-east corner: the 40 um gap and
                                                                        the south strip (lane 1's reads)
state2        1,962.94, 50.88     MX     0, up to lane 2                1, south-east corner: the east channel
                                                                        and the south strip (lane 0's reads)
planes2 (B)   1,735.14, 620.00    MY     1, north-west corner, to       0, south-east corner, toward the east
                                         lane 2 west of it              edge (loader)
planes2 (C)   1,735.14, 700.00    MX     1, down to lane 2              0, north-west corner, to the band
                                                                        (loader)
============= =================== ====== ============================== =========================================

The north strip is 40 um (the narrowest edge gap, which holds the capture registers of a port that faces an
edge), the south strip 40 um, the west channel beside the tiles 40 um, the east channel beside lane 2's state
40 um, the gaps in the north row 60 um and in the south row 40 um. The south row stands 40 um above the core
edge because port 0 of lane 0's buffer has its data pins on the macro's south edge.

Area by region. B's band between the rows (the regions that the floorplan check names row b's between,
channel cb and channel ba) holds 906,060 um2 of free rows, C's 928,513 um2, for the lanes' 417,000 um2 and
the packer's 28,500 um2 padded, about 0.49 and 0.48 of it. The south-west block holds 323,598 um2 for about
197,000 um2 of the front end (0.61), which the band's west end beside the tiles can take over. In A, the
lanes' logic had 175,005 and 199,403 um2 in the channels between the rows and 443,047 um2 in the open areas
east of rows a and b (section Macros and channels of release 1.5).

Channels. In A the lanes' logic stood in the channels, so the channels carried the lanes' demand (255 to 368
tracks at the peak cuts, section Macros and channels of release 1.5). In B and C the lanes' logic stands in a
band of 650 to 710 um between the rows, and the strips and gaps carry only the wires of the ports that face
an edge: at most the 42 signal nets of a buffer's port 0 and 20 port 1 pins of a state macro through one gap,
62 wires against 65 met4 and 130 met2 tracks in a 60 um gap, and 58 met3 tracks in a 40 um strip.

Neighbour reads (section Progress and the neighbour read), from the centre of the planned area of the
reading lane to the centre of the read port's pins, along x and y:

=============================== ============= ============= ============
Hop                             A             B             C
=============================== ============= ============= ============
Lane 0 reads lane 2's state     about 1.8 mm  1,415 um      1,415 um
Lane 1 reads lane 0's state     about 1.7 mm  1,330 um      1,330 um
Lane 2 reads lane 1's state     about 1.5 mm  1,469 um      1,749 um
=============================== ============= ============= ============

All stay within the 2,000 um that section Timing budget allows. The planned lane centres are (1,360, 650) um
for lane 0, between its buffer's port 1 and its state's port 0, (1,300, 1,000) um for lane 1, and
(1,900, 750) um in B and (2,050, 620) um in C for lane 2. The loader reads the working tile and writes the
three buffers: from the band's centre, about (1,300, 800) um, each of the four ports is 0.9 to 1.1 mm away in
C, and lane 2's buffer 1.0 mm in B.

Clock reach. Every macro clock pin lies within 3.3 mm of the clock pin: the farthest are lane 1's buffer's
port 1 clock at 3,141.6 um (x + y) and, in B, lane 2's buffer's port 0 clock at 3,079.4 um (C: port 1 at
3,090.0 um). The rows beyond x + y = 3,300 um are cut as before (292 rows). The macros cover 0.053 mm2 (B) and
0.069 mm2 (C) of the 0.314 mm2 beyond the reach that A left empty.

Clock trunk. The stage's rules find three macro rows by height in B and C (the south row, the working tile
with lane 2's buffer, the north row), and bands at 30.9, 558.7, 1,122.4 and 1,614.7 um in B (C: 30.9, 588.7,
1,132.4 and 1,614.7 um), so the band's sinks lie at most about 280 um from a band line. The spine and the line
rules are those of section Clock trunk, the farthest sinks stand at the reach as in A, and the estimate of 3.4
ns at 3.3 mm holds; the clock tree check on the routed layout judges it.

Grid and drop. The grid is unchanged (section Power grid and static drop); the macros now stand against the
north and south edges, where A had a channel, so the met5 straps feed the same current from the same edges,
and the drop is expected at A's 0.33% (run 039).

Spares. The spare stage's rules are unchanged. The band and the south-west block are open areas, where a
group covers 0.039 mm2 (section Spare cells, Grid and reach), so the count is expected below A's 109 groups;
the floorplan check holds every region that has 1% of the logic cells to a full group, and every logic cell
within 150 um of one.

Review. The plan's review (design review, section Release 1.6 compact arrangement plan, rows F1 to F5)
corrects it as follows:

* The band east of the tiles is a region of its own: the lanes and the packer (445,500 um2 padded) fill 0.58
  (B) and 0.57 (C) of its free rows, the target density, so they cannot also take the loader. The front end,
  the loader included, is planned in the west (the south-west block and the band west of x = 743 um, 478,760
  um2 in B), at 0.41, and the loader's writes to lane 1's buffer run up to 2.4 mm.
* Each lane is planned in a box of its own at the target density: lane 0 in the band's south half from its
  buffer to its state macro (x = 745 to 1,920 um, y = 480 to 820 um), lane 1 in the north half (x = 745 to
  1,990 um, y = 820 to 1,140 um), lane 2 from its state macro north and west (x = 1,460 to 2,420 um, y = 480 to
  700 um in B's strip under its buffer, and the band west of it), and the packer beside lane 2 at the band's
  south-east. Lane 2 in C has 134,939 um2 of free rows in its strip against 239,800 um2 at the target, so in
  both arrangements lane 2 spreads west over the band's south-east; global route on three seeds judges the
  result (run 043).
* The hops are measured from the capture strips, not from the pin centres: lane 2's read of lane 1's state
  starts at its capture registers above that macro's north edge, 1,754 um from lane 2 in B and 2,034 um in C,
  over the 2,000 um that section Timing budget allows. C therefore needs lane 2's arrival register held in the
  west of its area; B does not. The other hops are 1,439 and 1,353 um.
* The south row's gaps are 40 um, an exception to section Floorplan's 60 um between macros: the south row holds
  three macros in 1,673.7 um between the west block and the east channel, and each gap carries at most one
  macro's side pins.

Choice. The arrangement is chosen at global route by the counts of run 043 (gcell edges over after global
route and after its repair, on seeds 1, 2 and 3), then wire length, repair buffers, setup at the slow corner,
hold cells and the flow's power estimate.

The committed arrangement (release 1.6)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Global route judged B and C and eight further attempts on C (run 043). B's 123 um gap between lane 2's state
macro and its buffer could not hold lane 2, lane 0 and the packer, and C's 40 um west channel could not hold the
stream input's wires from its pins to the predictor. The committed arrangement (J in run 043) is C with these
changes, each from the congestion that the attempt before it left:

* The tiles stand 80 um from the west core edge, as in release 1.4, and the north row 40 um further east
  (lane 1's state macro at x = 833.22 um, its buffer at x = 1,348.52 um); every clock pin stays inside the
  reach, the farthest at 3,182 um (lane 1's buffer's port 1).
* The working tile stands at y = 620 um, which leaves 142 um between the tiles, and the 36 stream input pins
  move up the west edge by 470 um into that gap (y = 1,078 to 1,126 um), where the stream input and the
  predictor stand. The 36 stream output pins move up the east edge by 180 um (y = 581 to 629 um) into lane 2's
  strip, away from the 40 um east channel. Each group keeps its order, and the hand-off's pin tables give the
  moves.
* The south row stands 60 um above the core edge (y = 70.88 um), which gives the register file's, the APB
  input registers' and the loader's wires under lane 0's buffer 60 um.
* Global placement holds four areas to a density cap while the cells spread: the passage between the
  south-west block and the band over lane 0's buffer (30%), the east end of lane 2's strip where the output
  pins enter (30%), the pocket between the buffers of lanes 1 and 2 under lane 1's buffer's read port (40%),
  where the clock tree stage otherwise found no room for lane 1's registers and moved them up to 322 um from
  their leaf clusters, and the east channel beside lane 2's state macro (20%).

* The south row's gaps are 60 um, as section Floorplan asks (design review, row F5): lane 0's buffer stands at
  x = 704.54 um and its state macro at x = 1,447.64 um. At 40 um a gap held no spare group, and the repair
  buffers that the placement put in the gaps stood up to 238 um from one (run 044). The APB pins reach
  x = 730 um, so the boxes of the easternmost APB input registers lie in the 60 um south strip under lane 0's
  buffer.

On placer seeds 1, 2 and 3 the global route leaves 3, 4 and 11 gcell edges over after its repair, each one track
over, against release 1.5's 22, 807 and 29 (run 044); the pending list keeps the figure. The clock tree stage
moves no register by more than 50 um on any of the three seeds.
