================
R44: release 1.7
================

R44 is release 1.7's build: ``make signoff SIGNOFF_JOBS=10`` in one go from
a clean checkout of commit 50f34e3 beside an empty build folder. It took
81 minutes, and all 19 steps passed.

.. code-block:: text

   release-partition            PASS   115s
   release-top                  PASS   418s
   spares-used-test             PASS    27s
   mask-list-test               PASS   181s
   route-overflow               PASS     2s
   release-channel-congestion   PASS     9s
   release-spares               PASS    16s
   vt-mix                       PASS     8s
   vt-mix-test                  PASS     7s
   signoff-rls_engine           PASS   912s
   signoff-howse_eq             PASS  2090s
   release-flat-timing          PASS    70s
   release-scan-sim-rls_engine  PASS     3s
   release-scan-sim-howse_eq    PASS    12s
   release-scan-ports-rls_engine PASS     3s
   release-scan-ports-howse_eq  PASS    11s
   xcheck-howse_eq              PASS     0s
   power-breakdown              PASS   157s
   handoff                      PASS   826s
   19 passed, 0 failed

Both levels were signed off with the release bars and compared with their
record runs, R39 for the partition and R43 for the top (``record``: 16 of
16 items at the partition, 17 of 17 at the top):

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 31 passed; not applicable: frozen, antenna, rebuilt

The GDS files have the MD5 sums of R43's layouts (top
0ff64e46a1c20d516f7c788c208e0e2a, partition
dc7e05b85d3485e883214550ebaa1b2a, the partition of releases 1.4 to 1.6),
and sign-off's figures equal R43's. Commit 50f34e3 differs from R43's
commit 05b7c64 in the documents, the sign-off record with R43's rows, the
pending rows and the metal trial's table, none of which the layout reads.
The metal trial's sign-off DRC ran beside the start of this build.

The channel check and the overflow check read what R43 read:

.. code-block:: text

   figure bus channel west spine: fullest 2.3 um square 83.7%
   figure bus channel southeast spine: fullest 2.3 um square 65.0%
   figure bus channel trunk: fullest 2.3 um square 84.3%
   figure bus channel column channel: fullest 2.3 um square 87.3%
   check PASS: every bus channel's fullest 2.3 um square is within 90%
   overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts

Flat timing in the three runs:

.. code-block:: text

   flat howse_eq_func slow: setup WNS 43.5 TNS 0.0, hold WNS 26.6 TNS 0.0
   flat howse_eq_func fast: setup WNS 190.3 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 10.5 at u_engine1/rt_err[13]
   flat howse_eq_shift fast scan_out: 16 of 16 ports checked at 60% in 8 places, 0 over, worst 46.2 at u_engine0/scan_out[1]
   flat howse_eq_capture fast enables: 0 of 40622 SE and TE pins untimed or negative

The top's hold buffers, from the release build's routed netlist (``make
hold-buffers``, run afterwards on this build):

.. code-block:: text

   hold group    185 u_stage3.root_rt_y[]
   hold group     90 u_ingress.bc_x[]
   hold group     74 u_ingress.bc_ref[]
   hold group     63 u_gather.eq_out_data[]:SI
   hold group   1072 input port buffers, together
   hold buffers 2768 in howse_eq
   check PASS: 2768 hold buffers against at most 2950

The scan shift simulation traced and shifted all 18 chains (39,975 scan
flops, none unknown after 8,788 shift cycles), as in R42. The threshold
voltage mix puts 341 of the top's 19,846 standard cells in SLVT (1.7%),
9.3% in a partition and 8.8% flat. The power breakdown gives the top's own
cells 6.959 mW at TT (R42: 7.019): the clock network 2.589 mW (+0.086,
18 more pads and the gates' own taps), register clock pins 2.539 mW
(-0.066), combinational cells 1.317 mW (-0.062, 293 hold buffers fewer).

The top's mutant draw left the survivors of R43 (all 18 and 19, control
97, 102 and 111; 93.3% and 85% against 85% and 70%). Control mutant 111
ended undecided within sign-off's proof time again, as in R41 to R43.

``make handoff`` wrote 84 files, as in R42, with the top's GDS, netlist,
SPEF, DEF and views of this layout. The top's typical view gives its
clock tree paths at a 20 ps transition on ``clk`` as 417.3 to 536.4 ps for
the rising edge (R42: 413.6 to 542.8 ps).
