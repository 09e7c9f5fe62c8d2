====================
Howse-EQ integration
====================

Howse-EQ (``howse_eq``) is the frequency-domain RLS equalizer of one core
pair. It takes 512-bin frames from the FFT, runs one 4x4 complex RLS step on
every bin and returns the equalized outputs in bin order. The block is an
L-shaped hard macro of 534.222 x 508.950 um in ASAP7 with a core clock of
1 GHz. Eight hardened partitions (``rls_engine``, ``u_engine0`` to
``u_engine7``) do the arithmetic, and the top's own logic between them holds
the bin input and output, the APB registers and the error-power monitors.
Each partition has 37,103 standard cells, taps and fill aside, and 3,437 of
them (9.3%) are SLVT (flat timing of R34). The top has 19,846 standard cells
of its own, and 341 of them (1.7%) are SLVT (flat timing of R43, and the
same in the threshold voltage mix of R44).

Release 1.7 (commit 50f34e3) is release 1.6 with the top laid out again on
a mended clock tree. Each clock gate at the junction hangs on a clock tap
of its own (section Clocks), and the top's hold repair after detailed
routing keeps the flow's setup margin of 35 ps, as the repair behind global
routing does. The RTL, the partition and its layout, the floorplan,
outline, pins, bumps, supply grid, clocks, modes and partition budget
groups are those of release 1.6.

Release 1.6 (commit 3602126) is release 1.5 with the two clock-domain
crossings mended after a reset. After its own reset, the receiving side of
each crossing takes no word that was sent before its release, and the core
raises its request for the control values only after that wait. The walk
after a core reset therefore runs with the values that the registers hold
when the first crossing that the core takes after its release starts,
writes made during the reset included (section Resets). The top gained
seven registers for this.

Every figure names the run that made it. The record run R43 lays out the
top from commit 05b7c64 (GDS MD5 0ff64e46a1c20d516f7c788c208e0e2a) and
signs off both levels with the configurations ``rls_engine_1ghz`` and
``howse_eq_1ghz``. Flat timing in the functional mode and the sign-off
figures come from it. The release build R44 makes the same top layout
again from a clean checkout of commit 50f34e3, and the shift and capture
runs, the timing views, the hand-off, the power breakdown by kind, the
threshold voltage mix, the scan shift simulation and the spare check come
from it. The partition's layout is that of release 1.4, byte for byte (GDS
MD5 dc7e05b85d3485e883214550ebaa1b2a), so its views, the clock offsets of
its views and its own figures are those of R34 and R35.

Release 1.5 (commit 54dfb68) is the 1 GHz grade on the floorplan that
releases 1.6 and 1.7 keep, with the outline of release 1.4 changed (section
Place in the chip). Its top is layout D of run record R38, signed off in R39
and built in R40. Release 1.4 (commit 9091bf9) is the same grade in release
1.3's outline, signed off in R34 and built for release in R35. The 850 MHz
grade is release 1.3 (commit de2d5e3), which is built and signed off from
its own commit with the configurations ``rls_engine`` and ``howse_eq``.
Release 1.2 changed the top of release 1.1 in its metal and via layers
alone, and the section Release 1.2 keeps that change as it was. Figures that
depend on the SRAM model are estimates, and the section Estimates below
lists them. The ports, handshakes, registers and resets are specified in
Howse-EQ interface, and here we give what the chip needs to place, time,
power and test the block.

Release 1.4 changed only the period of ``clk`` at the block's pins. The bin
inputs keep their 470 ps and the outputs their 590 ps outside the block as
absolute figures, so the timing that the FFT and the consumer see at the
pins is the same as with release 1.3. Inside the partitions each SRAM's
clock passes a clock gate on the SRAM's own enable, whose test enable
is driven from ``scan_en``, and timing repair may use SLVT cells. In the
top the clock gates hang on clock taps of their own (section Clocks). The
clock gates of release 1.3 on the register banks that load rarely stay at
both levels. The partition's returns (``rt``) and scan outputs still
guarantee a minimum time from the partition's clock to their change, which
its own sign-off checks, so the top pads these paths only beyond that
guarantee (section Views and corners). In the partition's port budget the
share of ``scan_en`` in the func column is 40% instead of 60%. Both
sign-off modes hold ``scan_en`` constant, so this share binds only the
flow's constraints and the views.

