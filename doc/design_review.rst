======================
Howse-EQ design review
======================

The Howse-EQ specification was reviewed before any design work by working
concrete cases through the requirements and the specification alone. The
cases took in ordinary operation, limits with errors and mode changes, and
the budgets. A second review of the same kind, by reading the specification
and the requirements, gave four more cases (R14 to R17). Every finding was
fixed in the specification. The IDs R1 to R23 number the findings and are
not run names. The last column names the testbench run (``+test=`` name) or
flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A fixed 40-cycle program for two bins is right only when a
       partition's bins are exactly 40 cycles apart. With one bin every 6
       cycles they are 48 apart, and the new bin's y and pi fall on the older
       bin's update slots. At 66 apart a W read meets a W write-back on the
       single-port SRAM.
     - The newest bin's output phase has fixed slots from admission. The
       older bin's update takes the free slots and SRAM cycles in program
       order and its write-back may slip. A partition takes a bin only after
       its bin before last has retired. The MAC slot table shows retirement
       within 80 cycles at 40-cycle spacing.
     - gaps (random gaps of 1 to 30 cycles), paced (5 to 8 cycles a bin),
       both bit-exact against the model
   * - R2
     - high
     - Returning the error powers with y needs e and four magnitudes after
       the last accumulation, about 6 more cycles, which makes the latency 26
       cycles.
     - ``rt_err`` returns on its own valid, ERR_DELAY cycles after ``rt_y``,
       and is merged on its own, off the latency path.
     - workload (bin_latency_cycles, ERRPOW against the model)
   * - R3
     - high
     - The weight update was written W + k e^H with y = W x. With W = I,
       x = (1, 0, 0, 0) and d = (0, 1, 0, 0) it changes row 0 only, and
       output 1 never moves toward its reference.
     - W + e k^H.
     - model test that training on a fixed channel lowers every lane's
       error power, workload bit-exact against the model
   * - R4
     - high
     - New lambda or an initialization at a frame start lands while the last
       eight bins of the old frame are still updating. One update mixes the
       old lambda in alpha with the new reciprocal, and the walk meets a
       write-back on the SRAM port. An initialization requested while the
       FFT is idle waits forever for a frame start.
     - A change waits until every partition has retired every bin, lambda
       and its reciprocal cross as one word, and an idle block applies a
       change at once. The frame-boundary rule of R14 replaces the rest.
     - config
   * - R5
     - medium
     - Latency measured with ``bin_in_valid`` held high includes queueing.
       Bins 8 and 9 wait 32 cycles for partition 0, and the figure becomes
       52 cycles.
     - The workload run offers one bin every 5 cycles and reports interval
       and latency. A separate run holds valid high and checks loss and
       interval.
     - workload, saturated
   * - R6
     - high
     - ``bin_in_ready`` comes from a flop, which resets only at an edge, so
       it is still 1 in the cycle ``rst_n`` falls. The FFT counts the bin,
       and the block loses it. ``apb_pready`` does the same.
     - Both are ANDed after their flop with the domain's synchronized reset,
       which asserts asynchronously. The minimum reset length is derived in
       Howse-EQ interface (section Minimum reset length).
     - resets (each reset alone in mid-traffic and in every cycle of a
       crossing, an access in the first cycle after it), apb
   * - R7
     - high
     - A core reset alone returns the core's copy of lambda, its reciprocal
       and delta to reset values while the APB registers still show the
       programmed ones, and nothing sends them again. Zero reset values
       would empty P and freeze the weights.
     - After a core reset the core requests the control values, and the walk
       and admission wait for them. The reset values are legal. Both
       crossings are four-phase and recover from a reset of either side.
     - resets
   * - R8
     - medium
     - The top learned of the walk through registered partition status two
       or three cycles after reset release, so a bin offered in the first
       cycle after reset was admitted while the walk was writing.
     - The init-pending flag resets to 1 and clears only when all eight
       partitions have pulsed ``rt_init_done``.
     - resets (a bin in the first cycle after each reset)
   * - R9
     - high
     - Eight 194-bit return buses ORed only at the gather root put about
       1,040 wires in the west spine (801 vertical tracks on M5 and M7) and
       1,544 at the root.
     - Returns are ORed where they meet, so each spine segment and the trunk
       carry one return bus.
     - top global route without overflow, congestion map
   * - R10
     - high
     - A bus register on the far partitions' return path only lets two
       returns arrive in one cycle once back-pressure is released, and the OR
       corrupts both.
     - Any bus register is placed on all eight paths in its direction.
     - backpressure, with an assertion that at most one return valid is high
       in any cycle
   * - R11
     - medium
     - The specification allowed 165 ps for uncertainty, flops and OCV. The
       RVT scan flop at SS has up to 118 ps clock to output and 36 ps setup,
       so the overhead is about 235 ps.
     - Pipeline stages are sized to 940 ps of logic and wire.
     - placed partition timing at SS before RTL freeze
   * - R12
     - medium
     - The notch was 232 x 312 um in a 482 x 502 um box, 30% and not a
       quarter.
     - The notch floor rose to y = 245 and the corner region below it holds
       the ingress. The notch is 232 x 257 um, 25% of a 476 x 502 um box.
     - floorplan check script in CI (outline, notch share, pin sides)
   * - R13
     - low
     - ``u_engine0`` and ``u_engine6`` stood 18 um apart, a plain channel
       over the 12 um limit.
     - The southeast arm moved 6 um west, so the channel is 12 um.
     - floorplan check script in CI (channel widths)
   * - R14
     - high
     - The rule after R4 held all admission until write-back and applied a
       change at the next frame start, or at once when no bin was waiting.
       With ``bin_in_valid`` held high a bin always waits, the frame start
       sits behind bins that cannot be admitted, and admission hangs. A pause
       in mid-frame applied the change at once and split the frame between
       two sets of values.
     - A pending change blocks only a bin that carries frame start, and
       every bin while no frame is open. It is applied when every partition
       has retired every bin, so always at a frame boundary.
     - config
   * - R15
     - high
     - Admission depended on write-back (the two-bin limit, the address
       check and the change rule), but no partition port showed it, and the
       write-back may slip.
     - The partition pulses ``rt_wb_done`` from a flop when a bin retires,
       in admission order, and all three rules count it.
     - gaps, paced
   * - R16
     - high
     - In a bin with no input power P grew by 1/lambda per update without
       limit. After about 700 quiet frames the 16-bit mantissa cancels when
       the signal returns, P stops being positive definite, and the bin is
       lost.
     - The division by lambda is skipped once the bin's exponent has reached
       DELTA_EXP, which keeps P below about twice its initial value.
     - model test of a long zero-input run followed by signal
   * - R17
     - high
     - After an APB reset alone the registers showed reset values while the
       core kept working with the programmed ones.
     - The reset values are sent to the core as an ordinary change, applied
       at a frame boundary without a walk.
     - resets

