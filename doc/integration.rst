====================
Howse-EQ integration
====================

Howse-EQ (``howse_eq``) is the frequency-domain RLS equalizer of one core
pair. It takes 512-bin frames from the FFT, runs one 4x4 complex RLS step on
every bin and returns the equalized outputs in bin order. The block is an
L-shaped hard macro of 529.416 x 508.950 um in ASAP7 with a core clock of
850 MHz. Eight hardened partitions (``rls_engine``, ``u_engine0`` to
``u_engine7``) do the arithmetic, and the top's own logic between them holds
the bin input and output, the APB registers and the error-power monitors.
The top has 19,350 standard cells of its own and each partition 36,468,
none of them SLVT (flat timing of run R30).

Release 1.3 (commit de2d5e3) is a full-layer build of both levels with
the function of release 1.2. Its sign-off figures come from R29, the record
run of release 1.3, which signed off both levels on the layouts of R28's
last builds. The release builds R30 and R31 built the same layouts from
the commit's files, byte for byte, and the figures of flat timing and of
the timing views come from R30, which R31 repeated. A figure from any
other run names it. Both levels pass sign-off in R29, R30 and R31.
Release 1.2 changed the top of release 1.1 in its
metal and via layers alone, and the section Release 1.2 keeps that change
as it was. Figures that depend on the SRAM model are estimates, and the
section Estimates below lists them.
The ports, handshakes, registers and resets are specified in Howse-EQ
interface, and here we give what the chip needs to place, time, power and
test the block.

Release 1.3 adds clock gates on the register banks that load rarely, at
both levels. The gates sit inside the top and the partitions, their test
enables are driven from ``scan_en``, and the chip sees no change at the
block's pins. What changed for integration is the partition's port budget.
Its returns (``rt``) and scan outputs now guarantee a minimum time from
the partition's clock to their change, which its own sign-off checks, so
the top pads these paths only beyond that guarantee (section Views and
corners).

.. image:: ../runs/howse_eq_r29_routed.png
   :width: 400

The picture shows the routed top of R29.

Place in the chip
=================

Coordinates are in um from the lower-left corner of the block's bounding
box. The northeast notch (x 270.702 to 529.416, y 248.670 to 508.950,
258.714 x 260.280 um) is left for the FFT, which must also sit beside the
capture-memory interface. The die is drawn as the L itself, so the block
puts no rows, supply grid or wires into the notch. The bin input pins lie on
the notch's inner vertical edge, facing the FFT, and the equalized outputs
leave on the west edge. Clocks, resets, APB and scan are on the south edge.
The outline and every pin are fixed by the floorplan, and release 1.3
keeps them exactly where release 1.0 had them.

The block routes signals on layers up to M7 and keeps M8 and M9 for its
supply mesh. Over the partitions the top uses only M6 and M7.

Signal pins
===========

A port delay counts from the clock edge as the block's registers see it (the
mean arrival of the clock at the top's own registers), not from the edge at
the clock pin. An input must settle by the input delay after that edge, and
an output is needed by the output delay before the next one. The minimum
delays are 0. The constraints drive each input with a ``BUFx2_ASAP7_75t_R``
and load each output with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 32 24 10 12

   * - Interface
     - Ports
     - Edge and layer
     - Clock
     - Delay (ps)
   * - Bin input
     - ``bin_in_valid``, ``bin_in_frame_start``, ``bin_in_index[8:0]``,
       ``bin_in_data[191:0]`` in
     - notch, x 270.702, y 250.9 to 289.7, M4
     - ``clk``
     - 470 in
   * -
     - ``bin_in_ready`` out
     - notch, y 250.716, M4
     - ``clk``
     - 590 out
   * - Equalized output
     - ``eq_out_valid``, ``eq_out_index[8:0]``, ``eq_out_data[127:0]`` out
     - west, y 176.7 to 189.9, M4
     - ``clk``
     - 590 out
   * -
     - ``eq_out_ready`` in
     - west, y 176.652, M4
     - ``clk``
     - 470 in
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]`` in
     - south, x 249.4 to 267.0, M5
     - ``apb_pclk``
     - 4,500 in
   * -
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - south, x 267.4 to 280.1, M5
     - ``apb_pclk``
     - 4,500 out
   * - Clocks
     - ``clk``, ``apb_pclk``
     - south, x 129.180 and 248.604, M5
     -
     -
   * - Resets
     - ``rst_n``, ``apb_presetn``
     - south, x 128.796 and 248.988, M5
     -
     - see Resets
   * - Test controls
     - ``scan_en``, ``scan_mode``
     - south, x 129.564 and 129.948, M5
     -
     - static, see Scan
   * - Scan data
     - ``scan_in[17:0]`` in, ``scan_out[17:0]`` out
     - south, see Scan
     - see Scan
     - 4,500, shift mode only

