Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each fault
below was shown with a failing case, and the specification carries its fix. Rows S1 to S5 come from a second
review of the plan. The last column names the test or run that covers each fix; the README and the run records
say which of them have passed.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
R1      Progress kept per lane: from the fourth tile on, lane 1  high     Progress kept per state slot (lowest         bench run ``workload`` (three tile
        waits on band b+2 of lane 0, which waits on lane 1                finished plane, held until the slot is       positions of six bands)
                                                                          reassigned); planes above the top plane
                                                                          count as finished
R2      State macro port 1 behind the owner's clock gate: the    high     Each SRAM port runs on the clock of the      bench run ``owner_idle``; clock
        follower reads stale or X codes while the owner idles             unit that reads through it                   gate mutants
R3      Reference judged by band + 1 alone: an early tlast, a    high     Reference record (valid, tile, band) set     bench runs ``framing`` and
        reset or a tile change predicts from the wrong tile               by a clean tile only, cleared by reset and   ``core_reset``
                                                                          every framing error
R4      Plain MQ loop is 11.5 ns of slow-corner cells against    high     Context entry prefetched with bypass, both   placed timing at the slow corner,
        10.4 ns                                                           next states in parallel, four-way            MQ loop paths in the run record
                                                                          renormalizing select, code register a
                                                                          stage behind
R5      A stalled SRAM read pipeline loses data: the macro       medium   Reads issued only with a credit for their    bench runs ``backpressure`` and
        drives X 1 ns after the next edge                                 landing place, or skid buffers               ``deadlock``; lane assertions
R6      Saturation at a gain of 9 that can never be reached      medium   No saturation; 17-bit sums, 16-bit words;    bench run ``worstcase``; model
                                                                          bound of 2.5 x 2.5 x 4095 derived            decoder on every case
R7      Two lanes chosen by cell count miss the throughput       medium   LANES chosen for throughput first (3)        bench figures of ``workload``;
                                                                                                                       first synthesis count
R8      A paced source gets about 160 samples per 1,000 cycles   medium   The interface states the burst condition;    bench run ``paced``
                                                                          the paced figure is reported
R9      No corner given for the insertion limit; far registers   medium   Measured at the slow corner from the clock   floorplan estimate; insertion and
        exceed it                                                         pin; registers within about 3 mm of it;      skew check on the routed database
                                                                          gates at the leaf level
R10     Register budget ignored scan flops and the derates on    medium   Budget corrected to 10.4 ns local and        placed timing at the slow corner
        unshared clock                                                    9.4 ns across trunk branches
R11     SRAM figures rest on a typical view; the only hot view   medium   Figures through SRAMs marked as estimates;   run records (worst SRAM read
        is not credible                                                   capture register at the macro; hot view      paths)
                                                                          not used
R12     The cell limit and the SRAM power read differently from  low      Kept as the specification's ceiling; extra   none needed
        the plan                                                          SRAM power is on the safe side
R13     A three-column window cannot hold column c-2 for the     low      Four-column window (c-2 to c+1)              every bench run, against the model
        merged scan
S1      SRAM read data can be lost at its capture register: a    high     Each capture register balanced with its      capture-hold check on the routed
        late capture clock (skew and derates, about 1.08 ns)              macro's clock pin; a check of both           database, every corner
        passes the 1 ns data hold, while timing launches from             arrivals at every corner
        the falling edge and shows false slack
S2      A state slot that no later tile reads is never released, high     A slot is released when the next tile in     bench run ``workload`` (band 2 of
        and input stops at band 2 of the third tile position              sequence has finished, whether or not it     tile position 2 needs such a slot)
                                                                          read the slot
S3      The packer waits for a lane in mid-packet while that     high     A packet holds only bytes already in the     bench run ``deadlock``
        lane waits on a neighbour whose FIFO is full                      FIFO when it opens; the packer is part of
                                                                          the deadlock argument
S4      A tile that breaks framing is undefined: coded with      medium   A broken tile is discarded before lifting    bench run ``framing``
        stale coefficients, or a tuser beat may or may not start          and counted; a header always starts a new
        a tile                                                            tile; other beats are dropped until the
                                                                          next header
S5      The output wire has about 2.9 ns, not 8 ns, once clock   medium   Budget corrected; output registers placed    placed and routed timing of the
        latency and the register are counted                              within that reach of the east pins           ``m_axis_`` outputs
======= ======================================================== ======== ============================================ ==================================

Results
-------

Every bench run named above passes on the frozen RTL, in ``make bench`` and in sign-off's bench check of run
017 (commit 55f9fc0), and the model's decoder rebuilds every test cube. The layout findings stand as follows
in run 017.

======= ===========================================================================================================
ID      Result
======= ===========================================================================================================
R4      The MQ loop meets the aged slow corner; the whole block's worst setup slack is +1.359 ns
R9      Insertion delay 3.221 ns and skew 0.355 ns at the slow corner from the clock pin meet 3.5 ns and 0.6 ns;
        the designed trunk of run 015 meets them at the tree stage, and the ECO sizes no clock cell
R10     Setup +1.359 ns at ss in the functional mode, with scan flops, derates and uncertainty
R11     Paths through the SRAMs are marked as estimates in runs 007, 012, 013 and 017
S1      ``make capture-hold`` passes at every corner; the worst margin is 0.451 ns at the slow corner
S5      The stream outputs meet their budget after the clock tree; sign-off's slack check passes every port
======= ===========================================================================================================

Release 1.1 change
------------------

The flagged-tile interrupt of release 1.1 (IRQ_STATUS and IRQ_ENABLE bit 2, ID 0x48534302) was reviewed before
its patch was built, by a reviewer who had only the requirements, the interface document and the change. Rows
F1 to F12 are its cases. Cases that needed code outside the change were marked so by the review and are
answered here from the release 1.0 RTL.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
F1      A write of 1 to IRQ_STATUS bit 2 in the cycle that a     none     None needed: the update keeps a new event    bench run ``framing`` (write swept
        flagged event sets it                                             over a clear for every bit                   across the event edge); unit bench
F2      FLAGGED_TILES and bit 2 disagree about an event          none     None needed: both take the same crossing's   every bench run's closing check of
                                                                          pulse in the same APB cycle                  bit 2 against FLAGGED_TILES
F3      A flagged tile discarded for framing or cut by core      low      The interface states that a flagged tile     bench run ``framing`` (broken
        reset: the interface did not say whether it counts                counts on its last sample beat, like         tiles, with bit 2 against
                                                                          TILES_IN, and a discarded one never          FLAGGED_TILES)
F4      Core reset alone just after an event: the core side      none     None needed: the crossing's acknowledge      bench runs ``core_reset`` and
        reads a stale acknowledge and drops the next event                synchronizer resets to busy, so the core     ``framing`` (a flagged tile after
                                                                          waits for a real low acknowledge             core reset sets bit 2)
F5      An event crosses during an APB reset                     none     None needed: it is counted, and sets bit 2,  bench runs ``apb_reset`` and
                                                                          once the APB side is out of reset            ``framing``
F6      ID after each reset                                      none     None needed                                  bench run ``framing``, reset check
F7      The change came without its bench: a 1.0 bench           medium   The bench patch goes with the RTL patch      sign-off's bench and mutants on the
        fails on 1.1 and no test reaches bit 2                                                                         patched copy
F8      Software for 1.0 wrote ones to every IRQ_ENABLE bit:     low      The interface tells 1.0 software to clear    bench run ``registers`` (ones read
        on 1.1 FLAGGED is enabled and ``apb_irq`` stays high              bit 2 as well                                back as 7)
