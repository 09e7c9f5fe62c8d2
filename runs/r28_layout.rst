=========================================================
R28: release 1.3 laid out, clock gates and the hold budget
=========================================================

R28 takes the gated RTL of release 1.3 (commit 304c200 and the ERR_NEW
fold d6788bc) through layout at both levels, in the step-by-step build of
``build/flow``, and closes the targets of the change request one cause at
a time. Each row below is a full build of the level to GDS from the
commit's files (about 1.5 minutes for the partition and 5 for the top on
8 threads), followed for the top by flat timing of both levels in the three
runs at SS and FF. The last rows are the layouts that the record run R29
signs off.

What the gates did to the trees
-------------------------------

In the partition the tree builder balances the branches behind gates, but
most flops beside the three SRAMs are now behind gates, so the nearest free
leaf, from which each SRAM's clock buffer was copied, lay 20 to 50 um away.
Two SRAMs were clocked 10 to 20 ps after their registers, and their data
pins, which ask 50 ps of hold, took about 1,300 hold buffers more than in
1.2. The SRAM clock buffer is now chosen on the free tree by its arrival
at FF, about 50 ps before the registers' mean, with distance counting 0.2
ps a micron (commits 0efc8bc, c93f23b). The P SRAM's hold chains had also
caused the partition's only overflow, 4 tracks, which went with them.

In the top, the tree builder with named nets takes a gate's clock pin as
one more sink, so the flops behind a gate came 120 to 180 ps after the
other flops of the same tap at SS. u_stage3's gate had been placed at the
trunk junction, 270 um from its registers. Each stage's gate now stands
among its broadcast registers, every gate is hung on its tap's own net
after the tree is built, and the scan chains take the flops behind one gate
in a row (e1d7b2a). The chains had alternated between the output slots'
gates and the free tree, and shift hold took about 1,000 buffers on those
links.

Hold padding at its cause
-------------------------

R26's top had 5,935 hold buffers. Two causes were found:

- The router's hold repair pads ends that already meet the margin, to keep
  slack in hand. In R26 a return path carried five buffers and was left
  68 ps over its margin at FF. It now pads only the ends that miss
  (b6a9a8d).
- The budget put the returns' change at the 30 ps hold term, while R26's
  views had them change 65 ps after the partition's mean at FF. The
  partition now guarantees 60 ps at FF and 100 ps at SS, which its own
  sign-off checks. A single term of 60 ps for both corners made flat
  timing's check of the terms at SS fail on 570 ports, because at SS the
  top needs about twice the padding, so the terms are per corner
  (b746de7).

Balanced by the middle of the partition's clock arcs, the top clocked the
partitions 26 ps after its own registers at SS, since behind the gates the
partition's mean lies 36 ps past that middle. Each corner's view session
now writes that offset beside the view (4025e45).

Trials
------

Partition, the flow's final report (setup at SS, hold at FF) and its cell
area without taps and fill:

.. list-table::
   :header-rows: 1
   :widths: 42 12 12 10 12 12

   * - Build
     - Hold buffers
     - Setup (ps)
     - Hold (ps)
     - Area (um²)
     - Overflow
   * - R20 layout (release 1.1 and 1.2)
     - 1,937
     - +33.7
     - +10.5
     - 5,188
     - 0
   * - gated RTL, SRAM clocks from the nearest free leaf
     - 4,179
     - +28.0
     - +11.2
     - 5,294
     - not read
   * - SRAM clocks by arrival, within 60 um
     - 2,493
     - +36.6
     - +8.2
     - 5,134
     - 4
   * - distance counted, 0.2 ps a micron (hold term 45 ps)
     - 2,112
     - +32.9
     - +10.5
     - 5,127
     - 0
   * - hold term 85 ps
     - 2,681
     - +18.0
     - +10.2
     - 5,162
     - 0
   * - hold term 60 ps
     - 2,262
     - +22.7
     - +9.8
     - 5,139
     - 0
   * - term 60 ps, setup margin 35 ps (R29's layout)
     - 2,327
     - +45.0
     - +10.6
     - 5,144
     - 0

Top, the flow's hold buffers and cell area, then flat timing (setup at SS,
hold at FF, spread of the nine mean clock arrivals at SS and FF, and the
returns' worst hold margin at FF):

.. list-table::
   :header-rows: 1
   :widths: 34 10 10 10 10 14 12

   * - Build
     - Hold buffers
     - Area (um²)
     - Flat setup
     - Flat hold
     - Spread
     - Returns
   * - R26 (release 1.2)
     - 5,935
     - 3,522
     - +19.7
     - +10.1
     - 8.4, 3.8
     - +42.3
   * - gates left on the trees as built
     - 4,790
     - 3,175
     - not run
     - not run
     -
     -
   * - gates hung on their taps
     - 3,824
     - 3,105
     - not run
     - not run
     -
     -
   * - scan chains by gate
     - 2,636
     - 3,014
     - not run
     - not run
     -
     -
   * - partition's SRAM clocks by distance
     - 1,798
     - 2,930
     - +21.8
     - +10.4
     - 32.3, 12.8
     -
   * - partitions by their mean arrival
     - 3,094
     - 3,026
     - +17.5
     - +4.1
     - 8.3, 5.5
     - +5.4
   * - setup margin 35 ps, hold margin 15 ps (term 45 ps)
     - 3,130
     - 3,032
     - +32.9
     - +9.8
     - 12.4, 6.4
     - +15.1
   * - hold term 60 ps at every corner
     - 2,126
     - 2,979
     - +46.8
     - +10.6
     - 10.4, 5.5
     - 570 ports over at SS
   * - hold terms 60 and 100 ps (R29's layout)
     - 2,128
     - 2,979
     - +46.8
     - +10.6
     - 10.4, 5.5
     - +7.3

Four more trials on the returns' last margin were not kept, each a full
top build on R29's partition in a scratch folder:

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 10 12

   * - Trial
     - Hold buffers
     - Flat hold
     - Returns
     - Flat setup
   * - cushion of 11 ps in place of 6
     - 2,176
     - +3.0
     - +7.4
     - +46.8
   * - a minimum delay for each output, from its own change, cushion 0,
       hold margin 10 ps
     - 2,295
     - +5.4
     - +15.7
     - +46.8
   * - the same, hold margin 15 ps, the top's clk data ports held 10 ps
       harder in the flow
     - 2,771
     - +5.9
     - +25.1
     - +46.8
   * - the same, hold margin 16 ps, ports held 16 ps harder
     - 3,153
     - +10.6
     - +28.4
     - +46.8

A larger cushion does not move the path that binds, because the group's
minimum delay comes from its earliest output and later outputs take the
rest of the budget as credit. A minimum delay for each output closes the
returns, but the top's own ports then come out under 10 ps in flat timing,
whose reference for them is a partition register with more derate, and
holding everything hard enough for both takes 3,153 hold buffers, over the
target of 2,950. R29 keeps the group's minimum delay: the returns of
partitions 6 and 7 keep +7.3 ps at FF against the target of 10 ps, and the
item stays open.

The west spine
--------------

The project's check of the global route (``make spine-congestion``) reads
the fullest 2.3 um square of the west spine at 99.5% of what detailed
routing can fill, against the target of 90%, with no overflow where
detailed routing starts. Every 20 um band of the spine from y = 120 to 400
um has a square at 95 to 99%, and averaged over the spine's width the
vertical use is 83 to 87% between y = 180 and 290 um: about 600 nets of the
pair stages' buses cross each height. Three attempts on a scratch copy
missed the target. Keeping the long spine nets on M5 to M7 or on M6 and M7
overflowed by thousands of tracks (102.4% and 101.5%). Stage registers in
wider lanes (±6.6 um, and eleven lanes over ±8.25 um) cleared the stage 2
region and saved up to 480 hold buffers, but left y = 180 to 290 um at 99
to 100% and ended with 1 track over where detailed routing starts in one
of them. Global routing without timing weights dropped setup to -16.6 ps.
The router spreads wires only where a track would overflow, and counts its
own capacity cuts as use, so no placement change brought the middle
columns below 90%. The spine item stays open with 99.5%.

Not run here
------------

Sign-off was not run on these builds, only on R29's. The spine figure of
the scratch attempts comes from the same script on their own global
routes.
