================================================
R30: first release build of 1.3, hand-off failed
================================================

R30 is ``make signoff SIGNOFF_JOBS=10`` in one go from a clean checkout of
commit 6e4d878, with an empty build folder. It took both levels from the RTL to GDS, signed them off
with ``--release`` against the record of R29, and ran flat timing, the
project's checks, the power breakdown and the hand-off. It took 73
minutes. Fifteen of its 16 steps passed, and the hand-off failed, so R30
is not the release build. The fix is commit de2d5e3, and the release build
is R31.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Time (s)
     - Result
   * - ``release-partition``
     - 159
     - partition to GDS, snapshot with its abstract and three views
   * - ``release-top``
     - 241
     - top to a merged GDS against the snapshot
   * - ``spares-used-test``
     - 32
     - 12 of 12 cases as expected, on the release's top
   * - ``mask-list-test``
     - 148
     - 6 of 6 cases as expected (same, a wire added, a cell moved, a cut
       file, an unnamed layer, a renamed top), on the release's top
   * - ``route-overflow``
     - 2
     - partition 0, top 0 tracks where detailed routing starts
   * - ``release-spares``
     - 9
     - partition 672 cells in 48 groups, top 420 in 30, all as planned;
       0 used, as the empty table lists
   * - ``signoff-rls_engine``
     - 685
     - SIGNOFF PASS, 29 checks, the record compared (16 of 16)
   * - ``signoff-howse_eq``
     - 2,234
     - SIGNOFF PASS, 31 checks, the record compared (17 of 17), goals
       5 of 5, 3 planted faults caught
   * - ``release-flat-timing``
     - 83
     - both modes and the capture run at SS and FF, 0 ports over
   * - ``release-scan-sim-rls_engine``, ``-howse_eq``
     - 3, 13
     - 2 and 18 chains, 0 of 4,415 and 0 of 39,968 flops unknown
   * - ``release-scan-ports-rls_engine``, ``-howse_eq``
     - 3, 10
     - 0 problems
   * - ``xcheck-howse_eq``
     - 1
     - reset check passed
   * - ``power-breakdown``
     - 155
     - both levels by kind, unit and register bank
   * - ``handoff``
     - 606
     - FAIL: every file written, then the manifest stopped on the top's
       three ``howse_eq_<corner>.clock`` files

Sign-off, flat timing, scan and the spare checks gave what R31 gives
again, figure for figure (run record R31, whose excerpts serve both runs)::

   SIGNOFF PASS rls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq: 31 passed; not applicable: frozen, antenna, rebuilt

The hand-off
------------

::

   no description for howse_eq/howse_eq_fast.clock, howse_eq/howse_eq_slow.clock, howse_eq/howse_eq_typical.clock
   make[1]: *** [Makefile:587: handoff] Error 1

Since 4025e45 the session that writes a level's timing view also writes
its registers' mean clock offset beside it (``<level>_<corner>.clock``),
and the top's clock tree stage balances each partition's tap to the
partition's figure. The hand-off writes the top's views with the same
script, so the three files landed in ``build/handoff/howse_eq``. The
manifest describes every file it lists and fails on any other, which is
what stopped it. The files are part of what an integrator needs to balance
a parent's tree to the block, so commit de2d5e3 gives them a manifest line
and copies the partition's three beside them. ``make handoff`` with that
commit's Makefile and manifest script, on R30's build, passed in 9.7
minutes with 84 files, manifest included.

Files
-----

R30's layouts, netlists and GDS files have the MD5 sums that run record
R31 lists for its own.
