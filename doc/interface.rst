Ortanique-HSC interface
=======================

This document gives what you see at the ports and registers of the block ``hsc``: the stream formats, the
register map, the behaviour under reset and the outcome wherever two requests can meet on one resource. The
algorithm that turns input tiles into code bytes is in the specification (Ortanique-HSC specification).

Ports
-----

Every stream and APB input and output meets a flip-flop at the pin. ``m_axis_tready`` also drives the load
enable of the output registers directly, because AXI4-Stream requires a word to hold until it is taken; that
path has one multiplexer level and what the input delay of 5.3 ns leaves of the period, 11.111 - 5.3 = 5.8 ns at
90 MHz (8.0 ns at 75 MHz). APB inputs that no register reads have no flip-flop: ``apb_paddr[1:0]``, and
``apb_pwdata[31:3]`` in release 1.1 (``apb_pwdata[31:2]`` in release 1.0). In release 1.1 the flip-flop of
``apb_pwdata[2]`` stands 617 um from its pin, because release 1.0 placed the pin as an unread bit and the patch
keeps every pin where it was. Release 1.2 keeps the pin and puts the flip-flop at it. Ports are driven by
``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF.

================== ===== ===== ========== ==================================================================
Port               Dir   Width Clock      Function
================== ===== ===== ========== ==================================================================
``core_clk``       in    1                Core clock, 90 MHz (11.111 ns) from release 1.4; releases 1.0 to 1.3
                                            ran at 75 MHz (13.333 ns)
``core_rst_n``     in    1     async      Core reset, active low, asserted asynchronously
``s_axis_tdata``   in    32    core_clk   Input beat: tile header or two samples
``s_axis_tvalid``  in    1     core_clk   Input beat valid
``s_axis_tready``  out   1     core_clk   Block accepts an input beat
``s_axis_tlast``   in    1     core_clk   Last sample beat of a tile
``s_axis_tuser``   in    1     core_clk   Header beat
``m_axis_tdata``   out   32    core_clk   Output word: packet header or four code bytes
``m_axis_tvalid``  out   1     core_clk   Output word valid
``m_axis_tready``  in    1     core_clk   Downstream accepts an output word
``m_axis_tlast``   out   1     core_clk   Last word of a packet
``m_axis_tuser``   out   1     core_clk   Packet header word
``apb_pclk``       in    1                APB clock, 25 MHz, asynchronous to ``core_clk``. Either clock may
                                            run below its rated frequency, in any ratio to the other.
``apb_presetn``    in    1     async      APB reset, active low, asserted asynchronously
``apb_paddr``      in    12    apb_pclk   Byte address
``apb_psel``       in    1     apb_pclk   Select
``apb_penable``    in    1     apb_pclk   Access phase
``apb_pwrite``     in    1     apb_pclk   Write
``apb_pwdata``     in    32    apb_pclk   Write data
``apb_prdata``     out   32    apb_pclk   Read data
``apb_pready``     out   1     apb_pclk   Transfer complete
``apb_pslverr``    out   1     apb_pclk   Transfer error (unmapped address)
``apb_irq``        out   1     apb_pclk   Interrupt, active high, level
``scan_en``        in    1     both       Scan shift enable; 0 in functional mode
``test_mode``      in    1     both       1 in scan shift mode; each reset port then drives its flops directly
``scan_in``        in    8                Scan chain inputs; chains 0 to 6 on ``core_clk``, chain 7 on ``apb_pclk``
``scan_out``       out   8                Scan chain outputs
================== ===== ===== ========== ==================================================================

In functional mode ``scan_en`` and ``test_mode`` must be 0 and ``scan_in`` is ignored.

Input stream
------------

A band tile is one header beat followed by exactly 512 sample beats. A beat transfers when ``s_axis_tvalid``
and ``s_axis_tready`` are both high at a rising edge of ``core_clk``.

Header beat (``s_axis_tuser`` = 1):

=========== ========================================================================
Bits        Field
=========== ========================================================================
[31:24]     Tile index (spatial position), 0 to 255
[23:16]     Band index, 0 to 255
[15:0]      Prediction weight, signed, 14 fraction bits (Q2.14)
=========== ========================================================================

``s_axis_tlast`` is ignored on a header beat.

