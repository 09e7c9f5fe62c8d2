==================
Howse-EQ interface
==================

Howse-EQ (``howse_eq``) equalizes the 512-bin frames of an FFT with a 4x4
complex RLS update per bin. The top scatters bins round-robin to eight
partitions (``rls_engine``, instances ``u_engine0`` to ``u_engine7``) and
returns the equalized outputs in the order the bins came in. Here we give
everything that can be seen at the ports of both levels and in the APB
registers. The arithmetic behind the data values is defined in the Howse-EQ
specification (section Arithmetic) and in the bit-exact model.

Top-level ports
===============

``clk`` is the core clock (1.000 ns) and ``apb_pclk`` the APB clock (10 ns).
The two are asynchronous. Every port other than the clocks, the resets and
scan belongs to the domain shown.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - Port
     - Dir
     - Width
     - Domain
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``bin_in_valid``
     - in
     - 1
     - clk
     - A bin is offered
   * - ``bin_in_ready``
     - out
     - 1
     - clk
     - The top can take a bin. Driven by a flop and ANDed after it with the
       synchronized core reset
   * - ``bin_in_data``
     - in
     - 192
     - clk
     - Input vector x and reference d (layout below)
   * - ``bin_in_index``
     - in
     - 9
     - clk
     - Bin index 0 to 511
   * - ``bin_in_frame_start``
     - in
     - 1
     - clk
     - This bin starts a frame
   * - ``eq_out_valid``
     - out
     - 1
     - clk
     - An output is presented. Driven by a flop
   * - ``eq_out_ready``
     - in
     - 1
     - clk
     - The sink takes the output
   * - ``eq_out_data``
     - out
     - 128
     - clk
     - A priori output y (layout below)
   * - ``eq_out_index``
     - out
     - 9
     - clk
     - Index of the bin the output belongs to
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock
   * - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``apb_psel``
     - in
     - 1
     - apb_pclk
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - apb_pclk
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - apb_pclk
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - apb_pclk
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb_pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb_pclk
     - Read data, valid while ``apb_pready`` is high in a read
   * - ``apb_pready``
     - out
     - 1
     - apb_pclk
     - Transfer completes. Driven by a flop and ANDed after it with the
       synchronized APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - apb_pclk
     - Error response, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the SE input of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Held at 1 in shift mode, where the reset pins drive their
       domains directly instead of through the reset synchronizers, and at 0
       in functional operation. With it at 1 a reset release takes effect at
       the next edge of the domain's clock, and no extra APB wait states
       follow it
   * - ``scan_in``
     - in
     - 18
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 18
     -
     - Scan chain outputs

Chains 0 to 15 belong to the partitions (chain c of partition p is index
2p+c), chain 16 holds the top's ``clk`` flops and chain 17 its ``apb_pclk``
flops. The flow stitches the chains. In the RTL the top ties its own
``scan_out[17:16]`` to 0 and passes the partitions' chains through.

Scan
----

In shift mode the tester holds ``scan_en`` and ``scan_mode`` at 1 and runs
both clocks at 10 ns. Chain 17 shifts on ``apb_pclk`` and every other chain
on ``clk``. Each ``scan_in`` bit feeds only the scan input of the first flop
of its chain, which takes it only while ``scan_en`` is high, and each
``scan_out`` bit is driven through buffers by the last flop of its chain.
``scan_out`` is undefined while ``scan_en`` is low and must not be sampled
then. The scan data ports are therefore timed in shift mode only. The
partition's ``scan_in`` and ``scan_out`` follow the same rule. ``scan_en``
must change only between shift and capture, with both clocks at the shift
period, and at most 4.5 ns after a ``clk`` edge, counted like every port
delay of the block from the mean clock arrival at its registers. The
capture run of flat timing times that switch to every SE pin and clock-gate
test enable.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Port
     - Functional mode
     - Shift mode
   * - ``scan_in``, ``scan_out``
     - Not timed
     - Timed, on ``apb_pclk`` for bit 17 and on ``clk`` otherwise
   * - ``scan_en``, ``scan_mode``
     - Held at 0
     - Held at 1

Bus layouts
===========