The first review also checked these and found them to hold: the partition
area at 54% in about 105 x 150 um, the partition's pin count on one edge,
the 60/40 split of the partition port budgets in all eight contexts at SS,
the latency at one and three MAC units with both spare bus registers, and
the SRAM read budget.

The partition area did not survive synthesis. At 31,117 cells (run R2)
the partition is 118.368 x 152.28 um at 54%, and the top grew to 529.416 x
508.950 um. The Howse-EQ specification (section Floorplan) gives the new
coordinates.

Review of the bus stages
========================

The pair stages, the scan data ports timed in shift mode only and the
designed clock distribution were reviewed in the same way before layout,
from the requirements and the changed sections of the Howse-EQ specification
and the Howse-EQ interface. The review worked the latency table, retirement
through the stages, gather order, configuration changes, resets, scan and
hold on the short hops.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R18
     - medium
     - With a return stage and a broadcast stage, a ``rt_wb_done`` pulse
       at age p lets the bin after next reach its partition at p + 4 at the
       earliest. At three units the update ends at 63, so that bin arrives
       at 67 instead of 64, and a partition takes bins 32 and 35 cycles
       apart in turn (4.19 cycles a bin at the top, not 4). The table's
       limit of two occupancies was no longer the bound.
     - The MAC slot table gives the bound as two occupancies less four
       cycles (156, 76 and 60) and the three-unit pacing as 4.19 cycles.
       The block is built at two units, where the worst measured pulse
       (75) keeps one cycle to spare. The shortfall at three units stays
       as a known limit of that build option.
     - workload (bin interval 5.00 cycles at two units in run R13)
   * - R19
     - medium
     - The specification said the stage's data registers need no reset
       because they are read only with their valids. The return data are
       ORed with the other pairs' at the gather, and ``cfg_*`` has no
       valid. Loaded only with a valid, a stale return would corrupt the
       next pair's output, and a walk after a core reset could use a stale
       ``cfg_delta``.
     - The data registers load in every cycle, without an enable or a
       clock gate, and the specification says so. An assertion in
       ``pair_stage`` requires the return data to be zero while their
       valid is low. It was seen to fire on a stage that set one bit.
     - every run (assertion), resets (a walk after a core reset with a
       programmed DELTA_EXP, bit-exact after it)
   * - R20
     - medium
     - The port budgets were read as one delay used for both setup and
       hold, which would let a short hop from a stage register to a port
       register pass hold at the partition by about 690 ps whatever its
       real delay and clock skew.
     - Every partition input and output has a minimum delay, which is 0
       except for the returns and scan outputs. Flat timing at FF in run R12
       then found the returns short by up to 3.2 ps on the top's side, so
       the partition now keeps them, and its scan outputs, 30 ps past its
       mean clock, which it meets with about 20 ps to spare (the returns
       change 52 to 54 ps after the mean in run R12). The top's side
       of every port is checked in all eight placed contexts at FF by flat
       timing and its budget check.
     - flat timing at FF, both modes, with the budget check
   * - R21
     - low
     - The MAC slot table uses a result four cycles after its issue, which
       puts y of a bin at age 14 and ``rt_valid`` at 15, while
       ENGINE_LATENCY is 16.
     - No change to the design. The constant is what the partition does
       and the testbench measures (22 cycles port to port in run R13). The
       slot table counts issue cycles, and the y path has one more register
       than its row names.
     - workload (bin latency 22 cycles in run R13)
   * - R22
     - low
     - ``rst_n`` has no stage, so the partitions' reset ports are the only
       bus ports still driven across the die in one cycle.
     - No stage. Flat timing of run R11 gave ``rst_n`` 145 ps of margin over
       its 60% budget in the worst context. With the stages in run R12 the
       reset of ``u_engine4`` kept only 7.0 ps at 60% at SS, so the ``rst``
       group takes 70% outside in the functional mode. Run R13 leaves it
       78.7 ps, and the budget check reports it in all eight contexts.
     - flat timing, budget check of the ``rst`` group
   * - R23
     - low
     - ``scan_en`` is held constant in both modes, so no sign-off mode times
       the switch from shift to capture. The structural check proves only
       that nothing inside the block samples ``scan_out`` and that
       ``scan_in`` reaches only scan inputs, not how a tester uses them.
     - The flow SDC times ``scan_en`` on ``clk`` with the whole core period,
       so its tree meets the functional clock in the placed design.
       The Howse-EQ interface (section Scan) states that ``scan_out`` must not
       be sampled while ``scan_en`` is low and that ``scan_en`` changes
       only between shift and capture with the clocks running at the shift
       period.
     - scan port check (both levels), scan shift simulation of every chain