F9      Three new APB flops lengthen scan chain 7, and           medium   Chain 7 takes the new flops (228), and the   ``make flag-irq-checks`` (scan
        ``apb_pwdata[2]`` gets a flip-flop: the top's views               integration notes list the new views. The    shift of the patched netlist);
        change, and the flop belongs at the pin                           flop stands 617 um from its pin, which       ``make handoff``; the flop's
                                                                          stays open                                   place is open
F10     ``apb_irq`` stays high one APB cycle after the clear     none     None needed: it is a register output, as     unit bench (pin one edge after the
                                                                          the interface states                         status)
F11     Widths and bit order of the patch                        none     None needed                                  bench run ``registers``
F12     A new clock crossing                                     none     None needed: the new flops read only APB     sign-off's crossings check of the
                                                                          domain signals                               patch
======= ======================================================== ======== ============================================ ==================================

The bench runs and the unit bench named above pass on the patched copy, in sign-off's bench check of run 020
and in ``make flag-irq-unit``, and the scan shift of the patched netlist passes with chain 7 at 228 flops
(run 020). ``make flag-irq-checks`` and ``make flag-irq-unit`` are release 1.1's targets, built at its release
commit 4f44e77; from release 1.2 on the change is in the RTL, and the bench and the project's checks cover it
with the rest.

Release 1.2 change
------------------

Release 1.2 is a base-layer re-spin: release 1.1's function in the RTL, a clock tree balanced to a skew target
with low-power delay cells, spare cells, release 1.0's outline and pins as fixed numbers, and every APB input's
register at its pin. The plan of the change was reviewed before the layout work by a reviewer who had no part
in it and had only the requirements, the specification, the interface document and the plan. Rows P1 to P24
are its cases, with the fix that the project took and the check that covers it.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
P1      The placed skew target of 0.23 ns spends the whole       medium   Target kept as derived; the routed spread is own clock tree check on the routed
        routing spread of run 015; routing could bring the skew           measured again on release 1.2 (placed 0.32   layout (run 026)
        to the 0.6 ns limit                                               ns, routed 0.41 ns in run 022)
P2      Hold between far branches and on scan hops across taps   medium   None beyond release 1.0's repairs: hold at   sign-off's hold check, func and
        and gate copies, with a wider skew at the fast corner             both corners with 0.12 ns margin after the   shift, every corner; the scan
                                                                          tree and 0.1 ns after global route, shift    shift check of every chain
                                                                          paths included, since the flow leaves
                                                                          scan_en free. Hold buffers are counted
                                                                          against release 1.1's
P3      SRAM read capture: a macro's clock branch and its        high     The project's capture check holds each       ``make capture-hold`` (run 026)
        capture registers' branch may end up to the skew apart            capture register's clock to its macro's at
                                                                          every corner on the routed layout; no
                                                                          balance step of its own is added while that
                                                                          check passes with margin. The typical-only
                                                                          SRAM view stays an estimate
P4      Synchronizer stage-to-stage hops and reset removal with  low      None needed                                  sign-off's crossings, hold and
        a wider skew                                                                                                   removal checks
P5      Skew judged at the slow corner only; delay cells scale   low      The fast corner is judged by sign-off's hold sign-off's hold and clocks checks
        with corner unlike the trunk                                      check; the own check stays at the slow
                                                                          corner, as the specification gives the limit
P6      Gate copies in larger squares move the enable's timing   low      Every copy takes its gate's CLK, GATE and    sign-off's gating setup and
        and the scan_en load                                              SCE nets; the gate copies fall from 288 to   equivalence checks; scan shift
                                                                          116 (run 022)                                check
P7      Tie cells: one conb_1 for 25 inputs, fanout limits,      medium   One tie cell a group, marked dont_touch with sign-off's electrical and DRC
        later tie splitting, npc.2 abutment                               its net, one site of padding at every        checks; the floorplan check's tie
                                                                          legalization                                 faults
P8      Spare flops are not dont_touch and may be removed by a   medium   The floorplan check counts the spares at the floorplan check on the final
        repair; the count is taken before the repairs                     spares stage (CI) and on the final layout    layout: 1,584 spares (run 026)
                                                                          (``make signoff``)
P9      Spare flops taken as clock sinks by the trunk, the gate  medium   None needed: the trunk takes the clock net's own clock tree check's sink count,
        copies or the skew check                                          loads, and a spare's clock is on its tie net 8,554 with 16 SRAM pins
P10     Equivalence of a netlist with unobservable spare cells   medium   Sign-off's equivalence check judges the      sign-off's equiv check (run 026)
                                                                          final netlist, spares included
P11     Spare flops as unclocked registers in timing; tie nets   low      None needed                                  sign-off's constrained, antenna
        in antenna and LVS                                                                                             and LVS checks
P12     Spare scan flops counted as unstitched by the scan       low      The floorplan check leaves spare flops out   floorplan check; scan shift check
        checks                                                            of the chain totals
P13     The apb_pwdata[2] register 610 um west of the other APB  medium   None beyond the tree builder's; its          own clock tree check (APB skew);
        registers, on the APB tree                                        insertion and the port's budget are read     sign-off's port budgets
P14     The wire from the apb_pwdata[2] register to the decode   none     None needed: a full 40 ns cycle              sign-off's setup and slew checks
P15     Documents still give 617 um for apb_pwdata[2]            low      The interface and integration notes give     integration notes' APB table
                                                                          release 1.2's distances and the unchanged ID
P16     Utilization with the spares                              low      None needed: 1,584 cells, 13,708 um2         ``make utilization``
P17     Static drop with the spares                              none     None needed: spares only leak                sign-off's IR check
P18     Spares in a byte FIFO where the route is crowded         low      None for the spares: the crowded edges lie   global route overflow: none on the
                                                                          among the FIFO's bank registers. The         committed draw, one on other seeds
                                                                          placement's annealing, with the spares       (run 025)
                                                                          locked, leaves none on the committed draw
                                                                          (run 025)
P19     Outline and core as fixed numbers                        none     None needed                                  sign-off's frozen check
P20     The frozen check does not compare macros or supply pins  low      Macros are placed from the fixed core by     floorplan check
                                                                          release 1.0's code and orientations are
                                                                          checked; the pin table is committed with its
                                                                          generator
P21     Release 1.0's DEF rebuilt from an old commit in a shared medium   A worktree with its own build folder under   ``make release-1.0`` in the record
        cache folder                                                      build/release-1.0, checked by SHA-256 before and release runs
                                                                          use; release 1.1's patch is built only at
                                                                          its release commit
P22     No configuration named for the frozen table; the limits  low      The frozen table is in ``signoff/hsc.toml``  sign-off's lock check
        file is held
P23     The power goals rest on the tree retune as well as on    low      Goals set from the breakdown and not         sign-off's power and goals checks
        the delay cells                                                   changed; figures are estimates               (run 026)
P24     The check that apb_irq drops one edge after the clear    low      The sweep expects the event to win at offset unit bench sweep with its planted
        does not hold at offset 0                                         0 and a clear at +1 and +2                   faults
======= ======================================================== ======== ============================================ ==================================


P3 was the one high finding. The specification's capture rule is a limit on the lag of each capture register's
clock behind its macro's clock pin, which the project's capture check measures on the routed layout at every
corner; a separate balance step would duplicate it, so the check decides. The results of the checks named above
are in run 026, on the layout with the placement's annealing, and in run 023 on the layout before it.

Release 1.3 change
------------------

Release 1.3 adds CTRL.HALT_ON_ERROR and the ID 0x48534303 as a metal-only change on release 1.2's spare cells.
The review of its plan read the requirements, the interface document (the register map, section Halt on error,
and the Framing, Resets and Shared resources tables), the specification's sections Spare cells and Functional
changes after a release with its subsection Metal-only changes on spare cells, and the change written as terms on
release 1.2's register inputs, which is part of that plan. Apart from the names of the checks in the verification
plan, section Release 1.3, which the last column uses, it read nothing else. The RTL patch, the bench patch and
the layout scripts were not read. Rows H1 to H26 are its cases, each with its failing case and, where the plan or
the interface is wrong or silent, the text it needs. A row marked open cannot be settled from these sources and
gives the reason.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
H1      HALT_ON_ERROR at 1 at 75 MHz and 25 MHz, and a header on low      The bound holds. With T_APB = 3 T_core the   bench halt run (header on the
        the first beat after the erroneous tile. That tile must           count falls between edges 12 and 18 and      first beat after the erroneous
        be taken and coded, and the next header refused.                  ENABLE reaches the input between edges 14    tile)
                                                                          and 21, so a header at edge 1 is taken and
                                                                          the next one, at edge 514 or later, is not.
                                                                          The example needs the header to transfer by
                                                                          edge 13, and the interface does not say that
                                                                          ``s_axis_tready`` stays high after a
                                                                          discarded tile. The interface should say so,
                                                                          or give the example as a header in the cycle
                                                                          after the beat that shows the error.
H2      The bound's steps cannot all be derived again from the   low      The interface should name the stages between bench halt run (first-beat case
        text. The count lands on the fourth or fifth                      the request and the counting edge, and widen only). The window that the phase
        ``apb_pclk`` edge after the request, two edges beyond             the edges by the queue, so that a header is  decides is free, so no run needs
        the synchronizer, and the interface names neither stage.          always taken at edge 11 or earlier and never it
        The input's queue can hold the header two cycles while            at edge 23 or later, with 22 cycles in the
        the error beat does not wait, or the reverse, but edges           tile table. One tile at most still holds,
        13 and 21 leave the queue out.                                    since 512 beats outlast edge 23.
H3      ``apb_pclk`` stopped, or gated by the SoC while its bus  low      The interface assumes the 40 ns period and   None needed (a condition of use)
        is idle, when a framing error comes. The error is not             gives the bound for other periods, but is
        counted, ENABLE stays 1 and the input goes on taking              silent on a stopped clock. It should add
        tiles.                                                            that the halt takes effect only while
                                                                          ``apb_pclk`` runs, and that while it is
                                                                          stopped the input takes tiles as with
                                                                          HALT_ON_ERROR at 0.
H4      HALT_ON_ERROR at 1 and a CTRL write in the APB cycle in  none     None needed. The terms give ENABLE its old   unit bench sweep from two edges
        which a framing error is counted, with ENABLE written as          next value AND NOT (HALT_ON_ERROR AND        before to two after the count,
        1 or 0 and bit 1 written as 1 or 0.                               count), so the halt wins over a write of     ENABLE written 1 and 0, with its
                                                                          ENABLE 1, and HALT_ON_ERROR takes the        planted fault; sign-off's equiv
                                                                          written bit 1, as the interface states.      check
H5      HALT_ON_ERROR at 0 and a write of 3 to CTRL in the cycle low      The terms read the register's output, so the unit bench sweep, with the two
        in which an error is counted, or HALT_ON_ERROR at 1 and           first case gives no halt and ENABLE 1, and   starts added
        a write of 1 in that cycle.                                       the second halts and clears HALT_ON_ERROR,
                                                                          as the interface states. The verification
                                                                          plan sweeps only from HALT_ON_ERROR at 1 and
                                                                          does not say which bit 1 is written, so both
                                                                          starts must be added to the sweep.
H6      A CTRL write and a count one APB edge apart. The         low      The register map should state that a write   unit bench sweep (outcome expected
        interface does not say at which edge of a transfer a              takes effect at the ``apb_pclk`` edge at     edge by edge)
        write takes effect. The terms load CTRL on the data               which ``apb_pready`` rises, so that the
        input of ``apb_pready``, so a write takes effect at the           collision cycle of the halt table is
        edge at which ``apb_pready`` rises, one cycle before the          defined.
        transfer completes.
H7      Software writes ENABLE 1 after an error was counted and  low      The first row of the halt table should say   None needed (wording)
        before it reads IRQ_STATUS, or sets HALT_ON_ERROR after           that software that sees IRQ_STATUS[1] set by
        the count. It then sees IRQ_STATUS[1] with ENABLE at 1,           an error counted with HALT_ON_ERROR at 1,
        although the interface says it always finds ENABLE at 0.          and has not written CTRL since, finds ENABLE
                                                                          at 0.