Every sample is a two's complement field with I below Q. The formats
(12-bit samples with 11 fraction bits, 16-bit outputs and powers with 13
fraction bits) are given in the Howse-EQ specification (section Number
formats).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bus
     - Fields, lowest bits first
   * - ``bin_in_data``
     - x0.I [11:0], x0.Q [23:12], x1.I [35:24], x1.Q [47:36], x2.I [59:48],
       x2.Q [71:60], x3.I [83:72], x3.Q [95:84], d0.I [107:96],
       d0.Q [119:108], d1.I [131:120], d1.Q [143:132], d2.I [155:144],
       d2.Q [167:156], d3.I [179:168], d3.Q [191:180]
   * - ``eq_out_data``, ``rt_y``
     - y0.I [15:0], y0.Q [31:16], y1.I [47:32], y1.Q [63:48], y2.I [79:64],
       y2.Q [95:80], y3.I [111:96], y3.Q [127:112]
   * - ``bc_x``, ``bc_ref``
     - The lower and upper halves of ``bin_in_data``, each as lane 0 I and Q
       up to lane 3 I and Q in 12-bit fields
   * - ``rt_err``
     - p0 [15:0], p1 [31:16], p2 [47:32], p3 [63:48], the error power of each
       lane (not negative)

Bins in and out
===============

A bin is taken at a rising edge of ``clk`` at which ``bin_in_valid`` and
``bin_in_ready`` are both high. The top looks at ``bin_in_data``,
``bin_in_index`` and ``bin_in_frame_start`` only at that edge, so the source
may change them, or drop ``bin_in_valid``, while ``bin_in_ready`` is low.
``bin_in_ready`` comes from a flop and does not depend on ``bin_in_valid`` in
the same cycle. It can be low for many cycles while the partitions are busy,
while the output is held back, or while an initialization or a configuration
change is pending.

An output is presented with ``eq_out_valid`` high and is taken at the first
rising edge at which ``eq_out_ready`` is also high. Until then
``eq_out_valid``, ``eq_out_data`` and ``eq_out_index`` hold. The sink may
change ``eq_out_ready`` at any time. ``eq_out_data`` and ``eq_out_index``
carry no meaning while ``eq_out_valid`` is low, although the top leaves
the last output on them after it is taken.

Every bin that is taken produces one output, unless a core reset
intervenes. Outputs leave in the order their bins were taken, whatever their
indices. Without contention (empty block, ``eq_out_ready`` high)
``eq_out_valid`` rises at edge n+L-1 and the output can be taken at edge
n+L at the earliest, where n is the edge that takes the bin and L is the
port-to-port latency of the Howse-EQ specification's table (section
Latency and throughput; 22 at two MAC units). No bin is dropped under back-pressure. The top admits a bin to
a partition only when an output FIFO entry is reserved for it, and once all
eight entries are reserved (and the input skid buffer is full)
``bin_in_ready`` falls. An entry is reserved when its bin is admitted and
freed in the cycle after its output is taken.

With bins offered in order, each offered 5 or more cycles after the bin
before it was taken, as were the eight bins before it, and ``eq_out_ready``
high, every bin is taken in the cycle it is offered, except
while a configuration change or a walk is pending. With
``bin_in_valid`` held high the block takes one bin every 5 cycles on average.

Frames and bin order
--------------------

Bins are expected in index order 0 to 511, with ``bin_in_frame_start`` high
on index 0 and low otherwise. A frame is open from the admission of a bin
with frame start until the admission of the bin with index 511. A bin with
frame start while a frame is open closes the old frame and opens a new one
(an early restart). A bin with index 511 and frame start leaves no frame
open.

The top expects each bin to carry the index of the bin admitted before it
plus 1, modulo 512, and index 0 after a core reset. A bin breaks the order
when its index is not the expected one, or when it carries frame start on
an index other than 0 or lacks it on index 0. Such a bin sets
``STATUS.ORDER_ERR`` and is still processed at its own index, with that
bin's own state. The expected index then follows the bin received, so a
source that skips from index 9 to 12 sets the flag at 12 only. The same
rule holds outside a frame. After index 511, a bin 0 without frame start
sets the flag and the bins 1, 2 and so on after it do not. A stray bin 7
after index 511 sets it, and so does a bin 0 with frame start that
follows, because index 8 is expected after the stray bin. A bin with
a repeated index updates that bin's state a second time, in the order
taken. The outputs keep their input order in every case.

