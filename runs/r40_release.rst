================
R40: release 1.5
================

R40 is release 1.5's build: ``make signoff SIGNOFF_JOBS=10`` in one go from
a clean checkout of commit 54dfb68 beside an empty build folder. It took
105 minutes, and all 19 steps passed.

.. code-block:: text

   release-partition            PASS   178s
   release-top                  PASS   399s
   spares-used-test             PASS    44s
   mask-list-test               PASS   221s
   route-overflow               PASS     2s
   release-channel-congestion   PASS     7s
   release-spares               PASS    14s
   vt-mix                       PASS     8s
   vt-mix-test                  PASS     8s
   signoff-rls_engine           PASS   953s
   signoff-howse_eq             PASS  3001s
   release-flat-timing          PASS   112s
   release-scan-sim-rls_engine  PASS     6s
   release-scan-sim-howse_eq    PASS    21s
   release-scan-ports-rls_engine PASS     4s
   release-scan-ports-howse_eq  PASS    15s
   xcheck-howse_eq              PASS     1s
   power-breakdown              PASS   179s
   handoff                      PASS  1127s
   19 passed, 0 failed

An earlier start of the same build on the same commit was cut off during
the partition's sign-off, when the machine stopped. Its steps up to then
had passed. This record is the complete run that followed, from a new
clean checkout and an empty build folder.

Both levels were signed off with the release bars and compared with the
record run R39 (``record``: 16 of 16 items at the partition, 17 of 17 at the
top):

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

The GDS files of both levels have the MD5 sums of the layouts that R39
signs off (top ae47097683bd9920c6ce7fbd34dbe18e, partition
dc7e05b85d3485e883214550ebaa1b2a), and sign-off's figures equal R39's, so
the release is R38's layout D. Commit 54dfb68 differs from R39's
commit dfe05a5 in the documents and in where the hold repair after routing
is kept (the tools' hook), whose content is unchanged.

The channel check on the release top's global route read what R38 read:

.. code-block:: text

   figure bus channel west spine: fullest 20 um band 72.1% across the width from 140 to 160 um, 0 of 26 bands over 80%
   figure bus channel west spine: fullest 2.3 um square 88.9%
   figure bus channel southeast spine: fullest 2.3 um square 66.2%
   figure bus channel trunk: fullest 2.3 um square 82.7%
   figure bus channel column channel: fullest 2.3 um square 86.5%
   check PASS: every bus channel's fullest 2.3 um square is within 90%
   overflow rls_engine: 0 tracks on 0 gcell edges where detailed routing starts
   overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts

Flat timing repeated R38's summary lines for layout D:

.. code-block:: text

   flat howse_eq_func slow: setup WNS 34.6 TNS 0.0, hold WNS 26.6 TNS 0.0
   flat howse_eq_func slow mean clock: u_engine0 778.6, u_engine1 778.9, u_engine2 776.5, u_engine3 776.9, u_engine4 773.9, u_engine5 774.2, u_engine6 772.0, u_engine7 771.9, howse_eq 774.5, spread 7.0
   flat howse_eq_func fast: setup WNS 188.7 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast mean clock: u_engine0 374.1, u_engine1 374.4, u_engine2 371.0, u_engine3 371.3, u_engine4 375.1, u_engine5 375.3, u_engine6 373.3, u_engine7 373.2, howse_eq 375.1, spread 4.4
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 11.4 at u_engine6/rt_err[13]
   flat howse_eq_capture fast enables: 0 of 40615 SE and TE pins untimed or negative

The threshold voltage check counted 412 SLVT cells of 20,149 in the top
(2.0%), 3,437 of 37,103 in the partition (9.3%) and 8.8% flat, with the
top's own cells leaking 0.0112 mW at TT and 0.0984 mW at SS, and the block
0.554 and 4.039 mW. The power breakdown gives the top's own cells 6.773 mW
at TT on the workload (clock network 2.331, register clock pins 2.565,
register data 0.507, combinational 1.359, leakage 0.010) and the partition
15.286 mW, as in R34. The scan shift simulation traced and shifted all 18
chains of the routed netlists (39,968 scan flops, none unknown after 8,780
shift cycles) and the partition's 2 chains (4,415 flops). The spare checks
found the 420 spares of the top and the 672 of the partition at their
planned places with no change, and the hand-off wrote 84 files with the
manifest.

Excerpts are in `r40_rls_engine_signoff.txt <r40_rls_engine_signoff.txt>`_,
`r40_howse_eq_signoff.txt <r40_howse_eq_signoff.txt>`_ and
`r40_flat_timing.txt <r40_flat_timing.txt>`_.

Not measured here: the five builds with a changed placement and the metal
trial, which R39 gives for this layout.
