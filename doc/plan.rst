======================
Howse-EQ specification
======================

Howse-EQ is the frequency-domain equalizer of one core pair in a multicore
fiber test receiver. A neighbouring FFT delivers overlap-save frames of 512
bins, and every bin carries its own 4x4 complex MIMO problem (two cores, two
polarizations). For each bin the block forms the a priori output y = W x
from the stored weights, takes the error against the training reference,
and runs one RLS step on that bin's weights W and inverse-correlation matrix
P.

The top level ``howse_eq`` sends bin b to partition b mod 8 and gathers the
outputs back in the order the bins came in. The eight partitions are copies
of one hardened block, ``rls_engine`` (instances ``u_engine0`` to
``u_engine7``). Each owns 64 bins at local address index[8:3] and keeps their
state in three 64x256 single-port SRAMs and a small exponent file. The top
also holds the APB registers and the per-lane error-power monitors. The kit
is ASAP7. Release 1.4 is the 1 GHz speed grade of the block, and releases
1.0 to 1.3 run the core clock at 850 MHz.

A partition has two complex multiply-accumulate units (``MAC_UNITS`` in
``howse_pkg``), and a bin needs about 80 MAC slots, so a partition takes a
new bin every 40 cycles. Eight partitions in turn give one bin every 5
cycles, 200 million bins a second at 1 GHz, or 100 MS/s per lane at half
overlap (170 million and 85 MS/s at 850 MHz).

The ports, handshakes, registers and resets are specified in Howse-EQ
interface.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Core clock ``clk``
     - 1 GHz (1.000 ns) in release 1.4, 850 MHz (1.176 ns) up to
       release 1.3, 100 MHz in shift mode
   * - APB clock ``apb_pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, 5% OCV
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Latency at two MAC units
     - at most 24 cycles port to port
   * - Throughput at two MAC units
     - one bin every 5 cycles sustained
   * - Static IR drop
     - 3% per rail, 2% in the top and 1% in a partition
   * - SLVT cells
     - at most 25% of the cells at each level

Arithmetic
==========

The bit-exact reference is the Python model (``model/rls_model.py``), and
the RTL and the testbench follow it. This section states the same
arithmetic in words.

Every value is an integer mantissa v with f fraction bits, standing for
v 2^-f. A rounded result is rounded half up by an arithmetic right shift,
``rs(v, s) = (v + 2^(s-1)) >> s``, so -2.5 becomes -2 and 2.5 becomes 3.
A few shifts truncate instead, and the text says where.
Saturation clamps to the signed 16-bit range -32768 to 32767. Complex values
are rounded and saturated part by part. Products and sums are exact before
the rounding shift.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 10 48

   * - Operand
     - Bits
     - Fraction bits
     - How it is formed
   * - x, reference d
     - 12 signed
     - 11
     - Input, range -1 to 1
   * - W
     - 16 signed
     - 13
     - rs by 12 and saturation after the update
   * - y
     - 16 signed
     - 13
     - rs by 11 of the exact sum, saturated
   * - e
     - 16 signed
     - 13
     - 4d - y, saturated, no rounding
   * - Error power p
     - 16 signed, not negative
     - 13
     - rs by 13 of eI^2 + eQ^2, saturated (at most 32767)
   * - ERRPOW sum
     - 32 unsigned
     - 13
     - Sum of p over a frame, modulo 2^32
   * - P mantissa Pn
     - 16 signed
     - 13
     - P = Pn 2^E, renormalized after every update
   * - Block exponent E
     - 6 signed
     - integer
     - -32 to 31, one per bin
   * - pi
     - 16 signed
     - 12
     - rs by 12 of Pn x, saturated
   * - Quadratic q
     - exact
     - 23
     - Sum of Re(conj(x_i) pi_i), no rounding
   * - alpha'
     - 40 unsigned
     - 23
     - Clipped at 2^40 - 1 (a negative value counts as below 2^15)
   * - lambda
     - 16 unsigned
     - 16
     - Register, 0.5 to 1
   * - lambda_inv
     - 16 unsigned
     - 14
     - Register, 1/lambda
   * - Reciprocal mantissa r
     - 15 unsigned
     - with s
     - 16384 to 32767, 1/alpha' is close to r 2^-s
   * - Reciprocal shift s
     - 5 unsigned
     - integer
     - 7 to 31
   * - k
     - 16 signed
     - 12
     - rs by s of pi r, saturated

One bin step
------------

