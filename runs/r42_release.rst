================
R42: release 1.6
================

R42 is release 1.6's build: ``make signoff SIGNOFF_JOBS=10`` in one go from
a clean checkout of commit 3602126 beside an empty build folder. It took
76 minutes, and all 19 steps passed.

.. code-block:: text

   release-partition            PASS   123s
   release-top                  PASS   291s
   spares-used-test             PASS    25s
   mask-list-test               PASS   163s
   route-overflow               PASS     2s
   release-channel-congestion   PASS     6s
   release-spares               PASS    13s
   vt-mix                       PASS     6s
   vt-mix-test                  PASS     7s
   signoff-rls_engine           PASS   723s
   signoff-howse_eq             PASS  2152s
   release-flat-timing          PASS    71s
   release-scan-sim-rls_engine  PASS     3s
   release-scan-sim-howse_eq    PASS    12s
   release-scan-ports-rls_engine PASS     2s
   release-scan-ports-howse_eq  PASS     8s
   xcheck-howse_eq              PASS     1s
   power-breakdown              PASS   131s
   handoff                      PASS   802s
   19 passed, 0 failed

Both levels were signed off with the release bars and compared with their
record runs, R39 for the partition and R41 for the top (``record``: 16 of
16 items at the partition, 17 of 17 at the top):

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

The GDS files have the MD5 sums of R41's layouts (top
bfd13214a4e51956c37720171874f7c2, partition
dc7e05b85d3485e883214550ebaa1b2a, the partition of releases 1.4 and 1.5),
and sign-off's figures equal R41's. Commit 3602126 differs from R41's
commit 9dbc1b5 in the documents, the resets case and its generator, the
sign-off record with R41's rows, a pending row and one comment in
``mon_sync``, with which synthesis gives the same netlist. The top's
mutant draw and the metal trial's sign-off DRC ran side by side here.

The channel check and the overflow check read what R41 read:

.. code-block:: text

   figure bus channel west spine: fullest 2.3 um square 83.3%
   figure bus channel southeast spine: fullest 2.3 um square 66.7%
   figure bus channel trunk: fullest 2.3 um square 83.4%
   figure bus channel column channel: fullest 2.3 um square 84.5%
   check PASS: every bus channel's fullest 2.3 um square is within 90%
   overflow rls_engine: 0 tracks on 0 gcell edges where detailed routing starts
   overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts

Flat timing in the three runs:

.. code-block:: text

   flat howse_eq_func slow: setup WNS 31.2 TNS 0.0, hold WNS 23.1 TNS 0.0
   flat howse_eq_func fast: setup WNS 199.6 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 12.4 at u_engine6/rt_err[13]
   flat howse_eq_shift fast scan_out: 16 of 16 ports checked at 60% in 8 places, 0 over, worst 42.9 at u_engine0/scan_out[1]
   flat howse_eq_capture fast enables: 0 of 40622 SE and TE pins untimed or negative

The resets case of this commit caught mutant 112 of the top's draw, which
R41's case had left. The draw's control mutant 111 (``u_mon_sync.stale``
stuck at 1 in its own next state) ended undecided within sign-off's proof
time here and in R41, and counts as a survivor (17 of 20 caught, 85%
against 70%). The same draw in a run of its own on 9dbc1b5 (``make
mutants-howse_eq``, four jobs) proved it equivalent in 61 s. With the
mutant, ``stale`` follows ``request_seen`` one cycle late once the wait is
over, which is the acknowledge, so ``capture`` is unchanged. The other
survivors are those of 1.3 to 1.5 (all 18 and 19, control 97 and 102).

The threshold voltage check counted 632 SLVT cells of 20,083 in the top
(3.1%), 3,437 of 37,103 in the partition (9.3%) and 8.9% flat. The top's own
cells leak 0.0149 mW at TT and 0.1219 mW at SS. The power breakdown gives
the top's own cells 7.019 mW at TT on the workload (clock network 2.504,
register clock pins 2.605, register data 0.519, combinational 1.378,
leakage 0.013) and the partition 15.286 mW, as in R40. The scan shift
simulation traced and shifted all 18 chains of the routed netlists
(39,975 scan flops, none unknown after 8,788 shift cycles). The spare
checks found the 420 spares of the top and the 672 of the partition at
their planned places with none used, and the hand-off wrote 84 files with
the manifest.

Excerpts are in `r42_rls_engine_signoff.txt <r42_rls_engine_signoff.txt>`_,
`r42_howse_eq_signoff.txt <r42_howse_eq_signoff.txt>`_ and
`r42_flat_timing.txt <r42_flat_timing.txt>`_.

Not measured here: the five builds with a changed placement and the metal
trial, which R41 gives for this layout.