The review also found these to hold: the latency of 30, 22 and 20 cycles at
one, two and three units, the widths of both stages, the single set of gain
registers, the address check against a pending write at every unit count,
gather order through four stages, the FIFO reservations, a configuration
change and ``cfg_init`` through the same stage, the reset of the stages
within the minimum reset length, and the 18-chain scan mapping. It did not
cover the three-unit slot assignment, one unit at spacings above 80, or the
floorplan beyond pin counts.

Review of release 1.1
=====================

The spare cells, the clock balance at two corners, the scan-enable capture
run and the returns' hold margin were reviewed before their layout work, from
the requirements and the changed sections of the Howse-EQ specification. The
review worked the spare groups against each level's cell area and checks,
the clock balance with its SS and FF ratios, the capture run's references,
and the returns' repair against the margin that flat timing reads.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R24
     - high
     - Spare scan flops with CLK, SE, D and SI on a tie cell are registers
       with no clock. The timer's setup check then reports an unclocked
       register pin for each of them, which sign-off's ``constrained``
       check and the layout check in CI both refuse, at both levels.
     - The spare flops are plain DFFHQNx1 with D and CLK on the group's
       tie cell, out of every chain, since a spare SDFH outside the chains
       would fail the chain check and stay unknown in the shift bench. The
       layout checks of both levels accept unclocked register pins only on
       spare flops. Sign-off's ``constrained`` check passed with the 96 and
       60 tied spare flops.
     - spare check (both levels), sign-off timing groups (R19), layout
       check in CI
   * - R25
     - high
     - The returns' repair was planned as a raised hold uncertainty at the
       registers that take them, repaired to the usual 10 ps. Flat timing
       reads the top's hold about 6 ps worse than the routed estimates, so
       the margin would land near 4 to 9 ps again. The uncertainty would
       also pad about 790 scan-input paths of the same registers, and the
       hold terms were checked at FF only.
     - A minimum delay through each partition's outputs with a hold term,
       of the gap between the view's earliest change and the budget plus
       6 ps, so only those paths are padded. Flat timing checks the hold
       terms at SS too. Repair pads these paths well past the minimum delay,
       and repair only at the ends that miss left them 20 to 25 ps short in
       flat timing (R20), so the flow keeps the usual repair.
     - flat timing, ``rt`` and ``scan_out`` groups at SS and FF in all
       eight contexts
   * - R26
     - medium
     - The 15 ps aim over the nine register groups cannot see a pair
       stage's tap against its own pair, which sets the port hold margins,
       because the top's group averages 4,392 registers over all its taps.
       At FF the partitions' insertion needs the early derate, or all eight
       move 14 ps against the top.
     - Every tap is balanced against every other at SS and FF on global
       routes, the pair stages' taps included, with the late derate at SS
       and the early one at FF from the constraints.
     - clock tap report of the flow (both corners per tap), flat timing mean
       clock lines
   * - R27
     - medium
     - The capture run counts the ``scan_en`` delays from the mean clock
       arrival, so every SE pin passes hold by the tree's own delay. A group
       rule judged per mode also passes ``scan_en`` when the capture run is
       skipped, and a port skipped inside a checked group went unnoticed.
     - The capture run is part of ``make signoff`` and the hand-off, and
       its target fails when a summary line is missing. A group fails on
       any port that is neither checked nor held constant. The delays count
       from the mean arrival as on every other port, which the Howse-EQ
       interface (section Scan) states as the tester's reference.
     - capture run, seen to fail with ``scan_en`` given no input delay
   * - R28
     - low
     - Rows of spare groups every 45 um along every channel of the top give
       about 50 groups, 2.6% of the top's routed cell area, not 26.
     - The top gets 30 groups (1.58% of 2,995 um² of placed cells in R14),
       two beside each pair stage and the rest along the spines, channels,
       trunk, corner region and south strip, and the partition 48 (1.57%).
     - spare check (both levels), plan tables

