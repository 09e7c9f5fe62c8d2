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
The top has 25,836 standard cells of its own (run R23) and each partition
36,618 (R20), none of them SLVT.

The partition's figures come from R20, the record run of release 1.1 at
commit 13f9131. R23 built the top again at commit 2d52908 around the
partition of R20, with the placement that clears its global routing
overflow, and the figures of the top and of flat timing come from R23. A
figure from any other run names it. The partition passes sign-off in R20
and the top in R23. Release 1.2 changes the top in its metal and via
layers alone (section Release 1.2). Its release build R26 signed off the
changed top, and every figure of this document stands for 1.2 too unless
that section gives another. Figures that depend on the SRAM model are
estimates, and the section Estimates below lists them.
The ports, handshakes, registers and resets are specified in Howse-EQ
interface, and here we give what the chip needs to place, time, power and
test the block.

.. image:: ../runs/howse_eq_r23_routed.png
   :width: 400

The picture shows the routed top of R23.

Place in the chip
=================

Coordinates are in um from the lower-left corner of the block's bounding
box. The northeast notch (x 270.702 to 529.416, y 248.670 to 508.950,
258.714 x 260.280 um) is left for the FFT, which must also sit beside the
capture-memory interface. The die is drawn as the L itself, so the block
puts no rows, supply grid or wires into the notch. The bin input pins lie on
the notch's inner vertical edge, facing the FFT, and the equalized outputs
leave on the west edge. Clocks, resets, APB and scan are on the south edge.
The outline and every pin are fixed by the floorplan, and R23 places them
exactly where release 1.0 had them.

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
R23's sign-off, and the latency limit is 24 cycles.

Clocks
======

``clk`` enters on the south edge at the foot of the west spine, and
``apb_pclk`` enters with the APB pins, 119 um east of it. ``clk`` runs on a
trunk of placed buffers up the west spine and along the trunk channel, on
M6 and M7, with a tap for each partition pair's clock pins and one for the
top's registers at each site. The partitions' taps are reached early by the
partition's insertion delay, so the top's registers and the partitions'
registers see an edge at about the same time. The taps are balanced at SS
and FF together, on a global route of the whole top with the trunk already
on the clock tree's non-default rule, so the balance prices the wires that
the router builds. The aim is that the mean arrivals of the nine ``clk``
register groups lie within 15 ps of each other at both corners. Flat timing
of R23 puts them within 8.4 ps at SS and 3.8 ps at FF.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register group
     - Mean arrival at SS (ps)
     - Mean arrival at FF (ps)
   * - ``u_engine0``, ``u_engine1``
     - 736.8, 737.1
     - 359.5, 359.8
   * - ``u_engine2``, ``u_engine3``
     - 735.8, 736.2
     - 360.2, 360.5
   * - ``u_engine4``, ``u_engine5``
     - 731.2, 731.3
     - 361.6, 361.7
   * - ``u_engine6``, ``u_engine7``
     - 728.8, 728.7
     - 359.1, 359.0
   * - The top's ``clk`` registers
     - 733.3
     - 357.9
   * - Spread of the nine means
     - 8.4
     - 3.8

The SRAM clock pins hang on the partition's register tree. ``apb_pclk`` has
a small tree of its own in the south strip.

The insertion delay of ``clk`` is given below for the rising edge, with the
on-chip variation derates applied (early for the minimum, late for the
maximum). The block column comes from flat timing of both levels together
over all register and SRAM clock pins (R23). The partition column is the
clock tree path of the partition's timing views of R20 at a 20 ps
transition on its clock pin. At TT only the top's typical view gives the
block's insertion delay, as its clock tree paths at a 20 ps transition on
``clk``. That was 405.8 to 451.0 ps in R16, on the layout of release 1.0.
Neither R20 nor R23 wrote views of the top, so the figure for release 1.1
comes with the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Corner
     - ``clk`` pin to the block's registers (ps)
     - Spread (ps)
     - Partition ``clk`` pin to its registers (ps)
   * - SS, 0.63 V, 100 C
     - 621.9 to 748.2
     - 126.3
     - 251.7 to 283.8
   * - TT, 0.70 V, 25 C
     -
     -
     - 182.1 to 204.7
   * - FF, 0.77 V, 0 C
     - 351.8 to 425.9
     - 74.1
     - 141.7 to 161.4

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
     - 257
     - ``apb_pclk``
     - 280.5 and 280.9