APB
===

The APB slave is 32 bits wide and has no byte strobes. Every transfer has
one wait state. In the first cycle of the access phase ``apb_pready`` is low
and in the second it is high, so a transfer takes three ``apb_pclk`` cycles
from its setup phase. The one exception follows an APB reset and is given
under Resets. A write takes effect at the edge that completes the
transfer. ``apb_prdata`` is valid in that last cycle of a read.
``apb_pslverr`` is high in that cycle only for an unmapped address, in which
case a read returns 0 and a write changes nothing. Outside the last cycle
of a transfer both ``apb_prdata`` and ``apb_pslverr`` are 0.

An address is mapped when it is one of the eight word addresses below.
Every address from 0x020 up, and every address whose two low bits are not
zero, is unmapped. Writes to the ERRPOW registers, to the read-only STATUS
bits and to reserved bits are ignored without an error, and reserved bits
read 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 16 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - rw
     - 0x0000_0001
     - [0] TRAIN, [1] INIT
   * - 0x004
     - LAMBDA
     - rw
     - 0x4104_FC00
     - [15:0] LAMBDA, [31:16] LAMBDA_INV
   * - 0x008
     - DELTA
     - rw
     - 0x0000_0002
     - [5:0] DELTA_EXP
   * - 0x00C
     - STATUS
     - ro, w1c
     - 0x0000_0000; INIT_BUSY and CFG_BUSY as their meaning
     - [0] INIT_BUSY, [1] ORDER_ERR, [2] CFG_BUSY, [3] ERR_NEW
   * - 0x010
     - ERRPOW0
     - ro
     - 0x0000_0000
     - Error-power sum of lane 0
   * - 0x014
     - ERRPOW1
     - ro
     - 0x0000_0000
     - Error-power sum of lane 1
   * - 0x018
     - ERRPOW2
     - ro
     - 0x0000_0000
     - Error-power sum of lane 2
   * - 0x01C
     - ERRPOW3
     - ro
     - 0x0000_0000
     - Error-power sum of lane 3

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - CONTROL.TRAIN
     - 1 trains (every bin updates its weights and P), 0 holds (outputs are
       formed with the stored weights and nothing is written back). The value
       is sent to the core with the other control values and applies to whole
       frames.
   * - CONTROL.INIT
     - Writing 1 requests an initialization walk, which sets P to
       2^DELTA_EXP I and W to I for all 512 bins. The request is carried by
       the next crossing to the core. The field reads 0.
   * - LAMBDA.LAMBDA
     - Forgetting factor, unsigned with 16 fraction bits. The reset value
       0xFC00 is 0.984375.
   * - LAMBDA.LAMBDA_INV
     - 1/LAMBDA, unsigned with 14 fraction bits. The reset value 0x4104 is
       1.015869. The hardware uses the two fields as written and does not check
       that they agree. Useful values are 0.5 <= LAMBDA < 1 with LAMBDA_INV
       its rounded reciprocal, written together in one transfer.
   * - DELTA.DELTA_EXP
     - Signed exponent, -32 to 31. An initialization sets P to 2^DELTA_EXP I,
       and every update stops dividing P by lambda once the bin's exponent
       has reached DELTA_EXP (Howse-EQ specification, section Exponent and
       bounded P).
       A new value without an initialization changes only the latter.
   * - STATUS.INIT_BUSY
     - 1 from a write of CONTROL.INIT (or a core reset) until all eight
       partitions have finished the walk and this has reached the APB domain.
       It covers the wait for a crossing, the crossing, the wait for a frame
       boundary and the walk.
   * - STATUS.ORDER_ERR
     - Sticky. Set a few ``apb_pclk`` cycles after a bin that breaks the
       order is admitted, cleared by writing 1. A new order error that arrives
       in the cycle of the clearing write leaves the bit set.
   * - STATUS.ERR_NEW
     - Sticky, from release 1.2. Set at the ``apb_pclk`` edge at which a
       crossing copies new sums into ERRPOW0 to ERRPOW3, and cleared by a
       write of STATUS with bit 3 set. A copy at the edge of the clearing
       write leaves the bit set. A frame that is not sent (see below) and
       a crossing that carries only an order error copy nothing, so they
       do not set it. In release 1.1 the bit reads 0.
   * - STATUS.CFG_BUSY
     - 1 while a control word waits to be sent (after a write to CONTROL,
       LAMBDA or DELTA, an APB reset or a request from the core), while a
       crossing is open, while the core is in reset or waits for the word
       after a core reset, and while the core holds a word it has not
       applied.
       It falls a synchronizer delay after the core has applied the values,
       so frames admitted after CFG_BUSY reads 0 use the register values.
   * - ERRPOW0 to ERRPOW3
     - Per lane, the unsigned 32-bit sum of the returned error powers p of
       the last finished frame, with 13 fraction bits like p. The sum wraps
       modulo 2^32.