The FFT thus has 470 ps from the edge to the bin input pins, and the outputs
are valid 586 ps after the edge, which leaves 590 ps to the receiving side.
``clk`` runs at 1.176 ns and ``apb_pclk`` at 10 ns, and the two are
asynchronous. Each data port belongs to one of them, and the block crosses
between them inside, with four-phase handshakes.

With the block empty and ``eq_out_ready`` high, the output of a bin taken at
edge n is presented from edge n+22 on. Bins offered in order, one every 5
cycles, are taken as offered. Both figures come from the workload run of
R29's sign-off, and the latency limit is 24 cycles.

Clocks
======

``clk`` enters on the south edge at the foot of the west spine, and
``apb_pclk`` enters with the APB pins, 119 um east of it. ``clk`` runs on a
trunk of placed buffers up the west spine and along the trunk channel, on
M6 and M7, with a tap for each partition pair's clock pins and one for the
top's registers at each site. The partitions' taps are reached early by the
mean clock arrival of the partition's registers, so the top's registers and
the partitions' registers see an edge at about the same time. Behind the
partition's clock gates that mean no longer lies in the middle of the
clock tree paths of its timing view, so the session that writes each view
also writes the offset of the mean from that middle, and the balance adds
it. In R30's views the offset is +36.5 ps at SS and -1.8 ps at FF. The
taps are balanced at SS and FF together, on a global route of the whole
top with the trunk already on the clock tree's non-default rule, so the
balance prices the wires that the router builds. Each clock gate of the
top hangs on the net of its tap, and the gate of each pair stage is placed
among the stage's registers, so the registers behind a gate see the edge
with the other registers of their tap. The aim is that the mean arrivals
of the nine ``clk`` register groups lie within 15 ps of each other at both
corners. Flat timing of R30 puts them within 10.4 ps at SS and 5.5 ps at
FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register group
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - ``u_engine0``, ``u_engine1``
     - 783.5, 783.9
     - 380.0, 380.3
   * - ``u_engine2``, ``u_engine3``
     - 783.0, 783.4
     - 380.7, 381.0
   * - ``u_engine4``, ``u_engine5``
     - 782.9, 783.1
     - 384.2, 384.4
   * - ``u_engine6``, ``u_engine7``
     - 779.7, 779.6
     - 379.0, 378.9
   * - The top's ``clk`` registers
     - 789.9
     - 382.8
   * - Spread of the nine means
     - 10.4
     - 5.5

The SRAM clocks are not gated. Each SRAM's clock buffer is chosen on the
partition's free-running tree by its arrival, about 50 ps before the
registers' mean at FF, which meets the SRAM's 50 ps input hold without
padding. ``apb_pclk`` has a small tree of its own in the south strip.

The insertion delay of ``clk`` is given below for the rising edge, with the
on-chip variation derates applied (early for the minimum, late for the
maximum). The block column comes from flat timing of both levels together
over all register and SRAM clock pins (R30). Its earliest pins are SRAM
clocks, which the partition clocks ahead of its registers, and its latest
are registers of the top's ingress. The partition column is the clock tree
path of the partition's timing views of R30 at a 20 ps transition on its
clock pin. Behind the clock gates these paths spread over 115.3 ps at SS,
against 32.1 ps in R20. At TT only the top's typical view gives the
block's insertion delay, as its clock tree paths at a 20 ps transition on
``clk``. In the typical view of R30 they are 460.5 to 588.7 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Corner
     - ``clk`` pin to the block's registers (ps)
     - Spread (ps)
     - Partition ``clk`` pin to its registers (ps)
   * - SS, 0.63 V, 100 C
     - 611.1 to 860.0
     - 249.0
     - 232.9 to 348.2
   * - TT, 0.70 V, 25 C
     -
     -
     - 165.4 to 244.8
   * - FF, 0.77 V, 0 C
     - 343.0 to 487.5
     - 144.5
     - 127.0 to 187.2