Release 1.5 changed the top's layout and kept its function, and releases
1.6 and 1.7 keep that layout's floorplan. The west spine is 30.780 um wide
instead of 21.978 um and the trunk channel 22.008 um instead of 18.024 um,
and the room comes from the southeast spine, the south strip and a larger
bounding box. The registers of the pair stages
stand in nine lanes across each spine. The gather keeps the merge of pairs
1 and 2 as nets of its own, with no change of function, so that the merge
sits beside pair 1's return registers and one return bus runs down the
spine below it. Global placement sees partial blockages over the bus
channels, and the top's hold repair runs again after detailed routing on
extracted wires. These changes kept every bus channel within 90% of what
detailed routing can fill on the global route of run record R36's plan
build. The port delays are those of release 1.4, and the pins moved with
the outline (section Place in the chip).

.. image:: ../runs/howse_eq_r43_routed.png
   :width: 400

The picture shows the routed top of release 1.7 from the record run R43.
Its placed DEF is that of release 1.6 (R41) byte for byte, and the two
differ from the clock tree on. Release 1.5's top (layout D of R38) has the
same floorplan, partitions and channels, with other cell places and wires.

Place in the chip
=================

Coordinates are in um from the lower-left corner of the block's bounding
box, which is 534.222 x 508.950 um (271,893 um2). The northeast notch
(x 279.504 to 534.222, y 242.190 to 508.950, 254.718 x 266.760 um, 24.99%
of the box) is left for the FFT, which must also sit beside the
capture-memory interface. The L itself covers 203,944 um2. The die is drawn
as the L itself, so the block puts no rows, supply grid or wires into the
notch. The bin input pins lie on the notch's inner vertical edge, facing
the FFT, and the equalized outputs leave on the west edge. Clocks, resets,
APB and scan are on the south edge. The outline and every pin are fixed by
the floorplan.

The notch of release 1.4 was x 270.702 to 529.416 and y 248.670 to
508.950 (258.714 x 260.280 um). Release 1.5's notch is 4.0 um narrower and
6.5 um taller. Its inner edge moved 8.8 um east and its floor 6.5 um down,
and the block's east edge lies 4.8 um further east. An FFT placed to
release 1.4's notch would overlap the block's column channel along the
notch by 8.8 um. Its west side must move 8.8 um east, and an FFT that
filled the old notch must lose 4.0 um of width. It may reach 6.5 um lower
than before. The ``bin_in`` pins moved with the inner edge and the floor,
8.8 um east and 6.5 um down, so the FFT's bin wires must be drawn again to
the places in section Signal pins.

Release 1.5 keeps every pin on its edge, on its layer and in its order,
and moves the pins with the new outline. The ``bin_in`` pins keep their
distance from the notch floor, the outputs stay centred on the trunk
channel, ``clk`` and its neighbours on the west spine, the APB pins on the
column channel and the east scan pins on the southeast spine. Every pin
place of release 1.5 in this guide comes from the placed DEF of its
release build R40, where the pins are final, and the moves compare it with
the hand-off DEF of R35. Releases 1.6 and 1.7 keep them, and the placed
DEF of R43 has every pin at the same place.

.. list-table::
   :header-rows: 1
   :widths: 50 10 14 26

   * - Pins
     - Count
     - Edge
     - Move from release 1.4 (um)
   * - ``bin_in_*``
     - 204
     - notch
     - 8.802 east, 6.480 down
   * - ``eq_out_*``
     - 139
     - west
     - 1.968 down
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - 4
     - south
     - 4.416 east
   * - APB, with ``apb_pclk`` and ``apb_presetn``, and the scan pins of
       chains 0 to 11, 16 and 17
     - 111
     - south
     - 8.784 east
   * - Scan chains 12 to 15
     - 8
     - south
     - 6.816 east