H8      A CTRL read in the cycle in which the halt clears        low      The Shared resources table should give       unit bench, with a CTRL read at
        ENABLE, and a write of HALT_ON_ERROR while a tile                 ENABLE at the next header and HALT_ON_ERROR  each offset of the sweep
        arrives. The Shared resources table says that a CTRL              at the next counted error, and add a row for
        write takes effect at the next header, which holds for            a CTRL read in the cycle in which a counted
        ENABLE alone, and has no row for the read, which returns          error clears ENABLE. That read returns the
        ENABLE at 1.                                                      value before the edge, as a read of
                                                                          FRAMING_ERRORS in the same cycle does.
H9      ``apb_presetn`` alone between the error and the halt,    low      The row of the halt table should say that    No run yet. The release 1.3 bench
        then a write of 3 to CTRL. The error can wait a                   the event is counted after the reset and,    applies each reset only while
        handshake round trip of 32 core cycles, or longer behind          unless software has set HALT_ON_ERROR before halted, and needs a run with each
        other waiting events, so the write can complete first             then, sets IRQ_STATUS[1] and changes nothing reset between the error's beat and
        and the error from before the reset then halts the                else.                                        edge 21
        block.
H10     ``core_rst_n`` alone after the handshake request has     low      Open, because the sources do not say whether No run yet (as H9)
        risen but before the APB synchronizer has taken it. If            the request keeps its level through a core
        the core reset clears the request, the event is counted           reset. If it does not, the row should say
        or lost by the phase of the clocks, and the table gives           that a request that rose less than two
        neither outcome for this case.                                    ``apb_pclk`` cycles before the reset may be
                                                                          counted or lost.
H11     Each reset alone while halted, with an APB access in the none     None needed. The halt table and the Resets   bench runs of each reset alone
        first cycle after it ends. ``apb_presetn`` clears both            table agree, and the dropped header is the   while halted; four-state reset
        bits and the block stays halted. ``core_rst_n`` keeps             Resets table's abandoned input tile.         check on the patched RTL
        both, the core leaves reset with ENABLE low, and a
        header already held at the input is dropped with the
        input tile.
