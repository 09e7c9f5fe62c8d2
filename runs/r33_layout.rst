====================================================
R33: release 1.4 laid out at 1 GHz, SRAM clock gates
====================================================

R33 takes release 1.4's RTL (the SRAM clock gates of f1e6998) through layout
at both levels in the step-by-step build of ``build/flow`` and
``build/release``, and closes the grade's targets one cause at a time. Each
row below is a full build of the level to GDS (about 4 minutes for the
partition and 6 for the top on 8 threads), followed for the top by flat
timing of both levels in the three runs at SS and FF. The last rows are the
layouts of commit 460a4b0, which the record run R34 signs off.

SRAM clocks behind their gates
------------------------------

The first partition builds stopped in the clock tree stage, where the new
check (design review R35) found each SRAM landing late at FF:

.. code-block:: text

   SRAM clock: u_wmem1.u_ram through u_wmem1.u_gate.u_icg (ICGx4_ASAP7_75t_R)
     from a copy of clkbuf_0_clk (BUFx5_ASAP7_75t_R), 133.2 ps at FF against 113.0

Behind the gate an SRAM is clocked about 70 ps after the feed, so the feed
has to come from high in the tree. The copy stood beside the SRAM and took
its input over 100 to 150 um of the port's net, so even a copy of the
tree's root landed 11 to 20 ps late. The copy now stands beside the buffer
it copies and drives the way to the gate, which stands beside the SRAM, and
the three SRAMs land within 4 ps of the target:

.. code-block:: text

   SRAM clock: u_pmem.u_ram  ... 106.0 ps at FF against 103.2, slew 77.7 ps at SS
   SRAM clock: u_wmem0.u_ram ... 100.6 ps at FF against 103.2, slew 77.6 ps at SS
   SRAM clock: u_wmem1.u_ram ... 99.6 ps at FF against 103.2, slew 78.1 ps at SS

A candidate of the free tree must be a buffer or inverter with the root's
polarity, and copies made for other SRAMs are never sources.