The partitions stand in three rows on the west and one row in the
southeast arm, each with its port edge facing a spine. The table gives
each instance's lower-left corner and orientation from the placed DEF of
R40, and R43's is the same. A partition's 442 ports lie on M4 on its port
edge, from 10.9 to 141.4 um above its lower edge, as in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 18 24

   * - Instance
     - Lower-left corner
     - Orientation
     - Port edge x
     - Move from release 1.4 (um)
   * - ``u_engine0``
     - 149.148, 18.000
     - R0
     - 149.148
     - 8.802 east, 3.984 down
   * - ``u_engine1``
     - 0, 18.000
     - MY
     - 118.368
     - 3.984 down
   * - ``u_engine2``
     - 149.148, 192.288
     - R0
     - 149.148
     - 8.802 east
   * - ``u_engine3``
     - 0, 192.288
     - MY
     - 118.368
     - none
   * - ``u_engine4``
     - 149.148, 356.544
     - R0
     - 149.148
     - 8.802 east
   * - ``u_engine5``
     - 0, 356.544
     - MY
     - 118.368
     - none
   * - ``u_engine6``
     - 279.504, 18.000
     - MY
     - 397.872
     - 8.802 east, 3.984 down
   * - ``u_engine7``
     - 415.854, 18.000
     - R0
     - 415.854
     - 4.806 east, 3.984 down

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
     - notch, x 279.504, y 244.4 to 283.2, M4
     - ``clk``
     - 470 in
   * -
     - ``bin_in_ready`` out
     - notch, y 244.236, M4
     - ``clk``
     - 590 out
   * - Equalized output
     - ``eq_out_valid``, ``eq_out_index[8:0]``, ``eq_out_data[127:0]`` out
     - west, y 174.8 to 187.9, M4
     - ``clk``
     - 590 out
   * -
     - ``eq_out_ready`` in
     - west, y 174.684, M4
     - ``clk``
     - 470 in
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]`` in
     - south, x 258.2 to 275.8, M5
     - ``apb_pclk``
     - 4,500 in
   * -
     - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - south, x 276.2 to 288.9, M5
     - ``apb_pclk``
     - 4,500 out
   * - Clocks
     - ``clk``, ``apb_pclk``
     - south, x 133.596 and 257.388, M5
     -
     -
   * - Resets
     - ``rst_n``, ``apb_presetn``
     - south, x 133.212 and 257.772, M5
     -
     - see Resets
   * - Test controls
     - ``scan_en``, ``scan_mode``
     - south, x 133.980 and 134.364, M5
     -
     - static, see Scan
   * - Scan data
     - ``scan_in[17:0]`` in, ``scan_out[17:0]`` out
     - south, see Scan
     - see Scan
     - 4,500, shift mode only

The FFT thus has 470 ps from the edge to the bin input pins, and the outputs
are valid 410 ps after the edge, which leaves 590 ps to the receiving side.
``clk`` runs at 1.000 ns and ``apb_pclk`` at 10 ns, and the two are
asynchronous. Each data port belongs to one of them, and the block crosses
between them inside, with four-phase handshakes.

With the block empty and ``eq_out_ready`` high, the output of a bin taken at
edge n is presented from edge n+22 on. Bins offered in order, one every 5
cycles, are taken as offered. Both figures come from the workload run of
R43's sign-off, and the latency limit is 24 cycles.

Clocks
======

``clk`` enters on the south edge at the foot of the west spine, and
``apb_pclk`` enters with the APB pins, 124 um east of it. ``clk`` runs on a
trunk of placed buffers up the west spine and along the trunk channel, on
M6 and M7, with a tap for each partition pair's clock pins and one for the
top's registers at each site. The top's clock gates have taps of their own.
The single gate of each pair stage has its tap at the site. At the
junction the eleven gates (the two skid entries, the ingress's broadcast
registers and the eight gather slots) each have a tap beside the gate, and
all eleven are fed from one buffer at the site, so pads that every gate
needs go in front of that buffer and the rest in front of each gate's tap.

The partitions' taps are reached early by the mean clock arrival of the
partition's registers, so the top's registers and the partitions'
registers see an edge at about the same time. Behind the
partition's clock gates that mean no longer lies in the middle of the
clock tree paths of its timing view, so the session that writes each view
also writes the offset of the mean from that middle, and the balance adds
it. In R34's views the offset is +80.5 ps at SS, +54.9 ps at TT and
+14.4 ps at FF. An integrator must add each corner's offset, from the
``.clock`` file beside the view, to the derated middle of that same
corner's clock tree arcs at the partition's clock pin slew, and never mix
views and offsets of two releases: 1.3's offset with 1.4's arcs would put
the partitions about 44 ps late at SS. Releases 1.5 to 1.7 have the
partition views and offsets of release 1.4. The offset grew from +36.5 ps
at SS in 1.3 because the SRAM clock gates clock the SRAMs, which set the
earliest arc, 59 ps earlier; the partition's mean moved by 0.1 ps (R37).