We keep P as a 16-bit mantissa Pn with a block exponent E per bin, and run
the whole step in the mantissa frame. With P = Pn 2^E and alpha = lambda +
x^H P x, we define alpha' = alpha 2^-E = lambda 2^-E + Re(x^H pi) with
pi = Pn x. Then the gain k = P x / alpha = pi / alpha' needs no exponent at
all, and P - k (P x)^H becomes 2^E (Pn - k pi^H). The step, with every
quantity in the format of the table, is::

    output phase
      y_i    = sat(rs(sum_j W_ij x_j, 11))
      e_i    = sat(4 d_i - y_i)
      p_i    = sat(rs(eI_i^2 + eQ_i^2, 13))
      pi_i   = sat(rs(sum_j Pn_ij x_j, 12))       Pn_ji = conj(Pn_ij)
      q      = sum_i Re(conj(x_i) pi_i)
      alpha' = min(L + q, 2^40 - 1)
               L = lambda << (7 - E) for E <= 7, lambda >> (E - 7) otherwise

    update phase (train only)
      (r, s) = reciprocal(alpha')
      k_i    = sat(rs(pi_i r, s))
      for the ten entries i <= j of the upper triangle
        u_ij = sat(rs(2^11 Pn_ij - k_i conj(pi_j), 11))   imaginary part 0 when i = j
        v_ij = sat(rs(u_ij g, 14))      g = lambda_inv if E < DELTA_EXP, else 2^14
      (Pn, E) = renormalize(v, E)
      W_ij   = sat(rs(2^12 W_ij + e_i conj(k_j), 12))

The shift in L truncates. Every part of the update uses the old W and P of
the bin. In hold (``bc_train`` low) the update phase is skipped, and y and p
are still returned.

The weight update is W + e k^H because y_i is row i of W times x, so the
error of lane i must move row i. For example, with W = I, x = (1, 0, 0, 0)
and d = (0, 1, 0, 0), the error is e = (-1, 1, 0, 0) and k points along
lane 0. e k^H changes column 0, rows 0 and 1, so output 1 moves toward its
reference. k e^H would change row 0 only, and output 1 would not move.

Renormalization looks at the largest magnitude M of the sixteen stored
components (four diagonal values and six real and imaginary pairs). If M is
2^14 or more and E is below 31, every component is shifted right by one
(truncating) and E rises by one. If M is above zero and below 2^13, every
component is shifted left until M lies in 2^13 to 2^14 - 1, but not so
far that E falls below -32. Otherwise nothing changes. So after every
update the largest entry of Pn lies between 1 and 2 unless E has reached a
limit.

Exponent and bounded P
----------------------

E is a 6-bit signed exponent (-32 to 31). An initialization sets
Pn = 2^13 I and E = DELTA_EXP, so P = 2^DELTA_EXP I (4 I after reset).

Plain RLS divides P by lambda in every update. In a bin that sees no input
power, k is zero and P grows by 1/lambda per update without limit. We skip
the division once the exponent has reached DELTA_EXP, so such a bin keeps P
below about twice its initial value 2^DELTA_EXP I. A bin with signal has a
much smaller P, its exponent is below DELTA_EXP, and it is divided by lambda
as usual.

The limit matters because a 16-bit mantissa cannot recover from a large P.
The model study ``make bound-study`` trains one bin on a fixed channel (60
updates, exponent -3), gives it zero input and then the signal again, for
three seeds. Without the skip, 700 quiet updates (700 frames, about 2.1 ms
at full rate) raise the exponent to 13. When the signal returns, lambda
2^-E is 1,008 LSB against an alpha' of 5.6 to 7.2 million, so the update
removes the x direction from P whole, and in the mantissa the difference
Pn - k pi^H cancels. In the fourth update all four diagonal entries fall by
two to three orders of magnitude. In two of the three runs one of them
turns negative a few updates later, and every lane's error power then stays
near 30,000 LSB (about 3.7) instead of returning to the trained 0.8 to
2.4 LSB. The third bin recovers. With the skip the exponent stops at DELTA_EXP = 2
and every bin goes on within 0.1 LSB of its trained error. Over six seeds
every bin still recovered after 650 quiet updates (exponent 12) and every
bin was lost after 850. In between the outcome depends on the signal, and
one bin that was lost after 750 recovered after 800. So without the skip
about 2 ms of silence are enough to lose a bin.

Reciprocal
----------

The reciprocal of alpha' works on a 16-bit mantissa. For alpha' of 2^15 or
more (alpha' at least 2^-8), n is the position of the leading one plus one
(16 to 40), the mantissa m is the top 16 bits of alpha' (truncated, so
2^15 <= m < 2^16) and s = n - 9. Then 1/alpha' = (2^30 / m) 2^-s, and r
approximates 2^30 / m.

The seed comes from a 64-entry table indexed by m[14:9]. Entry i holds
2^23 divided by the midpoint of its interval, 2^15 + 512 i + 256, rounded
half up (values 129 to 254). The seed is that entry times 2^8, and two
Newton-Raphson steps follow, each with truncating shifts::

    t = (m r) >> 15
    r = (r (2^17 - t)) >> 16

The result is r >> 1, limited to 32767. Over every mantissa from 2^15 to
2^16 - 1 it lies within one LSB of 2^30 / m (the worst case is -0.994 LSB,
and at m = 2^15 the exact 32768 saturates to 32767). We checked all 32,768
mantissas against the model.

Below 2^15, negative values included, the reciprocal saturates at r = 32767
and s = 7, that is 1/alpha' about 256. This only happens when lambda 2^-E
is small and x is near zero.

Stored state
------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Store
     - Contents of the word at address a, sixteen 16-bit fields, lowest first
   * - ``u_pmem``
     - Pn00, Pn11, Pn22, Pn33, then the real and imaginary parts of Pn01,
       Pn02, Pn03, Pn12, Pn13, Pn23
   * - ``u_wmem0``
     - Rows 0 and 1 of W, I and Q of W00, W01, W02, W03, W10, W11, W12, W13
   * - ``u_wmem1``
     - Rows 2 and 3 of W in the same order
   * - Exponent file
     - 64 words of 6 bits in flops, E of each bin

Partition
=========

A partition takes a bin on ``bc_valid`` and splits its work in two phases.
The output phase of the newest bin (the SRAM reads, y, e, p, pi and alpha')
has fixed MAC slots and SRAM cycles counted from its admission, so
``rt_valid`` follows ``bc_valid`` after a fixed ENGINE_LATENCY cycles and
the error powers follow ERR_DELAY cycles later. The update phase (the
reciprocal, k, the P update and renormalization, the W update and the
write-back of the three words and the exponent) takes the MAC slots and
SRAM cycles that the output phase leaves free, in program order. Its
write-back may slip, so the partition reports it with ``rt_wb_done``.

The update of a bin takes longer than 40 cycles, so two bins are in flight.
The top gives a partition no third bin before the first has retired, and
no bin whose address is still in flight, so a read cannot meet an older
bin's pending write. In hold the update phase is skipped and its
clocks are gated, and the bin retires without a write-back.

The initialization walk runs on ``cfg_init``. It writes Pn = 2^13 I,
E = ``cfg_delta`` and W = I to all 64 addresses and then pulses
``rt_init_done``.

MAC slot table
--------------

A bin takes 78 complex MAC operations: 16 products for y, 16 for pi, 4 for
the quadratic form, 4 error powers, 4 gains, 10 P entries u, 8 lambda
multiplies and 16 W entries. Two choices keep this within the 80 slots that
two units offer in 40 cycles. The quadratic-form sum starts from the lambda
term L instead of zero, so alpha' needs no slot of its own. And the four
diagonal entries of u are real, so their lambda multiplies go two to a
complex MAC.

The table shows one occupancy at two units in steady state, with bins 40
cycles apart. Age counts from ``bc_valid`` of the newer bin. An entry marked
"old" belongs to the bin admitted 40 cycles earlier, for which the age is
40 more. The names follow the bin step: y_ij is x_j W_ij, pi_ij is
x_j Pn_ij, q_i is Re(conj(x_i) pi_i), e_i is the error power of lane i, k_i
the gain, P_ij the entry u_ij, L_ij the lambda multiply of u_ij (Ld01 is
the pair u_00 and u_11) and W_ij the update of W_ij.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Age
     - Unit 0
     - Unit 1
     - SRAMs
   * - 0
     - old P13
     - old P23
     -
   * - 1
     - old W00
     - old W01
     - read of the new bin
   * - 2
     - old W02
     - old W03
     -
   * - 3 to 6
     - y00, y01, y02, y03
     - y10, y11, y12, y13
     -
   * - 7 to 10
     - y20, y21, y22, y23
     - y30, y31, y32, y33
     -
   * - 11 to 14
     - pi00, pi01, pi02, pi03
     - pi20, pi21, pi22, pi23
     -
   * - 15 to 18
     - pi10, pi11, pi12, pi13
     - pi30, pi31, pi32, pi33
     -
   * - 19
     - old Ld01
     - old Ld23
     -
   * - 20 to 23
     - q0, q2, q1, q3
     - old L01, L02, L03, L12
     -
   * - 24
     - old L13
     - old L23
     -
   * - 25 to 30
     - old W10, W12, W20, W22, W30, W32
     - old W11, W13, W21, W23, W31, W33
     - old ``u_pmem`` and ``u_wmem0`` written at 30
   * - 31
     - idle
     - idle
     -
   * - 32, 33
     - k0, k2
     - k1, k3
     -
   * - 34, 35
     - e0, e2
     - e1, e3
     - old ``u_wmem1`` written at 34
   * - 36 to 39
     - P00, P22, P01, P03
     - P11, P33, P02, P12
     -

The output phase of the new bin has fixed slots (y, pi, q and the error
powers), and the update of the old bin fills the rest in program order.
Only age 31 stays empty, so 78 of the 80 slots are used. The quadratic form
starts with pi_0 and pi_2, which are ready first. The new bin's update
begins with its gains at 32, once the reciprocal of alpha' is ready, and
goes on in the next occupancy, where the new bin becomes the old one.

The two bins in flight use the operand and result registers of two
contexts in turn. The gains are the exception. There is one set of k
registers, which a W update reads when it issues, and the old bin issues
its last W update at age 30, before the new bin's gains are written.

Each SRAM has a single port. The read of a new bin takes all three at age
1, and write-back may use any other cycle, so a write slips by one cycle
only when it meets a newer bin's read. The old bin writes ``u_pmem`` and
``u_wmem0`` at its age 70 and ``u_wmem1`` at 74, after its last W rows.

Write-back is therefore complete at age 74, and ``rt_wb_done`` pulses at
75. The pulse passes the pair's return stage, and the top's retire counter
takes it at 77. The bin after next arrives at 80 at the earliest, so it is
admitted at 78, behind the broadcast register and the pair's broadcast
stage. The two-bin limit therefore never holds back a partition fed every
40 cycles, with one cycle to spare.

The interleaving depends on the spacing, so we measure the worst
``rt_wb_done`` age in RTL simulation of the partition with ``make
spacing-sweep``. It feeds the 2,112 bins of partition 0 from 32 training
frames and a hold frame at every constant spacing from OCCUPANCY to 90
cycles and with random gaps, keeps the rules that the top keeps at the
partition's ports, and compares every output and error power with the
model. At two units the worst age is 75 at 40 to 47 cycles, 74 at 48, 73 at
49 and 57 from 50 to 90 (58 at 55). With random gaps of 40 to 90 cycles the
worst is 75 and the typical age 57. Every run is bit-exact at one, two and
three units, on the same 2,112 bins in each run. The sweep does not read
back the SRAMs' final state, and its figures come from simulation, not from
a formal proof.

The shorter table gives the steps of one bin at every unit count, as ages
from its ``bc_valid`` at the tightest spacing.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - 1 unit
     - 2 units
     - 3 units
   * - Spacing (OCCUPANCY)
     - 80
     - 40
     - 32
   * - SRAM read
     - 1
     - 1
     - 1
   * - y
     - 3 to 18
     - 3 to 10
     - 3 to 8
   * - pi
     - 19 to 34
     - 11 to 18
     - 9 to 14
   * - Quadratic form
     - 35 to 38
     - 20 to 23
     - 16 to 21
   * - Error powers
     - 41 to 44
     - 34, 35
     - 15, 16
   * - Gains
     - 47 to 50
     - 32, 33
     - 30, 31
   * - P entries
     - 51 to 60
     - 36 to 40
     - 34 to 49
   * - W row 0
     - 61 to 64
     - 41, 42
     - 50, 51
   * - Lambda multiplies
     - 65 to 72
     - 59 to 64
     - 51 to 54
   * - W rows 1 to 3
     - 73 to 82, 119, 120
     - 65 to 70
     - 54 to 58
   * - Writes of ``u_pmem``, ``u_wmem0``, ``u_wmem1``
     - 78, 80, 124
     - 70, 70, 74
     - 60, 59, 62
   * - ``rt_wb_done``, worst measured
     - 125
     - 75
     - 63
   * - Latest ``rt_wb_done`` that holds back no bin
     - 156
     - 76
     - 60
   * - Slots used
     - 78 of 80
     - 78 of 80
     - 78 of 96

The limit is two occupancies less four cycles: the return stage, the
retire counter, the broadcast register and the pair's broadcast stage lie
between a pulse and the arrival of the bin after next. At one unit the last
two W products wait for the next bin's output phase, and the bin retires at
125 against a limit of 156 (89 or 90 at spacings of 82 cycles and more in
the sweep below).

At three units the program splits y_3, pi_3 and the quadratic form across
two units, the first half handing its sum to the second. The 80 slots would
fit in 27 cycles, but the update of a bin is one chain of dependent steps
(quadratic form, reciprocal, gains, P entries, lambda multiplies,
renormalization and write-back), which ends at age 63 at any spacing up to
37 cycles. Two bins must fit in that time, so the package paces three units
at OCCUPANCY = 32 (one bin every 4 cycles), not 27. A pulse at age 63
lies three cycles past the limit of 60, so the bin after next reaches the
partition at 67 instead of 64. A partition at three units therefore takes
bins 32 and 35 cycles apart in turn, about one bin every 4.19 cycles at the
top, short of the 4 that the requirements give for three units. The sweep
at three units (``SPACING_UNITS=3``) measures the pulse at 63 from 32 to 37
cycles and in runs with random gaps, and fails its age check for this
reason. The block is built with two units, where the limit holds with one
cycle to spare.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Job
   * - ``bin_ingress``
     - Two-entry input skid buffer, admission and the broadcast register
   * - ``pair_stage``
     - One register stage in each direction between admission, the gather
       and a pair of partitions, placed in the spine that the pair faces
   * - ``bin_gather``
     - OR-merge of the four pair returns, gather register, eight-slot output
       FIFO that holds each bin's index from admission and its output from
       return
   * - ``err_monitor``
     - Four per-lane error-power sums over each frame, from error powers
       that it registers first, next to the sums
   * - ``apb_regs``
     - APB slave and registers in the ``apb_pclk`` domain
   * - ``cfg_sync``, ``mon_sync``
     - Four-phase crossings of the control word and the error-power sums
   * - ``reset_sync``, ``sync_bit``, ``clock_gate``
     - Wrappers for the reset synchronizers, bit synchronizers and clock
       gates
   * - Repeaters
     - Bus repeaters in the spines and the trunk channel

Admission
---------

Admission is credit based, so nothing behind it ever stalls. A bin is
retired once the top has seen its ``rt_wb_done`` pulse. The bin at the head
of the skid buffer, for partition p = index mod 8, is admitted when all of
these hold:

* p took its last bin at least OCCUPANCY cycles ago and holds at most one
  bin that has not retired,
* no un-retired bin in p has the same local address (index[8:3]), which can
  happen only when a frame restarts early or an index repeats,
* an output FIFO slot is free of reservations (a slot is reserved at
  admission and freed in the cycle after its output is taken),
* the init-pending flag is clear (it resets to 1, is set when a walk
  starts and clears when all eight partitions have pulsed
  ``rt_init_done``),
* no configuration change or INIT request is pending, or the bin carries no
  frame start while a frame is open.

The last rule settles changes against bins in flight. A pending change
blocks the bin that starts the next frame, and every bin while no frame is
open, but not a bin of the open frame. The change is applied in the first
cycle in which every partition has retired all its bins, no init walk is
running, and either no frame is open or the head bin carries frame start.
With no frame open it does not wait for a bin to arrive. The ``cfg_*``
values take the new word, and with an INIT request ``cfg_init`` pulses to
all eight partitions and the init-pending flag is set. A change that
arrives during the walk waits for its end. ``rt_wb_done`` feeds all three
rules that depend on write-back (the two-bin limit, the address check and
the change rule).

A frame opens when a bin with frame start is admitted and closes when the
bin with index 511 is admitted. A bin with index 511 and frame start leaves
it closed. The top expects every bin to carry the index of the bin before it
plus 1 (modulo 512, and 0 after a core reset), and frame start on index 0
only. A bin that breaks either is still admitted and sets ORDER_ERR, and
the expected index then follows the bin received.

Gather
------

Every partition has the same latency and every bus register sits on all
eight paths, so returns reach the top in admission order and at most one
per cycle. The return buses are zero when idle and are ORed where they
meet, so each spine segment carries one return bus of 194 bits (``rt_y``,
``rt_err`` and their valids). Each admitted bin writes its index into the
next of the eight output FIFO slots, and its output fills that slot when it
returns. No separate index FIFO is needed, because returns come back in
admission order. When the FIFO is empty, the output register loads straight
from the gather register. The error powers go to ``err_monitor``.

Bus stages
----------

Each pair of partitions that face each other across a spine has a
``pair_stage`` (``u_stage0`` for ``u_engine0`` and ``u_engine1``, and so on
to ``u_stage3`` for ``u_engine6`` and ``u_engine7``). Its registers stand
in the spine between the pair's port edges, each on the row nearest the
partition ports that it serves, so each partition port is a short hop from
a top register. Along the spine the rows take nine lanes in turn, spread
evenly across the spine, the outer lanes centred 4 um from the partitions'
edges (3 um from their halos), and each register goes as near its row's lane as a free run of
sites allows, clear of the boxes that the spares plan keeps for its
groups. With all of
them at the middle they stood as one wall through a single column of
gcells, which the stages' hold chains crossed from both sides and which
overflowed in global routing (run record R23). Within 3.3 um of the middle
they drew the buses onto the vertical tracks over them, which filled while
the spine's outer thirds stayed nearly empty (R36). The placement script
fixes them there before the scan chains are stitched.

Around the junction of the west spine and the trunk channel, from 34 um
below the channel to 53 um above it, the spine carries the merged returns of
``u_stage1`` and ``u_stage2`` (partitions 2 to 5) down to the gather and
their broadcasts up. For global placement a
partial blockage holds the cells there to 15% of the area, the fixed stage
registers included, so that the gather's registers and logic go into the
trunk channel on both sides of the junction instead of among those wires.
The rest of the spines and the trunk channel are held to 40%, which keeps
the monitor's accumulators and the gather's slots from packing the trunk.
The blockages are taken away after global placement, and repair and
legalizing may put cells there.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Direction
     - Bits
     - Contents
   * - Broadcast, to the pair
     - 240
     - ``bc_valid`` of both partitions, ``bc_addr``, ``bc_x``, ``bc_ref``,
       ``bc_train`` and the ``cfg_*`` word, registered once
   * - Return, from the pair
     - 198
     - The OR of the two return buses (``rt_valid``, ``rt_y``,
       ``rt_err_valid``, ``rt_err``), and ``rt_wb_done`` and
       ``rt_init_done`` of both partitions, registered once

The valids, ``cfg_init``, ``rt_wb_done`` and ``rt_init_done`` are reset
with the core reset. The data registers are not reset. The ``cfg_*`` word
and the return data load in every cycle, with no enable and no clock gate,
so the ``cfg_*`` word follows the top's one cycle later and the return data
are zero whenever both valids of the pair are low, which the gather's OR
needs. The bin bus (``bc_addr``, ``bc_x``, ``bc_ref``, ``bc_train``) loads
only with one of the pair's own valids, behind a clock gate, and otherwise
holds its last bin. The partitions read it only with their valids. The partitions clear their outputs at the second
``clk`` edge of a core reset and the stage's return data are zero from the
third, well inside the minimum reset length. Since the broadcast and the
configuration pass the same stage, a configuration word still reaches a
partition after its last bin has retired and before its next bin, and
``cfg_init`` still arrives with the values the walk uses. Two partitions of a
pair never return in the same cycle, for the same reason as at the gather.

The stages delay what the top sees of a retirement. The retire counter now
takes a ``rt_wb_done`` pulse one cycle later, and a bin leaves admission two
cycles before it reaches the partition instead of one. The tightest case is
in section MAC slot table.

Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Stage (cycles)
     - 1 unit
     - 2 units
     - 3 units
   * - Input skid register
     - 1
     - 1
     - 1
   * - Admission and broadcast register
     - 1
     - 1
     - 1
   * - Broadcast stage of the pair
     - 1
     - 1
     - 1
   * - Partition input register
     - 1
     - 1
     - 1
   * - SRAM read and read register
     - 2
     - 2
     - 2
   * - y = W x issue cycles
     - 16
     - 8
     - 6
   * - MAC pipeline
     - 4
     - 4
     - 4
   * - Partition output register
     - 1
     - 1
     - 1
   * - Return stage of the pair
     - 1
     - 1
     - 1
   * - Gather register and FIFO output register
     - 2
     - 2
     - 2
   * - Port to port
     - 30
     - 22
     - 20
   * - Limit
     - 32
     - 24
     - 21
   * - ENGINE_LATENCY (``bc_valid`` to ``rt_valid``)
     - 24
     - 16
     - 14
   * - ERR_DELAY (``rt_valid`` to ``rt_err_valid``)
     - 25
     - 24
     - 7
   * - OCCUPANCY
     - 80
     - 40
     - 32
   * - Cycles per bin (OCCUPANCY / 8)
     - 10
     - 5
     - 4

The error powers come ERR_DELAY cycles after ``rt_y`` on their own valid
and do not count toward latency. OCCUPANCY at three units is set by the
update chain rather than by the slots (section MAC slot table).

The two pair stages take the spare cycles of the limit. Without them the
broadcast and the returns crossed the die in one cycle from the partition's
port register, and in the placed top 435 partition ports could not keep
their budget (flat timing of R11). The returns of ``u_engine6`` and
``u_engine7`` needed 218 ps more than their 60% of the period, and the
configuration of ``u_engine4`` and ``u_engine5`` 56 ps more. With a stage
next to each pair, the partition's side of every bus port is a short hop,
and the haul through the spines runs from register to register with the
whole period. Section Bus stages gives their placement.

Bins in index order reach each partition every eighth bin, so at one bin
every 5 cycles a partition sees a bin every 40 cycles, which is its
occupancy. The workload run offers a bin every 5 cycles for many frames with
``eq_out_ready`` high and prints ``FIGURE bin_interval_cycles N`` and
``FIGURE bin_latency_cycles N``.

Floorplan
=========

The outline is an L in a 534.222 x 508.950 um box (271,893 um2, release
1.5). The northeast notch, 254.718 x 266.760 um (x 279.504 to 534.222, y
242.190 to 508.950), is 24.99% of the box, and the L itself covers
203,944 um2. The notch holds the FFT block, which must sit beside the
capture-memory interface. The die and the core are drawn as the L itself,
so no rows, power grid or routing enter the notch. The core stops one row
below the notch floor, because a rail on an inner edge of the die would be
dropped and the cells of that row would lose it. The partitions stand in
three rows on the west and one row in the southeast arm, on either side of
two vertical spines.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 14 24

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Faces
   * - ``u_engine0``
     - 149.148 to 267.516
     - 18.000 to 170.280
     - R0
     - west spine
   * - ``u_engine1``
     - 0 to 118.368
     - 18.000 to 170.280
     - MY
     - west spine
   * - ``u_engine2``
     - 149.148 to 267.516
     - 192.288 to 344.568
     - R0
     - west spine
   * - ``u_engine3``
     - 0 to 118.368
     - 192.288 to 344.568
     - MY
     - west spine
   * - ``u_engine4``
     - 149.148 to 267.516
     - 356.544 to 508.824
     - R0
     - west spine
   * - ``u_engine5``
     - 0 to 118.368
     - 356.544 to 508.824
     - MY
     - west spine
   * - ``u_engine6``
     - 279.504 to 397.872
     - 18.000 to 170.280
     - MY
     - southeast spine
   * - ``u_engine7``
     - 415.854 to 534.222
     - 18.000 to 170.280
     - R0
     - southeast spine

In R0 a partition has its three SRAMs in a column at the east edge with
their pins facing west into the logic (``u_pmem`` in the middle) and all
its ports on the west edge. Partitions left of a spine are placed MY, so
every port edge faces a spine. Only R0 and MY are used.

The four columns start at x = 0, 149.148, 279.504 and 415.854 um and the
three rows at y = 18.000, 192.288 and 356.544 um. A column steps by the
partition width plus its channel, rounded to the placement site, and a row
by the partition height plus its channel, rounded to the pitch of the
partition's port layer, so that every port lies on a track of the top.
Spines and the trunk are rounded either way, and a plain channel is always
rounded down so that it stays within its limit of 12 um.

The west spine (x 118.368 to 149.148, 30.780 um) carries the broadcast bus
and the returns of partitions 0 to 5 and holds their pair stages, and the
southeast spine (x 397.872 to 415.854, 17.982 um) those of partitions 6 and
7. The trunk channel (y 170.280 to 192.288, 22.008 um) joins both spines
and the output pins on the west edge. The plain channels are 11.976 um (y
344.568 to 356.544) and 11.988 um (x 267.516 to 279.504). The south strip
(y 0 to 18.000) holds the pins for APB, scan, clocks and resets, and the APB
logic. The corner region under the notch (x 279.504 to 534.222, y 192.288
to 242.190) holds the ingress, admission and the broadcast root next to the
``bin_in`` pins. The gather root and the output FIFO sit at the west end of
the trunk.

Release 1.5 widened the west spine from 21.978 um and the trunk from
18.024 um, and took the room from the southeast spine (21.978 um before),
the south strip (21.984 um before) and the bounding box (269,446 um2
before, 272,000 allowed). The pair stages' registers stand in nine lanes
across each spine, and the gather
keeps the merge of pairs 1 and 2 as nets of its own, so that those gates
stand beside pair 1's return registers and one return bus runs down the
spine below them. Global placement may fill the bus channels to 40% and the
spine around the trunk junction to 15%. With these, every bus channel's
fullest 2.3 um square stays at most 90% of what detailed routing can fill
on the global route (run record R36).

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Pin group
     - Pins
     - Edge
   * - ``bin_in_*``
     - 204
     - inner vertical edge of the notch (x 279.504, y 242.190 to 508.950),
       facing the FFT
   * - ``eq_out_*``
     - 139
     - west
   * - APB, scan, clocks, resets
     - 123
     - south
   * - Partition ports
     - 442
     - the partition's west edge in R0, 152.28 um

The partition is 118.368 x 152.28 um, sized from the synthesized netlist
(31,117 cells). The SRAM column sets the height. Three macros of 46.8 um
with 4.8 um of halo between neighbours make 150.0 um, the core takes 556
rows of 0.27 um (150.12 um), and a margin of 1.08 um on each side brings
the outline to 152.28 um. The width then brings the cells (flops counted at
the area of their scan twins), the taps and the SRAMs to 54% of the core.
The three SRAMs (33.25 x 46.8 um each) take 4,668 um², 26% of the
partition. The first estimate was 105 x 150 um, and the top grew with the
partition to the outline above.

Partitions route on M1 to M5. The top routes on M1 to M7, and over the
partitions only on M6 and M7. M8 and M9 carry power.

Spare cells
===========

Both levels carry groups of spare cells, so that a later functional change
can be made in metal alone, without moving a cell. A group holds the cells
below, 14 in all, in two rows of about 3.0 um. The lower row is an N row and
the upper one the FS row above it, so the group sits on one shared rail.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell (R flavour)
     - Count
     - Use
   * - ``INVx2``
     - 2
     - inverter
   * - ``BUFx2``
     - 2
     - buffer, or a delay cell for a hold fix
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input gates
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - and-or and or-and functions, or a two-input mux with an inverter
   * - ``DFFHQNx1``
     - 2
     - register without scan
   * - ``TIELOx1``
     - 1
     - drives every input of the group, the flops' D and CLK included
   * - ``TIEHIx1``
     - 1
     - output left open, a constant one for an ECO that needs it

Every input of a group is on one net, ``spare_<group>_lo``, driven by the
group's ``TIELOx1`` alone. The outputs are left open. The flops' clock pins
are tied low with the rest, so the flops are not on any clock tree and
timing sees them as unclocked registers. A group takes 1.5746 um² (5.832
um of cells in one row height).

The spare flops are ``DFFHQNx1`` rather than the scan flop ``SDFHx1`` that
every functional register becomes. A scan flop outside the chains would be
counted by the chain checks as a scan flop that no chain reaches, and the
shift simulation would find it unknown after the shift, since its clock
never toggles. Joining one to a chain later needs the chain's neighbours
rewired as well, which is a scan ECO of its own. ``DFFHQNx1`` is the cell
that synthesis maps before the swap and takes 1.08 um against 1.35 um. A
register added by an ECO is therefore left off the chains, and its logic is
not covered by the scan test.

The names follow ``spare_<group>_<kind>_<n>``, for example
``spare_e17_nand2_1`` or ``spare_t04_dff_0``. Partition groups are ``e00``
to ``e47`` and top groups ``t00`` to ``t29``. The kinds are ``inv``,
``buf``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``dff``, ``tielo`` and
``tiehi``, so ``get_cells spare_*_dff_*`` finds every spare flop.

Count
-----

The spares take about 1.5% of each level's placed standard-cell area. That
area, taps excluded, is 4,824.9 um² in the partition and 2,995.4 um² in the
top, counted from the placed DEFs of run R14. One to two percent is 48 to 96
um² (31 to 61 groups) in the partition and 30 to 60 um² (19 to 38 groups) in
the top.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 20 22

   * - Level
     - Groups
     - Cells
     - Area (um²)
     - Share of R14 area
   * - ``rls_engine``
     - 48
     - 672
     - 75.6
     - 1.57%
   * - ``howse_eq``
     - 30
     - 420
     - 47.2
     - 1.58%

The partition's outline is set from the synthesized netlist before the spares
go in, so it stays at 118.368 x 152.28 um, and the top keeps its box and
notch. The spares raise the partition's placed utilization by about half a
point.

Grid
----

``scripts/spares.py`` writes the place of every spare cell into
``flow/rls_engine/spares.csv`` and ``flow/howse_eq/spares.csv`` from the
numbers of the floorplan (the partition outline, core margin, SRAM width and
row halo, and the top's columns, rows, channels and notch). Each group's
lower-left corner is snapped to a site and to an even row, and a group that
would cover a tap column (every 24.948 um from the core's west edge) moves
to the nearer side, two sites clear of it.

In the partition the groups form a grid of 6 columns and 8 rows over the
logic west of the SRAM column, from 6 um inside the port edge to 1 um short
of the SRAM rows' halo (x 7.08 to 79.04 um). Columns are 12 um apart and rows
about 18.8 um, so no cell of the datapath is more than about 11 um from a
group. In R14 the middle of the sequencer's cells is 9 um from group
``e39``, the operand registers' 5 um from ``e28`` and the reciprocal's 8 um
from ``e37``.

In the top the groups stand along the channels, at the places below. The
spine groups sit 4 um east of the spine's middle, two beside each pair
stage and clear of the clock trunk's sites, and the stage registers' lanes
leave their sites free.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Channel
     - Groups
     - Places
   * - South strip
     - 4
     - under the middle of each partition column, clear of the pin groups
       at the spines
   * - West spine
     - 6
     - a quarter and three quarters up each partition row, beside pair
       stages 0, 1 and 2
   * - Southeast spine
     - 2
     - likewise beside pair stage 3
   * - Plain between the columns
     - 6
     - a third and two thirds up each partition row, ``t13`` among the
       cells of ``apb_regs`` and ``cfg_sync`` as R14 placed them
   * - Trunk
     - 4
     - over the first two columns (the second near ``err_monitor``), at the
       west spine near ``bin_gather``, and at the plain
   * - Corner region
     - 4
     - at its west end beside the ``bin_in`` pins near ``bin_ingress``, and
       over the southeast columns and spine
   * - Plain between the rows
     - 4
     - over the first two columns, at the west spine and at the plain

The spares are created after the first global placement, once the scan
chains are stitched, so no chain reaches them. They are placed fixed and
marked dont_touch with their tie nets, so timing repair, sizing and buffer
removal leave them as they are, and detailed placement moves the other cells
around them. The layout stops if a planned cell lies off a row site or a
group covers a fixed cell, macro or blockage. The globally placed partition
netlist that the equivalence proof reads already holds them.

``make spares-plan`` writes both tables again and fails if either differs
from the committed copy. ``make spares-rls_engine`` and ``make
spares-howse_eq`` run ``scripts/check_spares.py`` on a placed level, and
``make release-spares`` on both routed levels. The check reads the DEF, the
netlist and the plan, and fails unless every planned spare is there with its
cell, fixed at exactly its place and orientation, every input (each flop's
clock pin among them) is on a net driven only by a tie cell of its group,
every output is open or on a net without a load, and no other spare exists.

A metal change lists the pins it connects in a table of its own (columns
``change``, ``instance``, ``pin`` and ``net``), which the check reads with
``--used``. A spare named there must have each listed pin on exactly the
listed net, any load on a listed output must be a listed pin, and its other
pins stay tied or open as planned. A listed pin of any other cell must be on
its net too. The list of the spares as built then names the change that uses
each one. ``make spares-used-test`` runs the check on the routed top of 1.1
and on copies of it edited as text, and expects it to fail on 1.1 with the
table, on a used spare left out of the table, on a stray input, on a listed
pin on another net and on a malformed table.

Clocks, resets and scan
=======================

``clk`` enters on the south edge at the foot of the west spine. A trunk of
placed buffers runs up the west spine and along the trunk channel to the
southeast spine and the corner region, on M6 and M7. Each partition pair has
a site in the middle of its spine with two taps. One drives the two
partitions' clock pins straight from the trunk, and the other the top's
registers placed there, which are the pair stage's. Three more sites serve
the junction of the west spine and the trunk channel (the gather and
admission logic near it), the west end of the trunk and the corner region.
The tree builder builds only below the register taps.

The taps are balanced after the tree builder has run below them. First the
trunk, the taps and their pads get the tree's non-default rule, which the
router keeps, and the whole top is routed globally, so that every figure of
the balance prices the wires that will be built. Measured on placement
alone, the trunk's vertical runs came out about 3 ps per 65 um faster at SS
than routed, because the router takes them up M7 a few microns off the
spine's middle, and the pairs landed up to 12 ps apart. A partition's
registers are clocked one insertion delay after its clock pin, which its view
of each corner gives as the middle of its clock-tree arcs with the corner's
derate (late at SS, early at FF), so its pin tap is reached that much ahead
of the register taps. The mean register arrival below each tap is taken at
SS and FF. Buffers go in front of the taps that are early at SS, and then the
sizes and flavours of every tap and its last buffer are chosen to make the
larger of the two spreads over the taps as small as possible. Every tap,
the pair stages' own included, is thus held against every other, not only
the nine register groups.

A buffer delays a tap about twice as much at SS as at FF, while wire delay
changes far less between the corners, so the far pairs' long trunk wire and
the register taps' many buffers pull apart at FF. Two choices keep the
ratios close. The trunk has a repeater every 65 um at most, so that it is
mostly cell delay, and the pads are LVT buffers, whose delay grows less
from FF to SS than that of RVT ones. The aim is that the nine ``clk``
register groups (eight partitions and the top's own ``clk`` registers) have
mean arrivals within 15 ps of each other at SS and at FF, which flat timing
reports. In release 1.0 the taps were balanced at SS on placement before
their nets got the rule, and the groups spread 22.1 ps at SS and 13.9 ps at
FF (R14), with pairs 6/7 and 4/5 the earliest at SS. The port budgets carry
no skew term beyond the hold terms of section Timing budgets. Each SRAM's
clock pin hangs on the partition's register tree behind its own clock gate
(section Release 1.4: the 1 GHz speed grade). ``apb_pclk`` has a small tree of its own in the south strip. Clock
gates sit behind the ``clock_gate`` wrapper with SE tied to ``scan_en``.

``rst_n`` and ``apb_presetn`` enter on the south edge and each passes a
``reset_sync`` in the top, which asserts at once and releases on the
domain's clock. The synchronized core reset goes to every partition as its
``rst_n``, where it is registered once and used as a synchronous reset. No
ASAP7 scan flop has an asynchronous reset, so every flop outside
``reset_sync`` has a synchronous reset or none. Howse-EQ interface (section
Resets) gives what each reset does and its minimum length.

There are two modes. ``func`` runs ``clk`` at 1.000 ns (1.176 ns up to
release 1.3) and ``apb_pclk`` at
10 ns. ``shift`` holds ``scan_en`` and ``scan_mode`` at 1 with both clocks
at 10 ns. The flow swaps in muxed scan flops (SDFH, which has only QN, so a
chain inverts where it passes one) and stitches 18 chains: two per
partition, one for the top's ``clk`` flops and one for its ``apb_pclk``
flops. The top's ``clk`` chain holds the pair stages' 1,752 registers as
well, so it is the longest (4,390 flops against 2,208 in a partition chain).
The scan data ports are timed in shift mode only (Howse-EQ interface,
section Scan).

Each mode holds ``scan_en`` constant, so neither times it as a signal. Flat
timing therefore has a capture run beside the two modes, with the shift
mode's clocks and port delays, ``scan_mode`` at 1 and ``scan_en`` free. It
times ``scan_en`` to the SE pin of every scan flop and the test enable of
every clock gate at both levels, setup at SS and hold at FF, and fails if
any of these pins is untimed or has negative slack. The capture run is a
check of the tree and not a third mode of the block.

Power grid and IR drop
======================

A partition has M1 rails and M5 straps. The straps cross the SRAMs and
connect to their M4 supply pins, and the partition's supply pins are on M5.
The top has an M8 and M9 mesh fed from bumps at a 50 um pitch for each rail,
with via stacks through M7 and M6 down to the partition straps and to the
channel grid.

Each rail has an M9 strap every 50 um, and a bump sits on each strap every
50 um. The VSS bumps are 25 um higher than the VDD bumps, so the two rails
form a checkerboard. The drop analysis takes each bump as a 16 um pad that
feeds its strap at five points, 4 um apart. That gives 75 VDD and 80 VSS
bumps over the L, which ``scripts/bump_sources.py`` lists from the routed
DEF for sign-off.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. The drop analysis reports percent of the 0.7 V
nominal supply, so the top gets 2% (14.0 mV from the bumps to the partition
supply pins) and a partition 1% (7.0 mV from its pins to its cells). IR analysis counts 1.2 mW for each SRAM, 3.6 mW per partition
and 28.8 mW for the 24 SRAMs.

Timing budgets
==============

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - ps
   * - Core period
     - 1,176
   * - Setup uncertainty
     - 35
   * - RVT scan flop clock to output at SS (SDFHx1)
     - 118
   * - Scan flop setup
     - 36
   * - 5% OCV on about 940 ps of path
     - 47
   * - Overhead
     - about 235
   * - Logic and wire in one cycle
     - about 940

The table gives the 850 MHz budget of releases 1.0 to 1.3, to which the
pipeline stages were sized; section Release 1.4 gives the 1 GHz one.
Pipeline stages are sized to 940 ps of logic and wire. The SRAM read to its
read register is budgeted at 240 ps (218 ps clock to output plus 10%,
because the macro has a typical view only), which leaves about 850 ps for
wire, so the read register sits next to the macro pins. That figure is an
estimate for the same reason.

Every partition port is registered next to the port. The budgets are given
by port group in one table (``constraints/rls_engine_budgets.tcl``), which
the partition's constraints, its sign-off configuration and the flat timing
check all read. The share is the part of the period that the top takes
outside the partition, counted from the mean clock arrival at the
partition's registers. The hold term is, for an input, the earliest change
that the top promises after that mean, and for an output, how long after it
the partition keeps the old value.

.. list-table::
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Group
     - Ports
     - Share, func
     - Share, shift
     - Hold term
   * - ``bc``
     - ``bc_valid``, ``bc_addr``, ``bc_x``, ``bc_ref``, ``bc_train``
     - 60%
     - 60%
     - 0 ps
   * - ``cfg``
     - ``cfg_lambda``, ``cfg_lambda_inv``, ``cfg_delta``, ``cfg_init``
     - 60%
     - 60%
     - 0 ps
   * - ``rst``
     - ``rst_n``
     - 70%
     - 60%
     - 0 ps
   * - ``rt``
     - ``rt_valid``, ``rt_y``, ``rt_err_valid``, ``rt_err``,
       ``rt_wb_done``, ``rt_init_done``
     - 60%
     - 60%
     - 30 ps
   * - ``scan_en``
     - ``scan_en``
     - 60%
     - 60%
     - 0 ps
   * - ``scan_in``
     - the chains' inputs
     - not timed
     - 60%
     - 0 ps
   * - ``scan_out``
     - the chains' outputs
     - not timed
     - 60%
     - 30 ps

At 60% the top has 705.6 ps (0.6 x 1,176) outside and the partition
470.4 ps inside, which hold the uncertainty, the port register and a short
wire. With the pair stages the top's side of a bus port is a short hop from
a stage register, so both sides keep hundreds of picoseconds at SS. The
reset has no stage and crosses the die from the south strip, while inside it
goes to one register beside its port, so it takes 70%. At FF the returns
change about 53 ps after the partition's mean in every placed context, and
the stage register that takes them is clocked after that mean, so the
partition keeps them 30 ps. The scan outputs change as late and go to the
top's south-edge pins, whose constraints count from the top's own mean, so
they get the same term. The scan data ports are timed in shift mode
only (Howse-EQ interface, section Scan). The budgets must hold in all eight
placed contexts at SS and FF in both modes, and in the capture run of
section Clocks, resets and scan, which takes the shift column. The flat
timing check reports each group in each context, and the run records give
the worst margins. Every port of a group that a run times must be checked,
unless the mode holds it constant, as both modes do with ``scan_en``. The
capture run checks it.
Every group keeps at least 10 ps of hold margin at FF in every context.

The top's timing views of the partition give the returns' real earliest
change, about 60 ps after the mean at FF, while flat timing holds the top to
the 30 ps of the budget. Repaired against the views alone, the top kept only
4.4 ps of that margin on ``u_engine0`` (R14). So before its hold repair
behind global routing, the top's flow gives the paths through each
partition's outputs with a hold term (the returns and the scan outputs) a
minimum delay. It is the gap between the view's earliest change and the
budget's, measured from the views in that run, plus 6 ps for the difference
between the routed estimates and flat timing. Repair then pads those paths,
and only those, to the budget with the usual hold margin. A clock
uncertainty on the registers that take the returns would have padded their
scan inputs too.

At the top ports the bin inputs arrive 470 ps into the cycle and the outputs
must leave 590 ps before its end. That leaves about 635 ps from an input pin
to the skid register, and about 430 ps of wire and gating after the flops
that drive ``bin_in_ready``, ``eq_out_valid``, ``eq_out_data`` and
``eq_out_index``. APB ports have 4.5 ns each way in the 10 ns period, and
scan ports the same in shift mode.

Cell counts
===========

These are the figures of the first synthesis of the committed RTL (run
R2), at ``MAC_UNITS`` = 2. They
will move as timing is closed. Cell counts are estimates, and no function
is cut or padded to meet them.

The partition has 31,117 cells and 4,415 registers in 8,838 um², the three
SRAMs included. The table gives its units from a run that keeps the
hierarchy, so the rows add up to a few percent more.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - ``operand_regs``
     - about 15,600
   * - ``cmac``, each of two
     - about 4,000
   * - ``p_normalize``
     - 3,200
   * - ``recip``
     - 1,850
   * - ``engine_sequencer``
     - 1,200
   * - ``rls_engine`` outside these units
     - 2,100

About 4,400 of these cells are inverters, one per flop. ASAP7 flops have
only an inverted output, and synthesis keeps the polarity of every
register.

We estimated 26,000 cells a partition before synthesis. One MAC unit would
bring the partition nearer that (about 27,000 cells), but it takes a bin
every 10 cycles at the top, which misses the target of one bin every 5
cycles. So ``MAC_UNITS`` stays 2, and the partition stands above the
estimate.

The top's own logic was 8,816 cells when first synthesized flat (commit
147d64a), against 11,000 estimated. The units below come from a synthesis
that keeps the hierarchy, which has no run record, and their rows add up to
about 15% more. The four pair stages added 1,752
registers and their OR gates, and the top now synthesizes to 13,662 cells
with 4,651 registers (R13).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Unit
     - Cells
   * - ``bin_gather``
     - about 5,200
   * - ``bin_ingress``
     - 2,700
   * - ``err_monitor``
     - 900
   * - ``mon_sync``
     - 800
   * - ``apb_regs``
     - 300
   * - ``cfg_sync``
     - 300
   * - ``pair_stage``, each of four
     - about 1,040 (a quarter of the flat growth, 4,146 cells)

Release 1.2: STATUS.ERR_NEW in metal
====================================

Software that polls ERRPOW0 to ERRPOW3 cannot tell the sums of a new frame
from those it has already read. Release 1.2 adds a sticky status bit for
that, ``STATUS.ERR_NEW`` (bit 3), as a change in the metal layers of release
1.1 alone. No cell of 1.1 is added, removed, moved or resized. The new logic
is built from the top's spare cells, and the partition does not change.

Function
--------

ERR_NEW is 0 after an APB reset. It is set at the ``apb_pclk`` edge at which
a crossing copies new sums into the ERRPOW registers, which is the edge that
also loads them. A write of STATUS with bit 3 set clears it, and a copy at
the edge of the clearing write leaves it set, as ORDER_ERR does. Reads
change nothing. Interface gives the bit from the software's side.

RTL
---

The RTL of 1.1 stays as it is, so that the build reproduces 1.1's layout.
The change is a patch, ``eco/err_new_rtl.patch``, that the build applies to
a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``. It touches three files:

* ``mon_sync`` brings out ``sums_copied``, which is ``capture &
  held_frame``, the enable that loads ``error_power``.
* ``apb_regs`` gets the register ``sums_new``, set by ``sums_copied``,
  cleared by ``write & (word == STATUS) & apb_pwdata[3]`` and reset with
  the other APB registers, and returns it as bit 3 of STATUS.
* ``howse_eq`` joins the two.

The spare flop ``DFFHQNx1`` has no reset, so ``sums_new`` is reset
synchronously by ``apb_rst_n``, like every register of ``apb_regs``.

Nets of release 1.1
-------------------

The change taps these nets of the routed top of 1.1. Their names come from
synthesis and placement, and a rebuild of 1.1 gives the same names because
its layout is identical.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Net
     - Function in 1.1
   * - ``_07682_``
     - ``capture & held_frame``, the load enable of ``error_power``
       (NOR2 of ``~capture`` and ``held_frame``'s QN). It drives one OR2
       that adds the reset.
   * - ``net8793``
     - APB reset, active high: the inverted output of the APB reset
       synchronizer after the scan bypass, buffered
   * - ``net8697``
     - ``write``, a completed and mapped APB write
   * - ``net7870``
     - ``apb_pwdata[3]`` after its input buffers
   * - ``net3206``, ``_14991_``
     - ``apb_paddr[3:2] == 2'b11`` and ``apb_paddr[4] == 0``, which with
       ``write`` and ``apb_pwdata[1]`` form the clear of ORDER_ERR
   * - ``net3318``
     - the inverse of the read enable of ``apb_prdata``: low in the
       access cycle of a mapped read outside reset
   * - ``_07509_``
     - next value of ``apb_prdata[3]`` in 1.1, at the D pin of
       ``u_apb_regs.apb_prdata[3]$_SDFF_PP0_``
   * - ``clknet_leaf_3_apb_pclk``
     - a leaf of the ``apb_pclk`` tree with 16 sinks, driven from
       (251.964, 176.04) and spread over x 228 to 262 um, y 165 to 177 um

Spare mapping
-------------

The register and its next-state logic take group ``t21`` at (263.196,
182.52), 12 um from the clock leaf and next to the ORDER_ERR clear's decode.
The read path takes group ``t13`` at (263.196, 123.12), 30 um below the
``apb_prdata[3]`` flop and beside the driver of ``net3318``. The
flop holds ERR_NEW itself, so its QN is the inverse.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - Spare
     - Inputs
     - Output
   * - ``spare_t21_nand2_0``
     - A ``net8697``, B ``net7870``
     - ``eco_err_new_write_n``, not (write and bit 3)
   * - ``spare_t21_nand2_1``
     - A ``net3206``, B ``_14991_``
     - ``eco_err_new_status_n``, not (address is STATUS)
   * - ``spare_t21_inv_1``
     - A ``eco_err_new_n``
     - ``eco_err_new``, the bit
   * - ``spare_t21_oai22_0``
     - A1 ``eco_err_new_write_n``, A2 ``eco_err_new_status_n``, B1
       ``eco_err_new``, B2 ``spare_t21_lo``
     - ``eco_err_new_kept_n``, not (bit kept)
   * - ``spare_t21_inv_0``
     - A ``_07682_``
     - ``eco_err_new_copied_n``
   * - ``spare_t21_aoi22_0``
     - A1 ``eco_err_new_copied_n``, A2 ``eco_err_new_kept_n``, B1 and B2
       ``net8793``
     - ``eco_err_new_next``
   * - ``spare_t21_dff_0``
     - D ``eco_err_new_next``, CLK ``clknet_leaf_3_apb_pclk``
     - ``eco_err_new_n`` (QN)
   * - ``spare_t13_nor2_0``
     - A ``eco_err_new_status_n``, B ``net3318``
     - ``eco_err_new_read``, a read of STATUS
   * - ``spare_t13_nand2_0``
     - A ``eco_err_new``, B ``eco_err_new_read``
     - ``eco_err_new_bit_n``
   * - ``spare_t13_inv_0``
     - A ``_07509_``
     - ``eco_prdata3_base_n``
   * - ``spare_t13_nand2_1``
     - A ``eco_prdata3_base_n``, B ``eco_err_new_bit_n``
     - ``eco_prdata3_next``

The D pin of ``u_apb_regs.apb_prdata[3]$_SDFF_PP0_`` moves from ``_07509_``
to ``eco_prdata3_next``. Every other pin listed leaves ``spare_t21_lo`` or
``spare_t13_lo``, and ``spare_t21_oai22_0`` keeps B2 on ``spare_t21_lo``
because it needs a 0 there.

The AOI22 takes the reset on both B inputs, so that its B term is the reset
alone and the group's TIEHI stays spare. The next state is ``~(copied_n &
kept_n | reset)``, that is, outside reset,
``copied | (err_new & ~(write & bit 3 & STATUS))``, so a copy wins over a
clearing write. The read path gives ``apb_prdata[3]`` its 1.1 value ORed
with ERR_NEW in a read of STATUS. In 1.1 bit 3 of STATUS reads 0, so
``_07509_`` is 0 there and the OR changes no other register's bit 3.

Clock, reset and scan
---------------------

The flop's clock pin joins ``clknet_leaf_3_apb_pclk``, whose buffer is 12 um
from the group. It adds one clock pin of 0.47 fF and a short wire to a leaf
that drives 16, so the tree's other arrivals should move by well under a
picosecond. The reset
is the APB reset that already reaches ``error_power`` and ORDER_ERR. In
scan mode that reset follows ``apb_presetn`` through the synchronizers'
bypass, as for every APB register.

The flop stays off the scan chains, as the spare cells allow. Its state and
the next-state logic in ``t21`` are therefore not covered by the scan test.
The read path in ``t13`` is tested only where ERR_NEW does not mask it.

Layout
------

The ECO stage, ``eco/err_new.tcl``, reads the routed top of 1.1 and the
table ``flow/howse_eq/spares_used.csv``, which lists every pin that the
change moves and its net. It makes the connections, removes the wires of
every net whose pins changed, and routes them again, globally and then in
detail, in the router's incremental mode. Fill and every cell stay in
place. Any timing fix after the change would use spare buffers or
inverters alone and be listed in the same table. The stage writes its
database as a variant of its own (``eco``) of the top, so 1.1's results stay
beside it.

Checks
------

* The testbench on the patched RTL, with directed cases for set, clear, a
  copy at the edge of the clearing write, APB reset, a write of 0 and a
  frame that is not sent, and a random mix, with coverage and the mutant
  draw.
* Sign-off of the ECO top (its own configuration, the top's limits, and a
  ``[frozen]`` table against 1.1's routed top that holds base layers,
  placement, ports, pins, pin order and outline), ``equiv`` against a
  synthesis of the patched RTL and ``rtl``.
* The spare check, which now passes a used spare only with the connections
  that ``spares_used.csv`` lists.
* A mask list, which compares the GDS of 1.1 and 1.2 layer by layer and
  fails unless only metal and via layers differ.
* Flat timing, the overflow check of the incremental route, the scan shift
  simulation, the reset check and the scan port check, as in 1.1.

Release 1.3: power and area re-spin
===================================

Release 1.3 is a full-layer build of release 1.2's function, with the same
outline, pins, port names and budget groups at both levels. It lowers power
by clock gates on the register banks that load rarely, lowers the top's
area by padding fewer hold paths, and carries spare cells at both levels
with an empty table of used spares, so that a later change can again be
made in metal. The ERR_NEW register of 1.2 is now an ordinary register of
``apb_regs`` on the ``apb_pclk`` scan chain.

Clock gates
-----------

Run R27 breaks down release 1.2's power at TT on the workload. Registers'
clocks (network and clock pins) are 6.55 mW of the partition's 12.1 mW
that is not SRAM, and 7.11 mW of the top's own 9.7 mW. The banks below load
in a few percent of cycles or less and get a gate each, behind the
``clock_gate`` wrapper with SE on ``scan_en``. Each gate opens on exactly
the bank's load conditions, so no register loads at another time than in
1.2. Where a bank had one load condition, its feedback mux goes.

.. list-table::
   :header-rows: 1
   :widths: 34 12 34 20

   * - Bank
     - Flops
     - Gate enable
     - Load rate in 1.2 (R27)
   * - partition bin registers ``in_*``
     - 199
     - ``bc_valid``
     - 0.023
   * - P words of each context
     - 2 x 256
     - the context's SRAM read, renormalization or P result
     - 0.046
   * - W words of each context
     - 2 x 512
     - the context's SRAM read or W result
     - 0.023
   * - e of each context
     - 2 x 128
     - ``error_load`` for the context
     - 0.012
   * - lanes, alpha term
     - 128, 42
     - a lane result, ``prepare``
     - 0.045 to 0.114, 0.023
   * - block exponents, one gate a word
     - 64 x 6
     - the walk's or the renormalization's write of the word
     - 0.0005
   * - top: bin bus of each pair stage
     - 4 x 199
     - one of the pair's ``bc_valid``
     - 1 (0.046 with a valid)
   * - top: ingress broadcast register
     - 202
     - an admission
     - 1 (0.19 with an admission)
   * - top: the two skid entries
     - 2 x 202
     - a push into the entry
     - 0.093
   * - top: the eight output slots
     - 8 x 128
     - a return into the slot
     - 0.023

Banks that load in most cycles stay on the free clock: the MAC pipelines,
the sequencer, the partition's output registers, the stages' ``cfg_*`` and
return registers and the gather register. The output and return registers
also set when the returns change, on which the hold budget below relies.
The SRAM clocks stay free as well, although R27 finds them the largest
item (6.9 mW a partition for an SRAM enable rate of 0.052), because this
release changes register banks alone.

The gates change the clock trees. In the partition the tree builder
balances the branches behind gates. The flops beside the SRAMs are now
behind gates, so each SRAM's clock buffer is chosen by its arrival on the
free tree, about 50 ps before the registers' mean at FF, which meets the
SRAM's 50 ps input hold without padding. In the top the trees below the
taps are built with each gated net named, each gate is then hung on its
tap's own net, and the tap balance starts each gate's tap early enough for
the gate. The stage gates stand among their broadcast registers. Scan
chains take the flops behind one gate in a row.

Hold budget of the returns
--------------------------

The returns and the scan outputs of the partition guarantee that they
change no earlier than 60 ps after the partition's mean clock arrival at FF
and 100 ps at SS (30 ps at every corner in 1.2). At SS every delay is about
twice that at FF, and one term for both corners had made the top pad for SS
alone. The partition's own sign-off checks each guarantee at its corner as
an output hold requirement, and its hold repair pads the outputs that need
it. The top gives each output a minimum delay of what its guarantee leaves
open, plus a cushion of 6 ps for flat timing, and its hold repair pads only
the ends that miss the margin of 15 ps. The budget table (Howse-EQ
integration, section Views and corners) holds the new terms.

The top balances its taps with each partition's mean register arrival. The
view of each corner carries the middle of the partition's clock tree, and
behind the gates the mean lies 36 ps past it at SS, so the view's session
writes the offset beside the view. The gates of each site of the top hang
on a tap of their own.

Reset synchronizer
------------------

The core reset synchronizer is found by its connections, not by name, and
placed before global placement halfway between the ``rst_n`` pin on the
south edge and the median of its loads. The flow stops unless exactly one
such synchronizer exists.

Targets
-------

The targets of 1.2 all hold. Release 1.3 adds, as goals of the project's
own sign-off configuration: block power at most 183.6 mW at TT on the
workload, the top's standard-cell area at most 3,350 um2 and the
partition's at most 5,188 um2. The top has at most 2,950 hold buffers,
every return and scan port group keeps at least 10 ps of hold margin at FF
in all eight placed contexts and flat hold at FF is at least +10 ps. The
fullest gcell of the west spine stays at most 90% of what detailed routing
can fill, and flat setup at SS is at least +30 ps.


Release 1.4: the 1 GHz speed grade
==================================

Release 1.4 runs the function of 1.3 with the core clock at 1.000 ns, in the
same outline, with the same pins, port names and budget groups at both
levels, and within the power that 1.3 draws at 850 MHz. Its sign-off
configurations are ``rls_engine_1ghz`` and ``howse_eq_1ghz``, whose locked
limits differ from 1.3's only in the period of ``clk`` in the ``func`` mode.
The 850 MHz grade is release 1.3 and is built and signed off from its own
commit with the configurations ``rls_engine`` and ``howse_eq``.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Item
     - ps
   * - Core period
     - 1,000
   * - Setup uncertainty
     - 35
   * - RVT scan flop clock to output at SS (SDFHx1)
     - 118
   * - Scan flop setup
     - 36
   * - 5% OCV on about 770 ps of path
     - 39
   * - Logic and wire in one cycle
     - about 770

The bin inputs keep their 470 ps and the outputs their 590 ps outside the
block as absolute figures, and the partition's port shares stay as
percentages of the period. The returns and scan outputs keep the hold
terms of release 1.3 (60 ps at FF, 100 ps at SS), and the partition's
sign-off checks them at 30 ps past its mean, 3.0% of the period.

Run record R32 sorts the worst setup paths of both levels into classes at
placement under the new period, and R33 reads the same classes after
routing. Every class closes with sizing and threshold voltage, so release
1.4 moves and adds no register, and the latency (22 cycles) and interval
(one bin every 5.00 cycles) stay as in 1.3. The SRAM read to its read register keeps its 240 ps budget, an
estimate since the macro has a typical view only.

Threshold voltage
-----------------

Synthesis maps to RVT and LVT cells. Timing repair may change a cell to
SLVT on a path that misses, and on no other. At each level and flat, SLVT
is at most 25% of the standard cells (taps and fill aside), which ``make
vt-mix`` checks on the routed netlists and reports with the RVT, LVT and
SLVT counts and the standard-cell leakage at TT and at SS.

SRAM clock gates
----------------

Each SRAM's clock passes a ``clock_gate`` inside ``sram_64x256``, enabled by
the SRAM's own access enable (``sram_ce``) with SE on ``scan_en``, and
``ce_in`` stays on the same enable. The macro acts only on a clock edge with
``ce_in`` high and changes ``rd_out`` only on a read, so an edge held back
while the enable is low changes nothing that the partition sees. The
enables come from registers (``in_valid``, the walk and the write grants),
and in shift mode the gates pass every edge.

In layout each SRAM's gate is an ICGx4, since an ICGx1 takes about 80 ps
at FF and 185 ps at SS into the SRAM's clock pin. The gate's clock pin is
taken off the clock net before the tree is built and then hung on a copy
of the free-tree buffer whose arrival puts the SRAM's clock pin about 50
ps before the registers' mean at FF. The copy stands beside the buffer it
copies and the gate beside the SRAM. The step measures each SRAM's
arrival, feeds the gate again when it lands more than 5 ps off, and stops
the flow when an SRAM lands more than 10 ps early or 25 ps late, or when
its clock slew at SS leaves the SRAM view's table (227 ps).

The gates are clocked from high in the tree, about 300 ps before the
registers' mean at SS, so ``scan_en`` has less time to their SE pins than
to the scan flops. Both sign-off modes hold ``scan_en``, and in the flow's
SDC and the views the top gets 40% of the period on it instead of 60%.

Flat timing reads the top's bin outputs 16.6 to 45.5 ps worse at FF than
the top's own timing does (R37). Both time them from a reference register
near the mean clock arrival, and the mean is the same within 1 ps. The top
alone takes one of its own registers, which shares the clock trunk's late
branch with the bin-output registers, and clock reconvergence pessimism
removal credits it 29 to 45 ps at FF, while flat timing takes a partition
register that leaves the trunk at the junction, with 13.2 ps of credit. The
credit depends on each output's launching register, so no figure in the
top's constraints can stand for it. The top's flow SDC gives those outputs
22 ps more hold, and its hold margin is 14 ps.

Sign-off holds the top's port registers within 5% of the period of the
mean clock arrival, 50 ps at 1 GHz. The skid entries, which take the bin
inputs behind their clock gate, came 55 ps past the mean on the junction's
register tap, so the clock gates of each site hang on a tap of their own,
which the tap balance evens out with the other taps.

Targets
-------

The targets of 1.3 hold at 1.000 ns, with setup at SS free of violations
at both levels and flat. Release 1.4 sets these goals in its own
configurations: block power at most 165.5 mW at TT on the workload at 1
GHz (release 1.3's at 850 MHz), the partition's standard-cell area at most
5,660 um2 (1.3's 5,144 um2 plus 10%) and the top's at most 3,350 um2.

Release 1.5: routing room in the bus channels
=============================================

Release 1.5 is a derivative floorplan of release 1.4 at 1 GHz, with the
same function, clocks, modes, pins by edge and budget groups, signed off by
the configurations ``rls_engine_1ghz`` and ``howse_eq_1ghz``. The partition
and its layout are those of 1.4. The top's outline, channels, stage lanes
and bus channel blockages are given in section Floorplan, and the gather's
merge of pairs 1 and 2 in section Bus stages.

Channel target
--------------

Every bus channel of the top, that is the two spines, the trunk and the
column channel along the notch, keeps its fullest 2.3 um square within 90%
of what detailed routing can fill on the global route. The square is the
one the router judges by: 4 by 4 gcells, each layer's usage and capacity
summed by direction, over gcells wholly outside the partitions, the notch
and their halos. The room left is for metal-only changes of the buses. The
channel check also reports each channel's average use across its width in
20 um bands along it. Neither level, nor any of five builds of the top with
a changed placement (placer seeds 2 to 5, target density 0.55), may start
detailed routing with overflow.

Clock and hold terms
--------------------

A partition's mean clock arrival is estimated from its view as the early
derate times the early clock-tree arc plus the late derate times the late
arc, halved, plus the view's offset. The returns' and scan outputs' hold
budgets get a cushion of 20 ps over the gap between the views' earliest
change and the budget's term, and the top repairs hold after detailed
routing to its 14 ps margin on extracted wires.

Targets
-------

The targets of 1.4 hold. Release 1.5 adds the channel target above, a
trial of a metal-only change in the west spine's fullest band on a copy of
the routed top (not released), flat hold at FF of at least 10 ps, every
return and scan output port group with at least 10 ps of hold margin at FF,
and at most 2,950 hold buffers in the top. The bounding box may grow to
272,000 um2 and the partition to 18,200 um2.

Release 1.6: the control word after a reset
===========================================

Release 1.6 is release 1.5 with the two crossings mended so that a side,
after its own reset, takes no word that the other side sent before its
release (Howse-EQ interface, sections Control values and error powers
across the clocks and Minimum reset length). The walk after a core reset
then runs with the values that the registers hold when the core asks for
them, writes made during the reset included. The partition, the floorplan,
the clocks, modes, pins and budget groups are those of 1.5. The top is laid
out again from its new netlist, which adds seven registers (three on each
side's wait and one for the core's busy level).

Release 1.6 keeps the targets of 1.5, and the five builds with a changed
placement are made again on the new netlist.

Release 1.7: the top's clock taps
=================================

Release 1.7 is release 1.6 with the top laid out again. The RTL, the
partition, the floorplan, the clocks, modes, pins and budget groups are
those of 1.6. In the top's clock tree each clock gate has a clock tap of
its own, so that the registers behind each gate are balanced with the rest
of the top and with the partitions (section Clocks, resets and scan), and
the sizes of the taps and their last buffers are chosen to make the larger
of the two spreads over the taps, together with each tap's mean distance
from their average, as small as possible. The hold repair after routing
keeps the setup margin that the repair behind global routing keeps.

Release 1.7 keeps the targets of 1.6, among them at most 2,950 hold
buffers in the top, counted over every hold buffer of the routed top, and
the five builds with a changed placement are made again on its flow.