The top's Liberty views carry the insertion delay of ``clk`` and
``apb_pclk`` as minimum and maximum clock tree paths, so a clock tree
builder that reads them can balance the block against its neighbours.

Resets
======

``rst_n`` resets the core and ``apb_presetn`` the APB side. Both are active
low and asserted asynchronously. Each passes a two-flop synchronizer in the
top that asserts its output at once and releases it at the second edge of
its own clock after the pin rises. ``bin_in_ready`` and ``apb_pready`` fall
as soon as their reset is asserted, without waiting for a clock edge, so no
bin and no APB transfer is taken after the assertion. ``eq_out_valid`` falls
at the first ``clk`` edge after ``rst_n`` is asserted.

The two resets need no order. Together they restart everything, and when
``apb_presetn`` is released after ``rst_n`` the core waits for the APB side.
``rst_n`` alone drops all bins in the block and reruns the initialization
with the programmed register values, which the APB registers keep.
``apb_presetn`` alone returns the registers to their reset values and sends
them to the core as an ordinary change at the next frame boundary, so
traffic goes on. Howse-EQ interface (section Resets) gives the full effects.

Each reset must be held for at least four ``apb_pclk`` cycles (40 ns) with
both clocks running at their functional periods. With ``clk`` at 10 ns, as
in shift mode, it must be held for seven ``apb_pclk`` cycles (70 ns). A
shorter reset, or one with a clock stopped, can leave a clock-domain
handshake with a stale level, and its outcome is not specified. The
constraints bound each reset pin to one period of its clock (1,176 ps for
``rst_n`` and 10 ns for ``apb_presetn``) and ask no hold time of it, because
its release is synchronized.

Scan
====

The block has 18 scan chains of muxed scan flops (``SDFH``). These flops
have only an inverted output, so every flop in a chain inverts the data, and
the polarity of each chain follows from its netlist. The four flops of the
two reset synchronizers stay out of the chains, because they have an
asynchronous reset, which no scan flop of the kit has.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 12 24

   * - Chains
     - Holds
     - Length (flops)
     - Clock
     - Ports (x on the south edge)
   * - 0 to 11
     - partitions 0 to 5, chain c of partition p is index 2p+c
     - 2,207 (c = 0), 2,208 (c = 1)
     - ``clk``
     - 142.4 to 151.2
   * - 12 to 15
     - partitions 6 and 7
     - 2,207 (c = 0), 2,208 (c = 1)
     - ``clk``
     - 398.7 to 401.4
   * - 16
     - the top's ``clk`` flops, the pair stages' among them
     - 4,390
     - ``clk``
     - 151.6 and 152.0
   * - 17
     - the top's ``apb_pclk`` flops
     - 258
     - ``apb_pclk``
     - 280.5 and 280.9

The flow stitched the chains of both levels in the layouts that R29 signed
off, and the scan shift simulation of R30 counts them on the routed
netlists. The top's chains take the flops behind one clock gate in a row.
Chain 17 now holds the ``STATUS.ERR_NEW`` register too, one flop more than
in release 1.2. At a 10 ns shift clock the longest chain (16) takes about
43.9 us to load.

There are two modes. In operation ``scan_en`` and ``scan_mode`` are both
held low. In shift mode both are held high and both clocks run at 10 ns
(100 MHz). ``scan_en`` selects the scan input of the flops and also opens
the clock gates, so all flops shift at each edge. ``scan_mode`` makes each
reset pin drive its domain directly, bypassing its synchronizer, so a reset
release takes effect at the next edge of the domain's clock. The tester
holds both resets inactive while shifting. The constraints hold each
control constant for a whole mode, so neither is timed as a signal.

The ``scan_en`` tree is timed by a capture run of flat timing instead. It
runs at the shift clock with ``scan_mode`` at 1 and ``scan_en`` free. In
R30 every SE pin of a scan flop and every test enable of a clock gate is
reached from ``scan_en``, with the margins below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Count
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - SE of the scan flops
     - 39,968
     - +4,509.2
     - +21.4
   * - Test enable (SE) of the clock gates
     - 623
     - +4,492.5
     - +141.2

