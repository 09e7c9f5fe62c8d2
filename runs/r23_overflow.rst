======================================================
R23: the top's global routing overflow, and its record
======================================================

R23 finds the cause of the top's global routing overflow, which R21 and
the release build R22 left at 4 tracks on 4 gcell edges where detailed
routing starts, fixes it in the top's placement, and records the top again
with ``--record``. The partition is not changed, so its R20 record stands.

Where the edges were
--------------------

The router's congestion reports of R22 name the edges and the nets over
them. After the full route, 7 edges were over, all vertical, in the west
spine at x = 126 to 136 um, just below and above the trunk channel
(y = 172 to 199 um). After the incremental routes behind repair, 3 of the
4 edges left were horizontal, at x = 128.82 to 129.39 um and y = 161 to
163 um, and one was vertical at the junction (y = 192 um). The full
route already ended with 7 tracks over, so the hold buffers were not the
first cause, as the pending row had said.

A map of cell area in 2.7 um bins, from R22's globally routed database,
showed two things:

- Every pair stage register stood at the middle of the spine (x = 128.68
  to 130.03 um), one column of registers for 60 um in each stage region,
  and the spine beside them was nearly empty. The horizontal edges of R22
  were that column's. The nets over them were the returns' hold chains and
  OR gates: a return left its OR gate on the west side of the register,
  ran through hold buffers on the east side and came back to the
  register's D pin, and the partition ports' wires from the east crossed
  to OR gates on the west. The router's report gives those edges a
  capacity of only 9 to 16 tracks.
- Around the junction the spine was filled to 50 to 90% by the gather's
  registers (``u_gather``, 528 um² of 3,492 um²) and its logic, placed by
  global placement at its target density of 60% among the returns of
  ``u_stage1`` and ``u_stage2`` coming down to the gather and the
  broadcasts going up. About 800 nets have pins on both sides of
  y = 170 um and of y = 219 um near the spine, and counted on the route
  guides they use 17 to 31 vertical tracks of each gcell column across
  most of the spine's width, where the router's capacity is about 27.
  The vertical edges over capacity were those where a bundle of returns
  ran straight down one gcell column from its repeaters to the gather's
  input logic at the same x.

Trials
------

Each trial is the top from R22's floorplan (the partition of R20), through
global routing, in a scratch folder, placement and routing on 3 or 4
threads unless named. The overflow is the router's tracks over its
adjusted capacity at the end of the full route and where detailed routing
starts, as ``make route-overflow`` reads them; the tightest area is the
router's own figure for the fullest 2.3 um square.

.. list-table::
   :header-rows: 1
   :widths: 44 10 10 12 12

   * - Trial
     - Hold buffers
     - Tightest area
     - Full route end
     - Detailed routing start
   * - as R22 (repeats R22 exactly)
     - 5,617
     - 102%
     - 7
     - 4
   * - placement density 0.45
     - 6,302
     - 100%
     - 0
     - 3
   * - placement density 0.35
     - 5,621
     - 100%
     - 0
     - 0 (1 after hold repair)
   * - placement density 0.30
     - 5,466
     - 98%
     - 0
     - 3
   * - placement density 0.25
     - 5,989
     - 99%
     - 1
     - 1
   * - density 0.35, the kit's hold delay cells allowed
     - 3,359
     - 99%
     - 0
     - 0 (1 after hold repair)
   * - stage registers in lanes, density 0.35
     - 6,265
     - 102%
     - 0
     - 0
   * - stage registers in lanes, density 0.60
     - 6,198
     - 103%
     - 7
     - 3
   * - lanes, density 0.35, hold delay cells allowed
     - 3,821
     - 103%
     - 2
     - 2
   * - lanes, density 0.35, placement routability aim 0.80
     - 6,248
     - 101%
     - 1
     - 1
   * - lanes, density 0.40
     - 6,249
     - 101%
     - 2
     - 2
   * - lanes, junction box at 30%
     - 6,241
     - 99%
     - 1
     - 1
   * - lanes, junction box at 20%
     - 5,779
     - 97%
     - 1
     - 0
   * - lanes, junction box at 30%, density 0.45
     - 6,172
     - 101%
     - 9
     - 8
   * - lanes, box at 20% over the whole west spine
     - 6,030
     - 100%
     - 4
     - 2
   * - global routing without timing weights, as R22
     - 5,694
     - 102%
     - 4
     - 4
   * - the same, lanes, density 0.60
     - 6,203
     - 104%
     - 7
     - 4
   * - the same, lanes, density 0.35
     - 6,265
     - 101%
     - 2
     - 2
   * - the same, lanes, junction box at 20%
     - 5,947
     - 97%
     - 0
     - 0
   * - **lanes, junction box at 15%** (kept)
     - 6,115
     - 97%
     - 0
     - 0
   * - the same, placement seed 2
     - 6,209
     - 99%
     - 0
     - 0 (1 after hold repair)
   * - the same, placement seed 3
     - 5,837
     - 99%
     - 0
     - 1
   * - the same, density 0.55
     - 6,191
     - 97%
     - 2
     - 0
   * - the same at commit cb1764b, as the release builds it
     - 5,931
     - 99%
     - 1
     - 0

