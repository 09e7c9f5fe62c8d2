=====================
R24: release 1.1
=====================

R24 is ``make signoff SIGNOFF_JOBS=10`` in one go from a clean checkout of
commit 9ac940f, with an empty build folder, in the folder beside the
locked limits. It took 66 minutes, and all 13 of its steps passed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Time (s)
     - Result
   * - ``release-partition``
     - 108
     - partition to GDS, snapshot with its views
   * - ``release-top``
     - 227
     - top to a merged GDS
   * - ``route-overflow``
     - 2
     - partition 0, top 0 tracks where detailed routing starts (the top's
       full route ends with 1, cleared by the incremental routes)
   * - ``release-spares``
     - 11
     - 672 cells in 48 groups and 420 in 30, as planned
   * - ``signoff-rls_engine``
     - 731
     - SIGNOFF PASS, 29 checks, the record compared (16 of 16)
   * - ``signoff-howse_eq``
     - 2,128
     - SIGNOFF PASS, 30 checks, the record compared (17 of 17)
   * - ``release-flat-timing``
     - 85
     - both modes and the capture run at SS and FF, 0 ports over
   * - ``release-scan-sim-rls_engine``, ``-howse_eq``
     - 5, 14
     - 2 and 18 chains, 0 of 4,415 and 0 of 39,967 flops unknown
   * - ``release-scan-ports-rls_engine``, ``-howse_eq``
     - 2, 11
     - 0 problems
   * - ``xcheck-howse_eq``
     - 0
     - reset check passed
   * - ``handoff``
     - 659
     - 77 files with the manifest, every written SDC as its mode

Against 1.0
-----------

Every figure of the README's targets table, and the cell and buffer counts,
for release 1.0 (R14), the first release build of 1.1 (R22, which failed on
the top's overflow) and release 1.1 (R24). R24's layouts are compared with
those of the record runs R20 (partition) and R23 (top) at the end.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.0 (R14)
     - R22
     - 1.1 (R24)
     - Why it moved
   * - Setup at SS, partition / top / flat
     - +47.9 / +55.0 / +42.2 ps
     - +44.2 / +53.8 / +33.7 ps
     - +44.2 / +41.0 / +19.6 ps
     - spares and the placement aim of 80% in the partition (R20); the
       top's worst path is ``bin_in_valid`` to the ingress in R22 and R24,
       and moves by 10 to 15 ps with the placement; flat, the worst path
       of R24 runs from the core reset synchronizer, which global placement
       moved 55 um east into the trunk channel, to the ``bin_in_ready``
       port (R23)
   * - Hold at FF, partition / top / flat
     - +10.2 / +9.3 / +10.3 ps
     - +10.2 / +10.3 / +10.5 ps
     - +10.2 / +10.0 / +10.1 ps
     - repair aims at 10 ps at both levels
   * - Worst port budget margin, hold at FF
     - +4.4 ps (returns)
     - +25.7 ps (scan outputs), returns +45.1 ps
     - +20.9 ps (scan outputs), returns +42.3 ps
     - minimum delay on the returns and scan outputs (R18)
   * - Nine clk register groups, spread at SS / FF
     - 22.1 / 13.9 ps
     - 13.6 / 4.2 ps
     - 8.4 / 3.8 ps
     - balance on global routes at both corners (R18)
   * - Overflow where detailed routing starts, partition / top
     - 102 / 0 tracks
     - 0 / 4 tracks
     - 0 / 0 tracks
     - placement aim of 80% in the partition (R17, R20); stage registers in
       lanes and a partial blockage around the junction in the top (R23)
   * - Partition clock slew, port skew
     - 28.0 / 8.9 ps
     - 27.9 / 6.4 ps
     - 27.9 / 6.4 ps
     - the partition's new placement
   * - Bin interval, latency
     - 5.00 cycles, 22 cycles
     - 5.00 cycles, 22 cycles
     - 5.00 cycles, 22 cycles
     - RTL unchanged
   * - SLVT share
     - 0%
     - 0%
     - 0%
     - \-
   * - Outline
     - 269,446 and 18,025 um²
     - the same
     - the same
     - unchanged
   * - Partition utilization, placed
     - 54.9%
     - 56.8%
     - 56.8%
     - 672 spare cells
   * - Scan chains
     - 18, the longest 4,390 flops
     - the same
     - the same
     - the spares are in no chain
   * - Static IR drop, partition / top
     - 0.24% / 1.71%
     - 0.25% / 1.75%
     - 0.25% / 1.75%
     - more cells in both levels
   * - Cells in synthesis, partition / top
     - 31,114 / 13,654
     - 31,114 / 13,661
     - 31,114 / 13,661
     - RTL unchanged; the top's constraints and flow settings changed
       after 1.0, and the difference was not traced
   * - Placed cells, partition / top (flat)
     - 36,279 / 21,967
     - 36,618 / 25,534
     - 36,618 / 25,836
     - spares (672 and 420) and hold buffers
   * - Hold buffers, partition / top
     - 2,419 / 2,408
     - 1,935 / 5,617
     - 1,935 / 5,935
     - the partition's new placement; the returns' minimum delay
   * - Other buffers, partition / top
     - 1,685 / 5,392
     - 1,783 / 5,297
     - 1,783 / 5,183
     - clock pads and trunk buffers, and fewer repair buffers in the top
   * - Coverage, top / partition
     - 99.7 and 99.0%, 99.5 and 98.7%
     - the same
     - the same
     - RTL and testbench unchanged
   * - Mutants, top / partition
     - 90.0 and 95%, 86.7 and 85%
     - the same
     - the same
     - RTL and testbench unchanged
   * - Power at TT, top / one partition
     - 189.7 / 22.6 mW
     - 193.3 / 22.9 mW
     - 193.3 / 22.9 mW
     - hold buffers, clock pads and spares

Buffers are counted in the routed netlists as BUF cells, the spares' among
them: hold buffers by their names, the others apart from them.

Same as the record runs
-----------------------

The DEF files, netlists and GDS files of both levels are byte-identical to
those of R20 (partition) and R23 (top). The MD5 sums are
8b77ba9ffd465739f93585906b6defba for the partition's GDS and
cffc71a6d13f99b77b88b0090f3994ee for the top's. Every flat timing summary
line is the same as R23's, and sign-off's record check passed at both
levels. Excerpts of both sign-off reports and of flat timing are in
``runs/r24_rls_engine_signoff.txt``, ``runs/r24_howse_eq_signoff.txt`` and
``runs/r24_flat_timing.txt``.

Not met
-------

Nothing of the issue's list. The top's margin against overflow is small
(R23): its fullest gcells are at 99% of what detailed routing can fill.