These figures hold for a ``scan_en`` that changes at the block's pin no
earlier than the clock edge and no later than 4,500 ps after it, counted
from the mean clock arrival as for the other ports.

The scan data ports are timed in shift mode only, against ``clk`` for chains
0 to 16 and against ``apb_pclk`` for chain 17, with 4,500 ps of input delay
on ``scan_in`` and 4,500 ps of output delay on ``scan_out``. ``scan_out`` is
undefined while ``scan_en`` is low and must not be sampled in operation.

Power
=====

The block has one supply pair, VDD and VSS. Its supply pins are the straps
of an M8 and M9 mesh over the whole L. Each rail has an M9 strap at a 50 um
pitch and an M8 strap at a 25 um pitch, and via stacks through M7 and M6
reach the partitions' M5 straps and the channel grid. The drop analysis
feeds each rail from bumps at a 50 um pitch on its M9 straps, with the VSS
bumps 25 um higher than the VDD bumps, so the two rails form a checkerboard.
Each bump is taken as a 16 um pad that feeds its strap at five points 4 um
apart.

.. list-table::
   :header-rows: 1
   :widths: 14 30 30 26

   * - Rail
     - M9 straps under bumps (x)
     - Bump centres (y)
     - Bumps
   * - VDD
     - 37, 87, ... 487
     - 25, 75, ... 475
     - 75
   * - VSS
     - 12, 62, ... 512
     - 50, 100, ... 500
     - 80

The notch holds no bumps. R30 lists the bumps from its routed DEF with the
counts above, and the drop figures below hold for bumps at these points.

The static IR-drop limit is 3% per rail, shared between the levels because
their drops add. The top gets 2% (12.6 mV) from the bumps to the partition
supply pins and a partition 1% (6.3 mV) from its pins to its cells. The
analysis takes ideal supplies at the bumps, so any drop in the package and
the chip's grid above them comes on top.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Limit
     - Static drop
   * - Top, bumps to partition pins
     - 2%
     - 1.51% (10.6 mV) on the worse rail, R29 and R30
   * - Partition, pins to cells
     - 1%
     - 0.30% (2.1 mV), R29 and R30

The block draws 165.5 mW at the typical corner in the workload run of R29
(estimate, see Estimates). Each partition counts with the 20.0 mW of its
own run, and the top's own cells draw 5.56 mW (R29). The clock gates of
release 1.3 take the block down from the 193.3 mW of release 1.2 (R26).

Views and corners
=================

The hand-off holds the routed top with the partitions merged into its GDS,
the partition's views as the top was built with them, and the constraints of
both modes. Both levels have timing views at three corners. One set of RC
rules serves every corner, so each level has one SPEF.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Corner
     - Views
     - Used for
   * - SS, 0.63 V, 100 C
     - top and partition
     - setup and hold
   * - TT, 0.70 V, 25 C
     - top and partition
     - power and the clock-slew check
   * - FF, 0.77 V, 0 C
     - top and partition
     - hold

All corners have 5% on-chip variation on cells and wires, 35 ps of setup
uncertainty and 8 ps of hold uncertainty. At these settings sign-off of R29
finds the partition meeting setup at SS by 55.8 ps and hold at FF by
10.2 ps, and the top meeting them by 68.7 ps and 11.0 ps. Flat timing of
both levels together meets setup at SS by 46.8 ps and hold at FF by
10.6 ps in the functional mode (R30), and every partition port keeps
its budget in all eight places in both modes and in the capture run. The
table gives the worst margin of each port group over the eight places in
R30, setup at SS and hold at FF, in the functional mode and for the scan
groups in the mode that times them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Group
     - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``bc``
     - ``func``
     - +503.4 (``u_engine4``)
     - +19.9 (``u_engine2``)
   * - ``cfg``
     - ``func``
     - +543.2 (``u_engine0``)
     - +38.5 (``u_engine5``)
   * - ``rst``
     - ``func``
     - +261.0 (``u_engine4``)
     - +122.4 (``u_engine2``)
   * - ``rt``
     - ``func``
     - +456.6 (``u_engine2``)
     - +7.3 (``u_engine6``)
   * - ``scan_in``
     - ``shift``
     - +1,273.4 (``u_engine5``)
     - +30.5 (``u_engine0``)
   * - ``scan_out``
     - ``shift``
     - +1,175.3 (``u_engine5``)
     - +40.4 (``u_engine6``)
   * - ``scan_en``
     - capture
     - +980.8 (``u_engine6``)
     - +94.0 (``u_engine2``)