H12     Clock gating is used throughout. If                      high     Open, since the sources do not say which APB gate simulation of the bench halt
        ``u_regs.ctrl_enable`` is clocked through a gate that             registers are behind a clock gate. The plan  run on the patched netlist;
        opens only on a CTRL write, its new data input is never           should state that the clock of               sign-off's equiv check
        sampled in the cycle of the count, and the halt never             ``ctrl_enable`` is not gated, or else add
        clears ENABLE. If the nearest ``apb_pclk`` leaf net of            the term HALT_ON_ERROR AND count to its
        the new register is a gated leaf (the counters', say),            gate's enable with one more spare gate,
        writes of HALT_ON_ERROR are lost.                                 counted in the change. The new register
                                                                          should take the leaf net of ``ctrl_enable``,
                                                                          which is open at every CTRL write.
H13     The used spare flop has ``CLK``, ``D``, ``SCD``, ``SCE`` medium   The plan should say that the new register    scan shift check through chain 7
        and ``RESET_B`` on its tie net. With the clock left tied          takes the clock, reset and ``scan_en`` nets  one flop longer; gate simulation
        it never loads and chain 7 stops at it. With the reset            of ``u_regs.ctrl_enable`` and is stitched    of the bench (CTRL bit 1 after
        left tied it stays at 0, so CTRL bit 1 reads 0 and chain          into chain 7 ahead of the nearest chain 7    writes and each reset); sign-off's
        7 shifts zeros. With ``SCE`` left tied chain 7 breaks in          register on that clock net. All five inputs  crossings and removal checks
        shift. On a ``core_clk`` leaf it makes a crossing with            leave the tie net, and ``Q`` drives the
        no synchronizer and a chain that mixes clocks with no             ``SCD`` of that register.
        lockup latch. The plan's rule, the synchronized reset of
        the nearest APB register, can pick a register without
        the APB reset, or a reset synchronizer's own flop, whose
        reset is the raw port.
H14     The interface says that nothing else changes at the      medium   The interface should say that nothing else   scan shift check; ``make handoff``
        ports, but chain 7, from ``scan_in[7]`` to                        changes at the ports or in the register map,
        ``scan_out[7]``, is one flop longer. The top's test               except that scan chain 7 is one flop longer.
        patterns for release 1.2 shift chain 7 one bit short on           The hand-off scan views and the integration
        release 1.3.                                                      notes must give the new length.
H15     Hold at the fast corner with no hold cell. The new       low      The plan repairs hold with a spare           sign-off's hold check in the
        register's ``SCD`` is a direct wire from its chain                ``buf_4``, which adds little delay, or by    functional and shift modes at both
        predecessor, which may sit on another leaf. The data              routing. Clocking the register from its      corners; scan shift check
        paths into the register and the changed inputs each pass          chain neighbour's leaf (H13) removes the
        at least one spare gate, and the changed inputs only get          skew between leaves on the scan hop. Where
        longer.                                                           more delay is needed, two spare inverters in
                                                                          series serve, and their nets join the bound
                                                                          (H19).
H16     The eight NOR gates alone need four groups, so tapped    low      The plan should fix a violation on ``met1``  sign-off's antenna check
        nets such as the ten address bits run a few hundred um            to ``met3`` by a jumper to the layer above
        to the inputs of spare gates. A long run onto one gate            near the gate, and one on ``met4`` by
        can exceed the antenna ratio. A jumper serves on                  routing the long stretch a layer lower with
        ``met1`` to ``met3``, but a violation on ``met4`` would           a ``met4`` jumper at the gate, or by driving
        need a jumper on ``met5``, which is held.                         the run from a spare buffer near its driver.
H17     Too few spares of a type within reach. The change needs  none     None needed. Release 1.3 is the first change the stage's map of cells to
        four groups for its 8 NOR, three for its 6 NAND and 5             on the spares, so every group is full, and   spares; sign-off's equiv and lvs
        inverters, and two for its 2 OAI.                                 the south band, where the APB pins and their checks
                                                                          pin registers stand, holds 22 groups.
H18     A used group's tie net after the change. It loses the    none     None needed. The plan takes each used input  sign-off's lvs check; floorplan
        used inputs and is routed again, and an input left on it          off the tie net before it connects it, puts  check (H21)
        as well as on its new net would short a driver to the             the marks back, and leaves every unused
        tie cell.                                                         input tied.
H19     The ``nets_rerouted`` bound. Recomputed, 24 new nets, 17 low      The plan should add two nets to the touched  sign-off's frozen check
        tapped nets, 4 register nets and at most 24 tie nets              count for each spare cell taken for hold or
        give 69, and twice that 138. A spare cell added for hold          antenna, and keep the bound at twice the
        or antenna adds its output net and possibly another               total.
        group's tie net, which the bound leaves out.
H20     The APB tree gains a sink. The stage destroys and routes medium   The plan should hold the wires of every      own clock_tree and clock_layers
        again every net whose pins changed, so the whole leaf             clock net above the leaf level, take a net   checks on release 1.3; sign-off's
        net, the reset net and the ``scan_en`` net are routed             that drives only clock pins, and run the     clocks and hold checks
        afresh. The router may move a neighbour's wire on any             clock tree and clock-layer checks on release
        layer from ``met1`` to ``met4``, clock nets above the             1.3's routed database, with the APB sink
        leaf level included, which must stay on ``met3`` and              count one higher.
        ``met4`` at double width, and only ``via4`` and ``met5``
        are held. The plan does not say that the project's clock
        tree and clock-layer checks run on release 1.3's layout.
H21     The floorplan check on release 1.3's layout. It fails    low      The plan should say that on a layout with a  floorplan check on release 1.3's
        where a spare's input is off the tie net or its output            metal-only change the check takes the        layout
        drives a net, where a flop is marked, and where a logic           change's list of used spares, applies the
        cell lies more than 150 um from a full group. The used            tie, output and mark rules to the unused
        groups are no longer full, so cells near them can fail            ones, judges reach against the groups as
        the reach rule, and the next change has less reach                release 1.2 placed them, and reports the
        there.                                                            cells that no full group now serves. The
                                                                          used flop gets no mark.
H22     Base layers unchanged. The stage checks each cell's      low      The plan should list ``mcon`` to ``met4`` as sign-off's frozen, drc and lvs
        master, place and orientation, and sign-off compares              the masks that may change, and have sign-off checks
        only ``via4`` and ``met5`` with release 1.2. The plan             compare every layer below ``mcon`` with
        does not say which masks may change. A route to a                 release 1.2's GDS, as it does ``via4`` and
        spare's pin puts an ``mcon`` contact on the pin's                 ``met5``.
        ``li1`` shape, so the changed masks run from ``mcon``
        upward.
H23     The used spare flop keeps its name                       low      The plan should rename the used flop         sign-off's equiv check
        ``spare_<group>_sdfrtp_1``, while the patched RTL's               ``u_regs.ctrl_halt``, since a name is on no
        synthesis calls the register ``u_regs.ctrl_halt``. A              mask, or give the equivalence check the
        register by register proof cannot pair them, and the              pair.
        floorplan check still counts the flop as a spare.
H24     The terms tap                                            low      Open, because the sources do not give the    sign-off's equiv check; bench halt
        ``u_regs.gen_event[2].u_crossing.dst_valid`` as the               channel order. The plan should say in its    run, and the run with
        counted framing error. The sources do not show that               own text which event channel the count term  HALT_ON_ERROR at 0 against release
        index 2 is the framing channel (in IRQ_STATUS order               takes.                                       1.2
        framing is 1 and FLAGGED 2), and the connection table
        that the terms cite lies among the layout scripts. On
        the wrong channel the block halts on flagged or finished
        tiles.
H25     The ID and CTRL bit 1 on the read path, and the timing   none     None needed. A few gate levels and a few     sign-off's setup slack and
        of the new terms. ID bit 0 and CTRL bit 1 are ORed into           hundred um of wire fit the 40 ns cycle with  crossings checks; bench ID read
        the old inputs of ``apb_prdata[0]`` and                           a wide margin, and no new crossing appears.
        ``apb_prdata[1]`` when the read data register loads, and
        every term is on ``apb_pclk``.
H26     Software resumes after a halt by writing 1 to CTRL, as   low      The software note should end by saying that  bench resumption run, with a write
        it set ENABLE on release 1.2. The write also clears               software writes 3 to CTRL to resume with the of 3 and a second error
        HALT_ON_ERROR, so the next error does not halt.                   halt kept, since a write of 1 also clears
                                                                          HALT_ON_ERROR.
======= ======================================================== ======== ============================================ ==================================

H12 is the one high finding. It and H10 and H24 stay open until the plan states the facts that they
name. Every other fault is a change of text in the interface or the plan, or a run to add, and none needs
a cell in the base layers.

The interface text and the plan were changed after the review for H1 to H3, H6 to H10, H13, H14, H19 to H22,
H24 and H26, with the text that the rows give or its equivalent. H12 and H24 were then settled from release 1.2's
netlist and the RTL, which the review had not read: ``u_regs.ctrl_enable`` is clocked by a leaf net that a clock
buffer drives, with no clock gate, so the halt needs no gate's enable, and the stage takes only such leaf nets
for the new register; ``u_regs.gen_event[2]`` is the framing error channel (the channels are in counter order:
accepted, tile done, error, flagged), as the specification's plan now states. Sign-off's equivalence check on the
changed layout covers both, and passed (runs 028 and 029). H10 is answered in the interface: a request that rose
within two ``apb_pclk`` cycles of a core reset may be counted or lost, and the collision bench saw both outcomes.
H23 needed no rename: sign-off's equivalence check pairs the used spare flop with ``u_regs.ctrl_halt`` by its
logic and passed. H21's floorplan check now takes the stage's list of used spares. The mapping also changed after
the review, because the first two mappings broke the slew limit on long taps (run 028): the final one taps only
register outputs and non-inverting cells, and drives a tap beyond a group's reach through a spare buffer.

Release 1.4 plan at 90 MHz
--------------------------

Release 1.4 is a 90 MHz grade of the block, a base-layer re-spin from the RTL that keeps release 1.0's outline,
ports, pins and pin order. The core clock is 11.111 ns at the slow corner with the grade, and ``apb_pclk`` and
the scan shift stay at 40 ns. The plan puts each byte of the lanes' byte FIFOs on a clock gate of its own, and
adds routability-driven global placement and a density cap at the south band's west mouth. The review of the
plan read the requirements, the specification at commit cdbc6ef (sections Timing budget, Throughput, Clocks,
resets and modes with Crossings, Progress and the neighbour read, Context modeler and MQ pipeline, MQ coder,
Read pipelines, Floorplan with Clock trunk, Clock power and its subsection Release 1.4 at 90 MHz, Spare cells
and Test control trees), the run record of the first synthesis and layout at 11.111 ns (run 031) and the earlier
sections of this document. It did not read the RTL, the bench, the flow scripts or any layout. Rows N1 to N24
are its cases. Each works a case through the plan's own figures and, where the plan is wrong or silent, gives
the figure or text that it needs.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
N1      The MQ loop at 11.111 ns, one decision a cycle. The      medium   The setup path class report should split the sign-off's slack check at the slow
        specification gives the loop 1.61 ns after placement              MQ class into loop paths (ending at ``A``,   corner; the path class report on
        (run 031), but that is the worst path of the MQ coder's           the state index and ``MPS``) and code        the routed layout of each of three
        class, lane 1's ``entry_flush`` to ``code[15]``, which            register paths, on the placed and the routed seeds
        ends in the code register a stage behind the loop. It             layout with propagated clocks, and state
        was read with ideal clocks and estimated wires, and               that its figures carry the 1.12 derate. The
        synthesis saw the coder at 0.001 ns, so the margin rests          specification should cite the loop's routed
        on the placement's repair. The loop itself (the interval          slack. The loop's registers should share one
        register through ``A - Qe`` and the four-way select) has          gate copy (one 200 um square), so that the
        no figure. If its registers fall under two copies of the          leaf budget of 9.39 ns applies.
        lane's gate on different taps, the budget between trunk
        branches applies, and 9.39 - 8.36 = 1.03 ns of the
        1.61 ns go to skew and to the derate on unshared clock.
        Routed wires take more. The block's worst slack fell
        from 1.33 to 1.16 ns between placement and sign-off, and
        the ``m_axis_tready`` class lost 0.68 ns at global
        route.
N2      The neighbour read across lanes. The budget names one    low      The budget should list the three paths with  sign-off's slack check at the slow
        long hop, from the capture register at lane k-1's state           their lengths on the placed layout and mark  corner; the path class report's
        macro to lane k's arrival register, and measures it               the two that end at a macro as estimates.    lane to lane classes on the routed
        between state macros (about 2,000 um). The hop ends in            The four cycles stay.                        layout
        lane k's logic, so it is longer where the macro's read
        port turns away, as lane 2's turns down into the south
        band (run 031) for lane 0. Two more paths cross between
        the lanes within one cycle: lane k's request register to
        the address pins of port 1, whose setup comes from the
        typical view, and the same request into lane k-1's write
        hold, which must compare it with lane k-1's write of
        that cycle and still meet the setup of port 0. At 0.5 ns
        a millimetre even 3 mm takes 1.5 ns of the 8.36 ns, so
        the four cycles stand, but two of the three paths end at
        a macro.
N3      An SRAM read in the shorter half cycle. The read lands   medium   The constraints should give ``core_clk`` the sign-off's slack check at the slow
        0.47 to 0.65 ns after the falling edge with the 1.22              worst duty cycle that the payload top's      corner (half-cycle paths and pulse
        derate, against 4.68 ns, so the typical view's arc could          clock generator guarantees, which the        widths at the SRAM clock pins)
        grow to about 3.8 ns before a read fails. The budget              integration notes should ask for. The run
        assumes that the falling edge at each macro's clock pin           records should give the half-cycle slack and
        comes exactly half a period after the rising one.                 the macros' pulse width checks at the slow
        Neither the duty cycle of ``core_clk`` at the pin nor             corner with the 1.22 derate, marked as
        the difference of rise and fall delays through the                estimates.
        inverter trunk is counted (the Stage delay table gives
        rise only). The macros' own minimum high and low times
        and cycle at 90 MHz, from the 25 C view, are not
        checked.
N4      Hold at the fast corner after the setup repair. Run 031  medium   Balance the banks' clock with the lane's     sign-off's hold check at the fast
        kept +0.106 ns of hold with release 1.3's RTL. The FIFO           (N13). The plan should estimate the hold     corner in the functional and shift
        gating puts 1,536 bank registers a gate stage later than          buffers from the placed layout at the fast   modes; global route count on three
        the registers that write them and takes the enable                corner in both modes and count them in the   seeds
        multiplexer out of each of their data inputs. Both cut            global route runs and the power.
        the hold margin on the byte bus into the banks, and in
        shift on the scan hops into them from ungated
        neighbours, so up to 3,072 pins may take hold buffers.
        These land in the lanes' FIFO channels, which
        release 1.2 left at the routing bound, and in the power.
N5      SRAM read capture hold. Read data stays valid until 1 ns medium   The specification should give the window at  capture-hold check at every corner
        after the next rising edge on the typical view, and the           each corner with the SRAMs' early derate,    on the routed layout of each seed
        capture bound lets the register's clock lag the macro's           and the capture check should use it.
        by 1 ns less its hold time and margin at every corner,
        with derated arrivals. The window itself is not derated.
        At the fast corner the macro's output can change sooner.
        If the SRAMs' 10% applies early as it does late, the
        window there is 0.85 ns, which takes 0.15 ns from every
        capture margin. The re-spin builds every lane tree anew
        (N13).
N6      Clock power after the FIFO gating. The plan needs        high     The plan should estimate the saving part by  the power check; the clock power
        1.41 mW from the gating and gives no estimate. The 1,536          part before the RTL change, with the         breakdown on the routed layout
        bank clock pins are 17.5% of the 8,783 register and SRAM          smallest gate that meets the clock slew on
        clock pins, about 1.25 mW of run 031's 7.13 mW in the             its eight registers, and name what it does
        leaf nets, plus their share of the 6.34 mW in the trees           if the estimate leaves less than 1.41 mW
        behind the gates. The 192 new gates take the clock at             with margin.
        every edge. At the average of run 031's gates (0.71 mW
        for 122, 5.8 uW each) they cost about 1.1 mW in the
        clock group, and their clock pins stay on the leaf nets.
        The saving can thus fall short of 1.41 mW.
N7      The cause of the 1.41 mW. Scaled by 90/75, release 1.2's medium   Compare run 031's clock table with           clock power breakdown of run 031
        leaf nets (5.90 mW) and trees behind the gates (5.0 mW)           release 1.2's part by part at 90 MHz, and    against run 026
        give 7.08 and 6.00 mW, against 7.13 and 6.34 mW in                find the 1.02 mW before the plan relies on
        run 031. These two parts are thus only 0.39 mW over, and          the gating alone.
        about 1.02 mW of the excess lies in the trunk, the delay
        cells, the gates and the trees behind the taps, which
        the plan does not examine. The byte FIFOs took every
        edge in release 1.2 as well, and it met its clock goal.