Sample beat ``j`` (0 to 511, ``s_axis_tuser`` = 0) carries the pixels of row ``j / 16`` at columns
``2 (j mod 16)`` and ``2 (j mod 16) + 1``:

=========== ========================================================================
Bits        Field
=========== ========================================================================
[27:16]     Odd-column sample, unsigned 12 bits
[11:0]      Even-column sample, unsigned 12 bits
[31:28]     Ignored
[15:12]     Ignored
=========== ========================================================================

``s_axis_tlast`` must be high on beat 511 and low on every other sample beat.

Tiles must arrive spatial tile by spatial tile, band after band: all bands of one tile index, in increasing
band order, then the next tile index. The block holds one input tile at a time. After the last beat of a tile
``s_axis_tready`` stays low while the tile is transformed and loaded into a coding lane, about 2,400 cycles,
so the upstream must send each tile's 512 beats as a burst to reach the rated throughput. A source that paces
its beats evenly gets less (the figure is given in the specification, section Throughput).

Framing
~~~~~~~

The block keeps a reference record (valid, tile, band) of the last cleanly framed tile. A tile is cleanly
framed when its header is followed by exactly 512 sample beats with ``s_axis_tlast`` on the last one and
on no other. The outcomes of the other cases are:

================================================ ===========================================================
Input                                            Outcome
================================================ ===========================================================
``s_axis_tlast`` on sample beat 0 to 510         The tile is discarded; error counted; record cleared;
                                                 beats are dropped until the next header
Beat 511 without ``s_axis_tlast``                The tile is discarded; error counted; record cleared;
                                                 beats are dropped until the next header
Header beat before beat 511                      The open tile is discarded; error counted; record
                                                 cleared; the header starts a new tile
Sample beat with no tile open                    Dropped, not counted (after an error, after reset)
================================================ ===========================================================

A discarded tile produces no output. It is never lifted or coded.

A header with band 0 is always coded without prediction or inter-band contexts, and is not flagged. A header
with band ``b`` > 0 is predicted from, and coded with inter-band contexts against, the previous tile only when
the record is valid, the record's tile index equals the header's, and the record's band is ``b - 1``. Any
other tile with band ``b`` > 0 is coded like a band 0 tile and flagged in its output headers. Core reset clears
the record. A decoder that sees the same output headers can therefore stay in step after any error or reset.

Output stream
-------------

The output is a sequence of packets. Each packet is one header word (``m_axis_tuser`` = 1) followed by one
to 15 data words; ``m_axis_tlast`` is high on the last data word. A word transfers when ``m_axis_tvalid`` and
``m_axis_tready`` are both high at a rising edge. Once ``m_axis_tvalid`` is high, it stays high and the word
stays unchanged until the transfer. The output carries one word a cycle while ``m_axis_tready`` is high.

Packet header word:

=========== ========================================================================
Bits        Field
=========== ========================================================================
[31:24]     Tile index, from the input header
[23:16]     Band index, from the input header
[15:10]     Number of code bytes in this packet, 1 to 60
[9:6]       Number of magnitude planes coded for the band tile, 0 to 15
[5]         First packet of the band tile
[4]         Last packet of the band tile
[3]         Flagged: band > 0 but coded without prediction and inter-band contexts
[2]         Predicted: coded with prediction and inter-band contexts
[1:0]       Sequence number of the band tile modulo 4, counted from core reset
=========== ========================================================================

Data words carry the code bytes in order, the first byte in bits [7:0], then [15:8], [23:16] and [31:24].
Unused bytes of the last word are zero.

The code bytes of one band tile are the input header's prediction weight (two bytes, low byte first) and then
the MQ codeword (specification, section Termination). They come in packets in order, the first with bit 5 set
and the last with bit 4 set. Packets of different band tiles may interleave: the order between band tiles is
free, and you reassemble each band tile by the key (tile, band, sequence number). Packets of two band tiles
with the same key never interleave, whatever the input, so the key and the first-packet bit identify every
packet's band tile. A packet holds only bytes that the block had already produced when the packet started, so
a stalled lane never holds the output in mid-packet.

Register map
------------