The partition guarantees that its returns (``rt``) and scan outputs keep
their old value for 60 ps after its mean clock arrival at FF and for
100 ps at SS. These are the hold terms of the two groups in the port
budgets, and the hand-off's budget table gives both. The partition's own
sign-off checks each term at its corner as an output hold requirement, and
its hold repair pads the outputs that need it. In R29 the SS sign-off meets
the 100 ps term with +112 ps of slack on ``rt_y[125]``. In release 1.2 the
term was 30 ps at every corner, well short of the time for which the
returns actually kept their value, so the top padded these paths for time
that the partition already gave. The top's flow now gives each path from a
return or a scan output a minimum delay of what the term leaves open, plus
a cushion of 6 ps, and its hold repair pads only the ends that miss its
margin of 15 ps. Flat timing checks the terms at both corners. In R30
every return and scan output meets them, those at SS by at least 18.5 ps.
At FF the returns keep between +7.3 ps (``u_engine6``) and +23.1 ps
(``u_engine5``) of hold margin in the eight places. Those of ``u_engine6``
and ``u_engine7`` (+7.3 and +7.4 ps) miss the target of 10 ps, which stays
open (section Known limits and open items).

The SDC of each mode stands alone, with each delay written as a number, and
the two modes are timed apart. ``func`` times operation with ``scan_en`` and
``scan_mode`` at 0, ``clk`` at 1.176 ns and ``apb_pclk`` at 10 ns. ``shift``
times scan shift with both controls at 1 and both clocks at 10 ns.

The top's netlist instantiates ``rls_engine`` eight times. To time the block
by its views, read the top's Liberty view of the corner. To time it flat,
read the top's netlist and SPEF together with the partition's netlist and
SPEF, the latter once for each instance by its path (``u_engine0`` to
``u_engine7``).

Estimates
=========

The SRAM (``fakeram7_64x256``, three in each partition) has a typical timing
view only. The partition's constraints use it at all corners with twice the
derate of the cells (0.90 early, 1.10 late), and any path through an SRAM is
therefore an estimate. These are the reads into the read registers and the
paths into the SRAM's address, data and control pins. The partition
registers its ports next to the pins, so none of these paths reaches a port
of the block without a register between. The SRAM's power comes from its
Liberty and an allowance of 1.2 mW for each SRAM, so the power and IR-drop
figures are estimates as well. Power also leaves out glitches, because its
activity comes from a simulation without cell delays.

Spare cells
===========

The block holds groups of spare cells for functional changes made in metal
alone. Each group has two ``INVx2``, two ``BUFx2``, two ``NAND2x1``, two
``NOR2x1``, one ``AOI22x1``, one ``OAI22x1`` and two ``DFFHQNx1``, with one
``TIELOx1`` driving all their inputs and one ``TIEHIx1`` whose output is left
open. The top has 30 groups (420 cells) in its channels, and each partition
48 groups (672 cells) in a grid over its logic, so the block holds 5,796
spare cells. The spare flops' clock pins are tied low, so they are on no
clock tree and no scan chain, and timing lists them as unclocked.

The tables below give every spare as planned, with its lower-left corner in
um and its orientation. In R30 the spare check found all of them at exactly
these places in both routed levels, with every input tied and no output
loaded, and the 96 spare flops of a partition and the 60 of the top with
their clocks tied. Release 1.3 is a full-layer build, so no spare is used
and its table of used spares holds the header alone. The 11 spares that
release 1.2's change used (section Release 1.2) belong to that release
only. ``make handoff`` writes the same lists from the routed DEFs as
``howse_eq_spares.csv`` and ``rls_engine_spares.csv``.
Partition spares are given in the partition's own coordinates. In an
instance placed R0 at (X, Y), a cell at (x, y) lies at (X + x, Y + y). In
one placed MY, it lies at (X + 118.368 - x - w, Y + y), where w is the
cell's width, and N and FS become FN and S.

