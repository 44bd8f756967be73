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