The taps are balanced at SS and FF together, on a global route of the whole
top with the trunk already on the clock tree's non-default rule, so the
balance prices the wires that the router builds. The sizing passes of the
balance minimize the spread from the earliest to the latest tap plus each
tap's mean distance from the average at SS and FF, which also pulls the
taps in between towards the average. A gate's tap is balanced to the other
taps like any tap, and the gate of each pair stage is placed among the
stage's registers, so the registers behind a gate see the edge with the
other registers of their site. At FF, on R43's routed top timed alone, the
registers behind the junction's gates are clocked at 377.6 to 382.0 ps on
average, gate by gate. The ingress's broadcast registers (``bc_x`` and
``bc_ref``) come at 382.2 and 382.0 ps and the skid entries that feed them
at 379.2 and 380.9 ps. The pair stages' register taps, which capture the
returns, come a few ps after their partitions at FF (section Known limits
and open items).

The aim is that the mean arrivals of the nine ``clk`` register groups lie
within 15 ps of each other at both corners. Flat timing of R43 puts them
within 3.7 ps at SS and 4.8 ps at FF. Sign-off holds each port register of
the top within 5% of the period (50 ps) of the mean arrival of the top's
registers, and in R43 the worst (an entry register of the ingress) lies
5.6 ps from it at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register group
     - Mean arrival at SS (ps), R43
     - Mean arrival at FF (ps), R43
   * - ``u_engine0``, ``u_engine1``
     - 776.2, 776.6
     - 374.7, 375.1
   * - ``u_engine2``, ``u_engine3``
     - 778.7, 779.0
     - 374.5, 374.8
   * - ``u_engine4``, ``u_engine5``
     - 778.7, 779.0
     - 377.3, 377.6
   * - ``u_engine6``, ``u_engine7``
     - 776.2, 776.1
     - 376.2, 376.1
   * - The top's ``clk`` registers
     - 779.8
     - 379.3
   * - Spread of the nine means
     - 3.7
     - 4.8

Each SRAM's clock passes a clock gate (``ICGx4``) on the SRAM's own enable
inside the partition, with its test enable on ``scan_en``, so the macro
sees an edge only in the cycles that access it. The gate is fed from a
copy of a buffer of the partition's free-running tree, chosen by its
arrival so that the SRAM's clock pin lands about 50 ps before the
registers' mean at FF (Howse-EQ specification, section Release 1.4: the
1 GHz speed grade), which meets the SRAM's 50 ps input hold. In the
layout that R34 signs off, the three SRAMs of the partition land at 99.6 to
106.0 ps at FF against their target of 103.2 ps, with a clock slew of at
most 78.1 ps at SS (R33). ``apb_pclk`` has a small tree of its own in the
south strip.

