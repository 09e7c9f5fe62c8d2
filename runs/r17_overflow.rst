=================================================
R17: global routing overflow at both levels
=================================================

R17 is R14 with one change to the partition's placement (commit 74cc50f),
built by ``make release-top`` in ``build/release`` (the partition in
``build/flow`` and its snapshot), and timed by ``make release-flat-timing``.
The top's own flow is unchanged. Both levels now start detailed routing
with no overflow, which ``make route-overflow`` checks.

How the router counts
---------------------

The flow takes 25% off the tracks of every routing layer for global routing
(M2 to M5 in the partition, M2 to M7 at the top), to leave detailed routing
room for pin access and vias. A gcell edge whose routes need more than the
remaining 75% counts as overflow, even though real tracks are still free
there. The router's count of edges short of real tracks is a separate,
smaller figure, and it was zero at both levels in R14. The 25% is the
platform's routing setup, read with the floorplan, and neither level's
hooks change it. Straps, SRAMs and partitions take a further 0.5% to 3.7%
of a layer in the partition, and up to 7.3% on the top's M6 and M7.

The router first routes every net in full and then rips up and reroutes in
extra iterations until the overflow is gone or stops falling. It prints
the overflow after each iteration, but nothing for an iteration that ends
clean. Behind the full route, each repair (design repair, timing repair and
power recovery) is followed by an incremental route of the nets it touched,
which also reroutes the nets around any edge left over. Detailed routing
starts from what the last of these leaves. An incremental route that ends
clean prints nothing either, and its congestion report file still holds the
markers of the route before it, so the report files cannot be read on their
own. ``make route-overflow`` reads the log lines instead and prints every
step::

  overflow rls_engine: tracks/edges over the adjusted capacity: first routes 5435/3580,
    494/452, 103/103, 41/41, 12/12, 4/4, 2/2, end 2/2, incremental 2/2, incremental 0/0,
    incremental 0/0
  overflow rls_engine: 0 tracks on 0 gcell edges where detailed routing starts
  overflow howse_eq: tracks/edges over the adjusted capacity: first routes 123197/22282,
    761/742, 93/93, 18/18, 1/1, 1/1, end 0/0, incremental 0/0, incremental 0/0,
    incremental 0/0
  overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts

The check fails on the R14 partition's log (102 tracks, exit 1) and on a
log cut off before its first route (unreadable, exit 2).

The top in R14
--------------

The top's figure of 3 tracks on 3 edges, recorded for R13 and R14, is the
overflow after the third extra iteration of the full route. The fourth
cleared it, the final congestion table of the full route totals 0, and the
three incremental routes behind repair stayed clean. The top therefore
started detailed routing with no overflow in R13 and R14 too. Rerunning
R14's global routing from its clock tree database with a congestion report
at every iteration gives the three edges:

