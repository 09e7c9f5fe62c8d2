==========================================================
R43: release 1.7, the top's clock taps, and its record run
==========================================================

Release 1.6's routed top (R41) had 3,061 hold buffers against the target
of at most 2,950 that release 1.5 had met with 2,808 on the same count.
R41 sorted them by the register or port where their chain ends and found
three groups that had grown: the ingress's broadcast registers ``bc_x``
and ``bc_ref`` (+160), the returns into pair 3's stage (+80) and the scan
shift into the gather's output register (+41).

Cause
-----

The top's clock trunk has taps for each partition pair, for the top's
registers at each site and, in release 1.6, one for the clock gates of
each site. At the junction that one tap fed eleven clock gates: the two
skid entries, the broadcast registers and the eight gather slots, 1,630
registers in all. The tap balance measured the mean of all 1,630, so each
gate's own tree set its group's arrival, and nothing balanced one gated
group against another. On R41's routed top (``make clock-groups``, top
alone, extracted, with the partition views; mean arrival in ps):

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Registers
     - 1.5 (R40), FF
     - 1.6 (R41), FF
     - 1.5 (R40), SS
     - 1.6 (R41), SS
   * - Broadcast registers ``bc_x`` and ``bc_ref``
     - 370.3, 370.7
     - 384.7, 384.4
     - 765.8, 765.9
     - 793.7, 793.6
   * - Skid entries, which feed them
     - 371.8
     - 371.6
     - 767.2
     - 767.3
   * - Eight gather slots, slot means
     - 366.8 to 374.7
     - 366.4 to 380.1
     - 764.1 to 784.9
     - 760.7 to 787.8
   * - The junction gate tap's 1,630 registers
     - 370.7
     - 373.5
     - 770.0
     - 774.8

The tap's mean sat in the middle while the broadcast registers came 13 ps
after the skid entries at FF and 26 ps at SS. In 1.5 the same flow had put
the two groups together by chance, and its gather slots spread over 8 ps
at FF as well. The sizing passes of the tap balance had a second
weakness: a change was kept only if it narrowed the spread between the
earliest and the latest tap, so taps in between stayed where the pads left
them.

The third group is not the same fault. Of the 128 scan inputs of the
gather's output register ``eq_out_data``, 105 are fed by another bit of
the same register on the same tap in R41 (114 in 1.5), so the hold buffers
there follow the skew inside that tap's tree (1.9 ps from first to last
register at FF in 1.5, 3.4 ps in R41) and the length of the stitched hops.

Mend
----

Commit d4df8b8 gives each clock gate of a site with several gates a tap of
its own, beside the gate, fed by one buffer at the site, so that the pads
that all of them need go in front of that buffer and the rest in front of
each gate's tap. The pair stages' single gates keep their tap at the site.
The sizing passes now add each tap's mean distance from the average at SS
and FF to the spread they minimize. Commits 6fece83 and 0146218 make the
hold repair after routing keep the flow's setup margin of 35 ps, as the
repair behind global routing does. On the new tree it inserted 60
HB1xp67 cells as hold buffers, some on bin outputs, and without the margin
flat setup at SS fell to +8.4 ps (``eq_out_data[49]``).

Trials of release 1.6's netlist to GDS on the partition snapshot of R41,
each counting every hold buffer of the routed top:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Flow
     - Hold buffers
     - Taps at SS, tree stage
     - Taps at FF, tree stage
   * - release 1.6 (R41)
     - 3,061
     - 6.3 ps
     - 10.0 ps
   * - a tap for each gate
     - 2,890
     - 10.7 ps
     - 9.7 ps
   * - and RVT pads
     - 3,160
     - 15.6 ps
     - 16.1 ps
   * - and RVT pads, sizes by distance from the average
     - 3,342
     - 13.9 ps
     - 15.3 ps
   * - and pads of three flavors chosen to follow FF, sizes by distance
     - 3,693
     - 3.8 ps
     - 7.3 ps
   * - and sizes by distance from the average (d4df8b8, 0146218)
     - 2,768
     - 4.9 ps
     - 7.2 ps
   * - and the returns' lag at FF in the sizes' measure (f8a34e1)
     - 2,527
     - 9.0 ps
     - 5.9 ps