.. csv-table:: Spare cells of the top (``flow/howse_eq/spares.csv``)
   :file: ../flow/howse_eq/spares.csv
   :header-rows: 2

.. csv-table:: Spare cells of the partition (``flow/rls_engine/spares.csv``)
   :file: ../flow/rls_engine/spares.csv
   :header-rows: 2

An ECO takes the group nearest to the logic it changes. For each spare used,
the inputs that the new logic needs are taken off the group's tie net
``spare_<group>_lo`` and joined to their functional nets, and the output is
joined to its loads. Unused inputs stay on the tie net. A spare flop gets
its clock from the nearest leaf net of the clock tree, and its hold must be
timed again, because the extra pin loads that leaf. Such a register is not
on a scan chain. A change inside ``rls_engine`` is made once in the
partition's layout and reaches all eight instances when the top merges it
again.

Only wires change. The touched nets are routed again incrementally, with
their old wires taken out first, and the GDS is written again. The changed
netlist is then proved against the new RTL, timed flat across both levels
and signed off as in a release.

Release 1.2: STATUS.ERR_NEW
===========================

Release 1.2 added one status bit, ``STATUS.ERR_NEW`` (bit 3), as a change
in metal on the routed top of release 1.1. Software reads it to tell whether
ERRPOW0 to ERRPOW3 hold the sums of a frame it has not read yet. The bit is
set at the ``apb_pclk`` edge at which a crossing copies new sums into the
ERRPOW registers, and a write of STATUS with bit 3 set clears it. A copy at
the edge of the clearing write leaves it set, as for ORDER_ERR. An APB reset
clears it, and a core reset does not. A poll that never mixes two frames
reads STATUS and, when bit 3 is set, writes 0x8 to STATUS, reads ERRPOW0
to ERRPOW3 and reads STATUS again. If bit 3 is set again, a copy came
during the reads, and the four values may belong to two frames, so the
poll starts over. Clearing after the reads instead would lose a frame
copied between the last read and the write. A frame
that finishes during a copy is not sent, as in 1.1, so it neither changes
ERRPOW nor sets the bit. The Howse-EQ interface gives the register in
full.

Release 1.3 keeps the bit and its function, but as a full-layer build from
RTL that holds the bit, not as a change in metal. Its ERR_NEW register is
an ordinary flop of the APB registers on chain 17, and no spare is used.
The rest of this section describes release 1.2 alone.

No cell of release 1.1 was added, removed, moved or resized, and the
partition was unchanged. The change took 11 spare cells of the top from
groups ``t21`` and ``t13`` and moved the D pin of one register,
``u_apb_regs.apb_prdata[3]``, onto the new read path. The table below gives
every pin that the change connected, with its net. Nets named ``eco_*``
were new. It was release 1.2's table of used spares, which the change's
stage read and the spare check held the layout to, and the hand-off of 1.2
carried it as ``howse_eq_eco_connections.csv``.

.. csv-table:: Pins that release 1.2 connected
   :header-rows: 1

   change,instance,pin,net
   err_new,spare_t21_nand2_0,A,net8697
   err_new,spare_t21_nand2_0,B,net7870
   err_new,spare_t21_nand2_0,Y,eco_err_new_write_n
   err_new,spare_t21_nand2_1,A,net3206
   err_new,spare_t21_nand2_1,B,_14991_
   err_new,spare_t21_nand2_1,Y,eco_err_new_status_n
   err_new,spare_t21_inv_1,A,eco_err_new_n
   err_new,spare_t21_inv_1,Y,eco_err_new
   err_new,spare_t21_oai22_0,A1,eco_err_new_write_n
   err_new,spare_t21_oai22_0,A2,eco_err_new_status_n
   err_new,spare_t21_oai22_0,B1,eco_err_new
   err_new,spare_t21_oai22_0,Y,eco_err_new_kept_n
   err_new,spare_t21_inv_0,A,_07682_
   err_new,spare_t21_inv_0,Y,eco_err_new_copied_n
   err_new,spare_t21_aoi22_0,A1,eco_err_new_copied_n
   err_new,spare_t21_aoi22_0,A2,eco_err_new_kept_n
   err_new,spare_t21_aoi22_0,B1,net8793
   err_new,spare_t21_aoi22_0,B2,net8793
   err_new,spare_t21_aoi22_0,Y,eco_err_new_next
   err_new,spare_t21_dff_0,D,eco_err_new_next
   err_new,spare_t21_dff_0,CLK,clknet_leaf_3_apb_pclk
   err_new,spare_t21_dff_0,QN,eco_err_new_n
   err_new,spare_t13_nor2_0,A,eco_err_new_status_n
   err_new,spare_t13_nor2_0,B,net3318
   err_new,spare_t13_nor2_0,Y,eco_err_new_read
   err_new,spare_t13_nand2_0,A,eco_err_new
   err_new,spare_t13_nand2_0,B,eco_err_new_read
   err_new,spare_t13_nand2_0,Y,eco_err_new_bit_n
   err_new,spare_t13_inv_0,A,_07509_
   err_new,spare_t13_inv_0,Y,eco_prdata3_base_n
   err_new,spare_t13_nand2_1,A,eco_prdata3_base_n
   err_new,spare_t13_nand2_1,B,eco_err_new_bit_n
   err_new,spare_t13_nand2_1,Y,eco_prdata3_next
   err_new,u_apb_regs.apb_prdata[3]$_SDFF_PP0_,D,eco_prdata3_next

