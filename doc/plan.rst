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
is ASAP7 and the core clock runs at 850 MHz.

A partition has two complex multiply-accumulate units (``MAC_UNITS`` in
``howse_pkg``), and a bin needs about 80 MAC slots, so a partition takes a
new bin every 40 cycles. Eight partitions in turn give one bin every 5
cycles, 170 million bins a second, or 85 MS/s per lane at half overlap.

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
     - 850 MHz (1.176 ns), 100 MHz in shift mode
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
We checked this with the model on one bin trained on a fixed channel (60
updates, exponent -3) and then given zero input. Without the skip, 700
quiet updates (700 frames, about 2.1 ms at full rate) raise the exponent to
13. When the signal returns, lambda 2^-E is 1,008 LSB against an alpha' of
5 to 7 million, so the update removes the x direction from P whole, and in
the mantissa the difference Pn - k pi^H cancels. Two diagonal entries reach
0 within three updates, P is no longer positive definite, and every lane's
error power stays near 28,000 LSB (about 3.4) instead of returning below
1 LSB. With the skip the exponent stops at DELTA_EXP = 2 and the bin goes
on at its trained error. In three such runs the bin still
recovered after 650 quiet updates (exponent 12) and was lost after 750, so
without the skip about 2 ms of silence are enough to lose a bin.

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

This section gives the MAC slots and SRAM cycles of both bins over one
40-cycle occupancy and shows that a bin retires within 80 cycles of its
admission at the tightest spacing.

Top level
=========

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Job
   * - ``bin_ingress``
     - Two-entry input skid buffer, admission and the broadcast register
   * - ``bin_gather``
     - OR-merge of the returns, gather register, eight-entry output FIFO and
       index FIFO
   * - ``err_monitor``
     - Four per-lane error-power sums over each frame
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
* an output FIFO entry is free of reservations (an entry is reserved at
  admission and freed when its output is taken),
* the init-pending flag is clear (it resets to 1, is set when a walk
  starts and clears when all eight partitions have pulsed
  ``rt_init_done``),
* no configuration change or INIT request is pending, or the bin carries no
  frame start while a frame is open.

The last rule settles changes against bins in flight. A pending change
blocks the bin that starts the next frame, and every bin while no frame is
open, but not a bin of the open frame. The change is applied once every
partition has retired all its bins while the change blocks admission, that
is while no frame is open or the head bin carries frame start. The ``cfg_*`` values take the new word,
and with an INIT request ``cfg_init`` pulses to all eight partitions and the
init-pending flag is set. ``rt_wb_done`` feeds all three rules that depend
on write-back (the two-bin limit, the address check and the change rule).

Gather
------

Every partition has the same latency and every bus register sits on all
eight paths, so returns reach the top in admission order and at most one
per cycle. The return buses are zero when idle and are ORed where they
meet, so each spine segment carries one return bus of 194 bits (``rt_y``,
``rt_err`` and their valids). The gather register feeds the output FIFO,
and the index FIFO supplies ``eq_out_index``. The error powers go to
``err_monitor``.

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
   * - Gather register and FIFO output register
     - 2
     - 2
     - 2
   * - Port to port
     - 28
     - 20
     - 18
   * - Limit
     - 32
     - 24
     - 21
   * - ENGINE_LATENCY (``bc_valid`` to ``rt_valid``)
     - 24
     - 16
     - 14
   * - OCCUPANCY
     - 80
     - 40
     - 27
   * - Cycles per bin (OCCUPANCY / 8)
     - 10
     - 5
     - 3.4

The error powers come ERR_DELAY cycles after ``rt_y`` on their own valid
and do not count toward latency. The spare cycles pay for one more bus
register in each direction, on all eight paths, should placed timing need
it. Both fit at every unit count (30, 22 and 20 cycles).

Bins in index order reach each partition every eighth bin, so at one bin
every 5 cycles a partition sees a bin every 40 cycles, which is its
occupancy. The workload run offers a bin every 5 cycles for many frames with
``eq_out_ready`` high and prints ``FIGURE bin_interval_cycles N`` and
``FIGURE bin_latency_cycles N``.

Floorplan
=========

The outline is an L in a 476 x 502 um box. The northeast notch, 232 x 257 um
(x 244 to 476, y 245 to 502), is 25% of the box and holds the FFT block,
which must sit beside the capture-memory interface. The partitions stand in
three rows on the west and one row in the southeast arm, on either side of
two vertical spines.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 16 26

   * - Instance
     - x (um)
     - y (um)
     - Orientation
     - Faces
   * - ``u_engine0``
     - 127 to 232
     - 22 to 172
     - R0
     - west spine
   * - ``u_engine1``
     - 0 to 105
     - 22 to 172
     - MY
     - west spine
   * - ``u_engine2``
     - 127 to 232
     - 190 to 340
     - R0
     - west spine
   * - ``u_engine3``
     - 0 to 105
     - 190 to 340
     - MY
     - west spine
   * - ``u_engine4``
     - 127 to 232
     - 352 to 502
     - R0
     - west spine
   * - ``u_engine5``
     - 0 to 105
     - 352 to 502
     - MY
     - west spine
   * - ``u_engine6``
     - 244 to 349
     - 22 to 172
     - MY
     - southeast spine
   * - ``u_engine7``
     - 371 to 476
     - 22 to 172
     - R0
     - southeast spine

