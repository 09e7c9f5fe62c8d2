=======================================
R36: floorplan plans of release 1.5
=======================================

Release 1.4's west spine carries the broadcast and the returns of pairs 1
and 2 between the trunk junction and rows 1 and 2, about 680 nets at each
height (R35's global route: 240 broadcast nets from the ingress and 375 return
nets from the stages to the gather at y = 250 um). Its fullest 2.3 um square
is at 99.3% of what detailed routing can fill on the global route, and the
trunk's at 97.3%. We compared six plans on scratch builds of the top through
the clock tree and global routing, each on its own branch and in its own
build folder, all but P2 on release 1.4's routed partition (R35's snapshot).
The plans were judged at global route only.

The channel check
-----------------

``make channel-congestion`` (commit e1981bf) reads a globally routed top and
names each channel of the floorplan: the two spines, the trunk, the column
and row channels, the south strip and the band under the notch. It gives each
channel's fullest 2.3 um square in both directions, the square that the
router itself judges by, and the average use across the channel's width in
20 um bands along it, in the direction that runs along it. The bands go to
``5_1_grt_channels.rpt``. It fails when a bus channel (the spines and the
trunk) is above 90%. On release 1.4's global route it failed, as it should::

   figure bus channel west spine: fullest 20 um band 85.6% across the width from 240 to 260 um, 6 of 26 bands over 80%
   figure bus channel west spine: fullest 2.3 um square 99.3%
   figure bus channel trunk: fullest 2.3 um square 97.3%
   check FAIL: bus channels above 90% of what detailed routing can fill: west spine 99.3%, trunk 97.3%

Plans
-----

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 8 8 8 8 8 8

   * - Plan
     - Change
     - West spine
     - South-east spine
     - Trunk
     - Spine's fullest band
     - Overflow
     - Placed setup (ps)
     - Hold buffers
   * - 1.4
     - R35's layout
     - 99.3%
     - 66.9%
     - 97.3%
     - 85.6%
     - 0
     - +117.2
     - 3,006
   * - P1
     - west spine 30.8 um, trunk 22 um, from the south-east spine (18 um), the south strip (18 um) and the box
     - 98.0%
     - 67.9%
     - 98.0%
     - 70.5%
     - 1
     - +107.1
     - 2,764
   * - P2
     - partition 112.32 um wide at 56.7%, west spine 46.2 um
     - 98.8%
     - 73.1%
     - 98.0%
     - 59.9%
     - 0
     - +100.9
     - 2,832
   * - P3
     - 1.4's outline, merge of pairs 1 and 2 kept in the spine
     - 98.6%
     - 72.9%
     - 98.9%
     - 72.0%
     - 12
     - +107.7
     - 3,239
   * - P4
     - P1 and P3, stage lanes over the spine's width
     - 85.7%
     - 64.3%
     - 93.0%
     - 64.9%
     - 0
     - +118.6
     - 3,724
   * - P5
     - P1, lanes over the width, partial blockages over the bus channels
     - 95.1%
     - 62.2%
     - 91.1%
     - 76.6%
     - 0
     - +118.5
     - 2,540
   * - P6
     - P5 with P3's merge
     - 85.9%
     - 67.6%
     - 82.7%
     - 71.1%
     - 0
     - +95.9
     - 2,732

The spine and trunk columns give each channel's fullest 2.3 um square,
overflow is in tracks over the adjusted capacity where detailed routing
starts, placed setup is at SS at 1.000 ns, and the hold buffers are those
that the repair after the tree inserts at global route.

Room alone did not help. P1 and P2 brought the spine's fullest band down to
70% and 60%, but the fullest square stayed at 98 to 99%. The router does not
spread wires until a gcell overflows, and it laid the buses over the stage
registers, which stood in five lanes within 3.3 um of the spine's middle.
Across P1's spine at y = 250 um the vertical use was about 90 to 97% over
the middle 18 um and about 27% over the outer columns, where only the supply
straps use tracks. P1's fullest square was the junction, where the gather's
four-input OR of the returns (192 AND4 cells with inverted inputs) stood, with
the returns of pair 0 coming from below and those of pairs 1 and 2 from above.