The new register was the flop ``spare_t21_dff_0``. Its clock pin was on the
leaf net ``clknet_leaf_3_apb_pclk`` of the ``apb_pclk`` tree, and its reset
was synchronous, from the APB reset that ORDER_ERR and the ERRPOW registers
use.

The flop was on no scan chain, as every register that a metal change adds.
The scan test of 1.2 therefore does not cover it or its next-state logic
(the seven cells of group ``t21`` in the table), and its state in a capture
cycle is whatever the last functional cycles left. The read path in
``t13`` feeds ``apb_prdata[3]``, which is on chain 17. A pattern for 1.2
that captures into ``apb_prdata[3]`` with a read of STATUS in its capture
cycle sees that unknown state, so a test program for 1.2 must treat that
bit as unknown there, or write STATUS with bit 3 set and clock once before
capture. Patterns of release 1.1 that do not read STATUS in their capture
cycle capture the same values on 1.2 as before. None of this applies to
release 1.3, whose scan chains hold the register.

The change rerouted 22 nets, the 11 of 1.1 whose pins it joined or left
and the 11 new ones, incrementally on 1.1's routed top, and the rest of
the wiring stayed as it was. The GDS of 1.2 differs from 1.1's in these
masks alone, from ``scripts/mask_list.py``, which compares the two files
layer by layer (run R26). Every base layer, M1 and the layers above M7 are
unchanged, so a mask set of 1.1 took the change with these 12 masks.
Release 1.3, as a full-layer build, needs a full mask set.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Layers
   * - metal
     - M2, M3, M4, M5, M6, M7
   * - via
     - V1, V2, V3, V4, V5, V6

Known limits and open items
===========================

- Both levels start detailed routing with no global routing overflow (R30),
  and so did five builds of the top with a changed placement (R29). The
  top's margin is small, though. The fullest 2.3 um square of its west
  spine is at 99.5% of what detailed routing can fill on the global route,
  against the target of 90% (R28), and the five changed builds read 98.6
  to 100% there (R29). The pair stages' buses fill the spine, and three
  attempts to thin it missed the target (R28). A later change to the top's
  placement may bring overflow back, and the route overflow check then
  fails.
- The returns of ``u_engine6`` and ``u_engine7`` keep +7.3 and +7.4 ps of
  hold margin at FF in flat timing, against the target of 10 ps (R29,
  R30). Four trials on it were not kept, because each missed another
  target (R28).
- No constraint limits the slew on the clock paths, so the clock-pin slew is
  judged by sign-off's clock check alone.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins and extracted no device. At the top the
  partitions were traced to their pins only.
- DRC ran on a sample of windows. Markers in rules that the kit's stock
  blocks break too are not judged.
- Equivalence of the netlists with the RTL was proved with ``scan_en`` and
  ``scan_mode`` at 0 and without the scan outputs. In R30 sign-off's check
  of the partition's synthesized netlist against the RTL proved the next
  state of 4,085 of its 4,415 registers. The other 330, bits of the MAC
  accumulators among them, rest on 64 random runs of 20,000 cycles that
  found no difference. At the top every register's next state was proved.
  The chains are checked by a shift simulation of all 18 chains on the
  routed netlists, which passed in R30 (R29 did not run it). It runs
  without cell delays, so a hold fault on a chain link is left to flat
  timing of the shift mode.