In R0 a partition has its three SRAMs in a column at the east edge with
their pins facing west into the logic (``u_pmem`` in the middle) and all
its ports on the west edge. Partitions left of a spine are placed MY, so
every port edge faces a spine. Only R0 and MY are used.

The west spine (x 105 to 127, 22 um) and the southeast spine (x 349 to 371,
22 um) carry the broadcast bus and the merged returns and hold their
repeaters. The trunk channel (y 172 to 190, 18 um) joins both spines and
the output pins on the west edge. The other channels (y 340 to 352 and
x 232 to 244) are 12 um, the limit for a plain channel. The south strip
(y 0 to 22) holds the pins for APB, scan, clocks and resets, and the APB
logic. The corner region under the notch (x 244 to 476, y 190 to 245) holds
the ingress, admission and the broadcast root next to the ``bin_in`` pins.
The gather root and the output FIFO sit at the west end of the trunk.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Pin group
     - Pins
     - Edge
   * - ``bin_in_*``
     - 204
     - inner vertical edge of the notch (x 244, y 245 to 502), facing the FFT
   * - ``eq_out_*``
     - 139
     - west
   * - APB, scan, clocks, resets
     - 123
     - south
   * - Partition ports
     - 442
     - the partition's west edge in R0, 150 um

The partition is 105 x 150 um (15,750 um²) at a starting utilization of 54%
(cells, taps and SRAMs over the core), to be set from the first synthesis.
The three SRAMs (33.25 x 46.8 um each) take 4,668 um², 30% of the area and
140.4 um of the 150 um height. At 54% that leaves about 3,840 um² for about
26,000 cells and taps, or 0.15 um² a cell. These figures are estimates until
synthesis.

Partitions route on M1 to M5. The top routes on M1 to M7, and over the
partitions only on M6 and M7. M8 and M9 carry power.

Clocks, resets and scan
=======================

``clk`` enters on the south edge at the foot of the west spine. Its tree
runs up the spine as an M7 trunk and branches along the trunk channel to the
southeast spine and the corner region. The top tree reaches each
partition's clock pin earlier than the top flops by the partition's own
insertion delay, so top flops and partition flops see the same edge at the
same time and the port budgets below carry no skew term. SRAM clock pins
hang on the partition's register tree. ``apb_pclk`` has a small tree of its
own in the south strip. Clock gates sit behind the ``clock_gate`` wrapper
with SE tied to ``scan_en``.

``rst_n`` and ``apb_presetn`` enter on the south edge and each passes a
``reset_sync`` in the top, which asserts at once and releases on the
domain's clock. The synchronized core reset goes to every partition as its
``rst_n``, where it is registered once and used as a synchronous reset. No
ASAP7 scan flop has an asynchronous reset, so every flop outside
``reset_sync`` has a synchronous reset or none. Howse-EQ interface (section
Resets) gives what each reset does and its minimum length.

There are two modes. ``func`` runs ``clk`` at 1.176 ns and ``apb_pclk`` at
10 ns. ``shift`` holds ``scan_en`` and ``scan_mode`` at 1 with both clocks
at 10 ns. The flow swaps in muxed scan flops (SDFH, which has only QN, so a
chain inverts where it passes one) and stitches 18 chains: two per
partition, one for the top's ``clk`` flops and one for its ``apb_pclk``
flops.

Power grid and IR drop
======================

A partition has M1 rails and M5 straps. The straps cross the SRAMs and
connect to their M4 supply pins, and the partition's supply pins are on M5.
The top has an M8 and M9 mesh fed from bumps at a 50 um pitch for each rail,
with via stacks through M7 and M6 down to the partition straps and to the
channel grid.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add. At 0.63 V the top gets 2% (12.6 mV from the bumps
to the partition supply pins) and a partition 1% (6.3 mV from its pins to
its cells). IR analysis counts 1.2 mW for each SRAM, 3.6 mW per partition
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

Pipeline stages are sized to 940 ps of logic and wire. The SRAM read to its
read register is budgeted at 240 ps (218 ps clock to output plus 10%,
because the macro has a typical view only), which leaves about 850 ps for
wire, so the read register sits next to the macro pins. That figure is an
estimate for the same reason.

Every partition port is registered next to the port, and each port gets
60% of the period outside the partition and 40% inside. Outside that is
705.6 ps (0.6 x 1,176), set as the input delay of ``bc_*``, ``cfg_*`` and
``rst_n`` and the output delay of ``rt_*``. The 470.4 ps inside hold the
uncertainty, the port register and a short wire. Outside, the 705.6 ps
cover the top's launching flop, the spine wire and its repeaters. The
budgets must hold in all eight placed contexts, and the design review
checked the split for each of them at SS.

At the top ports the bin inputs arrive 470 ps into the cycle and the outputs
must leave 590 ps before its end. That leaves about 635 ps from an input pin
to the skid register, and about 430 ps of wire and gating after the flops
that drive ``bin_in_ready``, ``eq_out_valid``, ``eq_out_data`` and
``eq_out_index``. APB ports have 4.5 ns each way in the 10 ns period, and
scan ports the same in shift mode.

Cell counts
===========

This section gives the cell count of every unit and level from synthesis
against the planned 26,000 cells per partition and 11,000 in the top.