.. list-table::
   :header-rows: 1
   :widths: 32 12 56

   * - Vertical gcell edge (um)
     - Tracks
     - What is there
   * - x 127.68 to 128.25, y 182.97
     - 28 of 27
     - Trunk channel where the west spine crosses it, beside the trunk's
       junction buffers, with ``u_gather`` registers and repeaters of long
       nets
   * - x 129.39 to 129.96, y 182.97
     - 28 of 27
     - Same crossing, taken by five nets of the clock trunk (junction,
       early and pad stages, the junction registers' tap and its leaf) and
       15 signal nets
   * - x 132.24 to 132.81, y 220.02
     - one over 16
     - West spine between ``u_engine3`` and ``u_engine2``, in ``u_stage1``'s
       broadcast region, on the pair of M5 straps at x 132.24 and 132.43,
       which leave 16 tracks instead of 27

The final table of the same route stopped after three iterations puts two
of them on M3 and one on M5. The spine is full there because the
broadcast and return buses run vertically through it while the trunk and
its buffers take its middle. The tightest area of the top was 102% of what
detailed routing can fill, at (128.8, 206.3), also in the middle of the
spine.

We tried two changes at the top and kept neither. Taking 10% instead of
25% off M6 and M7, where the top has no pins, drew more routes onto those
layers in the spine and left 1 track over where detailed routing starts.
With 15%, and with the top placed at the partition's routability aim below
(85%), the full route needed five extra iterations instead of four, with
the tightest area at 104% and 100%. The three edges are cleared by the
router itself, so the top's flow is unchanged.

The top's margin is thin, though. Placed again from R14's netlist and
partition with the global placer's seeds 2 and 3 instead of 1, it started
detailed routing with 3 tracks on 3 edges (seed 2) and with none (seed 3).
Seed 2's edges lie in the same places: on the M5 strap pair at x 132.24
(y 203.5, 17 tracks there) and in ``u_stage1``'s region at y 223.4. The
trunk's buffers at the junction and the M5 straps in the middle of the
spine are where more room would have to come from, and both belong to the
clock trunk and the grid rather than to placement. ``make route-overflow``
in ``make signoff`` now fails a release that starts detailed routing with
any overflow.

The partition
-------------

In R14 the partition's full route stopped after 11 extra iterations at 135
tracks on 133 edges, and after repair detailed routing started from 102
tracks on 102 edges, every one with free real tracks. Of the 102, 86 lay
within 24 um of ``u_pmem``'s write-data pins (x 60 to 84 um, y 68 to 86
um) and all but three within 45 um, with the tightest area at 111%. Of the
135 left by the full route, 101 were on the vertical layers M3 and M5.