Review of release 1.2
=====================

The plan for the metal change (the register, where the copy pulse is taken,
the spare mapping, the new flop's clock and reset, and the checks) was
reviewed before any layout work, against the Howse-EQ specification and
interface and the routed netlist of 1.1. The review evaluated every tapped
net of 1.1 from the cells' functions back to registers and ports, and the
whole mapping over all 2^30 combinations of its 30 inputs, with no mismatch
against the patched RTL for the new register or ``apb_prdata[3]``. It found
hold at FF positive at the new flop (+37 ps) and into ``apb_prdata[3]`` (+32
ps) before any routing, and the core-domain ``held_frame`` stable whenever
the copy enable reads it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R29
     - medium
     - The table of used spares names ``u_apb_regs.apb_prdata[3]$_SDFF_PP0_``
       as written in the netlist, but the layout database stores it with
       escaped brackets. The ECO stage's lookup by the plain name finds
       nothing, so the stage stops after connecting the spares and before
       writing its database, and the picture script stops the same way.
     - Both scripts look a name up as written and, failing that, with its
       brackets escaped. The table keeps the plain form, which the spare
       check reads.
     - ECO stage of ``make signoff`` (R25), spare check with the table

Review of release 1.3
=====================

The power breakdown of R27, the plan of clock gates and the change of the
returns' hold budget were reviewed against the Howse-EQ specification
before the new RTL was laid out. The first placement of the new partition
had finished three minutes before the review reported, and none of its
inputs changed because of the review. The review checked every gated bank's
enable against all of the bank's old load conditions, the reset of the
gated registers, every reader of a bank that now holds its value, the scan
enables and the review's own sums of R26's power tables, and found them
sound. It reported four faults and one weaker point.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R30
     - high
     - The partition's sign-off checks an output's hold term with the
       8 ps hold uncertainty added, so a 45 ps term asks for 53 ps after
       the mean at FF. R26's returns changed 52 to 54 ps after it, so the
       earliest miss by about 1 ps, and the plan's statement that the
       guarantee costs the partition no repair was false.
     - The term stays at 45 ps, and the partition's hold repair pads the
       outputs that need it. The plan states the cost, which the run
       records count, against the padding that the top no longer needs.
     - partition sign-off, output hold at FF in both modes; the top's
       ``budget hold`` lines
   * - R31
     - high
     - A gate puts its registers a gate and a tree behind the free clock.
       Where the enable mux went, a register takes its data straight from
       a free-running register or a port (the output slots from the
       gather register, the skid entries and the partition's bin registers
       from their ports), and scan links from free to gated flops, so hold
       padding grows, against the top's target of 2,950 hold buffers.
     - The top hangs each gate on its tap's own net after the tree is
       built, places the stage gates among their registers and stitches
       the flops behind one gate in a row. The partition's tree builder
       balances gated branches, and its SRAM clocks are chosen by arrival.
     - run records R28 and R29 (hold buffers by level, tap spread), flat
       timing
   * - R32
     - medium
     - The specification said the pair stages' data registers load in
       every cycle with no gate (section Bus register stages, and R19),
       which the gated bin bus no longer does.
     - The section now says which stage registers load in every cycle and
       that the bin bus loads only with the pair's valids. The returns and
       ``cfg_*`` stay as R19 requires.
     - every run (the stage assertion), resets
   * - R33
     - medium
     - The plan left the SRAM clocks free, saying only that they are not
       register banks, although R27 finds them the largest item: 1.345 pJ
       on each clock edge whatever ``ce_in`` does, 6.9 mW of each
       partition at an enable rate of 0.052.
     - The change request limits the RTL change to gates on register
       banks and the ERR_NEW register, so the SRAM clocks stay free in
       1.3. The item is listed as open, with R27's figures, for a later
       change.
     - ``signoff/pending`` (``sram_clock_gate``)
   * - R34
     - low
     - R27's table of kinds mixed two bases: the SRAM row held the limits'
       1.2 mW a macro beside the Liberty power, and the leakage row was
       already inside the other kinds.
     - R27 states the basis of each row: the SRAM row is the Liberty
       power of the three macros plus the limits' 3.6 mW, and leakage of
       the SRAMs sits in their row. The script's figures come from one
       table each, as before.
     - run record R27

Review of release 1.4
=====================

The timing plan of the 1 GHz grade (run record R32), the RTL change that
gates each SRAM's clock and the flow steps that clock those gates were
reviewed against the Howse-EQ specification before the new RTL was laid
out. The review read the SRAM model and its Liberty, the gate cell's
tables at FF and SS, the sequencer's SRAM enables and the grade's
constraints, and ran no simulation or timing. It found the gated SRAM's
behaviour unchanged, since the macro acts only on an edge with ``ce_in``
high and ``ce_in`` still follows the enable, and it found the relaxed flow
SDC for the scan data ports sound, because the shift mode times them at
10 ns. It reported four faults.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R35
     - high
     - The flow took the gate's delay into the SRAM's clock pin as 15 ps.
       By the kit's tables an ICGx1 takes about 80 ps at FF and 185 ps at
       SS into the pin's 25 fF, with a 371 ps slew at SS, past the SRAM
       view's table, so every SRAM would have been clocked after its
       registers and its 792 input pins a partition would have needed
       hold padding.
     - The flow makes each SRAM's gate an ICGx4, measures the SRAM pin's
       arrival after the gate is hung on a copy of a tree buffer, and
       feeds it again with the target moved by the miss. The stage stops
       when an SRAM lands more than 10 ps early or 25 ps late at FF, or
       when its slew at SS leaves the SRAM view's table.
     - the partition's clock tree stage (its ``SRAM clock`` lines), run
       record R33
   * - R36
     - high
     - R32 claimed that the SRAM gates cost no class its margin, but it
       timed only the SRAM read paths, with ideal clocks and without the
       gates. The SRAM inputs and the gates' enables, which the gates
       change, were not timed at all.
     - The classes ``sram_inputs`` and ``sram_gate_enables`` were added
       and are read after the tree. R32's claim was withdrawn, and the
       SRAM figures are marked as estimates on the typical-only view.
     - run record R33 (path classes of the 1.4 RTL after the tree)
   * - R37
     - medium
     - R32 read slack against zero, while repair aims 35 ps past it. MAC
       accumulate, normalize and the reciprocal kept 10 to 19 ps less
       than that margin at placement, so the plan did not show that no
       register is needed.
     - R32 states each class against the margin, and the decision on
       pipeline registers rests on the routed partition (R33).
     - run records R32 and R33, partition and flat setup at SS
   * - R38
     - medium
     - The return class's worst path was the core reset synchronizer's
       fanout into ``root_rt_init_done``, not a return, and the report
       dropped alternatives that found no path without a message.
     - The class runs through the partitions' ``rt_*`` pins and from the
       root stage registers, an empty alternative fails the report, and
       each column prints its own start and end.
     - ``make path-classes-howse_eq`` (R32's corrected return row)

Review of release 1.5
=====================

The floorplan plans of release 1.5 (run record R36), the floorplan and
placement scripts' changes, the pin assignment and the partition's budget
table were reviewed against the Howse-EQ specification before the chosen
plan was laid out. The review ran the floorplan and spares generators, which
gave the committed files byte for byte, and found every pin group on its
edge inside the new outline, the bus channels' blockages apart, no spare
group within a halo, the merge's gates in the west spine and no register
added by the merge. The budgets are shares of the period and do not depend
on the floorplan. It reported three faults, and five lesser remarks of which
the spare group's box, the lane clearance in the documents and the column
channel's standing were fixed with them.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R39
     - high
     - The integration guide, the README and the specification still gave
       release 1.4's outline, notch and pin places. An FFT placed from the
       guide would overlap 8.8 um of the block's column channel along the
       notch, and its wires would miss the ``bin_in`` pins, which moved
       8.8 um east and 6.5 um down. The notch is 4.0 um narrower and
       6.5 um taller, which the guide did not say.
     - The specification's floorplan section and the guide's outline,
       notch and pin rows come from the generated plan and the release
       DEF, and the guide states what changed for the notch's owner.
     - release build's hand-off DEF against the guide's rows; the README
       section Release 1.5
   * - R40
     - high
     - The channel target was measured by no step of ``make signoff``,
       the README said the spine's check ran by hand, and the pending
       row ``overflow_margin`` named a target that no longer existed. A
       release would have passed whatever its channels read.
     - ``release-channel-congestion`` runs the channel check on the
       release top's global route in ``make signoff`` and fails above
       90%. It fails on R35's global route (99.3% and 97.3%). The pending
       row is closed only on the release build's figures.
     - ``make signoff`` (its channel step), run record R36
   * - R41
     - medium
     - R36 put P6's loss of placed setup (+117.2 to +95.9 ps) on the
       stage registers' distance from the partition ports. P4 and P5,
       with the same lanes, placed at +118.6 and +118.5 ps, and P6's
       worst placed path is the monitor's accumulator
       (``u_monitor.lane_sums[0]`` to ``u_mon_sync.held_sums[28]``).
     - R36 states the cost on the monitor's path, which the trunk's
       blockage spreads together with the merge's gates, and the routed
       layout's setup and path classes are read again.
     - run records R36 and R38 (setup at SS, flat timing)

Review of release 1.6
=====================

The crossing mend of release 1.6 (``cfg_sync`` and ``mon_sync``) and the
interface's sections on the crossings, the resets and the minimum reset
length were reviewed against the RTL before the top was signed off. Besides
reasoning edge by edge, the review ran the resets case at clk 1.176 and
1.000 ns and a testbench of its own around ``apb_regs``, ``cfg_sync``,
``mon_sync`` and ``bin_ingress``, with synchronizer and reset models that may
take one more edge. About 35,000 random placements of core, APB, both and
repeated resets, at the minimum length and longer, against writes, INIT and
monitor events, at clk 1.0, 1.176 and 10 ns and with ``scan_mode`` at 0 and
1, found no word taken from before a release, no deadlock, no walk missed
or doubled, no lost write and no busy bit at 0 while a change or walk was
due. The RTL before the mend failed that testbench at once. Its findings
were in the documents and comments, and all were fixed before the release
build. The own testbench ran no bins or frames, no gate-level netlist and
no metastability model beyond the extra edge.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R42
     - medium
     - ``mon_sync``'s header said that no order error from before an APB
       reset reaches the registers after it. An order error that comes
       while the dropped crossing is open waits in the core and is sent by
       the next crossing, which the APB side takes, so ORDER_ERR is set
       after the reset.
     - The comment and the interface's Resets row say so. The RTL is
       unchanged, since that crossing is sent after the release.
     - reviewer's testbench (directed run); interface section Resets
   * - R43
     - low
     - The Resets row said that only crossings opened before the APB
       release are dropped. A crossing opened before the APB side's first
       edge out of reset, one ``apb_pclk`` cycle later, is dropped too, so
       a frame finishing in that cycle loses its sums.
     - The row and the comment name the first edge out of reset.
     - reviewer's testbench
   * - R44
     - low
     - The minimum-length table counted the APB reset's answers from the
       clearing edge, which holds at clk 1.000 ns only, and the slow-clock
       sentence leaned on the release synchronizer, which ``scan_mode``
       bypasses.
     - Minimum reset length gives the counts at clk 10 ns without those
       edges (70 and 60 ns), so the seven-cycle rule stands.
     - reviewer's length sweep at clk 10 ns
   * - R45
     - low
     - The Resets row said that an INIT that has started crossing runs its
       walk with the values it carries. When that word waits for a frame
       boundary, the reset values replace it and the walk runs with them.
     - The row says so.
     - reading of ``cfg_sync`` (a pending word is replaced, INIT kept)
   * - R46
     - low
     - The integration guide said the walk uses the values the registers
       hold when the core asks for them. It uses those at the start of the
       first crossing the core takes, which can include a later write.
     - The guide says so.
     - interface section Control values and error powers across the clocks
   * - R47
     - low
     - The resets case's comment said its APB resets come while a frame's
       error powers cross. In its trials the crossing opens during the
       reset, or an order error's crossing is open at it. The case's timing
       holds for clk at 1.176 and 1.000 ns only.
     - The comments say what the trials place and at which clocks they
       hold.
     - resets case (``model/gen_cases.py``)