The flow stitched the partition's chains in R20 and the top's (16 and 17)
in R23, and they are counted there. At a 10 ns shift clock the longest
chain (16) takes about 43.9 us to load.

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
R23 every SE pin is reached from ``scan_en``, with the margins below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Count
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - SE of the scan flops
     - 39,967
     - +4,506.8
     - +44.0
   * - Test enable (SE) of the clock gates
     - 24
     - +4,527.7
     - +222.2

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

The notch holds no bumps. R23 lists the bumps from its routed DEF with the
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
     - 1.75% (12.2 mV) on the worse rail, R23
   * - Partition, pins to cells
     - 1%
     - 0.25% (1.8 mV), R20

The block draws 193.3 mW at the typical corner in the workload run of R23,
with each partition counted at the 22.9 mW of its own run in R20 (estimate,
see Estimates).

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
uncertainty and 8 ps of hold uncertainty. At these settings sign-off of R20
finds the partition meeting setup at SS by 44.2 ps and hold at FF by
10.2 ps, and sign-off of R23 finds the top meeting them by 41.0 ps and
10.0 ps. Flat timing of both levels together meets setup at SS by 19.6 ps
and hold at FF by 10.1 ps in the functional mode (R23), and every partition
port keeps its budget in all eight places in both modes and in the capture
run. The table gives the worst margin of each port group over the eight
places in R23, setup at SS and hold at FF, in the functional mode and for
the scan groups in the mode that times them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Group
     - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``bc``
     - ``func``
     - +485.2 (``u_engine4``)
     - +43.0 (``u_engine3``)
   * - ``cfg``
     - ``func``
     - +538.1 (``u_engine2``)
     - +48.7 (``u_engine6``)
   * - ``rst``
     - ``func``
     - +94.6 (``u_engine6``)
     - +119.3 (``u_engine2``)
   * - ``rt``
     - ``func``
     - +312.9 (``u_engine4``)
     - +42.3 (``u_engine7``)
   * - ``scan_in``
     - ``shift``
     - +1,281.7 (``u_engine3``)
     - +31.4 (``u_engine0``)
   * - ``scan_out``
     - ``shift``
     - +1,196.1 (``u_engine3``)
     - +20.9 (``u_engine0``)
   * - ``scan_en``
     - capture
     - +1,018.5 (``u_engine3``)
     - +122.2 (``u_engine0``)

The returns (``rt``) are held to a hold term of 30 ps at FF in flat timing,
while the partition's views gave their earliest change about 60 ps after
the partition's mean clock in R18. The top's flow therefore gives the paths
through the returns and the scan outputs a minimum delay before its hold
repair, so that repair pads them to the budget and not to the views. In
R23 the returns keep between 42.3 ps (``u_engine7``) and 45.2 ps
(``u_engine3``) at FF in the eight places.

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
um and its orientation. In R23 the spare check found all of them at exactly
these places, in the routed top of R23 and the routed partition of R20,
with every input tied and no output loaded, and the 96 spare flops of a
partition and the 60 of the top with their clocks tied. In release 1.2
(R26) 11 of the top's spares are used as the change's table lists, and
every other spare is still as planned. ``make handoff``
writes the same lists from the routed DEFs as ``howse_eq_spares.csv`` and
``rls_engine_spares.csv``.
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

Release 1.2 adds one status bit, ``STATUS.ERR_NEW`` (bit 3), as a change in
metal on the routed top of release 1.1. Software reads it to tell whether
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