A tap for each gate alone moved the skid entries from 371 to 378 ps at FF,
after the ports that feed them, and their hold chains grew by 212 buffers.
RVT pads put the register taps up to 20 ps early at FF. Pads chosen by
flavor balanced the taps best, but the hold repair then split the bin
inputs' chains behind their port buffers, one chain for each skid entry
(2,087 buffers on the skid entries' data against 115).

The last row weighed, in the sizes' measure, how far each pair's register
tap (which captures the returns) comes after the pair's partitions at FF.
It brought pair 3's returns to 3.4 ps after their partitions and its
``root_rt_y`` to 159 buffers, but it pulled the partitions' taps up to
8 ps after the top's register taps at SS, and the five changed placements
below gave 2,366 to 3,204 hold buffers behind global routing, with 1 track
of overflow on one M6 edge beside the junction in the build of seed 4. It
was reverted (2c31e14), and the release keeps the row before it.

Layout
------

``make release-top`` from a clean checkout of 05b7c64 took the partition
snapshot (GDS MD5 dc7e05b85d3485e883214550ebaa1b2a, that of 1.4 to 1.6)
and laid the top out (GDS MD5 0ff64e46a1c20d516f7c788c208e0e2a). The
clock tree has 36 trunk buffers and 256 pads (R41: 35 and 238).

.. code-block:: text

   tap delays: 24 rounds of pads, spread 4.9 ps at SS and 7.2 ps at FF, before pads 449.0 and 219.6
   figure bus channel west spine: fullest 2.3 um square 83.7%
   figure bus channel southeast spine: fullest 2.3 um square 65.0%
   figure bus channel trunk: fullest 2.3 um square 84.3%
   figure bus channel column channel: fullest 2.3 um square 87.3%
   overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts
   route repair slow: setup WNS 45.1, hold WNS 37.0
   route repair fast: setup WNS 207.3, hold WNS 14.2
   flat howse_eq_func slow: setup WNS 43.5 TNS 0.0, hold WNS 26.6 TNS 0.0
   flat howse_eq_func slow mean clock: ... howse_eq 779.8, spread 3.7
   flat howse_eq_func fast: setup WNS 190.3 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast mean clock: ... howse_eq 379.3, spread 4.8
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 10.5 at u_engine1/rt_err[13]
   flat howse_eq_shift fast scan_out: 16 of 16 ports checked at 60% in 8 places, 0 over, worst 46.2 at u_engine0/scan_out[1]

The hold buffers, counted as R41 counts them, every hold buffer of the
routed top (``make hold-buffers``, which sorts them by the register bank or
port where their chains end and fails above 2,950; on R41's netlist it
fails with 3,061). The repairs' own lines give 2 behind the tree, 2,706
behind global routing and 59 and 1 in the two rounds after routing.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Chains ending at
     - 1.5 (R40)
     - 1.6 (R41)
     - 1.7 (R43)
   * - all
     - 2,808
     - 3,061
     - 2,768
   * - broadcast registers ``bc_x`` and ``bc_ref``
     - 157
     - 317
     - 164
   * - returns into pair 3's stage (``root_rt_y``)
     - 160
     - 240
     - 185
   * - returns into all four stages (``root_rt_y``, ``root_rt_err``)
     - 1,193
     - 1,268
     - 1,153
   * - scan shift into ``eq_out_data``
     - 28
     - 69
     - 63
   * - skid entries' data
     - 165
     - 147
     - 115
   * - input port buffers
     - 1,055
     - 1,053
     - 1,072

At FF, top alone on the routed layout, the broadcast registers are now
clocked at 382.2 and 382.0 ps and the skid entries at 380.0 ps (379.2 and
380.9 ps behind their two gates), the gather slots at 377.6 to 380.3 ps and the four
stages' gated registers at 376.5 to 377.9 ps. The returns into pair 3's
stage (``u_stage3.root_rt_y``) are clocked at 382.6 ps at FF, 6.4 ps after
the mean of their partitions u_engine6 and u_engine7 in flat timing (376.2
and 376.1 ps); in 1.5 that gap was 4.1 ps and in R41 7.7 ps. The pair
register taps are balanced on the mean at SS and FF together, and they come
out 3.4 to 4.7 ps after their partitions at FF at the tree stage, because
the pads follow SS and the top's register taps and the partitions' trees do
not scale alike from SS to FF. Pair 3's returns therefore keep 25 buffers
more than in 1.5. The gather's output register keeps 35 more than in 1.5:
its tree spreads over 3.0 ps at FF (377.9 to 380.9 ps), 1.5's over 1.9 ps.
That tree is the tree builder's below the junction's register tap, and it
is not changed here.

Builds with a changed placement
-------------------------------

Five builds through global route with the flow of d4df8b8 (placer seeds 2
to 5, and target density 0.55), each with the channel check and the
overflow check. Through global routing that flow and the release commit's
give the same databases (the release build's ``3_place.def`` and
``5_1_grt.odb`` have the MD5 sums of the trial's).

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 14 12 14

   * - Build
     - West spine
     - South-east spine
     - Trunk
     - Column channel
     - Overflow
     - Hold buffers behind global routing
   * - release
     - 83.7%
     - 65.0%
     - 84.3%
     - 87.3%
     - 0
     - 2,706
   * - seed 2
     - 82.5%
     - 70.7%
     - 84.2%
     - 83.5%
     - 0
     - 2,877
   * - seed 3
     - 85.9%
     - 68.2%
     - 82.6%
     - 84.3%
     - 0
     - 2,705
   * - seed 4
     - 84.0%
     - 65.5%
     - 83.4%
     - 84.9%
     - 0
     - 2,594
   * - seed 5
     - 83.5%
     - 74.5%
     - 84.2%
     - 87.7%
     - 0
     - 2,705
   * - density 0.55
     - 83.0%
     - 69.4%
     - 84.7%
     - 84.2%
     - 0
     - 2,387

Every build starts detailed routing without overflow and keeps every bus
channel within 90%, the fullest at 87.7%. Behind global routing the five
give 2,387 to 2,877 hold buffers, against 2,827 to 3,270 for the same five
placements on release 1.6's flow (R41).

The metal trial
---------------

``make eco-trial TRIAL_BUILD=...`` on a copy of this layout took the west
spine's fullest 20 um band (140 to 160 um along it, 68.7% on average) and
put two inverters of the nearest free spare groups in series into the
broadcast bit and the return bit with the most wire in it:

.. code-block:: text

   trial bit broadcast net net2637 on the path of u_stage0.bc_x\[70\]$_DFF_P_, 26.1 um of wire in the band, crossing at (128.6, 148.8) um
   trial bit return net net5334 on the path of u_stage3.root_rt_y\[93\]$_DFF_P_, 35.0 um of wire in the band, crossing at (136.8, 146.9) um
   trial spares broadcast group t19 at (137.9, 180.9) um, 41.5 um from the crossing, 20.9 um outside the band
   trial spares return group t05 at (137.9, 131.8) um, 16.3 um from the crossing, 8.2 um outside the band
   trial figure route_violations 0
   trial figure cells_changed 0 of 222561

The spare check, equivalence with the base and its test on a copy with one
inverter bypassed, the cell comparison and its test, the mask list and the
release build's sums after the run passed. The trial changed M2 to M7 and
V1 to V6, and no other layer. Flat timing of the trial met setup at SS by
43.5 ps and hold at FF by 10.7 ps in the functional mode, as the base, and
the shift mode was unchanged. Sign-off's DRC of the trial's layout (``make
trial-signoff-drc``, four jobs, 73 minutes beside other runs) passed on
the 551 of the die's 2,754 windows that it samples. ``flow/howse_eq/spine_trial.csv`` is this
trial's table.

Record run
----------

``make signoff-rls_engine`` (on 0146218, whose partition is the same) and
then ``make signoff-howse_eq SIGNOFF_RECORD=--record`` on this layout:

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... cell_area_um2=2956.7 wire_length_um=5.144e+05 power_mw=129.25 period_ns=1 setup_slack_ns=0.043548 hold_slack_ns=0.011995 ...

The partition's figures equal R39's (16 of 16 record items). The top reads
setup +43.5 ps and hold +12.0 ps (R41: +47.2 and +13.0), 2,957 um2 of
standard cells (3,028, with 293 hold buffers fewer), 129.25 mW (129.3) and
a static drop of 1.21% (VSS, 8.47 mV; VDD 1.04%), as in R41. Its draw of
mutants passed its bars with the survivors of R41, control mutant 111
among them. The runs' excerpts are in `r43_howse_eq_signoff.txt
<r43_howse_eq_signoff.txt>`_ and `r43_rls_engine_signoff.txt
<r43_rls_engine_signoff.txt>`_, and the routed top is pictured in
`howse_eq_r43_routed.png <howse_eq_r43_routed.png>`_.

Two earlier record runs were stopped before they ended: one of this
layout, to try f8a34e1, and one of f8a34e1's layout, once that flow's
changed builds showed the overflow above. Neither wrote the record.

Not run here: flat timing in the capture run, the scan shift simulation,
the power breakdown and the hand-off, which the release build R44 runs.