P3 keeps the OR of pairs 1 and 2 (``upper_y`` and the other ``upper_``
nets in ``bin_gather``) as nets of its own, so that synthesis leaves a
two-input OR per bit. Placement puts those gates in the spine beside pair
1's return registers (median at y = 308 um), and one return bus instead of
two runs down to the gather. Alone, with the lanes unchanged, it moved the
fullest square from the junction to the bottom of pair 2's stage and left
the gather's slots packed in the 18 um trunk (98.9%).

P4 spreads the stage registers over nine lanes across the spine, the outer
lanes centred 4 um from the partitions' edges (3 um from their halos), and
keeps the spares' planned sites free. That
took the spine to 85.7%. The trunk's fullest square then lay east of the
spine, where the monitor's accumulators (``u_mon_sync.held_sums`` and their
adders) were packed to the placer's density, and their local wiring filled
the horizontal tracks. P5 and P6 add partial blockages of 40% over the bus
channels for global placement, beside the junction's 15%. P5, which lacks
the merge, kept the spine at 95.1% and the trunk at 91.1%. P6 passes.

P2 needed its own partition build: at 110.16 um of core width the partition
routed with no overflow where detailed routing starts, setup +44.6 ps at SS
(1.4's layout +42.5 in the same report) and hold +8.8 ps at FF (+10.7). Its
spares plan had a group on a tap column of the top, which was moved by hand
for the trial only.

Choice
------

P6 is release 1.5's plan. The commit that brought the lanes to main
(a175ab8) credits them with the spine's fall from 98.0% to 85.7%, but that
is P4 against P1, and P4 has the merge as well. P5, with the lanes and
without the merge, stayed at 95.1%. It is the only plan that meets the 90% target in
every bus channel, with no overflow, and it leaves the partition, the
latency and the interval as they are. Its costs:

- RTL: four ``(* keep *)`` attributes in ``bin_gather``, with no change of
  function. Synthesis gives 11,271 cells against 10,885, the two-input ORs
  of the merge.
- Outline: the bounding box grows from 269,446 to 271,893 um2 (limit
  272,000), and the L's own area from 202,108 to 203,944 um2. The notch is
  254.718 x 266.760 um, 24.99% of the box.
- Placement: placed setup at SS falls from +117.2 to +95.9 ps. The stage
  lanes do not cost it (P4 and P5 place at +118.6 and +118.5 ps). P6's worst
  placed path is the monitor's accumulator, from ``u_monitor.lane_sums[0]``
  to ``u_mon_sync.held_sums[28]``, which the trunk's 40% blockage spreads out
  together with the merge's gates. The monitor's class is read again after
  routing (next record).

The partition keeps release 1.4's outline, 118.368 x 152.280 um (18,025 um2,
limit 18,200) at 53.7% utilization at synthesis and 55.3% placed, and its
layout. P2 was rejected because it gave up 1.9 ps of the partition's hold at
FF, where flat timing already lies at +9.4 ps against 10, and because its
wider spine alone did not move the fullest square.

Two more plans were weighed on paper and not built. A broadcast in two beats
inside the five-cycle interval would take about 100 nets off the spine at a
cost of one cycle of latency (23 of the 24 allowed) and changes to the
ingress and the pair stages. The merge takes about twice as many nets off
the spine's lower half at no cost in latency, so it went first. Moving the
gather and the bin outputs to the row channel's west end would only trade
the returns of pairs 1 and 2 for those of pairs 0 and 3 on the same stretch
of spine.

Unchecked
---------

The plans were not routed in detail, and their timing after the tree and
their hold at FF in flat timing were not read. The five builds with a
changed placement and the routed layout of P6 follow in the next records.