Each SRAM has 256 read-data and 256 write-data pins, each group on every
M4 track of a 12.2 um band on its west edge. In front of ``u_pmem`` the P
datapath ties both bands to the ``p_field`` registers and the rest of the
partition. The 25 um by 22 um in front of its write-data band held 2,075
cells, among them 120 ``p_field`` registers, 125 repeaters and 451 hold
buffers (the SRAM asks 50 ps of hold on its inputs, and 1,223 of the
partition's 2,419 hold buffers drive SRAM inputs). The global placer's
routability step swells cells until the routes that it estimates need 100%
of the adjusted capacity, and it stopped with its top 1% of routes at 112%
of that. The hold buffers are not what overflows. Clocking the SRAMs one or
two tree levels earlier, a trial outside the flow, left 478 to 598 hold
buffers after the tree instead of 1,961, and still 120 to 138 tracks of
overflow where detailed routing starts (1 track with the placement aim
below), so it was not kept.

The placer now aims at 85% (``GLOBAL_PLACEMENT_ARGS`` in the partition's
``config.mk``), which spreads the datapath in front of the SRAMs and leaves
room for the buffers and resizing that repair adds after placement. The
setting depends on no cell's position. Spare cells, to be added after
global placement, will take some of the room it leaves, and R17 has none.
We also tried a partial placement blockage of 8 or 12 um in front of each
SRAM at 30% to 50%. The hot spot only moved west (109 to 188 tracks left),
so it was dropped. Aims of 90%, 80% and 75%
left 39, 0 and 0 tracks. The 85% aim adds 7.5% to the global routes' wire,
80% and 75% add 11% and 13%, and 80% also ended with +27.7 ps of setup
slack after routing.

Zero is not a wide margin. The router stops ripping up once every edge
over the adjusted capacity still has free real tracks, so the few edges
that are left depend on the placement draw. With the global placer's seeds
2 and 3 instead of 1, the partition started detailed routing with these
overflows:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Partition placement (tracks where detailed routing starts)
     - Seed 1
     - Seed 2
     - Seed 3
   * - Aim 100% (R14)
     - 102
     - 101
     - \-
   * - Aim 85% (R17)
     - 0
     - 16
     - 0
   * - Aim 80%
     - 0
     - 5
     - 1
   * - Aim 85%, M5 adjusted by 15% instead of 25%
     - 0
     - 9
     - 3

The aim takes the overflow down by an order of magnitude in every draw,
but another draw, such as the one that the spare cells will bring, can
still leave a few tracks.
Taking less off M5, where the partition has no pins, did not help and
would only have moved the line that counts, so it was not kept. ``make
route-overflow`` fails a release where that happens.

Before and after
----------------

Slacks at the end of global routing are with the flow's own estimates,
and after detailed routing with extracted parasitics (the flow's final
report). Setup is at SS and hold at FF, and TNS was 0 in every case.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - R14 partition
     - R17 partition
     - R14 top
     - R17 top
   * - First routes (tracks)
     - 18,087
     - 5,435
     - 100,882
     - 123,197
   * - Extra iterations of the full route
     - 11
     - 6
     - 4
     - 5
   * - End of the full route (tracks/edges)
     - 135/133
     - 2/2
     - 0
     - 0
   * - After design repair, timing repair, power recovery
     - 106, 102, 102
     - 2, 0, 0
     - 0, 0, 0
     - 0, 0, 0
   * - Where detailed routing starts
     - 102/102
     - 0
     - 0
     - 0
   * - Tightest area
     - 111%
     - 103%
     - 102%
     - 100%
   * - Global routing: setup / hold WNS (ps)
     - +33.5 / +10.1
     - +35.2 / +10.2
     - +34.6 / +10.0
     - +26.9 / +11.1
   * - Final: setup / hold WNS (ps)
     - +42.2 / +10.3
     - +39.1 / +11.0
     - +45.3 / +10.4
     - +31.0 / +8.2
   * - Detailed routing violations, first iteration to end
     - 5,390 to 0
     - 4,720 to 0
     - 1,275 to 0
     - 1,464 to 0
   * - Routed wire (um)
     - 332,259
     - 363,813
     - 502,030
     - 502,890

Flat timing of R17 in the functional mode gives setup +25.1 ps at SS
(R14 +42.2) and hold +11.0 ps at FF (R14 +10.3), with no partition port
over its budget in either mode or corner. Shift mode gives +4,496.3 ps and
+11.0 ps.

What got worse
--------------

The partition's own final setup slack fell by 3.1 ps, within what
different placements of the same netlist gave (over the trial placements
above, the flow's own clock slack at the end of global routing ranged from
+13.6 to +35.9 ps). The spread cells lengthen the partition's clock tree,
whose insertion delay in the slow view rose from 219 to 243 ps (least
slew), and its mean register arrival in flat timing at SS rose from 633 to
655 ps to 652 to 671 ps. The top's tree follows it, as it is built to, and
its own registers' mean rose from 646.5 to 657.9 ps.

The top was placed again against the new views. Over three draws of the
global placer each, its final slacks moved as follows, so the loss of
setup is real and about 12 ps on average, while hold stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top, final (ps), setup / hold
     - Seed 1
     - Seed 2
     - Seed 3
   * - R14 netlist and partition
     - +45.3 / +10.4
     - +40.0 / +8.9
     - +50.6 / +10.0
   * - R17 netlist and partition
     - +31.0 / +8.2
     - +39.1 / +9.8
     - +28.6 / +11.8

The R17 draws also started detailed routing with 0, 0 and 2 tracks of
overflow, against R14's 0, 3 and 0. The worst setup path of R17 (seed 1),
in its final report and in flat timing, is the top's own ``bin_in_valid``
to ``u_ingress`` (+25.1 ps flat, +45.4 ps in R14, where it was second to a
partition path at +42.2 ps). Its clock relationship is the same in both
runs: the input delay counts from the mean arrival, ``u_ingress`` is
clocked 95 ps earlier, and the path carries six hold buffers (seven in
R14). Its logic before the hold buffers is 41 ps slower. The top's final
hold fell to +8.2 ps, under the 10 ps margin that repair aims at, on
``scan_en`` to ``u_stage0``'s return registers, but the other two draws
show no loss of hold. Nothing fails, and no path that lost slack lies in
front of the SRAMs. The partitions' later clock, against which the top's
tree is balanced, is the likely common cause of the setup loss, but this
was not traced further. Sign-off was not run on R17.

With the spare groups of R19 in place the aim of 85% started the
partition's detailed routing with 3 tracks of overflow again, and the aim
is now 80% (R20). The top's overflow came back in every build of release
1.1 and stays open (R20).
