=====================
R26: release 1.2
=====================

R26 is ``make signoff SIGNOFF_JOBS=10`` in one go from a clean checkout of
commit 2e3d5cd, with an empty build folder, in the folder beside the
locked limits. It built the partition and release 1.1's top, applied
release 1.2's change to the top and checked it. It took 79 minutes, and
all 17 of its steps passed.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Time (s)
     - Result
   * - ``release-partition``
     - 122
     - partition to GDS, snapshot with its views
   * - ``release-top``
     - 242
     - release 1.1's top to a merged GDS
   * - ``spares-used-test``
     - 35
     - 11 of 11 cases as expected (the spare check on 1.1's top with and
       without the change's table, and on copies edited as text)
   * - ``mask-list-test``
     - 159
     - 6 of 6 cases as expected (same, a wire added, a cell moved, a cut
       file, an unnamed layer, a renamed top)
   * - ``release-eco``
     - 35
     - the change's stage, final report and GDS merge: 22 nets touched,
       0 cells changed, detailed routing ends with 0 violations
   * - ``route-overflow``
     - 2
     - partition 0, top 0, change 0 tracks where detailed routing starts
   * - ``mask-list``
     - 79
     - 47 layers compared, 12 differ: M2 to M7 and V1 to V6
   * - ``release-spares``
     - 12
     - 672 cells in 48 groups as planned; 420 in 30, 11 used as the
       change's table lists (34 pins)
   * - ``signoff-rls_engine``
     - 774
     - SIGNOFF PASS, 29 checks, the record compared (16 of 16)
   * - ``signoff-howse_eq``
     - 2,413
     - SIGNOFF PASS for ``howse_eq_eco``, 32 checks, the record compared
       (17 of 17); frozen 0 cells added, removed, moved or resized, 22
       nets rerouted; 3 planted faults caught
   * - ``release-flat-timing``
     - 94
     - both modes and the capture run at SS and FF, 0 ports over
   * - ``release-scan-sim-rls_engine``, ``-howse_eq``
     - 5, 16
     - 2 and 18 chains, 0 of 4,415 and 0 of 39,967 flops unknown
   * - ``release-scan-ports-rls_engine``, ``-howse_eq``
     - 3, 12
     - 0 problems
   * - ``xcheck-eco``
     - 1
     - reset check of the patched RTL passed
   * - ``handoff``
     - 725
     - 79 files, 77 of them listed in the manifest, every written SDC as
       its mode; flat timing logs without the checkout's path

Sign-off records a run's figures only in a run of its own, not in a
release (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). The row ``howse_eq_eco`` of
``runs/signoff.csv`` therefore comes from the record run of R25, on a
layout that R26 rebuilt byte for byte (below), and R26 compared its
figures with it.

Same as release 1.1 and as R25
------------------------------

Release 1.1's routed top in R26 is byte-identical to R24's and R23's: its
GDS has MD5 sum cffc71a6d13f99b77b88b0090f3994ee and its DEF
0d323242fb3c030a8d5fe0de3ecb8397, the sums of R24's files, which equal
R23's. The partition's GDS is 8b77ba9ffd465739f93585906b6defba, as in R20
and R24. The sums were taken with ``md5sum`` in R26's build folder and in
R24's. The changed top is byte-identical to the second change of R25: GDS
9fd91ab6ad05df70b3bf1b094fc86dcf, DEF 9876bc211f9b564e85d16d67abd2986d,
netlist 7c85f8ab49652924a7092710563055dd.

Against 1.1
-----------

Every figure of the README's targets table for release 1.1 (R24) and
release 1.2 (R26). The partition did not change, so its figures are
R24's again, and sign-off's record check passed on them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Figure
     - 1.1 (R24)
     - 1.2 (R26)
     - Why it moved
   * - Cells added, removed, moved, resized; nets rerouted
     - \-
     - 0, 0, 0, 0; 22
     - the change joins 11 spares and moves one D pin, and only the 22
       nets it touches are routed again
   * - Masks that differ from 1.1
     - \-
     - M2 to M7, V1 to V6
     - the change's wires run from M2 up to M7 between the two spare
       groups and the nets they tap
   * - Setup at SS, partition / top / flat
     - +44.2 / +41.0 / +19.6 ps
     - +44.2 / +41.0 / +19.7 ps
     - partition unchanged; the top's worst path is still ``bin_in_valid``
       to the ingress; flat moved 0.1 ps with the top's new extraction
   * - Hold at FF, partition / top / flat
     - +10.2 / +10.0 / +10.1 ps
     - +10.2 / +10.0 / +10.1 ps
     - unchanged
   * - Worst port budget margin, hold at FF
     - +20.9 ps (scan outputs), returns +42.3 ps
     - +21.7 ps (scan outputs), returns +42.3 ps
     - the scan ports' margins moved by under 1 ps with the top's new
       extraction; every flat summary line that moved did so by under
       1 ps, except below
   * - Worst setup in shift mode, flat at SS
     - +4,483.9 ps at ``apb_prdata[10]``
     - +4,435.0 ps at ``apb_prdata[3]``
     - the new read path adds two gates and their wires to
       ``apb_prdata[3]`` at a 10 ns clock
   * - Nine clk register groups, spread at SS / FF
     - 8.4 / 3.8 ps
     - 8.4 / 3.8 ps
     - unchanged (the top's mean 733.3 to 733.4 ps at SS)
   * - Overflow where detailed routing starts, partition / top / change
     - 0 / 0 tracks
     - 0 / 0 / 0 tracks
     - the change's incremental route stored no new marker
   * - Partition clock slew, port skew
     - 27.9 / 6.4 ps
     - 27.9 / 6.4 ps
     - partition unchanged
   * - Bin interval, latency
     - 5.00 cycles, 22 cycles
     - 5.00 cycles, 22 cycles
     - the change touches only the APB side
   * - SLVT share
     - 0%
     - 0%
     - \-
   * - Outline
     - 269,446 and 18,025 um²
     - the same
     - unchanged
   * - Partition utilization, placed
     - 56.8%
     - 56.8%
     - unchanged
   * - Scan chains
     - 18, the longest 4,390 flops
     - the same
     - the new register is on no chain
   * - Spare cells, partition / top
     - 48 / 30 groups, all tied
     - 48 / 30 groups, 11 of the top's spares used as the change's table lists
     - the change
   * - Static IR drop, partition / top
     - 0.25% / 1.75%
     - 0.25% / 1.75%
     - unchanged
   * - Cells in synthesis, partition / top
     - 31,114 / 13,661
     - 31,114 / 13,654
     - the top's figure is sign-off's count of the fresh synthesis of the
       patched RTL that ``equiv`` uses, not of 1.1's netlist; the 7 cells
       were not traced
   * - Placed cells, partition / top (flat)
     - 36,618 / 25,836
     - 36,618 / 25,836
     - no cell added
   * - Timed endpoints and excepted endpoints of the top
     - 22,820 and 1,958
     - 22,822 and 1,964
     - the new register is timed now; which endpoints were added and
       excepted was not traced one by one
   * - Coverage, top / partition
     - 99.7 and 99.0%, 99.5 and 98.7%
     - the same (top on 1.2's RTL and testbench)
     - the new lines are all reached
   * - Mutants, top / partition
     - 90.0 and 95%, 86.7 and 85%
     - the same (top on 1.2's RTL)
     - the draw moved to one mutant in the new line of ``mon_sync``,
       caught
   * - Power at TT, top / one partition
     - 193.3 / 22.9 mW
     - 193.3 / 22.9 mW
     - the new register toggles with the APB side only
   * - Wire length of the top
     - 511,337 um
     - 511,693 um
     - the change's 22 nets

Excerpts of both sign-off reports and of flat timing are in
``runs/r26_rls_engine_signoff.txt``, ``runs/r26_howse_eq_signoff.txt`` and
``runs/r26_flat_timing.txt``, and the picture of the change over the
routed top in ``runs/howse_eq_r26_eco.png`` and
``runs/howse_eq_r26_eco_detail.png``.

Not met
-------

Nothing of the change request's list. Its three items that need the base
layers (the hold buffers, the spine's overflow margin and flat setup's
worst path from the core reset synchronizer) stand in ``signoff/pending``
unchanged, with the ERR_NEW register's missing scan coverage and the
mutant draw that drew nothing in ``sums_new``. The change's route reached
M6 and M7, so it needs 12 masks; a route held to lower layers was not
tried.