Control values and error powers across the clocks
=================================================

The core keeps its own copy of TRAIN, LAMBDA, LAMBDA_INV and DELTA_EXP. A
crossing carries the four values and the INIT request from the APB domain to
the core as one word, with a four-phase request and acknowledge handshake.
A crossing starts when the handshake is idle and one of these is waiting:

* a write to CONTROL, LAMBDA or DELTA since the last crossing started (even
  one that writes the same values),
* the end of an APB reset,
* a request from the core, which it raises after a core reset and which
  counts once, when its rising edge reaches the APB domain.

After a core reset the core takes only a word that the APB side sent after
the core left reset. It first waits until its request synchronizer holds a
sample taken after the release and shows no request. Until then it
acknowledges without taking the word, so a crossing that was open or
started across the reset ends unused. Only then does it raise its request,
and the crossing that answers it, or one that a write starts after the wait,
carries the register values of its start to the walk. The APB side treats
the error-power crossing in the same way after an APB reset.

The word holds the register values at the start of the crossing. A write
during a crossing is therefore sent by the next crossing, and a read always
returns the register, not the core's copy. Outside that wait after a core
reset the core takes the word at once and keeps it pending until it is
applied. A word that arrives while an earlier one is still pending replaces
it, and an INIT request in either is kept, so two changes can take effect at
the same frame boundary. CFG_BUSY is high while a write waits to be sent,
while a crossing is open, from a core reset until the core has its word,
and while the core holds a word it has not applied.

The core applies a word at a frame boundary. It does so in the first cycle
in which every partition has retired every bin it was given, no walk is
running, and either no frame is open or the bin waiting at the head of the
input buffer carries frame start. With no frame open the word does not
wait for a bin. A pending word blocks only the admission of a bin that
carries frame start, and of every bin while no frame is open. Bins of an
open frame are still admitted, so a frame is not split between two sets of
values and a source that keeps ``bin_in_valid`` high cannot hang admission.
A change requested while a frame is open and the source has paused waits
until that frame is finished or a bin with frame start arrives. When the
word carries an INIT request, the walk starts when the word is applied and
admission waits until all eight partitions have finished it. A word that
arrives during a walk is applied after it.

The error-power sums cross the other way in the same manner. The core adds
each lane's returned error power to a running sum. A frame is finished when
the error power of a bin with index 511 returns. The four sums, which
include that bin, are then held for the APB side and the running sums
restart from zero. A crossing then copies the four held sums into ERRPOW0 to
ERRPOW3 in one ``apb_pclk`` cycle, so the four registers always belong to
one frame. A crossing takes well under a microsecond, and a frame at full
rate lasts about 3 us. Order errors reach ORDER_ERR over the same crossing,
and an order error that comes while a crossing is under way is sent by the
next one. A frame that finishes while a crossing is under way is not sent,
and ERRPOW keeps the frame before. That needs index 511 twice within one
crossing, or an order error less than a crossing before the frame's last
error power returns, so it happens only with bins out of order. Bins of a
frame that restarted early count toward the next frame that finishes.

Partition ports
===============