N8      Total power against 137.0 mW. The plan leaves the        low      The plan should give the expected change by  the power check and its breakdown
        6.25 mW between 130.75 and 137.0 mW to the repairs at             unit (the lanes' registers and logic, and    by unit
        the shorter period, but run 031's layout already carries          the clock group).
        the repairs at 11.111 ns. The re-spin adds
        routability-driven spreading, the gates' enable logic
        and the hold buffers of N4. The gating removes the clock
        from 1,536 of the lanes' 5,760 registers, by count 27%
        of release 1.1's 18.38 mW in the lanes' registers at
        75 MHz. Neither side is counted, so the power run cannot
        show whether the gating took effect.
N9      Static drop at the higher power. Run 031 read 0.38% on   none     None needed. The grid stays as it is.        sign-off's IR check
        ``VGND`` and 0.36% on ``VPWR`` at 130.75 mW. At the goal
        of 137.0 mW they scale to 0.40% and 0.38%, a fifth of
        the 2% limit, with the SRAMs held at 5 mW each.
N10     Crossing bounds at the new period. The plan sets the     low      The specification should give the crossing   sign-off's crossings check and
        crossings and reset bounds to one core period, now                and reset bounds by mode (one core period of slack check in both modes at the
        11.111 ns, while the specification says only that they            that mode, 11.111 ns in the functional mode  slow corner
        ignore clock latency and gives no value by mode. The              and 40 ns in shift) with the written reason.
        ``scan_en`` paths to the 225 ``apb_pclk`` flops are
        bounded as crossings and start from the port's
        ``core_clk`` budget, 16 ns in shift (40% of 40 ns). If
        the bound takes the functional period in the shift mode
        too, a path that starts 16 ns after the edge cannot meet
        it. The density cap at the south band's west mouth also
        sits beside the register file, whose crossing registers
        and the path from lane 1's cycle count to
        ``cycles_changed`` (+1.961 ns after placement) it can
        stretch.
N11     The APB side at 90 MHz. Release 1.3's halt bound was     low      The interface should give the halt bound for bench halt run and the reset and
        worked with T_APB = 3 T_core (rows H1 and H2, a header            T_APB = 3.6 T_core, unless it already gives  collision runs at 11.111 ns and
        taken at edge 11 or earlier and never at edge 23 or               it as a formula in both periods (the         40 ns
        later). At 11.111 ns T_APB is 3.6 T_core, so each APB             interface was not read), and the
        step of the bound takes a fifth more core edges, and a            specification the pending counter's depth
        bench that expects the 75 MHz edges fails. The event              against the fastest event rate.
        handshake's round trip (32 core cycles in row H9) grows
        to up to about 38, which the pending counter's depth
        must cover at the fastest event rate. The specification
        gives neither.
N12     The byte gates' enables. Each gate's enable is the write high     Register the enables. A write stage holds    sign-off's gating setup and hold
        of its byte, a decode of the write position and the               the byte, its one-hot position and the       checks at both corners; the path
        write strobe with 64 enables a lane, and it must meet             strobe, so that each gate's enable is a      class report's FIFO class; bench
        the gate's setup at the gate's own clock pin, which sees          register output, or the AND of two, with no  run ``workload``
        the clock about 0.3 ns early if the banks are balanced            decode in its cycle. The count then counts a
        with the lane (N13). The FIFO's class had the least               byte from the write stage, one cycle later,
        margin after placement in run 031 (count bit 5 to count           and TILE_CYCLES_MAX keeps its definition.
        bit 6, +1.333 ns), and the strobe depends on the FIFO's
        fill, since a full FIFO stops the MQ coder. The new path
        adds the decode, a fanout of 64 and the early clock to
        that class.
N13     The byte gates in the clock tree. The plan puts 192      high     The plan should say how the tree builder     own clock tree check on the placed
        gates at the leaf level of the lane trees and does not            treats a leaf gate (a sink that stands early and routed layouts of three seeds;
        say how the tree builder balances through them. Taken as          by the gate's delay, for example) and give   sign-off's clocks check
        sinks, they leave their 1,536 registers a gate stage              the expected insertion and spread. The own
        (about 0.3 ns, as in the Stage delay table) later than            clock tree check should count the bank
        the lane's other registers. On release 1.2's routed tree          registers behind their gates as sinks.
        (3.110 ns, 0.405 ns) that can give up to 3.41 ns of
        insertion, over the 3.35 ns closure target, and up to
        0.7 ns of skew, over the 0.6 ns limit. Balanced through,
        the gates stand about 0.3 ns early, which the enables
        pay (N12), or the balance lifts the rest of the clock
        with delay cells, which the clock power pays (N6).
N14     The byte gates' own nets. Each gate drives its eight     medium   The plan should give the gate's size for     sign-off's slew check; own clock
        registers with no tree and no copy, but the tree builder          eight loads within a stated span, keep each  layer check; global route count on
        builds a tree behind every clock gate. It may add a               byte's registers within that span, have the  three seeds
        buffer behind each of the 192, or leave a gate to meet            tree builder add nothing behind these gates,
        the 0.5 ns clock edge alone, wherever the read                    and count the double-width nets that feed
        multiplexers pull the byte's bits. The nets that feed             them in the global route runs.
        the gates are above the leaf level, so the requirements
        put them on met3 and met4 at double width, in the lanes'
        FIFO channels, which release 1.2 left at the routing
        bound.
N15     The ``scan_en`` tree with the byte gates. The tree       medium   The specification should give the gate's     the flow through global placement
        reaches 8,772 pins, and its branch to a flop is 9 cells           ``SCE`` load, recount the tree with 8,964    in CI (its depth stop); the test
        deep (run 017) against the placement stage's stop at 10.          loads and the depth of each branch, and      tree report on the final layout;
        The plan adds 192 ``SCE`` pins as leaf loads, 8,964 in            write the rule for leaf-level gates into     scan shift check
        all, among the FIFOs' 1,536 flops, whose areas then need          Test control trees.
        54 leaves instead of 48. The leaf bound assumes 4.0 fF
        an ``SCE`` pin, and the gate's ``SCE`` load is not
        given. A branch that gains an upper level and a repeater
        stops the placement stage. Test control trees still
        counts nine gates, each with a ``buf_8`` of its own.
N16     Equivalence of the gated banks. Every register of a bank medium   The plan should state, from the checker's    sign-off's equivalence check and
        takes its data from the same bit of the write bus, so a           documentation, that the equivalence checks   the one in CI; the bench's mutants
        proof that pairs registers and compares their data                in CI and in sign-off compare each           of the enable decode
        inputs alone passes a netlist in which two bytes' gates           register's clock gate and prove the gates'
        are swapped, or a gate's enable decodes the wrong                 enables equal, or that they model a gate as
        position. Only the clock pin's gate and that gate's               a register enable.
        enable tell the 64 bytes apart.
N17     The gated banks in simulation. A bank register is        medium   The plan should state how the wrapper's      top-level bench on the RTL and on
        clocked through two gate models behind ``core_clk`` and           simulation model forms the gated clock (a    the netlist (run ``workload``);
        samples a byte that a register on the lane's clock                latch on the low phase and a continuous AND, four-state reset check
        launches at the same edge. In zero-delay simulation of            in the same step as ``core_clk``) and run
        the RTL or the netlist, a model that forms the gated              the bench on the netlist as well as on the
        clock a step after the launching register updates (a              RTL. The four-state reset check should show
        latch or an AND written with a nonblocking assignment,            every gate's enable known from the first
        or a cell model with its own step) makes the bank take            edge after reset.
        the bus's next value instead of the byte written. The
        RTL and netlist runs can then disagree.
N18     ``m_axis_tready`` at 11.111 ns. The budget gives this    medium   The budget should derive the input side with sign-off's port budget and slack
        input the same 5.41 ns into the packer's pop logic as             the setup and the capture clock. The plan    checks at the slow corner; path
        the outputs, but counts neither the capturing register's          should give this class's figure at sign-off  class report after global route on
        0.48 ns setup nor its clock, which may arrive up to               on each seed, and name the fallback, such as three seeds
        0.5 ns before the mean (sign-off's bound on port                  a register slice with a skid buffer at the
        registers). That leaves about 4.4 ns for the input                east pins, if the re-spin's placement takes
        buffer, the wire from the east pin and five levels of             it below run 031's margin.
        logic. The class lost 0.68 ns between placement
        (+1.722 ns) and global route (+1.04 ns) in run 031,
        where it was the worst class after global route.
N19     The west ports at 11.111 ns. The budget derives only the low      The budget should derive the west ports as   sign-off's port budget check at
        east side. The stream input has                                   it does the east, say which budget           the slow corner
        11.111 - 6.0 - 0.4 = 4.71 ns, less the 0.48 ns setup and          ``s_axis_tready`` takes, and state that it
        up to 0.5 ns of early capture clock, about 3.7 ns to its          leaves a register at its pin.
        register at the pins. ``s_axis_tready`` leaves on the
        west, and the specification does not say which budget it
        takes. With the input's 6.0 ns it has
        4.71 - 0.5 - 0.84 = 3.37 ns for its buffer, wire and any
        logic, less than the east side's 4.0 ns.
N20     The balance row that release 1.2 left open (P1). Its     medium   The balance needs a step finer than 0.27 ns, own clock tree check on the placed
        placed spread ended at 0.28 ns against the 0.23 ns                for example the resizing of a branch's own   and routed layouts of three seeds
        target, because the smallest delay cell adds about                buffer, so that the placed spread meets
        0.27 ns and the early branches had 0.12 to 0.28 ns of             0.23 ns. The routing spread should be
        room. Routing moved single branches by -0.12 to +0.25 ns          measured again, branch by branch, on
        in run 015, so a placed spread of 0.28 ns can route to            release 1.2's layout.
        0.65 ns, over the 0.6 ns limit. Release 1.2 routed to
        0.405 ns, but the re-spin places and balances every
        branch anew, and the routing spread was measured on
        release 1.0 alone.
N21     Insertion against the shorter period. The budget between low      Derive the budget from the insertion limit,  sign-off's slack check at the slow
        trunk branches takes 2.5 ns of unshared clock,                    or from the 3.35 ns closure target (0.47 ns, corner
        (1.12 - 0.95) x 2.5 = 0.43 ns. Insertion may reach                leaving 8.32 ns), and say which.
        3.5 ns, and the root and spine that every path shares
        take about 0.6 ns, so up to 2.9 ns can be unshared. That
        costs 0.49 ns and leaves 8.30 ns, not 8.36 ns, and the
        byte gates add a stage to the banks' unshared clock.
N22     The density cap at the south band's west mouth. The cap  medium   Hold the cells of the mouth at the capped    global route count on three seeds,
        is taken out before legalization, and after the setup             density through the repairs and the          with the mouth's congestion map
        repair the placer's annealing shortens wires with only            annealing, or give the annealing the same    and cell count
        the spare groups held. The loader's and register file's           cap, and report the mouth's cell count after
        cells, which their wires pull through the mouth toward            each stage.
        lanes 1 and 2 and the APB pins, can then move back into
        it (run 031's draw put the loader's transpose registers
        there), and the router meets the same 24 edges.
N23     What the cap can move. Of run 031's 725 nets through the medium   Count from run 031's global route the tracks global route count on three seeds;
        window, most of the plane loader's 118, the 32                    that nets with no pin in the window take     congestion map of the window
        ``apb_prdata`` pin nets and the nets of lane 2's                  there, against its capacity, before choosing before and after
        neighbour read port join pins or macro ports beyond it,           the cap, and name the next step if they
        and a density cap does not take them out. The byte FIFO           alone fill it.
        change acts on the lanes' channels, not on this window.
        Each of the 24 edges is over by one track, so a few
        through nets decide it, and the plan gives no count of
        the through demand against the window's capacity.
N24     The specification's text on clock gates. The section     low      Each section should name the byte gates and  none needed (text)
        Clocks, resets and modes puts gates in front of the               their rules (leaf level, no copy, ``SCE`` as
        lanes, the lifting engine, the loader's transpose buffer          a leaf load), and Clock power should give
        and the register bank and says that no other register             the reason that release 1.4 gates a register
        group is gated. Test control trees counts nine gates,             group after all.
        each with a ``buf_8``. Clock trunk copies every gate
        into each 200 um square of its registers. The 192 byte
        gates break each of these, and Clock power still gives
        release 1.2's finding that more gating saves less than
        the trees.
======= ======================================================== ======== ============================================ ==================================

N6, N12 and N13 are the high findings. All three concern the byte FIFO's clock gates, the plan's one RTL
change, and need an answer before that RTL is written: N6 an estimate of what the gating saves, N12 registered
enables, and N13 the gates' place in the balance of the tree. N9 found no fault. N2, N10, N19, N21 and N24 are
changes of text in the specification. The other rows ask for a figure, a setting or a run that the plan does
not yet give.

What release 1.4 did with the review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of the review, with what the release changed or measured and the run that shows it. Figures are from
the committed layout (runs 032 and 033) unless a row says otherwise.

====== ================================================================================ ==================
Row    Outcome                                                                          Run
====== ================================================================================ ==================
N1     The path class report on the routed layout, read with the flow's extraction and  033
       propagated clocks, gives the MQ coder's class as the worst: 903 endpoints within
       2.5 ns, worst +0.549 ns, from the decision FIFO's read pointer to the decision
       row, the loop that reads the next context a cycle early. The specification names
       the class and cites sign-off's slack for the block. The loop's registers were
       not put under one gate copy; the slack check at every corner stands for that.
N2     Not changed: the four cycles stand. The lane-to-lane classes on the routed       033
       layout lie above +1.5 ns (``gen_lane[*]`` to ``gen_lane[*]`` +1.500 ns); the two
       paths that end at a macro are estimates on its typical view, as every SRAM path.
N3     Not mended: ``core_clk`` has no duty-cycle constraint, the half-cycle SRAM read  open
       rests on the typical view, and the macros' pulse widths are judged only by sign-
       off's pulse-width check on that view. Listed as open.
N4     Hold at the fast corner in both modes passes at sign-off (+0.1 ns); the ECO's    033
       repair and the flow's hold buffers are counted in the power. No gcell edge is
       over after global route and its repair on the committed draw.
N5     Not changed: the capture check keeps the typical view's 1 ns window. It passes   033
       at every corner with 0.42 ns or more to spare, over the 0.15 ns that an early
       derate of the window would take.
N6     Measured rather than estimated: the gated FIFOs took the clock group from 20.41  032
       to 18.88 mW on release 1.3's placement; the gates cost 0.36 mW.
N7     The part-by-part comparison with release 1.2 scaled by 90/75 is in run 031's     031, 032
       table; the wider placement of release 1.4 took 0.6 mW back in the trees behind
       the gates, and leaf clusters of 64 pins within 150 um gave 1.1 mW back.
N8     The power check's breakdown by unit is in run 033; the lanes' registers take the 033
       gating's saving.
N9     None needed; the IR check passes (run 033).                                      033
N10    The crossing and reset bounds are one period of the mode's clock: 11.111 ns in   033
       the functional mode and 40 ns in shift (``constraints/shift.sdc`` sets the core
       clock to 40 ns). Sign-off's crossings and constrained checks pass in both modes.
N11    The interface gives the halt bound at 90 MHz beside 75 MHz (header always taken  033
       up to edge 14, never from edge 24). The collision unit bench is held as release
       1.3's patch left it and runs at 13.333 ns; no run sweeps a header across edges
       15 to 23. Listed as open.
N12    Not registered: the byte gates' enables meet setup with +2.43 ns and hold with   033
       +0.47 ns on the routed layout, and sign-off's gating checks pass at every
       corner.
N13    The leaf gates stand in the lane trees as sinks; the clusters that hold them     032
       made the registers beside them early, and the routed skew reached 1.06 ns. The
       ECO stage now evens out the leaves (specification, section Clock trunk): routed
       insertion 3.397 ns, skew 0.555 ns. The own clock tree check counts the bank
       registers behind their gates as sinks.
N14    sign-off's 150 ps (run 032). The clock layer check passes on every net above the The byte gates stay at the RTL's size 4; size 2 slowed the registers' edges past 032
       leaves, and sign-off's clock slew is 142 ps at the typical corner.
N15    The test enable tree's depth bound is 12 cells (specification, Test control      032
       trees); the leaf gates' ``SCE`` pins are leaf loads of its main branch.
N16    Sign-off's equiv and rtl checks compare every register with its clock, edge and  033
       reset, and pass. No swapped gate or enable was planted to see them fail on it.
N17    The top-level bench passes on the RTL and on both netlists in Verilator, and the 032, 033
       lane bench on the RTL. RTL gating of the MQ coder's contexts, tried on the same
       scheme, failed the MQ coder's unit bench (whose coder takes the bench's clock
       directly) and was dropped; the cause was not settled. Listed as open.
N18    The specification gives ``m_axis_tready`` as an input budget (4.43 ns left); its 033
       class ends at +0.558 ns on the routed layout.
N19    The specification gives every stream port's budget at 11.111 ns.                 --
N20    The balance row of release 1.2 is restated with this layout's figure (placed     032
       spread 1.126 ns, routed skew 0.555 ns) in the own row of the pending list.