"Lanes" places the stage registers in five lanes about the spine's
middle; "junction box" is the partial placement blockage over the west
spine from y = 140 to 245 um, for global placement alone. Lowering the
placement density over the whole top spread the gather but also lengthened
the top's other paths: with lanes at density 0.35 the flow's final setup
slack at SS fell from +45.6 to +23.7 ps and its hold at FF to +4.3 ps. The
box keeps the top's density at 60% and moves only the cells around the
junction: with it at 20% the final report read +40.0 ps and +10.5 ps.
Allowing the kit's hold delay cells (``HB*xp67``, which the platform's
don't-use list bars) cut the hold buffers by 40% but did not clear the
overflow, and was not kept. A box over the whole spine moved the crowding
to the stage1 region. Global routing without timing weights changed
nothing on its own.

The fix
-------

Commit cb1764b keeps two changes, both in the top's placement:

- The stage registers take five lanes along the spine, at 0, +3.3,
  -1.65, +1.65 and -3.3 um from its middle, in turn by row
  (``flow/howse_eq/place_stages.tcl``). The lanes stay clear of the spare
  groups 4 um east of the middle.
- A partial placement blockage holds global placement to 15% of the
  spine from y = 140 to 245 um, the fixed stage registers counted
  (``flow/howse_eq/spine_blockage.tcl``). The gather's registers and logic
  then go into the trunk channel on both sides of the junction. The box is
  taken away after global placement (``global_place_done.tcl``, which
  stops the run if it does not find exactly one), so repair and
  legalizing place the hold chains beside the stage registers as before.

With both, the top started detailed routing with no overflow in four of
five builds with changed seeds, density or threads, and with 1 track in
the fifth. The full route ends with 0 to 2 tracks, and the tightest area
is 97 to 99% of what detailed routing can fill, against 102% in R22. The
margin is therefore small: a later change to the top's placement may
bring an edge back, and ``make route-overflow`` will then say so.

The overflow check was also made stricter (commits 2d52908 and 841d594).
An incremental route whose log line gives no count counted as clear
before. It now counts as clear only where the router says that it stored
no congestion markers, where its congestion report lists no edge, or
where it wrote no report after a route that left none; anything else
cannot be read and fails. It was seen to fail on R22's log with the count
lines taken out, both with the reports present and with them missing.

Record run
----------

The record run built commit 2d52908 from a clean checkout with ``make
release-top route-overflow release-spares`` and ``make
release-flat-timing``, and ran the top's sign-off with ``--record`` (the
overflow check as of 841d594 was run on the same log and agreed). The
partition was rebuilt too, and its DEF, netlist and GDS are byte-identical
to R20's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R21
     - R23
   * - Top sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Top setup at SS, hold at FF (sign-off)
     - +53.8 ps, +10.3 ps
     - +41.0 ps, +10.0 ps
   * - Flat setup at SS, hold at FF (functional mode)
     - +33.7 ps, +10.5 ps
     - +19.6 ps, +10.1 ps
   * - Spread of the nine ``clk`` register groups, SS and FF
     - 13.6 ps, 4.2 ps
     - 8.4 ps, 3.8 ps
   * - Overflow at the full route's end, where detailed routing starts
     - 7, 4 tracks
     - 1, 0 tracks
   * - Top hold buffers
     - 5,617
     - 5,931

The flat setup slack fell by 14 ps. In R21 its worst path lay inside a
partition (+33.7 ps, unchanged in R23). In R23 it runs from the core reset
synchronizer, which global placement now put 55 um further east in the
trunk channel, through four repeaters to the ``bin_in_ready`` gate and its
port, whose output delay is half the period. The ``rst_n`` group's setup
share at SS fell from 217.3 to 94.6 ps, at ``u_engine6/rst_n``; that was
not traced further.

Worst margin of each port group in flat timing, both modes and all eight
placed contexts (the capture run for ``scan_en``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Group
     - Setup share at SS (ps)
     - Hold term at FF (ps)
     - Worst port at FF
   * - ``bc``
     - 485.2 (func)
     - 43.0
     - ``u_engine3/bc_valid``
   * - ``cfg``
     - 538.1 (func)
     - 48.7
     - ``u_engine6/cfg_delta[3]``
   * - ``rst``
     - 94.6 (func)
     - 119.3
     - ``u_engine2/rst_n``
   * - ``rt``
     - 312.9 (func)
     - 42.3
     - ``u_engine7/rt_y[45]``
   * - ``scan_en``
     - 1,018.5 (capture)
     - 122.2
     - ``u_engine0/scan_en``
   * - ``scan_in``
     - 1,281.7 (shift)
     - 31.4
     - ``u_engine0/scan_in[0]``
   * - ``scan_out``
     - 1,196.1 (shift)
     - 20.9
     - ``u_engine0/scan_out[1]``

At SS the hold terms keep 71.1 ps on the returns and 22.6 ps on the scan
outputs. The capture run reaches all 39,991 SE and test-enable pins from
``scan_en``. The spare check passed on both routed levels (672 cells in 48
groups, 420 in 30).

The top's first sign-off run in this checkout failed one check,
``levels``, because no sign-off run of the partition's own had judged its
GDS there, and without that run the partitions' power was left out of the
top's power and drop. The partition's sign-off was then run in the same
checkout (SIGNOFF PASS, 29 checks, its record of R20 compared and equal),
and the top's again with ``--record``: SIGNOFF PASS, 29 checks, with setup
+41.0 ps at SS, hold +10.0 ps at FF, a static drop of 1.75% (12.2 mV) on
VSS and 1.59% on VDD, and 193.3 mW in the workload run. Its setup slack is
12.8 ps below R21's. Its figures and the partition's of R20 are those of
``runs/signoff.csv``, against which the release run compares.
