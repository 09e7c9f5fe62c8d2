=====================
R22: release 1.1
=====================

R22 is ``make signoff SIGNOFF_JOBS=10`` in one go from a clean checkout of
commit 8803c10, with an empty build folder, in the folder beside the
locked limits. It took 66 minutes. Twelve of its 13 steps passed, and
``route-overflow`` failed on the top's open item.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Time (s)
     - Result
   * - ``release-partition``
     - 134
     - partition to GDS, snapshot with its views
   * - ``release-top``
     - 291
     - top to a merged GDS
   * - ``route-overflow``
     - 2
     - FAIL: partition 0, top 4 tracks on 4 edges (pending)
   * - ``release-spares``
     - 9
     - 672 cells in 48 groups and 420 in 30, as planned
   * - ``signoff-rls_engine``
     - 737
     - SIGNOFF PASS, 29 checks, the record compared
   * - ``signoff-howse_eq``
     - 2,077
     - SIGNOFF PASS, 30 checks, the record compared
   * - ``release-flat-timing``
     - 75
     - both modes and the capture run at SS and FF, 0 ports over
   * - ``release-scan-sim-rls_engine``, ``-howse_eq``
     - 4, 13
     - 2 and 18 chains, 0 of 4,415 and 0 of 39,967 flops unknown
   * - ``release-scan-ports-rls_engine``, ``-howse_eq``
     - 3, 10
     - 0 problems
   * - ``xcheck-howse_eq``
     - 0
     - reset check passed
   * - ``handoff``
     - 614
     - 77 files with the manifest, every written SDC as its mode

Against 1.0
-----------

Every figure of the README's targets table, and the cell and buffer counts,
for release 1.0 (R14) and release 1.1 (R22). R22's layouts are compared
with those of the record runs R20 (partition) and R21 (top) at the end.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.0 (R14)
     - 1.1 (R22)
     - Why it moved
   * - Setup at SS, partition / top / flat
     - +47.9 / +55.0 / +42.2 ps
     - +44.2 / +53.8 / +33.7 ps
     - spares and the placement aim of 80% in the partition; the top's
       worst path is now ``bin_in_valid`` to the ingress, whose registers
       are clocked earlier than the mean
   * - Hold at FF, partition / top / flat
     - +10.2 / +9.3 / +10.3 ps
     - +10.2 / +10.3 / +10.5 ps
     - repair aims at 10 ps at both levels
   * - Worst port budget margin, hold at FF
     - +4.4 ps (returns)
     - +25.7 ps (scan outputs), returns +45.1 ps
     - minimum delay on the returns and scan outputs (R18)
   * - Nine clk register groups, spread at SS / FF
     - 22.1 / 13.9 ps
     - 13.6 / 4.2 ps
     - balance on global routes at both corners (R18)
   * - Overflow where detailed routing starts, partition / top
     - 102 / 0 tracks
     - 0 / 4 tracks
     - placement aim of 80% in the partition (R17, R20); about 3,200 more
       hold buffers in the top's west spine (R20)
   * - Partition clock slew, port skew
     - 28.0 / 8.9 ps
     - 27.9 / 6.4 ps
     - the partition's new placement
   * - Bin interval, latency
     - 5.00 cycles, 22 cycles
     - 5.00 cycles, 22 cycles
     - RTL unchanged
   * - SLVT share
     - 0%
     - 0%
     - \-
   * - Outline
     - 269,446 and 18,025 um²
     - 269,446 and 18,025 um²
     - unchanged
   * - Partition utilization, placed
     - 54.9%
     - 56.8%
     - 672 spare cells
   * - Scan chains
     - 18, the longest 4,390 flops
     - 18, the longest 4,390 flops
     - the spares are in no chain
   * - Static IR drop, partition / top
     - 0.24% / 1.71%
     - 0.25% / 1.75%
     - more cells in both levels
   * - Cells in synthesis, partition / top
     - 31,114 / 13,654
     - 31,114 / 13,661
     - RTL unchanged; the top's constraints and flow settings changed, and
       the difference was not traced
   * - Placed cells, partition / top (flat)
     - 36,279 / 21,967
     - 36,618 / 25,534
     - spares (672 and 420) and hold buffers
   * - Hold buffers, partition / top
     - 2,419 / 2,408
     - 1,935 / 5,617
     - the partition's new placement; the returns' minimum delay
   * - Other buffers, partition / top
     - 1,685 / 5,392
     - 1,783 / 5,297
     - 72 clock pads and 28 trunk buffers against 40 and 13, and fewer
       repair buffers in the top
   * - Coverage, top / partition
     - 99.7 and 99.0%, 99.5 and 98.7%
     - the same
     - RTL and testbench unchanged
   * - Mutants, top / partition
     - 90.0 and 95%, 86.7 and 85%
     - the same
     - RTL and testbench unchanged
   * - Power at TT, top / one partition
     - 189.7 / 22.6 mW
     - 193.3 / 22.9 mW
     - hold buffers, clock pads and spares

Same as the record runs
-----------------------

The DEF files, netlists and GDS files of both levels are byte-identical to
those of R20 (partition) and R21 (top), the GDS files included since their
dates are zeroed. The MD5 sums are 8b77ba9ffd465739f93585906b6defba for the
partition's GDS and 6265ae8697b1e9ce3647e1268c8424ce for the top's. Every
flat timing summary line is the same as R21's, and sign-off's record check
passed at both levels. Excerpts of both sign-off reports and of flat timing
are in ``runs/r22_rls_engine_signoff.txt``, ``runs/r22_howse_eq_signoff.txt``
and ``runs/r22_flat_timing.txt``.

Not met
-------

The step ``route-overflow`` fails, as listed in ``signoff/pending``: the top
starts detailed routing with 4 tracks of overflow on 4 gcell edges of the
west spine (R20, R21), which detailed routing clears with no violation.
Everything else passed.