N21    Corrected in the specification (8.30 ns).                                        --
N22    The annealing runs after the cap is taken out. No edge is over at the mouth on   032
       any of three seeds.
N23    Through traffic at the mouth was not counted against the window's capacity; the  032
       cap kept the loader's and the register file's registers out of it, and the edges
       there went from 24 (run 031) to none.
N24    Corrected in the specification (modes, clock trunk, test control trees).         --
====== ================================================================================ ==================

Release 1.5 compact derivative plan
-----------------------------------

The compact derivative (``hsc_compact``, release 1.5) is release 1.4's design in a die of 2,468.40 x 1,645.60 um,
with release 1.4's RTL, limits, pin edges and pin order. Its plan was reviewed before the first compact layout.
The review read the requirements, the specification at commit e8079d7 (section Compact derivative and the
sections that it relies on: Floorplan with Clock trunk, Stage delay and Clock power, Spare cells, Timing budget,
Progress and the neighbour read, Read pipelines and Memories), the ports of the interface document, the earlier
sections of this document and the records of release 1.4's layouts (runs 031, 032 and 033). It also read the
flow's scripts and settings, and measured with small scripts of its own on the floorplan and power grid that the
derivative's settings produce, on release 1.4's layout (DEF d2caaecdce60) and on the channel measurement of the
global routes of run 031 and release 1.4 (``make channel-tracks``): the pins by edge, the macro pins that connect
to other cells, the free rows by region, the shortest wires around the macros, the spare stage's lattice and
additions worked on the compact rows, and the trunk's bands. The areas of release 1.4's units come from its
global placement and final layout, with each unnamed cell counted under the nearest named cell that it connects
to. No flow stage was run for the derivative, so no figure below rests on a compact placement or route, and the
RTL and the bench were not read. Rows C1 to C11 are its cases. Each works a case through the plan's own figures
and the compact floorplan and, where the plan is wrong, silent or unsupported, gives the figure or text that it
needs.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
C1      Room for global placement. Release 1.4's global          high     Set the placement density, the padding and   global placement's cell and free
        placement put 640,985 um2 of cells (549,140 um2 at its            the channel caps together from this count    area on the first compact layout;
        start, and 16.7% of timing-driven growth), with two               before the first layout. One site of padding global route count on three seeds
        sites of padding on each side, in 1,812,321 um2 of free           gives 0.43 without the caps and 0.48 with
        area, a density of 0.35 against its target of 0.45 (the           them, so the density must rise above 0.45 in
        stage's log of release 1.4's layout). Counted the same            either case. The plan should state the
        way (rows less taps, the gaps between macros, the                 resulting density of each open area.
        capture strips, the APB input boxes and, for release
        1.4, 70% of the mouth cap), the compact rows have
        1,284,607 um2 free, and release 1.4's rows 1,819,558
        um2, 0.4% from the stage's own figure. The same cells
        then need a density of 0.50 (0.43 at the start), over
        the target before any cap. With the four horizontal
        channels (379,753 um2 free) held to 30%, the other
        904,854 um2 must take 0.58. The plan carries release
        1.4's density and padding over unchanged.