The gates are clocked from high in the tree, about 300 ps before the
registers' mean at SS. In the flow's SDC, ``scan_en`` took 60% of the
period outside the partition and missed the gates' SE pins by up to 92 ps.
Given the whole period instead, the partition's ``scan_en`` tree came out
so slow that the top's repair chased it (the view asked 427 ps of setup on
the pin), and the top left 3,004 hold buffers and one track of overflow on
the west spine. The top now gets 40% on ``scan_en`` in the budget table's
func column. Both sign-off modes hold ``scan_en``, so this changes no
sign-off figure.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
     - Hold buffers
   * - 1.3's RTL at 1 GHz (R32's RTL)
     - +14.5
     - +9.6
     - 0
     - 2,532
   * - SRAM gates fed from copies beside the SRAM, ``scan_en`` at 60%
     - -92.0 (``scan_en`` to the gates' SE)
     - +9.4
     - 29 tracks
     - 3,508
   * - Copies beside their source, ``scan_en`` given the whole period,
       placement at 80% routability
     - +37.0
     - +9.9
     - 1 track
     - 2,384
   * - The same at 75% routability
     - +50.2
     - +9.4
     - 0
     - 2,448
   * - ``scan_en`` at 40% (5ff38bd)
     - +42.5
     - +10.7
     - 0
     - 2,415

The one track at 80% lay in the middle of the core's datapath, where repair
sizes more at 1 GHz (37,015 cells against 36,468 in 1.3). At 75% the placer
spreads that region a little more.

Top
---

.. list-table::
   :header-rows: 1

   * - Build
     - Setup SS (ps)
     - Hold FF, top and flat (ps)
     - Hold buffers
     - Overflow
   * - 1.3's RTL at 1 GHz
     - +32.9
     - +13.4, flat -6.4
     - 2,669
     - 1 track
   * - ``scan_en`` given the whole period in the partition
     - -45.7 (``scan_en`` into the partitions, flow SDC)
     - +13.2
     - 3,004
     - 1 track (west spine)
   * - ``scan_en`` at 40%
     - +38.7
     - +12.3, flat -2.3
     - 2,588
     - 0
   * - Bin outputs with 20 ps more hold in the flow, margin 15 ps
     - +34.6
     - +9.3, flat +10.7
     - 3,014
     - 0
   * - Bin outputs with 22 ps more, margin 13 ps (5ff38bd)
     - +31.6
     - +7.8, flat +10.7
     - 2,234
     - 0
   * - Clock gates on taps of their own, margin 13 ps
     - +37.3
     - +9.1, flat +9.7
     - 2,967
     - 0
   * - The same with a margin of 14 ps (460a4b0)
     - +31.9
     - +9.4, flat +9.4
     - 3,006
     - 0

Flat timing measures the bin outputs' hold from the mean arrival of all
nine register groups, which at FF lies later than the top's own mean. It
read ``eq_out_data[43]`` at +13.6 ps where the top's own timing read +45.5
ps, about 32 ps apart, and without a cushion ``eq_out_data[123]`` missed at
-2.3 ps. The flow's SDC now gives the bin outputs 22 ps more hold, and the
top's hold margin is 13 ps. Detailed routing took 5 ps of it (+7.8 ps in
the top's own timing), and flat timing, which the margin is for, keeps
+10.7 ps.

The top's sign-off of 5ff38bd failed its clocks check:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.055487 ns (at most 0.05), u_ingress.g_entry[0].data[160]$_DFF_P_/CLK
     at 0.7912, mean 0.7357; 202 of 559 port registers over

The skid entries take the bin inputs, so their registers are port
registers, which sign-off holds within 5% of the period of the mean arrival
(58.8 ps at 850 MHz, where 1.3 kept 56.8 ps). Behind their gate on the
junction's register tap they came a gate and a four-level tree after the
tap's other registers. Each site's clock gates now hang on a tap of their
own, which the tap balance evens out with the rest, and the check passes
(16 of 16 items, flat spread 5.0 ps at SS and 4.5 ps at FF). The move cost
hold buffers, and flat hold at FF now stands at +9.4 to +9.7 ps, on a scan
link of the ingress (``u_ingress.cfg_lambda[15]`` to
``cfg_lambda_inv[0]``) or the error monitor. Raising the hold margin from
13 to 14 ps moved flat hold by no more than the build-to-build spread and
took 39 buffers more. The target of 2,950 hold buffers and the flat hold
of +10 ps stay open with the figures of 460a4b0 (``top_hold_buffers`` and
``flat_hold_margin`` in ``signoff/pending``).

One build stopped when the tree builder had put a clock inverter between a
tap and a stage gate, which the step that hangs each gate on its tap's net
refused. The step now passes pairs of clock inverters as well.

Flat timing of 460a4b0
----------------------

.. code-block:: text

   flat howse_eq_func slow: setup WNS 34.2 TNS 0.0, hold WNS 19.6 TNS 0.0
   flat howse_eq_func slow mean clock: ... howse_eq 787.7, spread 5.0
   flat howse_eq_func fast: setup WNS 195.1 TNS 0.0, hold WNS 9.4 TNS 0.0
   flat howse_eq_func fast mean clock: ... howse_eq 382.1, spread 4.5
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 9.8 at u_engine7/rt_y[64]
   flat howse_eq_capture slow enables: 0 of 40615 SE and TE pins untimed or negative
   flat howse_eq_capture fast enables: 0 of 40615 SE and TE pins untimed or negative

The returns keep +9.8 ps of hold at FF against the target of 10 ps (1.3:
+7.3 ps), so ``return_hold_margin`` stays open. The west spine's fullest
2.3 um square is at 99.3% on the global route of 460a4b0 (``make
spine-congestion``, 1.3: 99.5%), so ``overflow_margin`` stays open.

Path classes after routing
--------------------------

`r33_path_classes.txt <r33_path_classes.txt>`_ (generated by
``scripts/path_classes.py``) gives each class's worst path on the routed
layouts of 1.3 at 1.176 ns and 1.4 at 1.000 ns:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 at 1.176 ns (ps)
     - 1.4 at 1.000 ns (ps)
   * - Partition: gain through the reciprocal
     - +64.0
     - +60.2
   * - Partition: MAC accumulate
     - +46.8
     - +52.2
   * - Partition: normalize
     - +88.2
     - +84.4
   * - Partition: SRAM to operands (estimate)
     - +770.2
     - +606.2
   * - Partition: SRAM inputs (estimate)
     - +192.2
     - +186.5
   * - Partition: SRAM gate enables
     - none in 1.3
     - +227.2
   * - Partition: port inputs, port outputs
     - +87.6, +60.0
     - +55.9, +35.3
   * - Top: ingress
     - +149.4
     - +31.6
   * - Top: broadcast, return
     - +260.0, +234.8
     - +165.3, +194.1
   * - Top: gather, output port
     - +159.7, +159.7
     - +49.6, +49.6
   * - Top: worst of the level
     - +59.1 (error monitor's lane sums)
     - +31.6 (``bin_in_data`` to the skid entries)

Every class of both levels keeps at least the flow's 35 ps at SS after
routing except the top's ingress, at +31.6 ps, whose worst path now runs
from ``bin_in_data`` through eight hold buffers into the skid entries, and
the partition's outputs sit at +35.3 ps. So release 1.4 needs no pipeline register, which
answers design review R37.

Threshold voltage and leakage
-----------------------------

``make vt-mix`` on the routed netlists of 460a4b0 and of R31:

.. list-table::
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - SLVT share
     - Leakage TT, SS (mW)
   * - Partition 1.3
     - 23,936
     - 12,532
     - 0
     - 0%
     - 0.022, 0.231
   * - Partition 1.4
     - 23,888
     - 9,778
     - 3,437
     - 9.3%
     - 0.068, 0.493
   * - Top 1.3
     - 18,021
     - 1,329
     - 0
     - 0%
     - 0.005, 0.065
   * - Top 1.4
     - 18,945
     - 1,143
     - 816
     - 3.9%
     - 0.016, 0.131
   * - Flat 1.3
     - 209,509
     - 101,585
     - 0
     - 0%
     - 0.183, 1.912
   * - Flat 1.4
     - 210,049
     - 79,367
     - 28,312
     - 8.9%
     - 0.560, 4.072

The leakage is the kit's Liberty figure of each standard cell (taps and fill
aside), with no state dependence. SLVT triples it, and at TT it stays under
a milliwatt for the whole block.

Not checked here
----------------

The builds with a changed placement, sign-off's power and drop, and the
scan, spare and hand-off checks of these layouts follow in the record run
and the release build.