The insertion delay of ``clk`` is given below for the rising edge, with the
on-chip variation derates applied (early for the minimum, late for the
maximum). The block column comes from flat timing of both levels together
over all register and SRAM clock pins (release build R44). Its earliest
pins are SRAM clocks, which the partition clocks ahead of its registers.
Its latest is a register of a gather slot at SS and a MAC register of
``u_engine5`` at FF. In release 1.6 (R42) the block spread over 542.9 to
795.1 ps at SS and 309.9 to 450.1 ps at FF. The partition column is the
clock tree path of the partition's timing views of R34 at a 20 ps
transition on its clock pin. Behind the clock gates these paths spread
over 150.5 ps at SS, against 115.3 ps in release 1.3 (R30) and 32.1 ps in
R20. At TT only the top's typical view gives the block's insertion delay,
as its clock tree paths at a 20 ps transition on ``clk``. In the typical
view of the release build R44 they are 417.3 to 536.4 ps for the rising
edge (413.6 to 542.8 ps in release 1.6's view of R42).

.. list-table::
   :header-rows: 1
   :widths: 22 34 14 30

   * - Corner
     - ``clk`` pin to the block's registers (ps), R44
     - Spread (ps), R44
     - Partition ``clk`` pin to its registers (ps)
   * - SS, 0.63 V, 100 C
     - 548.6 to 786.2
     - 237.6
     - 170.4 to 320.9
   * - TT, 0.70 V, 25 C
     -
     -
     - 124.6 to 230.1
   * - FF, 0.77 V, 0 C
     - 312.1 to 446.4
     - 134.3
     - 97.6 to 180.4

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
with the programmed register values, which the APB registers keep. Registers
may be written while ``rst_n`` is low. The walk after it uses the values
that they hold when the first crossing that the core takes after its
release starts.
``apb_presetn`` alone returns the registers to their reset values and sends
them to the core as an ordinary change at the next frame boundary, so
traffic goes on, and error powers or an order error that were crossing
when it came are dropped. Howse-EQ interface (section Resets) gives the full
effects.

Each reset must be held for at least four ``apb_pclk`` cycles (40 ns) with
both clocks running at their functional periods. With ``clk`` at 10 ns, as
in shift mode, it must be held for seven ``apb_pclk`` cycles (70 ns). A
shorter reset, or one with a clock stopped, can leave a clock-domain
handshake with a stale level, and its outcome is not specified. The
constraints bound each reset pin to one period of its clock (1,000 ps for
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
     - 151.2 to 160.0
   * - 12 to 15
     - partitions 6 and 7
     - 2,207 (c = 0), 2,208 (c = 1)
     - ``clk``
     - 405.6 to 408.3
   * - 16
     - the top's ``clk`` flops, the pair stages' among them
     - 4,394
     - ``clk``
     - 160.4 and 160.8
   * - 17
     - the top's ``apb_pclk`` flops
     - 261
     - ``apb_pclk``
     - 289.3 and 289.6

The flow stitches the chains of both levels in the layout. The scan shift
simulation of release 1.7's release build R44 traced and shifted all 18
chains on the routed netlists with the lengths above (39,975 scan flops,
none unknown after 8,788 shift cycles). The seven registers that release
1.6 added are on the top's chains, four on chain 16 and three on chain 17,
which had 4,390 and 258 flops in releases 1.3 to 1.5, so scan patterns
of 1.5 must be generated again. Release 1.7's chains are stitched on the
placement of release 1.6, whose placed DEF it has byte for byte. The top's chains take the flops
behind one clock gate in a row. Chain 17 holds the ``STATUS.ERR_NEW``
register too, as it has since release 1.3. At a 10 ns shift clock the
longest chain (16) takes about 43.9 us to load.

There are two modes. In operation ``scan_en`` and ``scan_mode`` are both
held low. In shift mode both are held high and both clocks run at 10 ns
(100 MHz). ``scan_en`` selects the scan input of the flops and also opens
the clock gates, the SRAMs' among them, so all flops shift and every SRAM
sees each edge. ``scan_mode`` makes each reset pin drive its domain
directly, bypassing its synchronizer, so a reset release takes effect at
the next edge of the domain's clock. The tester
holds both resets inactive while shifting. The constraints hold each
control constant for a whole mode, so neither is timed as a signal.

The ``scan_en`` tree is timed by a capture run of flat timing instead. It
runs at the shift clock with ``scan_mode`` at 1 and ``scan_en`` free. In
R44 every SE pin of a scan flop and every test enable of a clock gate, the
SRAM gates' included, is reached from ``scan_en``, with the margins below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Pins
     - Count
     - Setup at SS (ps), R44
     - Hold at FF (ps), R44
   * - SE of the scan flops
     - 39,975
     - +4,594.6
     - +22.3
   * - Test enable (SE) of the clock gates
     - 647
     - +4,564.8
     - +171.4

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

The notch holds no bumps. Release 1.5's straps lie at the x of release
1.4's, and its notch floor falls between the same two rows of bumps, so
the pattern and the counts are unchanged. R43's sign-off feeds the drop
analysis at 375 points on VDD and 400 on VSS, five for each bump of the
counts above, and the drop figures below hold for bumps at these points.

The static IR-drop limit is 3% per rail, shared between the levels because
their drops add. Every drop figure is in percent of the 0.7 V nominal
supply, as the drop analysis reports it. The top gets 2% (14.0 mV) from the
bumps to the partition supply pins and a partition 1% (7.0 mV) from its pins
to its cells. The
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
     - 1.21% (8.5 mV) on the worse rail (VSS), R43
   * - Partition, pins to cells
     - 1%
     - 0.23% (1.6 mV) on the worse rail (VSS), R34

In the workload run at 1 GHz the block draws 129.25 mW at the typical
corner (R43). This is an estimate (section Estimates),
against the goal of at most 165.5 mW, which release 1.3 draws at 850 MHz
(R29). Each partition counts with the 15.3 mW of its own run (R34), which
leaves 6.96 mW to the top's own cells (R43).
The SRAM clock gates take a partition down from the 20.0 mW of release 1.3
at 850 MHz (R29), although its clock runs faster. The table gives the
partition's power and the top's own by kind at TT on the workload at 1 GHz
(power breakdown of the release build R44; the partition's figures are
those of R34, whose layout it is, and R44 gives the same).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Kind
     - Partition (mW)
     - Top's own (mW)
   * - Clock network
     - 1.760
     - 2.589
   * - Register clock pins
     - 2.317
     - 2.539
   * - Register data
     - 0.789
     - 0.505
   * - Combinational logic
     - 5.950
     - 1.317
   * - SRAM, with an allowance of 1.2 mW for each of the three
     - 4.423
     - -
   * - Leakage of standard cells
     - 0.047
     - 0.009
   * - Total
     - 15.286
     - 6.959

Against release 1.6 (7.019 mW, R42) the top's own cells draw 0.060 mW
less. The clock network draws 0.086 mW more, and its tree has 36 trunk
buffers and 256 pads against 35 and 238 (R43, R41). The register clock
pins draw 0.066 mW less, and the combinational cells, with 2,768 hold
buffers in place of 3,061, draw 0.062 mW less.

The SLVT cells raise the standard-cell leakage. Summed from the kit's
Liberty without state dependence, it is 0.068 mW in a partition at TT and
0.493 mW at SS (threshold voltage mix of R33, on the partition layout that
R34 signs off). The top's own cells leak 0.010 mW at TT and 0.092 mW at
SS, and the whole block 0.554 mW at TT and 4.033 mW at SS (threshold
voltage mix of R44). The power breakdown weighs the cells' states and gives
a partition 0.047 mW at TT.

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
uncertainty and 8 ps of hold uncertainty. At these settings sign-off finds
the partition meeting setup at SS by 55.9 ps and hold at FF by 10.6 ps
(R34, and the same in R39, R41 and R43). It finds the top meeting them by
43.5 ps and 12.0 ps (R43). Flat timing of both levels together meets setup
at SS by 43.5 ps and hold at FF by 10.7 ps in the functional mode (R43), so
the flat hold margin meets its target of 10 ps. The worst flat hold path at
FF is a scan link inside each partition. Every partition port keeps its
budget in all eight places in both modes and in the capture run (R43 for
the functional mode, R44 for the others). The table gives the worst margin of
each port group over the eight places, setup at SS and hold at FF, in the
functional mode and for the scan groups in the mode that times them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Group
     - Run
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``bc``
     - ``func``, R43
     - +424.2 (``u_engine1``)
     - +50.9 (``u_engine6``)
   * - ``cfg``
     - ``func``, R43
     - +396.0 (``u_engine3``)
     - +56.0 (``u_engine0``)
   * - ``rst``
     - ``func``, R43
     - +176.5 (``u_engine7``)
     - +168.0 (``u_engine0``)
   * - ``rt``
     - ``func``, R43
     - +326.5 (``u_engine3``)
     - +10.5 (``u_engine1``)
   * - ``scan_in``
     - ``shift``, R44
     - +1,025.5 (``u_engine4``)
     - +29.3 (``u_engine0``)
   * - ``scan_out``
     - ``shift``, R44
     - +1,003.8 (``u_engine4``)
     - +46.2 (``u_engine0``)
   * - ``scan_en``
     - capture, R44
     - +1,120.0 (``u_engine2``)
     - +147.1 (``u_engine6``)

The partition guarantees that its returns (``rt``) and scan outputs keep
their old value for 60 ps after its mean clock arrival at FF and for
100 ps at SS. These are the hold terms of the two groups in the port
budgets, and the hand-off's budget table gives both. The partition's own
sign-off checks each term at its corner as an output hold requirement, and
its hold repair pads the outputs that need it. In R34 the SS sign-off meets
the 100 ps term with +92.6 ps of slack on ``rt_init_done``. In release 1.2 the
term was 30 ps at every corner, well short of the time for which the
returns actually kept their value, so the top padded these paths for time
that the partition already gave. The top's flow now gives each path from a
return or a scan output a minimum delay of what the term leaves open, plus
a cushion of 20 ps, and its hold repair pads only the ends that miss its
margin of 14 ps. Release 1.4 had a cushion of 6 ps. On release 1.5's
floorplan the worst return kept only +3.1 ps at FF in flat timing with
6 ps and +7.2 ps with 15 ps (R38), hence the 20 ps. The repair runs after
the clock tree and again after detailed routing, on extracted wires. The
repair after detailed routing keeps the flow's setup margin of 35 ps, as
the one behind global routing does. Without that margin its pads on this
clock tree took flat setup at SS down to +8.4 ps at ``eq_out_data[49]``
(run record R43). Flat timing checks the terms at both corners. Every
return and scan output meets them, those at SS by at least 24.5 ps (R43
and R44). At FF the returns keep between +10.5 ps
(``u_engine1``) and +21.3 ps (``u_engine5``) of hold margin in the eight
places, which meets the target of 10 ps (R43).

The SDC of each mode stands alone, with each delay written as a number, and
the two modes are timed apart. ``func`` times operation with ``scan_en`` and
``scan_mode`` at 0, ``clk`` at 1.000 ns and ``apb_pclk`` at 10 ns. ``shift``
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
of the block without a register between. The arrival at which each SRAM's
clock gate is fed and the bound on the slew at the SRAM's clock pin come
from the same view, so the SRAM clock figures of section Clocks are
estimates too. The SRAM's power comes from its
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
um and its orientation. The top's plan was generated for release 1.5's
outline, which releases 1.6 and 1.7 keep, and the partition's is that of
release 1.4. The lists that the hand-off of the release build R44 reads from
the routed DEFs of both levels hold every spare at exactly these places (420
at the top, 672 in the partition), and none of them is used by a change.
Release 1.7 is a full-layer build, so its table of used spares holds the
header alone. The spare check of the routed levels, which also finds every
input tied, no output loaded and the spare flops' clocks tied (the 96 of a
partition and the 60 of the top), passed on release 1.7's release build
(R44). The 11 spares that release 1.2's change used (section Release 1.2)
belong to that release only. ``make handoff`` writes the same lists from the
routed DEFs as ``howse_eq_spares.csv`` and ``rls_engine_spares.csv``.
Partition spares are given in the partition's own coordinates. In an
instance placed R0 at (X, Y), a cell at (x, y) lies at (X + x, Y + y). In
one placed MY, it lies at (X + 118.368 - x - w, Y + y), where w is the
cell's width, and N and FS become FN and S. The partitions' places are given
in section Place in the chip.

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

Releases 1.3 to 1.7 keep the bit and its function, but as full-layer
builds from RTL that holds the bit, not as a change in metal. In each of
them the ERR_NEW register is an ordinary flop of the APB registers on
chain 17, and no spare is used.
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
releases 1.3 to 1.7, whose scan chains hold the register.

The change rerouted 22 nets, the 11 of 1.1 whose pins it joined or left
and the 11 new ones, incrementally on 1.1's routed top, and the rest of
the wiring stayed as it was. The GDS of 1.2 differs from 1.1's in these
masks alone, from ``scripts/mask_list.py``, which compares the two files
layer by layer (run R26). Every base layer, M1 and the layers above M7 are
unchanged, so a mask set of 1.1 took the change with these 12 masks.
Releases 1.3 to 1.7, as full-layer builds, need a full mask set.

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

Release 1.7 meets every target that sign-off and flat timing check in R43.
Flat hold at FF is +10.7 ps against 10 ps, and the returns keep at least
+10.5 ps of hold margin at FF in flat timing. The top has 2,768 hold buffers
against at most 2,950, 2 from the repair behind the clock tree, 2,706 from
the one behind global routing and 60 from the one after detailed routing.
Every bus channel of the top keeps its fullest 2.3 um square within 90% of
what detailed routing can fill on the global route (west spine 83.7%, trunk
84.3%, column channel 87.3%, southeast spine 65.0%), and neither level
starts detailed routing with overflow (R43). ``make signoff`` checks every
bus channel of the release top's global route against 90% and fails above
it.

Three items stay open at sign-off. Two concern the mutant draws and are
given below with the other limits of the checks. The third is the build
option with three MAC units, which retires a bin up to three cycles late
and takes 4.19 cycles a bin against the 4 that the requirements give for
that option. The released block has two MAC units in each partition, so
the option does not affect it. The following weaknesses of release 1.7
were found and left, and the rest of the list gives the limits of the
checks.

- At the clock tree stage the pair stages' register taps, which capture
  the returns, come 3.4 to 4.7 ps after their partitions at FF, because
  the taps' pads follow SS and the top's register taps and the partitions'
  trees do not scale alike from SS to FF. Pair 3's returns
  (``u_stage3.root_rt_y``) are clocked 6.4 ps after their partitions in
  flat timing and take 185 hold buffers, against 160 in release 1.5 (R43).
- The scan shift into the gather's output register (``eq_out_data``)
  takes 63 hold buffers, against 28 in release 1.5. They follow the spread
  of that register's own tree below the junction's register tap (377.9 to
  380.9 ps at FF), which the clock tree builder lays out and the flow
  leaves as it is (R43).
- The top's hold buffers vary from build to build. Five builds of release
  1.7 with a changed placement (placer seeds 2 to 5 and a target density
  of 0.55) inserted 2,387 to 2,877 behind global routing, against 2,706 in
  the released layout (R43). These builds stop after global routing, so
  their full counts were not taken. None of them overflowed, and every bus
  channel stayed within 87.7%.
- An order error that comes while a dropped error-power crossing is open
  waits in the core and is sent by the next crossing, so it still sets
  ORDER_ERR after the APB reset (Howse-EQ interface, section Resets).
- No spare group stands inside the west spine's fullest band
  (y = 140 to 160 um). A metal-only change of two bits that cross the band
  was made on a copy of release 1.7's routed top. It changed M2 to M7 and
  V1 to V6 alone, routed with no router violation, was proved equivalent
  to the base, met flat timing as the base does and passed sign-off's DRC
  on the windows that DRC samples. Its inverters came from the nearest free
  spare groups, 8.2 and 20.9 um outside the band, and their nets cross it
  (R43).
- The resets case of the testbench places its crossings for a ``clk`` of
  1.176 ns. At 1.000 ns its group of a core reset 0 to 10 ns after four
  writes passes on release 1.5's RTL too, so that group tests the mend at
  1.176 ns only, and at 10 ns the case does not hold.
- One layout of release 1.5 (layout B of R38) read +4.5 ps of flat setup at
  SS, which was not traced before the next layout replaced it. Release 1.7
  reads +43.5 ps (R43).
- No constraint limits the slew on the clock paths, so the clock-pin slew is
  judged by sign-off's clock check alone.
- The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins and extracted no device. At the top the
  partitions were traced to their pins only.
- DRC ran on a sample of windows. Markers in rules that the kit's stock
  blocks break too are not judged.
- Equivalence of the netlists with the RTL was proved with ``scan_en`` and
  ``scan_mode`` at 0 and without the scan outputs. In R34 sign-off's check
  of the partition's synthesized netlist against the RTL proved the next
  state of 4,082 of its 4,418 registers. The other 336, bits of the MAC
  accumulators among them, rest on 64 random runs of 20,000 cycles that
  found no difference. At the top every register's next state was
  proved (4,659 registers, R43).
  The chains are checked by a shift simulation of all 18 chains on the
  routed netlists, which passed on release 1.7's release build (R44). It
  runs without cell delays, so a hold fault on a chain link is left to
  flat timing of the shift mode.
- Some mutants of the testbench's draws survive, which stays open. The
  survivors of the earlier releases are argued harmless from simulation
  traces and reading, and a proof attempt settled none. The partition's
  draw in R34 leaves the same survivors as in R29, and two of them (97 and
  98 of the control draw) were not argued (run record R29). At the top the
  draw of the record run R43 catches 93.3% of 30 mutants and 85% of 20 in
  control, against 93.3% and 90% in release 1.5 (R39). Release 1.6 added
  the survivor mutant 111 (``u_mon_sync.stale`` stuck at 1 in its own next
  state), which ended undecided within sign-off's proof time in R41 to R44
  and counts as a survivor. The same draw run on its own proved it
  equivalent (run record R42). Mutant 112, in the core's wait, is caught by
  the resets case, whose last group of trials was written for it (R42 and
  R43). The top's draw reaches the set term of
  ``STATUS.ERR_NEW`` in ``mon_sync`` but draws no mutant in the lines of
  its register in ``apb_regs``, where three planted faults stand in. This
  too stays open.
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
  are listed by cell in that run. R43 has 10,946 such pins (1,066 in the
  top and 1,235 in each partition), whose hold paths were not traced one
  by one. Its worst hold slack at FF is +10.7 ps over all paths.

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
       header alone in release 1.7, which no metal change has touched