C2      APB pins under lane 1's buffer. The south pins keep      high     Reorder row c so that no buffer's write port make channel-tracks on the first
        their offsets, but row c now starts at x = 416.78 um              opens over x 650 to 740 um, or size the band compact layout (south band at x
        instead of 771.40 um. 56 of the 86 south pins (x 664.93           under the APB pins from the count above. Row 650 to 740 um); global route count
        to 730.25 um, 21 inputs and 35 outputs) and the 15 APB            c cannot move far enough east, since with    on three seeds
        input registers held at their pins (x 680.5 to 695.4 um)          lane 2's state macro flush with the core
        now stand under lane 1's buffer, whose 38 connected               edge lane 1's buffer still starts at x =
        write pins (x 497.2 to 712.8 um) open into the same               516.74 um. The plan should say where the
        68.46 um band. A cut at x = 660 um must carry the                 register file and the APB output registers
        loader's 38 writes to lane 2's buffer, its 10 writes to           stand.
        lane 1's pins east of the cut and the 52 connected APB
        pins (4 are unread write data bits), 100 wires, against
        188 tracks (169 at 90%) at release 1.4's 2.75 tracks a
        micron. This is the mix that left 24 edges over at the
        band's west mouth in run 031, in a band of 140 um. The
        plan sends the register file and the APB input registers
        to the south-west area, but the input registers are held
        at their pins.
C3      Units and open areas. The plan names units only for the  high     Give an area budget by unit and area (padded global placement on the first
        south-west area (stream input, register file with the             area at global placement, free area,         compact layout; make
        APB input registers, loader). It leaves out the lifting           resulting density) that places every unit,   check-floorplan on the compact
        engine, which reads the working tile's port 1 (35                 the lifting engine and each lane included,   layout (lane areas)
        connected pins, facing that area and the west end of              within the target density, and name each
        channel bc) and stood wholly in release 1.4's west                lane's area.
        block. In release 1.4's global placement, with padding,
        the three named units took 97,181 um2, and 148,599 um2
        with the lifting engine, the scheduler and the resets,
        against 235,491 um2 free in that area (105,971 um2 at
        the target of 0.45). The plan names no unit for the two
        eastern areas. The lanes and the packer took 456,629
        um2, and the eastern areas have 545,045 um2 free
        (245,270 um2 at the target), so about 211,400 um2 of
        them must stay in the horizontal channels, where a 30%
        cap admits 113,926 um2 in all. The cap therefore cannot
        move the lanes out, and the only open areas at the ends
        of channel bc are those that the plan gives the front
        end and the packer.
C4      Channel widths and what must pass. The table's compact   medium   Restate the table with the widths that make  make channel-tracks on the first
        widths between rows a and b (72.0 um) and b and c (104.0          channel-tracks measures, the tracks offered  compact layout
        um) are spacings of rows of state-macro height. Where             and, for each channel, the wires that must
        ports face each other the channels are 101.92 um (lane            pass (macro pins, the lane-to-packer and
        0's state over its buffer) and 131.84 um (previous tile           loader wires, the neighbour reads) against
        over working tile) between rows a and b, and 133.92 um            90% of them. Keep the top channel at its
        between row c's buffers and row b. 104.0 um holds only            measured need or show what leaves it.
        over the 129 um where lane 2's state faces lane 1's, and
        no channel is 72 um wide. At release 1.4's offer per
        micron (2.99, 2.78, 2.68 and 2.75 tracks) the channels
        offer 120 tracks (top), 283 and 367 (ab), 359 (bc) and
        188 (south band), against release 1.4's peaks of 109,
        255 (between the tiles), 368 and 247, and run 031's of
        98, 307 (under lane 0's state), 345 and 358. Connected
        macro pins open into them: 51 and the 18 north pins
        (top), 122 (ab), 150 (bc), 91 and 52 APB pins (south
        band). At bc's peak cut 210 of the 254 wires that the
        plan counts as the packer's join the packer to a lane
        and pass wherever the packer stands, and only 19 are the
        packer's own. The top channel stays below the plan's own
        need of 44 um.
C5      The density cap. The plan sets the cap's level at global medium   Give each channel a level of its own, below  global placement and make
        route on the first compact layout, but the settings fix           release 1.4's density where the compact      channel-tracks on the first
        30%, which commit 5f78b1f, after the plan, applies in             offers fewer tracks for the same length      compact layout
        the channels of up to 200 um above and below each macro           (south band, top channel), keep the boxes
        (at commit e8079d7 the global placement stage read no             out of the open areas, and state each level
        such cap). At 30% the cap moves nothing from the south            with its reason in the plan. C1 and C3 give
        band or the top channel, where release 1.4's global               the room that the cap needs.
        placement left 24.8% and 9.6% with the padding (18.0%
        and 6.0% without), although the compact offers 47% and
        55% of release 1.4's tracks there. In channels ab and bc
        (37.6% and 38.0%) it moves about a fifth. The cap's
        boxes take the width of each macro and thus also cap
        about 91,000 um2 of rows in the open areas: west of row
        c under the working tile, above lane 2's state east of
        lane 1's, and above lane 0's buffer east of its state.
C6      The trunk's reach. The plan argues from the shorter      medium   Base the insertion estimate on the farthest  make clock-tree on the first
        spine and lines that every sink stays within 3.3 mm               sink under the stage's band rule (at most    compact layout
        along the trunk. The trunk stage gives each 350 um                3,817 um on the compact rows) against
        square's tap the band nearest in height to the group, so          release 1.4's 3.397 ns at 3,868 um, or let
        a sink above the middle between two bands takes the               the stage choose a tap's band by its length
        upper band. Measured as spine, line and a straight drop           along the trunk.
        from the band, 8.5% of the compact's row sites lie
        beyond 3,300 um (6.2% in release 1.4), and 28.6% of the
        area east of row b, which the plan gives the packer. The
        farthest is 3,817 um at (2,447, 847) um, sent to the
        band at 1,112 um, where the band at 578 um gives 3,294
        um. Release 1.4's layout had 468 of its 9,075 registers
        and clock gates beyond 3,300 um, the farthest at 3,868
        um (lane 2's modeler at (2,298, 991) um), and routed at
        3.397 ns, 0.103 ns under the limit. The compact's worst
        spot is shorter, but the 3.3 mm premise holds in neither
        layout.
C7      Power goals. The derivative's goals are release 1.4's    medium   Estimate the clock group and the total on    sign-off's power check; the clock
        own sign-off figures, 123.54 mW in all and 18.88 mW in            the compact placement (gate copies and tree  power breakdown on the first
        the clock group (run 033), with no margin, and the plan           wire by lane, the trunk) before the layout,  compact layout
        gives no estimate. Moving lane logic out of the channels          and state what the plan does if the estimate
        into the open areas spreads each lane over more 200 um            exceeds the goals.
        squares and so more gate copies. In release 1.4 each
        lane's registers already lay in 34 to 42 such squares,
        and run 032 found that the wider placement of two sites
        of padding took 0.6 mW back in the trees behind the
        gates.
C8      The neighbour read. The plan is silent on it, and the    low      Give the three hops and requests with these  sign-off's slack check at the slow
        budget allows about 2,000 um for the hop from the                 lengths, correct the budget's 2,000 um, and  corner; the path class report's
        capture register to the arrival register. With the lanes          mark the request paths, which end at a       lane-to-lane classes on the first
        where the plan puts them, the shortest routes around the          macro, as estimates.                         compact layout
        macros are 1,740 um (lane 1 from lane 0's state, whose
        capture strip is on its north side), 960 um (lane 2 from
        lane 1's) and 2,135 um (lane 0 from lane 2's, through
        the gaps of rows c and b), against 1,870, 945 and 2,615
        um on release 1.4's floorplan. Lane 0's request reaches
        the port 1 pins of lane 2's state in 1,925 to 2,250 um
        within one cycle, against the typical view's setup. At
        0.5 ns a millimetre the longest hop takes about 1.1 ns
        of 8.30 ns, so the four cycles stand.
C9      The static drop. The plan scales only the met5 straps    low      State the share of the rails and met4 straps sign-off's drop check
        (37/32 x 0.875, 1.01 times). The met1 rails and met4              in the estimate. The grid stays as it is.
        straps carry the cells' current to them, and on the
        compact rows the cells take 35% of the row area against
        25% (release 1.4's 508,538 um2 of cells in 1,446,380
        against 2,036,361 um2 of rows), while the met4 straps of
        a net shrink from about 60,000 um to 34,000 to 36,000
        um. If the whole 0.37% of run 033 grew with the cell
        density of the rows (1.41 times), the drop would be
        0.52%, still a quarter of the 2% limit.
C10     Stream input pins beside the working tile. The plan says low      State where the stream input and its         sign-off's port budget check at
        that the west pins stand where they did, but the working          registers stand on the compact floorplan,    the slow corner; make
        tile has moved down to y = 629.8 um. 27 of the 36 stream          and count the west channel's south end with  channel-tracks on the first
        input pins (y 620.5 to 655.86 um) now stand beside it             them.                                        compact layout (west channel)
        across the 80.7 um west channel, where in release 1.4
        the tile started 102 um above the top pin. The input
        registers, which stand at these pins with 3.73 ns left,
        share the channel's south end (70.7 um of rows west of
        the tile's halo) with the predictor's wires to the
        tile's ten left pins and with the predictor, which in
        release 1.4 placed 275 of its 447 named cells in that
        channel.
C11     Figures of the plan. The die, the core height, the 597   low      Correct the figures in the specification and make check-floorplan
        rows, the 3:2 ratio, the die area (4,061,999 um2, inside          set the core's east edge on the site grid    PRODUCT=hsc_compact; none needed
        4,050,000 to 4,080,000 um2) and the 60.05% utilization            (2,458.24 um).                               (text)
        are right. 5,322 sites are 2,448.12 um, and the rows end
        at x = 2,458.24 um, not at the 2,458.28 um of the
        settings and the table. Release 1.4 had 521.1 um of
        horizontal channels, not 520.6 um. Of each buffer's 70
        port 0 pins into the south band, only 38 connect to
        other cells, since the write port's 32 read data pins
        have no load. The area east of row b is about 416 um
        wide and 306 to 722 um high above the halo of lane 2's
        state macro, not 370 and 300 to 680 um. The spare
        stage's rules on the compact rows give 108 groups (62 on
        the lattice, 58 added, 12 dropped), not about 100; the
        same count gives release 1.4's 131.
======= ======================================================== ======== ============================================ ==================================

The review found 11 faults: three high (C1, C2 and C3), four medium (C4 to C7) and four low (C8 to C11). C1 and C3
show that the compact rows have no room for release 1.4's placement settings and that the channel cap cannot move
the lanes out of the horizontal channels. C2 shows that the APB pins now stand under the write port of lane 1's
buffer, the mix of run 031's overflow in a band half as tall. All three need an answer in the plan before the
first layout. The other cases found no fault. All 176 pins fit the new edges at release 1.4's offsets and pitch
(0.92 um on the south and north edges, 1.36 um on the west and east) and in release 1.4's order, and the farthest
stands at x + y = 2,917 um, inside the clock reach. The macros keep their 60 um gaps and 10 um halo, no row lies
under a macro or its halo, and every row piece holds taps. Every macro clock pin lies inside the reach, the
farthest (lane 1's state macro, port 1) at 3,045 um. The capture registers of the half-cycle SRAM reads stand in
strips that end 26 um from their macros, against 34 um in release 1.4, so the narrower channels do not lengthen
those paths. The spare stage's rules give 108 groups, and every place on the compact rows lies within 140 um of
one. The grid has the 32 met5 straps a net across the die that the plan gives, fed at 64 points a net.

What release 1.5 did with the review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of the review, with what the derivative changed or measured and the run that shows it. Figures are
from the committed compact layout unless a row says otherwise.

====== ================================================================================ ==================
Row    Outcome                                                                          Run
====== ================================================================================ ==================
C1     The placement density is 0.58 (commit 5047455). Global placement spread 549,140  035, 036
       um2 of cells at 50.3% of its free area, and the final layout's utilization is
       64.8% of the core. One site of padding in place of two made the route worse.
C2     Lane 2's state macro stands at the west end of row c, over the APB pins, so the  035, 036
       south band there holds its 11 neighbour-read pins and the APB input registers.
       The APB pins' own fan-out in the band's first rows still holds 16 of the 22
       edges over capacity on the committed layout (pending list).
C3     The lanes' logic fills the open areas at 40 to 48% of their rows (run 035's      035, 036
       density map); the lanes and the packer cannot all leave the channels, and the
       channels keep a cap of 45% over the width that facing macros share.
C4     The specification gives the facing widths. Measured on trial T4: the south band  036
       peaks at 89% of its tracks, the channel between rows b and c at 85%, between
       rows a and b at 106% (its east mouth), the top channel at 80%; the committed
       layout widens the channel between rows a and b to 86 um.
C5     The cap is 45% over the facing widths, and not over the open areas; 35% left     036
       global placement no room (GPL-0301) and no cap let the lanes fill channel bc.
C6     The clock tree check on the routed layout: insertion 3.150 ns and skew 0.433 ns   036
       for ``core_clk`` (release 1.4: 3.397 and 0.555 ns).
C7     Sign-off's power estimate, 124.55 mW, is over its goal of 123.54 mW (pending      039
       list); the clock group, 18.81 mW, is within its goal.