The register file is an APB3 slave on ``apb_pclk``. Every transfer takes one wait state (``apb_pready`` is
high in the second cycle of the access phase). A read returns the value that the register holds in the cycle
at whose end ``apb_pready`` rises. Reads and writes of unmapped addresses complete with
``apb_pslverr`` = 1, read data 0 and no effect. Writes to read-only registers are ignored. Addresses are byte
addresses; bits [1:0] of ``apb_paddr`` are ignored.

======= ================ ====== ======== ===================================================================
Offset  Name             Access Reset    Fields
======= ================ ====== ======== ===================================================================
0x000   ID               RO     48534303 Block identifier; 48534301 in release 1.0, 48534302 in 1.1 and 1.2,
                                         48534303 from 1.3 on
0x004   CTRL             RW     0        [0] ENABLE: accept input tiles;
                                         [1] HALT_ON_ERROR: a counted framing error clears ENABLE
                                         (release 1.3)
0x008   STATUS           RO     0        [0] CORE_READY: core out of reset; [1] BUSY: from the header that
                                         starts a tile until its band tile's last packet is sent or the tile
                                         is discarded
0x00C   IRQ_STATUS       W1C    0        [0] TILE_DONE: a band tile's last packet was sent;
                                         [1] FRAMING_ERROR: a tile was discarded;
                                         [2] FLAGGED: a tile was accepted with band > 0 and no valid
                                         reference (release 1.1)
0x010   IRQ_ENABLE       RW     0        [2:0] enables for the IRQ_STATUS bits ([1:0] in release 1.0)
0x014   TILES_IN         RO     0        Cleanly framed tiles accepted (wraps at 2^32)
0x018   TILES_OUT        RO     0        Band tiles whose last packet was sent
0x01C   FRAMING_ERRORS   RO     0        Tiles discarded for framing
0x020   FLAGGED_TILES    RO     0        Tiles accepted with band > 0 and no valid reference
0x024   TILE_CYCLES_MAX  RO     0        [15:0] most core cycles any lane spent on one band tile, from the
                                         first write of its load to its last code byte; saturates at 65,535
======= ================ ====== ======== ===================================================================

Bits that the table does not list read 0, and writes to them are ignored.

``apb_irq`` is high while any bit of IRQ_STATUS is set together with its enable. It is a register output, so
it follows IRQ_STATUS and IRQ_ENABLE one ``apb_pclk`` cycle later.

Each IRQ_STATUS bit is set by the same event that increments its counter, in the same ``apb_pclk`` cycle:
TILE_DONE with TILES_OUT, FRAMING_ERROR with FRAMING_ERRORS and FLAGGED with FLAGGED_TILES. A bit and its
counter therefore never disagree about an event, and the counter goes on counting while the bit stays set.
A flagged tile is counted, and FLAGGED set, when its last sample beat is taken, the beat on which TILES_IN
counts it. A tile discarded for framing, or abandoned by a core reset before its last beat, is neither counted
nor flagged.

Release 1.0 has no FLAGGED bit, so its software learns of a flagged tile only by reading FLAGGED_TILES.
Bit 2 of IRQ_STATUS and IRQ_ENABLE reads 0 there, and writes to it are ignored. Software written for release
1.0 that writes ones to every bit of IRQ_ENABLE enables FLAGGED on release 1.1, and its handler must then
clear bit 2 as well, or ``apb_irq`` stays high.

The counters and TILE_CYCLES_MAX are kept on ``apb_pclk`` and follow the core with a delay of a few APB
cycles, since each core event crosses the clock boundary by handshake. The core holds up to 15 events of each
kind waiting to cross, besides the one crossing. One event of a kind crosses per round trip of its handshake, which
takes more than 4 T_APB + 4 T_core and at most 8 T_APB + 8 T_core, with T_APB and T_core the clock periods: 19 to
36 whole core cycles at 90 MHz (4 x 3.6 + 4 = 18.4 to 8 x 3.6 + 8 = 36.8) and 17 to 32 at 75 MHz. A burst of more
than 16 events of one kind within one round trip therefore loses the excess, which only headers on nearly
consecutive beats can cause. Core reset does not clear the counters. TILE_CYCLES_MAX is a copy of a core-side
maximum, which core reset clears: the register keeps its old value until the core side has a new maximum,
which then replaces it even if it is smaller. APB reset does not clear the core-side maximum. After an APB
reset alone, the register reads 0 until the core-side maximum has crossed again, a few APB cycles after the
reset (release 1.7; releases 1.0 to 1.6 read 0 until a band tile takes more cycles than every tile before the
reset).

