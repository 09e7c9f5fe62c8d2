=========================================================
R18: clock balance at SS and FF, and the returns' hold
=========================================================

R18 is a series of top builds on R14's partition, each by ``make
release-top`` and ``make flat-timing`` in a scratch build, while the clock
balance of ``flow/howse_eq/cts_repair.tcl`` was rewritten. It ends at commit
55a193d. The figures below are flat timing of both levels in the functional
mode. No sign-off was run on these builds, except the timing groups of the
top on the build of 55a193d (setup +50.7 ps, hold +10.3 ps, 8 of 8 groups
passed).

Cause
-----

In R14 the taps were balanced at SS on placement estimates, and their nets
got the tree's non-default rule only afterwards. Flat timing then put the
nine ``clk`` register groups 22.1 ps apart at SS, pairs 6/7 and 4/5 the
earliest, and 13.9 ps apart at FF. The returns' hold margin was 4.4 ps on
``u_engine0``, because the top's hold repair saw the partition views, whose
returns change about 60 ps after the partition's mean clock at FF, while the
budget promises only 30 ps.

Steps
-----

Each row is one build. The estimate is the flow's own spread over the ten
taps, the flat figures are the nine register groups.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Change
     - Estimate SS / FF (ps)
     - Flat SS (ps)
     - Flat FF (ps)
     - Worst ``rt`` hold margin (ps)
   * - R14
     - \-
     - 22.1
     - 13.9
     - 4.4
   * - rule first, pads toward both corners at once
     - ran away (40 rounds, means up by 280 ps)
     - \-
     - \-
     - \-
   * - rule first, pads by SS, sizes by both corners
     - 21.4 / 22.0
     - \-
     - \-
     - \-
   * - the same with LVT pads, minimum delay on the returns
     - 12.2 / 12.3
     - 17.5
     - 9.1
     - 53.3
   * - trunk repeaters every 65 um instead of 130 um
     - 6.5 / 9.1
     - 16.6
     - 8.9
     - 53.9
   * - taps measured on global routes
     - 9.6 / 9.8
     - 10.1
     - 6.2
     - 56.4

Pads toward both corners at once drove the latest tap ever later, because a
pad that made one tap the latest at one corner left every other tap early
there. The pads therefore follow SS, and the sizes and flavours of each tap
and its last pad are then chosen for the smaller of the two spreads. RVT
pads grow about 2.3 times from FF to SS, against about 2.0 for the paths
they pad, so the register taps, which carry most of the pads, fell behind
at FF. LVT pads brought the estimate to 12 ps at both corners.

Routed, the pairs on the west spine still came out up to 12 ps later than
estimated, while pair 6/7 in the trunk channel did not. Arrival probes of
the routed top against the clock tree database showed the error growing by
about 3 ps at SS on every vertical trunk segment. The router takes these
segments up M7 a few microns off the spine's middle (for example x = 137.36
um for buffers at x = 129 to 131 um), with jogs on M6 and a via stack at each
end, so they are about 20% longer than the placement estimate assumes. The
taps are now measured on a global route of the whole top, kept up to date
incrementally after every pad and size change, which costs about 3 minutes
in the clock tree stage.

Returns' hold
-------------

Before the hold repair behind global routing, the paths through each
partition's returns and scan outputs get a minimum delay of the gap between
the view's earliest change and the budget's hold term (about 31 ps for the
returns, 41 to 47 ps for the scan outputs), plus 6 ps. Repair then pads
those paths alone. It pads each return path by about 45 ps where 5 to 15 ps
were asked, so the top has 5,524 hold buffers against 2,408 in R14, and the
returns keep 48 ps of margin even with no cushion (5,141 hold buffers).
Setup on the returns keeps about 300 ps at SS.

Later
-----

With the spares and the partition's new placement (R20), the trim runs three
passes instead of two, and the trunk's three buffers at the junction of the
west spine and the trunk channel stand 4 um apart. Spreading the pads
themselves over a 3 um grid was tried and dropped, because the trim then
ended 13 to 18 ps apart on the taps. The release build gives 13.6 ps at SS
and 4.2 ps at FF over the nine groups (R21).

Open
----

- The repair's overshoot on the returns costs about 3,000 buffers at the
  top. It was not traced further.
- The clock tree stage is about 3 minutes longer.
- Flat timing reports the nine groups. The per-tap means are in the flow's
  ``4_cts_taps.rpt``, but flat timing does not report them by tap.
