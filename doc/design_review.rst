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