No cell of release 1.1 is added, removed, moved or resized, and the
partition is unchanged. The change takes 11 spare cells of the top from
groups ``t21`` and ``t13`` and moves the D pin of one register,
``u_apb_regs.apb_prdata[3]``, onto the new read path. The table below gives
every pin that the change connects, with its net. Nets named ``eco_*`` are
new. It is ``flow/howse_eq/spares_used.csv``, which the change's stage reads
and the spare check holds the layout to, and the hand-off carries it as
``howse_eq_eco_connections.csv``.

.. csv-table:: Pins that release 1.2 connects (``flow/howse_eq/spares_used.csv``)
   :file: ../flow/howse_eq/spares_used.csv
   :header-rows: 2

The new register is the flop ``spare_t21_dff_0``. Its clock pin is on the
leaf net ``clknet_leaf_3_apb_pclk`` of the ``apb_pclk`` tree, and its reset
is synchronous, from the APB reset that ORDER_ERR and the ERRPOW registers
use.

The flop is on no scan chain, as every register that a metal change adds.
The scan test therefore does not cover it or its next-state logic (the
seven cells of group ``t21`` in the table), and its state in a capture
cycle is whatever the last functional cycles left. The read path in
``t13`` feeds ``apb_prdata[3]``, which is on chain 17. A pattern that
captures into ``apb_prdata[3]`` with a read of STATUS in its capture cycle
sees that unknown state, so a test program must treat that bit as unknown
there, or write STATUS with bit 3 set and clock once before capture.
Patterns of release 1.1 that do not read STATUS in their capture cycle
capture the same values as before.

The change rerouted 22 nets, the 11 of 1.1 whose pins it joins or leaves
and the 11 new ones, incrementally on 1.1's routed top, and the rest of
the wiring stayed as it was. The GDS of 1.2 differs from 1.1's in these
masks alone, from ``scripts/mask_list.py``, which compares the two files
layer by layer (run R26). Every base layer, M1 and the layers above M7 are
unchanged, so a mask set of 1.1 takes the new change with these 12 masks.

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

- Both levels start detailed routing with no global routing overflow (the
  top in R23, the partition in R20), but the top's margin is small: its
  fullest gcells are at 97 to 99% of what detailed routing can fill, in the
  west spine, and in one of five trial builds with a changed placement seed
  one edge was left 1 track over. A later change to the top's placement
  may bring an edge back; the route overflow check then fails.
- No constraint limits the slew on the clock paths, so the clock-pin slew is
  judged by sign-off's clock check alone.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins and extracted no device. At the top the
  partitions were traced to their pins only.
- DRC ran on a sample of windows. Markers in rules that the kit's stock
  blocks break too are not judged.
- Equivalence of the netlists with the RTL was proved with ``scan_en`` and
  ``scan_mode`` at 0 and without the scan outputs. The chains are checked by
  shift simulation of all 18 chains, on the routed netlists of R14 and on
  the placed netlists with the spares in R19. Neither R20 nor R23 ran a
  shift simulation.
- Some mutants of the testbench's draws survive. They are argued harmless
  from simulation traces and reading, and a proof attempt settled none.
- The metal change of release 1.2 is covered by equivalence with the
  patched RTL and by the testbench, including a gate-level run of it in
  sign-off. Its register and next-state logic are not covered by the scan
  test (section Release 1.2).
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
  are listed by cell in that run. R23 has 13,301 such pins (965 in the
  top and 1,542 in each partition), whose hold paths were not traced one by
  one. Its worst hold slack at FF is +10.1 ps over all paths.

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
     - Port budgets by port group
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
   * - ``howse_eq/howse_eq_mask_list.csv``
     - The GDS layers whose shapes differ from release 1.1, with the area of
       the difference, metal and via layers alone
   * - ``howse_eq/howse_eq_eco_connections.csv``
     - Every pin that release 1.2's change connects, with its net
