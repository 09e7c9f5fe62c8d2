=====================
R31: release 1.3
=====================

R31 is ``make signoff SIGNOFF_JOBS=10`` in one go from a clean checkout of
commit de2d5e3, with an empty build folder. It took both levels from the
RTL to GDS, signed them off with ``--release`` against the record of R29,
and ran flat timing, the
project's checks, the power breakdown and the hand-off. It took 71
minutes, and all 16 of its steps passed. It follows R30, the first build
of release 1.3, whose hand-off failed (run record R30). Commit de2d5e3
changes only the hand-off, and R31's layouts, netlists and flat timing
are the same as R30's.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Step
     - Time (s)
     - Result
   * - ``release-partition``
     - 141
     - partition to GDS, snapshot with its abstract and three views
   * - ``release-top``
     - 230
     - top to a merged GDS against the snapshot
   * - ``spares-used-test``
     - 29
     - 12 of 12 cases as expected, on the release's top
   * - ``mask-list-test``
     - 160
     - 6 of 6 cases as expected (same, a wire added, a cell moved, a cut
       file, an unnamed layer, a renamed top), on the release's top
   * - ``route-overflow``
     - 2
     - partition 0, top 0 tracks where detailed routing starts
   * - ``release-spares``
     - 11
     - partition 672 cells in 48 groups, top 420 in 30, all as planned;
       0 used, as the empty table lists
   * - ``signoff-rls_engine``
     - 655
     - SIGNOFF PASS, 29 checks, the record compared (16 of 16)
   * - ``signoff-howse_eq``
     - 2,281
     - SIGNOFF PASS, 31 checks, the record compared (17 of 17), goals
       5 of 5, 3 planted faults caught
   * - ``release-flat-timing``
     - 79
     - both modes and the capture run at SS and FF, 0 ports over
   * - ``release-scan-sim-rls_engine``, ``-howse_eq``
     - 4, 13
     - 2 and 18 chains, 0 of 4,415 and 0 of 39,968 flops unknown
   * - ``release-scan-ports-rls_engine``, ``-howse_eq``
     - 2, 9
     - 0 problems
   * - ``xcheck-howse_eq``
     - 1
     - reset check passed
   * - ``power-breakdown``
     - 148
     - both levels by kind, unit and register bank
   * - ``handoff``
     - 515
     - 84 files, 82 of them listed in the manifest with ``manifest.txt``
       and ``manifest.md5`` beside them, every written SDC as its mode,
       both levels' clock offsets described

Sign-off's closing lines (excerpts in ``r31_rls_engine_signoff.txt`` and
``r31_howse_eq_signoff.txt``)::

   SIGNOFF PASS rls_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq: 31 passed; not applicable: frozen, antenna, rebuilt

Both record checks passed, so every recorded figure of R29 came out again:
partition setup +55.8 ps and hold +10.2 ps, 19.993 mW, 5,144 um² of cells;
top setup +68.7 ps and hold +11.0 ps, 165.51 mW, 2,978.8 um². The layouts
are the builds of R28's last row, made again from committed files.

Flat timing
-----------

Summary lines are in ``r31_flat_timing.txt``. Flat setup at SS is
+46.8 ps and flat hold at FF +10.6 ps in every run. The mean clock arrivals
of the nine register groups spread by 10.4 ps at SS and 5.5 ps at FF. No
partition port lies outside its group's budget in any run or corner, the
returns meet their 100 ps term at SS by +18.5 ps (``u_engine7/rt_wb_done``),
and the capture run times all 40,591 SE and TE pins, the 623 test enables of
the clock gates included, with positive slack. The returns of partitions 6
and 7 keep +7.3 ps of hold margin at FF (``rt_err[2]``), against the target
of 10 ps, which stays open (``return_hold_margin``).

::

   flat howse_eq_func slow: setup WNS 46.8 TNS 0.0, hold WNS 25.8 TNS 0.0
   flat howse_eq_func fast: setup WNS 349.6 TNS 0.0, hold WNS 10.6 TNS 0.0
   flat howse_eq_capture fast enables: 0 of 40591 SE and TE pins untimed or negative

Scan
----

The top's chains hold 39,968 flops, one more than release 1.2's 39,967.
ERR_NEW's register (``u_apb_regs.sums_new``) is a scan flop on the
``apb_pclk`` leaf, and the shift simulation flushed it with the rest, so
``err_new_scan`` is closed on R30 and R31.

Files
-----

MD5 sums of R31's layouts, taken with ``md5sum`` in its build folder.
R30's files have the same sums.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - MD5
   * - top ``6_final.gds``
     - f34e47c86733ea072524d5e8db7e8fc6
   * - top ``6_final.def``
     - e02830c4617dcefc283a8f495d355b67
   * - top ``6_final.v``
     - 292f1f6fff3530df0a8735e59e9d35ce
   * - partition ``6_final.gds``
     - 8a9aa29a3da2d59dbf31b1cbed18ed57
   * - partition ``6_final.def``
     - bc6cf11947b632100f829b84c3ba9c2f
   * - partition ``6_final.v``
     - cde41bd53b87f026049d20a62390c1dc

R29's build folder was lost with the machine before R30 started, so the
sums could not be compared with R29's files. The record checks of both
sign-off runs compared every recorded figure instead, and all passed.
The summary lines of flat timing are the same in R30 and R31, line for
line.

Not run
-------

Sign-off's DRC ran on 39 of the partition's 192 windows and 541 of the
top's 2,703 (``--seed`` draws others), as in every release. The five
builds with a perturbed placement and the spine's congestion script are
not part of ``make signoff``, so their figures are R29's.