The partition has no ready signals. The top admits a bin to a partition only
when the partition can take it, and the partition returns results a fixed
time later. ``rst_n`` is the top's synchronized core reset, which the
partition registers once and then uses as a synchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronized core reset from the top, active low
   * - ``bc_valid``
     - in
     - 1
     - A bin for this partition, one cycle per bin. Each partition has its
       own, the data buses are shared
   * - ``bc_addr``
     - in
     - 6
     - Local address, index[8:3]
   * - ``bc_x``
     - in
     - 96
     - Input vector x
   * - ``bc_ref``
     - in
     - 96
     - Reference d
   * - ``bc_train``
     - in
     - 1
     - 1 runs the update phase, 0 holds (no update, no write-back)
   * - ``cfg_lambda``
     - in
     - 16
     - Lambda, unsigned with 16 fraction bits
   * - ``cfg_lambda_inv``
     - in
     - 16
     - 1/lambda, unsigned with 14 fraction bits
   * - ``cfg_delta``
     - in
     - 6
     - Signed exponent DELTA_EXP
   * - ``cfg_init``
     - in
     - 1
     - One-cycle pulse that starts the initialization walk
   * - ``rt_valid``
     - out
     - 1
     - ``rt_y`` is valid, ENGINE_LATENCY cycles after ``bc_valid``
   * - ``rt_y``
     - out
     - 128
     - Output y of the bin, zero while ``rt_valid`` is low
   * - ``rt_err_valid``
     - out
     - 1
     - ``rt_err`` is valid, ERR_DELAY cycles after ``rt_valid``
   * - ``rt_err``
     - out
     - 64
     - Error powers of the bin, zero while ``rt_err_valid`` is low
   * - ``rt_wb_done``
     - out
     - 1
     - One-cycle pulse from a flop when a bin has retired, that is, when its
       write-back is complete or, in hold, when it has left the partition.
       Bins retire in the order they were admitted
   * - ``rt_init_done``
     - out
     - 1
     - One-cycle pulse from a flop when the initialization walk has finished
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 2
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - Scan chain outputs, tied to 0 in the RTL and stitched by the flow

ENGINE_LATENCY and ERR_DELAY are constants of the package ``howse_pkg``.
With two MAC units ENGINE_LATENCY is 16 and ERR_DELAY 24. ERR_DELAY is the
same in every partition, so error-power returns, like output returns, do
not arrive at the top in the same cycle from two partitions.

The top guarantees the partition these conditions: ``bc_valid`` comes at
least OCCUPANCY cycles after the partition's previous one (40 at two units),
at most one earlier bin is still un-retired, no un-retired bin has the same
address, no bin arrives during a walk, and ``cfg_*`` change only while the
partition holds no bin. ``cfg_init`` comes no earlier than the ``cfg_*``
values the walk uses. In return the partition retires each bin fast enough
that a partition fed every OCCUPANCY cycles does not delay an admission
(Howse-EQ specification, section MAC slot table). This holds at one and two
units. At three units a bin can retire three cycles late, so that partition
takes bins 32 and 35 cycles apart, a known limit of that build option.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two bins with the same index in flight (a frame restarted early, or a
       repeated index)
     - The second is not admitted until the partition has retired the first
       (``rt_wb_done``). It then reads the state that the first wrote back,
       as the model processes bins in input order. Bins behind it
       wait, because admission keeps input order.
   * - A bin for a partition that took a bin less than OCCUPANCY cycles ago,
       or that still holds two un-retired bins
     - The bin waits at the head of the input buffer until both conditions
       clear.
   * - All eight output FIFO entries reserved (sink holds
       ``eq_out_ready`` low)
     - Admission waits. Returns do not stall, and no bin is lost.
   * - Configuration change or INIT request against bins in flight
     - Applied only at a frame boundary, after every partition has retired
       every bin. A bin with frame start, or any bin while no frame is open,
       waits until the change is applied. Bins of the open frame go on.
   * - Bin offered while an initialization walk runs
     - It is not admitted until all eight partitions have pulsed
       ``rt_init_done``. It then sees the initialized state.
   * - APB write during a crossing
     - The register takes the value at once. The value reaches the core with
       the next crossing.
   * - APB read during a crossing
     - Returns the register value, not the core's copy.
   * - APB read of an ERRPOW register in the cycle a crossing updates it
     - Returns either the old or the new sum. A software read of all four
       registers can span an update and then mixes two frames.
   * - Write of 1 to ORDER_ERR in the cycle a new order error arrives
     - The bit stays set.
   * - Bins out of order
     - Processed by index, outputs in input order, ORDER_ERR set.
   * - Two configuration words before a frame boundary
     - The later word replaces the earlier, and both take effect at that
       boundary. An INIT request in either is kept.
   * - Error power of index 511 returns while a crossing is under way (the
       previous sums or an order error)
     - Those sums are not sent. ERRPOW keeps the previous frame until a
       later frame finishes.
   * - Configuration word arrives during an initialization walk
     - It is applied after the walk, by the same rule as any other.