- Some mutants of the testbench's draws survive. They are argued harmless
  from simulation traces and reading, and a proof attempt settled none.
  Two survivors of the partition's draw on release 1.3 (97 and 98 of the
  control draw) were not argued (run record R29). The top's draw reaches
  the set term of ``STATUS.ERR_NEW`` in ``mon_sync`` but draws no mutant
  in the lines of its register in ``apb_regs``, where three planted faults
  stand in.
- The SRAM clocks are not gated, and each SRAM draws its clock power on
  every edge whatever its enable does, 6.9 mW of each partition (R27).
- Spare flops are unclocked registers in timing, because their clock pins
  are tied low.
- The flat timing reports at FF list output pins below a minimum
  capacitance. The limit comes from the kit's FF library of RVT simple
  gates alone, which sets it on every output at the first load point of
  the pin's delay tables. The
  same cells at SS and TT and the LVT cells at FF have the same tables and
  no limit, so we take it as the characterized range and not an electrical
  limit, and leave the pins as they are. Below that point the timer
  extrapolates the delay, which errs by about a picosecond. In R16 every
  hold path through these pins kept at least 18.4 ps at FF, and the pins
  are listed by cell in that run. R30 has 12,935 such pins (943 in the
  top and 1,499 in each partition), whose hold paths were not traced one by
  one. Its worst hold slack at FF is +10.6 ps over all paths.

Hand-off files
==============

``make handoff`` collects these files in ``build/handoff``. Its
``manifest.txt`` gives each file's MD5 sum and a line on what it is, and
``manifest.md5`` serves ``md5sum -c``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``howse_eq/howse_eq.gds``
     - Layout of the block, with the eight partitions merged in (the SRAM
       has no layout in the kit)
   * - ``howse_eq/howse_eq.lef``
     - Abstract of the block
   * - ``howse_eq/howse_eq_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of the block at SS, TT and FF
   * - ``howse_eq/howse_eq_<corner>.clock``, ``rls_engine/rls_engine_<corner>.clock``
     - Mean clock arrival of each level's registers against the middle of
       its view's clock arcs, in ps, at SS, TT and FF. The top balances
       each partition's tap to the partition's figure, and a parent can do
       the same with the block's.
   * - ``howse_eq/howse_eq.v``, ``howse_eq.def``, ``howse_eq.spef``
     - Routed netlist, layout and parasitics of the top, with the partitions
       as instances
   * - ``howse_eq/howse_eq_<mode>_<corner>.sdc``
     - Constraints of the ``func`` and ``shift`` modes at SS, TT and FF,
       every delay written as a number
   * - ``rls_engine/rls_engine.gds``
     - Layout of the partition, as merged into the block
   * - ``rls_engine/rls_engine.lef``
     - Abstract of the partition
   * - ``rls_engine/rls_engine_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing views of the partition at SS, TT and FF
   * - ``rls_engine/rls_engine.v``, ``rls_engine.spef``
     - Routed netlist and parasitics of the partition, the SPEF read once
       for each instance in flat timing
   * - ``rls_engine/rls_engine_<mode>_<corner>.sdc``
     - Constraints of the partition in both modes at SS, TT and FF
   * - ``rls_engine/rls_engine_port_budgets.csv``
     - Port budgets by port group, with the hold terms at FF and at SS
   * - ``howse_eq/howse_eq_spares.csv``, ``rls_engine/rls_engine_spares.csv``
     - Every spare cell of each level with its cell, group, lower-left corner,
       orientation and the metal change that uses it (empty if none), read
       from the routed DEF
   * - ``timing/flat_howse_eq_<mode>_<corner>.log`` and reports
     - Flat timing of both levels in both modes and in the capture run at
       SS and FF, with the budget margin of every partition port in its
       place, and the worst paths from ``scan_en`` in the capture run
   * - ``timing/sdc_roundtrip.txt``
     - Worst slack of each mode's SDC against its written-out copy
   * - ``howse_eq/howse_eq_eco_connections.csv``
     - Every pin that metal changes connect, with its net. It holds the
       header alone in release 1.3, which no metal change has touched
