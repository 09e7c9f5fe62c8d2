====================================================
R38: release 1.5 laid out, clock balance and hold
====================================================

R38 takes plan P6 of R36 through layout in the release build folder, three
times, with flat timing of both levels after each. The partition was built
again from the same commit and its GDS came out byte-identical to R35's
(MD5 dc7e05b85d3485e883214550ebaa1b2a), so every partition figure of
release 1.4 holds for 1.5.

Layout A: P6 as reviewed
------------------------

The first layout (commit 00d99e0, with the hold repair after
routing) met setup and the channel target, but flat timing showed the
southeast pair's clock early at SS and the returns short of their hold
margin at FF::

   flat howse_eq_func slow mean clock: u_engine0 780.0, ... u_engine6 769.6, u_engine7 769.6, howse_eq 785.5, spread 15.9
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 5.8 at u_engine6/rt_err[13]

The tap balance had measured the taps at 781.4 ps (southeast partitions)
to 791.2 ps at SS, against 769.6 to 781.6 ps in flat timing. Every
partition tap was estimated 8 to 12 ps late at SS and 5 to 9 ps early at
FF. This is the derate mismatch that R37 found in the estimate of a
partition's mean: the view's session took the middle of the earliest
pin's early arrival and the latest pin's late arrival, while the top put
one derate on both arcs. The southeast pair had been the latest tap before
the pads, so no pad followed it, and the others were padded past it.

The estimate now puts the early derate on the early arc and the late
derate on the late arc at both corners (commit 108dedf). The same estimate
sets the partition's mean for the returns' hold budgets.

Layout B: both derates
----------------------

The taps came within 3.9 ps at SS and 9.1 ps at FF on the estimates
(13.1 and 20.7 ps before), and flat timing put the nine groups within
5.1 ps at SS and 4.8 ps at FF. The hold repair at global route inserted
1,775 buffers instead of 2,732. The returns then lost what the old
estimate had given them, since a mean 9 ps early at FF had padded them by
that much more::

   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 3.1 at u_engine2/rt_y[55]

The returns' budget cushion goes from 6 to 15 ps (commit 0a615af).

Layout C: cushion of 15 ps
--------------------------

With the cushion at 15 ps the worst return kept +7.2 ps at FF, and four of
1,568 returns stayed under 10 ps, all of pair 2 (``u_engine4`` and
``u_engine5``). The median return kept +25.8 ps. The hold repair at global
route inserted 2,397 buffers and the one after routing 56. The cushion goes
to 20 ps (commit e2ca477).

Layout B had read +4.5 ps of setup at SS in flat timing, against +32.6 ps
in the top's own final report. Its reports were overwritten by layout C
before the path was read, so its cause is not known. Layout C reads +45.5
ps flat and +23.3 ps in the top's own report, whose worst path is
``scan_en`` into ``u_engine4``, which both sign-off modes hold constant.

Layout D: cushion of 20 ps
--------------------------

Layout D (commit e2ca477) is release 1.5's layout, which the record run R39
signs off. Flat timing::

   flat howse_eq_func slow: setup WNS 34.6 TNS 0.0, hold WNS 26.6 TNS 0.0
   flat howse_eq_func slow mean clock: u_engine0 778.6, u_engine1 778.9, u_engine2 776.5, u_engine3 776.9, u_engine4 773.9, u_engine5 774.2, u_engine6 772.0, u_engine7 771.9, howse_eq 774.5, spread 7.0
   flat howse_eq_func fast: setup WNS 188.7 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast mean clock: u_engine0 374.1, u_engine1 374.4, u_engine2 371.0, u_engine3 371.3, u_engine4 375.1, u_engine5 375.3, u_engine6 373.3, u_engine7 373.2, howse_eq 375.1, spread 4.4
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 11.4 at u_engine6/rt_err[13]
   flat howse_eq_shift fast scan_out: 16 of 16 ports checked at 60% in 8 places, 0 over, worst 47.6 at u_engine7/scan_out[1]
   flat howse_eq_capture fast enables: 0 of 40615 SE and TE pins untimed or negative

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - Figure
     - 1.4 (R35)
     - A
     - B
     - C
     - D
   * - Flat setup at SS (ps)
     - +34.2
     - +27.9
     - +4.5
     - +45.5
     - +34.6
   * - Flat hold at FF (ps)
     - +9.4
     - +10.7
     - +10.7
     - +10.7
     - +10.7
   * - Spread of the nine groups, SS and FF (ps)
     - 5.0, 4.5
     - 15.9, 8.3
     - 5.1, 4.8
     - 6.5, 4.5
     - 7.0, 4.4
   * - Returns' worst hold margin at FF (ps)
     - +9.8
     - +5.8
     - +3.1
     - +7.2
     - +11.4
   * - Scan outputs' worst hold margin at FF (ps)
     - +44.6
     - +44.6
     - +49.0
     - +48.2
     - +47.6
   * - Top's final report, setup SS and hold FF (ps)
     - +31.9, +9.4
     - +23.9, +14.0
     - +32.6, +14.1
     - +23.3, +14.1
     - +15.5, +14.1
   * - Hold buffers, at global route and after routing
     - 3,006, none
     - 2,732, 14
     - 1,775, 76
     - 2,397, 56
     - 2,783, 13
   * - West spine, trunk, column channel (fullest square)
     - 99.3, 97.3, 84.5%
     - 85.9, 82.7, 87.4%
     - 88.7, 82.7, 86.6%
     - 88.9, 82.7, 86.5%
     - 88.9, 82.7, 86.5%

The top's own final report in D reads its worst setup path on ``scan_en``
into ``u_engine4`` (+15.5 ps at the flow SDC's 40% share), which both
sign-off modes hold constant. The hold repair after routing found 13 ends
short of 14 ps in D and 56 in C, and took the top's own hold to +14.1 ps in
each. The partition's own figures are those of R34, since its layout is
byte-identical.

Unchecked
---------

Layout B's flat setup of +4.5 ps was not traced. The hold buffers of the
five builds with a changed placement (next section of R39) range about the
2,950 target, so the count is within the build-to-build spread.