Resets
======

Both resets are active low and asserted asynchronously. Each enters a
synchronizer in the top (``reset_sync``) that asserts its output at once and
releases it two edges of its own clock after the pin is released. Every
other flop has a synchronous reset or none. The partitions register the
synchronized core reset once more.

No port accepts a transfer while the logic behind it is in reset.
``bin_in_ready`` is the AND of its flop and the synchronized core reset, and
``apb_pready`` the AND of its flop and the synchronized APB reset. Both
fall as soon as their reset is asserted, without waiting for a clock edge,
so no bin is taken and no APB transfer completes at any edge after the
assertion. An APB transfer in progress is abandoned and must be started
again with a setup phase. ``eq_out_valid`` falls at the first ``clk`` edge
after the core reset is asserted. An output that is taken at that edge
counts as delivered. The ``bin_in_ready`` flop resets to 1, so the port
rises as soon as the synchronized core reset is released.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every bin in the block is dropped and the partitions' state is lost.
       The APB registers keep their values. The core requests the control
       values, the APB side sends the programmed ones, and the core applies
       them and starts the walk. Admission resumes when all eight partitions
       have finished it, so the first bins after the reset use the programmed
       LAMBDA, LAMBDA_INV, TRAIN and DELTA_EXP. INIT_BUSY and CFG_BUSY read 1
       meanwhile. ERRPOW keeps the last sums that crossed, and the running
       sums restart from zero.
   * - ``apb_presetn`` alone
     - The registers return to their reset values and the reset values are
       sent to the core as an ordinary change, without a walk. The core
       applies them at the next frame boundary as for any change, so traffic
       goes on and the open frame finishes with the old values. CFG_BUSY
       reads 1 until then. An INIT request that has not started crossing is
       dropped, and one that has runs its walk, with the values it carries
       unless the reset values reach the core before the walk starts. So an
       INIT written less than a microsecond before the reset may or may not
       run. Software that needs the walk writes INIT again after the reset.
       An error-power crossing that the core opened before the APB side's
       first ``apb_pclk`` edge out of reset (the third after
       ``apb_presetn`` rises) ends without being taken, so the sums and the
       order error it carries are dropped. ERRPOW then reads 0 until a frame
       that finishes later has crossed. An order error that came while that
       crossing was open is still sent by the next crossing and sets
       ORDER_ERR.
   * - Both
     - Everything restarts. The core receives the reset values (in one or two
       crossings) and runs one walk with them. If one reset is released later,
       the core waits for the APB side for as long as it stays in reset.

Each synchronized reset is released at the second edge of its clock after
the reset pin rises, and its ports refuse transfers until then. A bin
offered in the first cycle after ``rst_n`` rises therefore waits for
``bin_in_ready``. An APB transfer whose setup phase starts within two
``apb_pclk`` cycles of ``apb_presetn`` rising has up to two more wait
states. Otherwise such a bin or transfer is handled like any other, and a
bin taken then is admitted after the walk.

Minimum reset length
--------------------

Each reset must be held for at least four ``apb_pclk`` cycles (40 ns) with
both clocks running at their functional periods. A shorter reset, or one
with a clock stopped, can leave a crossing with a stale level, and its
outcome is not specified.