CTRL.ENABLE is taken between tiles. Clearing it while a tile is arriving lets that tile finish; the block
then holds ``s_axis_tready`` low until ENABLE is set again. A header that cuts the arriving tile short
transfers and counts the framing error, then waits with ``s_axis_tready`` low and starts its tile once ENABLE
is set. Band tiles already accepted are coded and sent whatever ENABLE is.

Halt on error (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds CTRL bit 1, HALT_ON_ERROR, read-write and reset to 0 by the APB reset, and reads the ID
0x48534303. Nothing else changes at the ports or in the register map, except that scan chain 7 is one flop
longer (integration notes, section Release 1.3). Releases 1.0 to 1.2 read bit 1 of CTRL as 0 and ignore
writes to it. A write to CTRL takes effect at the ``apb_pclk`` edge at which ``apb_pready`` rises.

While HALT_ON_ERROR is 1, the APB cycle in which a framing error is counted, the cycle whose closing edge
increments FRAMING_ERRORS and sets IRQ_STATUS[1], also clears CTRL.ENABLE at that edge, with the same effect as
a software write of 0 to ENABLE. The block then takes no further header until software sets ENABLE again; the
tile that is arriving when ENABLE falls is completed, as after any clear of ENABLE, and tiles already accepted
are coded and sent. HALT_ON_ERROR is read at the value that it holds during that cycle. With HALT_ON_ERROR at 0
the block behaves exactly as release 1.2.

The halt reaches the input through two clock crossings: the error event crosses to ``apb_pclk`` by its
four-phase handshake, and ENABLE crosses back to ``core_clk`` through a two-flop synchronizer. Each
synchronizer takes the new level at the first or the second of its clock edges after the level changes. Counted
in edges of ``core_clk`` from the one at which the beat that shows the error transfers (edge 0), with T_core
the ``core_clk`` period and T_APB the ``apb_pclk`` period, the steps below give the bound. The function is the
same in every release from 1.3 on, and only the ratio of the periods moves the edges: T_APB / T_core is 3 with
the core at 75 MHz, as in release 1.3, and 40 / 11.111 = 3.6 at 90 MHz, as in release 1.4, with ``apb_pclk`` at
25 MHz in both.

The count on ``apb_pclk`` falls between ``core_clk`` edges, and core logic sees it from the first edge after it.
The text therefore rounds the time of the count up to that edge: a count at 13.8 edges is first seen at edge 14,
and a count exactly at an edge (edge 21 at 90 MHz, or 0.002 ns after it with the 11.111 ns period) is first seen
at the next one. A span that starts and ends on ``core_clk`` edges, such as a handshake round trip, is rounded
down to whole cycles.

============================================== ================================= ============ ============
Step                                           Edges of ``core_clk`` after edge  75 MHz core  90 MHz core
                                               0, in general
============================================== ================================= ============ ============
Error registered, event waiting to cross       1                                 1            1
Handshake request raised                       3                                 3            3
Error counted on ``apb_pclk``; ENABLE cleared  after 3 + 3 T_APB / T_core, and   after 12,    after 13.8,
                                               by 3 + 5 T_APB / T_core           by 18        by 21
First edge that sees the count                 the next edge after the count     13 to 19     14 to 22
ENABLE low at the input logic                  the second or third edge after    14 to 21     15 to 24
                                               the count
============================================== ================================= ============ ============

At 90 MHz the count comes after 3 + 3 x 3.6 = 13.8 edges and by 3 + 5 x 3.6 = 21 edges, at 75 MHz after
3 + 3 x 3 = 12 and by 3 + 5 x 3 = 18 edges. So at 90 MHz a header whose beat transfers at edge 14 or earlier
is always taken, and one that transfers at edge 24 or later never is (edges 13 and 21 at 75 MHz); between the
two, the phase of the clocks decides. For other periods, a header is always taken up to edge
3 + 3 T_APB / T_core rounded down, plus 1, and never from edge 3 + 5 T_APB / T_core rounded down, plus 3.
After a tile is discarded, ``s_axis_tready`` stays high while ENABLE is 1 and the block drops beats, so a
header can follow on the next beat. The one exception is a beat 511 without ``s_axis_tlast``: ``s_axis_tready``
is then low at the first rising edge after that beat, as after the last beat of every tile. The tiles after
the one with the error that can still be accepted are:

============================================== ==================================================================
Error                                          Tiles accepted after the error, with HALT_ON_ERROR at 1
============================================== ==================================================================
``s_axis_tlast`` on sample beat 0 to 510, or   The tile whose header transfers within 23 ``core_clk`` cycles of
beat 511 without ``s_axis_tlast``              the beat that shows the error at 90 MHz, or 20 at 75 MHz (25 and
                                               22 with beats waiting in the input's queue), for example a header
                                               on the first beat after the erroneous tile; it is completed and
                                               coded. No other tile.
Header beat before beat 511                    The tile that this header starts; it is completed and coded. No
                                               other tile, since its 512 beats outlast the halt.
============================================== ==================================================================

At most one tile after the erroneous one is therefore accepted. The bound assumes that:

* ``apb_pclk`` runs at its specified period of 40 ns (at another period T_APB the rules above give the edges),
  and the APB side is out of reset;
* the error channel's handshake is idle when the error comes. A round trip of the handshake, from one request
  to the next, takes at most 8 T_APB + 8 T_core: 8 x 3.6 + 8 = 36.8 cycles at 90 MHz, so 36 whole cycles, and
  8 x 3 + 8 = 32 cycles at 75 MHz. An earlier error raised its request 3 edges after its beat, or 5 if the beat
  waited in the input's queue, so its round trip is over by edge 3 of the next error when that error's beat
  came 5 + 36 - 3 = 38 or more cycles later (5 + 32 - 3 = 34 at 75 MHz). The handshake is therefore idle when
  no two framing errors up to this one came less than 38 ``core_clk`` cycles apart (34 at 75 MHz). An error
  that meets a handshake in flight waits for it, and its halt comes up to 36 cycles later (32 at 75 MHz), more
  when other errors wait ahead of it;
* the beat that shows the error is the oldest beat at the input; the input holds at most two beats in its queue,
  and beats waiting there move both edges up to two cycles later (16 and 26 at 90 MHz, 15 and 23 at 75 MHz).

The testbench checks this table at the 11.111 ns period in three runs, one for each kind of error: ``registers``
(``s_axis_tlast`` on sample beat 200), ``core_reset`` (beat 511 without ``s_axis_tlast``) and ``apb_reset`` (a
header after sample beat 299). In each, the header that follows the error on the next beat, or the header that
shows it, must transfer within 13 cycles of the beat that shows the error, inside the 14 of the bound, and its
tile must be taken and coded, while the next header is held until software sets ENABLE. No run moves a header
across the edges that the phase decides, 15 to 23 at 90 MHz.

The halt takes effect only while ``apb_pclk`` runs. While it is stopped, the input takes tiles as with
HALT_ON_ERROR at 0, and the error is counted, and ENABLE cleared, once the clock runs again.

The outcomes where a CTRL write, or a reset, meets the halt:

============================================== ==================================================================
Case                                           Outcome
============================================== ==================================================================
CTRL write in the APB cycle in which a framing ENABLE ends at 0, whatever the write gives bit 0; HALT_ON_ERROR
error is counted, HALT_ON_ERROR at 1           takes the written bit 1. The error was found in the core before
                                               software could know of it, so the halt wins: software that sees
                                               IRQ_STATUS[1] set by an error counted with HALT_ON_ERROR at 1, and
                                               has not written CTRL since, finds ENABLE at 0.
CTRL write of HALT_ON_ERROR = 1 in the cycle   No halt for this error: HALT_ON_ERROR was 0 during the cycle. The
in which an error is counted, HALT_ON_ERROR 0  write takes effect for the next error.
``apb_presetn`` alone while halted             Every register returns to its reset value: ENABLE and
                                               HALT_ON_ERROR are 0, the counters and IRQ_STATUS are cleared. The
                                               block stays halted until software sets ENABLE.
``core_rst_n`` alone while halted              The APB side keeps ENABLE at 0 and HALT_ON_ERROR at 1; the core
                                               leaves reset with ENABLE low at its input, so the block stays
                                               halted until software sets ENABLE.
``apb_presetn`` alone between the error and    ENABLE is 0 by the reset, so no further header is taken; the
the halt                                       event is counted after the reset, and unless software has set
                                               HALT_ON_ERROR and ENABLE before then, it sets IRQ_STATUS[1] and
                                               changes nothing else.
``core_rst_n`` alone between the error and     If the event had not yet been handed across when the reset came,
the halt                                       it is lost, as any such event is: nothing is counted, ENABLE stays
                                               1 and the core takes headers again after the reset. If its
                                               handshake request had risen and the APB side had sampled it, the
                                               APB side counts it and ENABLE is cleared as in the table above; a
                                               request that rose within two ``apb_pclk`` cycles of the reset may
                                               be counted or lost.
============================================== ==================================================================

Software written for release 1.2 that writes ones to every bit of CTRL to set ENABLE (0xFFFFFFFF, say) sets
HALT_ON_ERROR on release 1.3, so the block stops at the first framing error. Such software either writes 1 to
CTRL, which keeps release 1.2's behaviour, or sets ENABLE again in its FRAMING_ERROR handler. To resume after
a halt with the halt kept, software writes 3 to CTRL, since a write of 1 also clears HALT_ON_ERROR. Software
that reads the ID to tell releases apart reads 0x48534303.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain, so the logic
leaves reset two to three cycles of its own clock after the port rises. A reset of one domain leaves the other
running.

=========================== ==================================================================================
Reset                       Effect
=========================== ==================================================================================
``core_rst_n`` alone        ``s_axis_tready`` and ``m_axis_tvalid`` go low at once and stay low until the core
                            is out of reset. Every tile in flight is abandoned: the input tile, the tile in the
                            front end, the lanes' tiles and their unsent bytes. A packet in transfer is cut
                            short with no ``m_axis_tlast``, so the downstream must drop a packet whose next
                            word is a header. The reference record is cleared, the sequence number restarts
                            at 0 and TILE_CYCLES_MAX's core-side value is cleared. The first beat after the
                            release is taken as a new header or dropped (framing table). The APB side keeps
                            running; STATUS.CORE_READY reads 0 during the reset. An event that the core had
                            not yet handed across when the reset came is lost.
``apb_presetn`` alone       ``apb_pready`` is low during the reset. Every register returns to its reset value,
                            so CTRL.ENABLE is 0: the tile arriving at the input is completed and no further
                            header is accepted until ENABLE is set again. Tiles in the front end and the lanes
                            are coded and sent normally. Core events that were waiting to cross are counted
                            once the APB side is out of reset, and TILE_CYCLES_MAX reads 0 until the core-side
                            maximum has crossed again (release 1.7). An access that is in progress when the reset
                            comes, starts during it or starts in the first cycles after it is held with
                            ``apb_pready`` low and completes normally.
=========================== ==================================================================================

Shared resources
----------------

============================================ ==============================================================
Requests that meet                           Outcome
============================================ ==============================================================
Packets of two band tiles ready together     Order free; the packer serves the lanes in turn
Lane writes a state byte that the next lane  The owner's write waits one cycle; the read returns the old
reads in the same cycle                      byte, which is correct since only codes of planes below the
                                             reader's plane can change (specification, section Coding lanes)
Register write to CTRL while a tile arrives  ENABLE takes effect at the next header, HALT_ON_ERROR at the
                                             next counted framing error
Register write to CTRL in the APB cycle in   ENABLE ends at 0; HALT_ON_ERROR takes the written bit (release
which a framing error is counted with        1.3; section Halt on error)
HALT_ON_ERROR at 1
Register read of CTRL in the APB cycle in    Returns the value before the edge (ENABLE 1), as a read of
which a counted error clears ENABLE          FRAMING_ERRORS in that cycle returns the old count
Register write to IRQ_STATUS in the cycle    The new event's bit is set; the write clears only the bits
that an event sets a bit                     that were set before
Register read of a counter as it changes     Returns either the old or the new value, never a mix
Core event and APB reset together            The event is counted after the APB reset
============================================ ==============================================================
