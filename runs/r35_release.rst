================
R35: release 1.4
================

R35 is release 1.4's build: ``make signoff SIGNOFF_JOBS=10`` in one go from
a clean checkout of commit 9091bf9 beside an empty build folder. It took
79 minutes, and all 18 steps passed.

.. code-block:: text

   release-partition            PASS   122s
   release-top                  PASS   276s
   spares-used-test             PASS    26s
   mask-list-test               PASS   137s
   route-overflow               PASS     1s
   release-spares               PASS     9s
   vt-mix                       PASS     5s
   vt-mix-test                  PASS     6s
   signoff-rls_engine           PASS   662s
   signoff-howse_eq             PASS  2312s
   release-flat-timing          PASS    95s
   release-scan-sim-rls_engine  PASS     5s
   release-scan-sim-howse_eq    PASS    13s
   release-scan-ports-rls_engine PASS     3s
   release-scan-ports-howse_eq  PASS    13s
   xcheck-howse_eq              PASS     1s
   power-breakdown              PASS   165s
   handoff                      PASS   897s
   18 passed, 0 failed

Both levels were signed off with the release bars and compared with the
record run R34 (``record``: 16 of 16 items at the partition, 17 of 17 at the
top):

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

The layouts, netlists and GDS files of both levels are byte-identical to
those of R34 (top GDS MD5 f697f4dbdd3e93554e5beae1eda45262, partition
dc7e05b85d3485e883214550ebaa1b2a), so every figure of R34 holds for the
release. Flat timing repeated R34's summary lines:

.. code-block:: text

   flat howse_eq_func slow: setup WNS 34.2 TNS 0.0, hold WNS 19.6 TNS 0.0
   flat howse_eq_func slow rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 328.5 at u_engine5/rt_init_done
   flat howse_eq_func fast: setup WNS 195.1 TNS 0.0, hold WNS 9.4 TNS 0.0
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 9.8 at u_engine7/rt_y[64]

The scan shift simulation of both routed netlists, the scan port check,
the reset check, the spare checks, the threshold voltage check and its own
test, the power breakdown and the hand-off (84 files with the manifest) passed with the
steps above. Excerpts are in `r35_rls_engine_signoff.txt
<r35_rls_engine_signoff.txt>`_, `r35_howse_eq_signoff.txt
<r35_howse_eq_signoff.txt>`_ and `r35_flat_timing.txt
<r35_flat_timing.txt>`_.

Not measured here: the five builds with a changed placement and the spine
figure, which R34 gives for these layouts.