C8     Sign-off's slack check passes at the slow corner (+0.856 ns of setup); the       036
       neighbour reads keep their four cycles.
C9     Sign-off's drop check: 0.33% (5.96 mV) against 2%, below release 1.4's 0.37%.     039
C10    The stream input ports' budgets pass in sign-off's slack check.                  036
C11    Corrected in the specification (core, sites, channel widths, spare groups).      --
====== ================================================================================ ==================

Release 1.6 compact arrangement plan
------------------------------------

Release 1.6 plans a new macro arrangement for the compact core (specification, section Compact derivative,
Macro arrangement of release 1.6). Before its first layout the plan was reviewed by a reviewer who had no part
in it. The review read the requirements, the specification at commit 50bd520 (section Compact derivative and
the sections that it relies on: Memories, Units and their connections, Timing budget, Progress and the
neighbour read, Floorplan, Clock trunk, Grid and reach, Test control trees), the interface document's pins, the
flow's scripts and settings, and the two arrangements' trial settings. It measured with small scripts of its
own on the floorplan stage's DEF of arrangements B and C, the macro LEFs and the floorplan budget's reports. No
placement or route was run. Rows F1 to F5 are its cases.

======= ======================================================== ======== ============================================ ==================================
ID      Failing case                                             Severity Fix                                          Covered by
======= ======================================================== ======== ============================================ ==================================
F1      The band's area is counted twice. The band's regions     high     Count the band east of the tiles as a region global placement on seeds 1 to 3
        hold 155,162 um2 (B) and 156,762 um2 (C) west of                  of its own, and keep the front end, the      and global route (run 043)
        x = 743.22 um, under the working tile and in the                  loader included, in the west (0.38 there)
        predictor's gap, which the plan also gives to the front
        end. East of the tiles the lanes and the packer
        (445,500 um2 padded) fill 0.58 (B) and 0.57 (C) of the
        free rows, not 0.49 and 0.48, at a target density of
        0.58; with the loader there, 0.67 and 0.65.
F2      Lane 2 has no place that holds it. In B its planned      high     Plan a box for each lane and the packer at   the lanes' areas in make
        centre lies inside its own buffer; in C the 203 um strip          the target density                           check-floorplan and global route on
        has 134,939 um2 of free rows for 139,080 um2 of padded                                                         seeds 1 to 3 (run 043)
        cells (239,800 um2 at 0.58), so lane 2 spreads about
        570 um west, over lane 0's centre, and the packer has no
        room by the east pins. The lane 2 hops rest on these
        centres.
F3      The hops end at points inside the macros. Metals 1 to 4  medium   Measure the hops from the capture strips;    sign-off's timing of the
        are blocked over a macro, and a port's pin centre                 in C hold lane 2's arrival register in the   neighbour-read paths at the slow
        averages pins on opposite edges. Lane 2's capture                 west of its area, or restate the bound       corner
        registers stand above state1's north edge (dout1 at x
        921 to 1,097 um, y 1,594.72 um); from (1,009, 1,613) um
        to C's lane 2 centre (2,050, 620) um the hop is
        2,034 um, over the 2,000 um budget (B: 1,754 um; the
        other hops 1,439 and 1,353 um).
F4      The loader has two places. Its area is counted in the    low      Choose one place and restate the areas and   timing of the loader-to-buffer
        south-west block, but its distances run from                      distances                                    paths after global route (run 043)
        (1,300, 800) um; B's bullet gives 1.8 mm to lane 2's
        buffer and later text 1.0 mm (budget: 1,058 um). From
        the south-west block lane 1's buffer is 2,415 um away.
F5      Figures and a rule. Each buffer's port 0 has 42 signal   low      Correct the text and state the exception for make check-floorplan
        nets, not 38, so a north-row gap carries 62 wires                 the south row's gaps
        against 65 met4 tracks; the south row's 40 um gaps
        break section Floorplan's rule of at least 60 um
        between macros; C's port 1 clock is at 3,090.0 um, not
        3,089 um; run 042 is cited before it exists.
======= ======================================================== ======== ============================================ ==================================

The review found five faults: two high (F1, F2), one medium (F3) and two low (F4, F5). It found right the
macro widths (4,781 um), the band's height (650.92 to 710.76 um) and C's strip (202.66 um), the free rows of
each arrangement and region, the unit areas and padded figures, the pin-centre hops and loader distances as
computed, the clock pins at 3,141.6 and 3,079.4 um, the 292 cut rows and the corner's 0.314 mm2 with 0.053 and
0.069 mm2 under the macros, the trunk's bands, the share of free rows beyond 3.3 mm along the trunk (0.4% in B,
under 0.1% in C, 8.9% in A), the track counts of the gaps and strips, and A's 109 spare groups and 0.33% drop.

What release 1.6 did with the review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each row of the review, with what the derivative changed or measured and the run that shows it. Figures are
from the committed compact layout (placer seed 1) unless a row says otherwise.

====== ================================================================================ ==================
Row    Outcome                                                                          Run
====== ================================================================================ ==================
F1     The front end was planned in the west. The placement put the loader's centroid   043, 044
       at (955, 939) um, between the working tile's read port and the band, 879 to
       1,256 um from the buffers' write ports, and the lanes' logic in the band; global
       route leaves 3, 4 and 11 edges over on seeds 1 to 3. The placement also put the
       packer and lane 0's byte FIFO in the south-west block, 2,376 um from the
       output pins; sign-off's port budgets judge those paths.
F2     Lane 2 has no box of its own that holds it: its logic spreads west of its        043, 044
       buffer (centroid at (1,596, 632) um), 684 um from its state macro's port 0 and
       838 um from its buffer's read port, against 1,054 and 606 um in release 1.5.
       The floorplan check finds each lane's area (24, 28 and 32 squares of 150 um)
       with 23 to 28 full spare groups.
F3     Sign-off's slack check at the slow corner passes with the neighbour reads in     044
       their four cycles; lane 2's read of lane 1's state, the longest hop, stands
       1,243 um from lane 2's centroid to the read port.
F4     One place: the loader's, as in F1.                                               044
F5     The specification gives 42 signal nets for a buffer's port 0 and 3,090.0 um for   --, 044
       C's clock pin; the south row's gaps are 60 um (section Floorplan's rule), since
       at 40 um they held no spare group and left repair buffers up to 238 um from
       one; run 042 is recorded.
====== ================================================================================ ==================