The length follows from what the reset must clear. Flops with a synchronous
reset clear at the first edge of their clock, which the asynchronously
asserted synchronized reset reaches at once. Partition flops clear one
``clk`` edge later, behind the partition's local reset register. The
handshakes need longer. Each crossing has level signals in both directions
(request, acknowledge, and the core's request for the control values),
each received through a two-flop synchronizer whose flops have no reset and
keep sampling through a reset. A level that changes is seen on the other
side after at most three edges of that side's clock, two for the
synchronizer and one when the first sample falls in its metastable window.

The receiving side of a handshake (the core for the control word, the APB
side for the error powers) needs no length for what was sent before its
reset: after its release it takes no word until its request synchronizer
has shown no request in a sample taken after the release, and acknowledges
until then without taking one (section Control values and error powers
across the clocks). The length serves the other levels. When one side is
reset, its levels go to their reset values at its first edge. The reset
must last until the other side has seen them, and until any acknowledge
that the other side raised before that has passed back through the reset
side's own synchronizer. After release the sending side then does not take
an old acknowledge for the answer to a new request, and the APB side has
seen the core's request for the control values low, so that the request
the core raises after the release counts. The other side's answer to the
reset levels may still be on its way, but it can only show the other side
as still busy, and both sides wait for that under the four-phase rules.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Step
     - Edges
     - Worst time
   * - Core reset: core levels cleared
     - 1 ``clk``
     - 1.0 ns
   * - Partition flops cleared
     - 2 ``clk``
     - 2.0 ns
   * - APB side sees the cleared levels
     - 3 ``apb_pclk``, first within 10 ns
     - 31.0 ns
   * - Its earlier acknowledges reach the core
     - 3 ``clk``
     - 34.0 ns
   * - APB reset: APB levels cleared
     - 1 ``apb_pclk``
     - 10 ns
   * - Core sees them and answers
     - 3 + 1 ``clk``
     - 14.0 ns
   * - Answers reach the APB side
     - 3 ``apb_pclk`` after the clearing edge
     - 40 ns

The core reset needs 34.0 ns, so four ``apb_pclk`` cycles leave 6 ns, and
the release synchronizer adds at least one more ``clk`` cycle. The APB
reset needs 40 ns, and the released APB side acts first at the third
``apb_pclk`` edge after the pin rises, at least 20 ns later.

With ``clk`` at 10 ns, as in shift mode, the core's steps take ten times as
long. The core reset then needs at most 70 ns and the APB reset at most
60 ns, counted without the release synchronizers' edges, which
``scan_mode`` at 1 bypasses. A reset applied with the slow core clock must
therefore last seven ``apb_pclk`` cycles.

Wrappers
========

Kit cells that the flow treats specially sit behind wrappers in the RTL,
one module each.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Wrapper
     - Ports
     - Contents
   * - ``sram_64x256``
     - ``clk``, ``ce``, ``we``, ``addr[5:0]``, ``wdata[255:0]``,
       ``rdata[255:0]``
     - One ``fakeram7_64x256``
   * - ``clock_gate``
     - ``clk``, ``enable``, ``scan_en``, ``clk_gated``
     - One ``ICGx1_ASAP7_75t_R``, open while ``enable`` or ``scan_en`` is high
   * - ``sync_bit``
     - ``clk``, ``d``, ``q``
     - Two flops without reset
   * - ``reset_sync``
     - ``clk``, ``rst_in_n``, ``scan_mode``, ``rst_out_n``
     - Two flops, asserted asynchronously and released on ``clk``, bypassed
       while ``scan_mode`` is 1

Left to the implementation
==========================

These are free, and a testbench must accept any choice within the bounds
given above:

* the exact cycle in which a configuration change is applied, and the
  frame boundary it lands on when the crossing and a boundary are close,
* the pattern of ``bin_in_ready`` while bins wait,
* the number of crossings after both resets, and the length of a crossing,
* the delay from an event in the core to INIT_BUSY, CFG_BUSY, ORDER_ERR or
  ERRPOW changing in the APB domain,
* the length of the initialization walk,
* the cycle of ``rt_wb_done`` within the bound of the MAC slot table,
* the values of ``eq_out_data`` and ``eq_out_index`` while
  ``eq_out_valid`` is low.
