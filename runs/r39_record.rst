==============================================================
R39: release 1.5's record run, changed builds and metal trial
==============================================================

R39 signs off R38's layout D with ``--record`` in runs of their own, one a
level: ``make signoff-rls_engine SIGNOFF_RECORD=--record`` and then ``make
signoff-howse_eq SIGNOFF_RECORD=--record``, on the build folder of R38 at
commit 6fbf90c, whose layout files are those of e2ca477. The record rows in
``runs/signoff.csv`` now carry their grade and release.

Sign-off
--------

The partition's run gave ``SIGNOFF PASS rls_engine_1ghz: 28 passed`` with
figures equal to R34's, since its layout is byte-identical:

.. code-block:: text

   figures: bench_bin_interval_cycles=5 bench_bin_latency_cycles=22 synth_cells=30711 die_area_um2=18025 core_area_um2=17445 cell_area_um2=5212.5 wire_length_um=3.7848e+05 power_mw=15.286 period_ns=1 setup_slack_ns=0.055851 hold_slack_ns=0.01059 timed_endpoints=19786 exceptions=4 excepted_endpoints=4
   SIGNOFF PASS rls_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run gave ``SIGNOFF PASS howse_eq_1ghz: 30 passed``. Its drop
analysis reads 1.21% on the worse rail, its port registers lie within
10.7 ps of the mean clock arrival at SS (limit 50 ps), and its mutant draw
leaves the survivors of 1.4 under the same numbers (93.3% of 30 and 90% of
20 in control caught):

.. code-block:: text

   figures: bench_bin_interval_cycles=5 bench_bin_latency_cycles=22 synth_cells=11263 die_area_um2=2.7189e+05 core_area_um2=2.7189e+05 cell_area_um2=2980.8 wire_length_um=5.1525e+05 power_mw=129.06 period_ns=1 setup_slack_ns=0.045081 hold_slack_ns=0.011055 timed_endpoints=22854 exceptions=14 excepted_endpoints=1964 max_delays_ns=11
   SIGNOFF PASS howse_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

Against release 1.4's record (R34) the top's setup slack rose from +38.1 to
+45.1 ps and its hold from +8.6 to +11.1 ps, its cell area fell from 3,056
to 2,981 um2 with 2,796 hold buffers against 3,006, and block power stayed
at 129.1 mW. Synthesis gives 11,263
cells against 10,877, the merge's two-input gates.

Builds with a changed placement
-------------------------------

Five builds of the top with a changed placement ran through global route
from commit e2ca477's flow (placer seeds 2 to 5, and target density 0.55),
each with the channel check and the overflow check:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 14 12 14

   * - Build
     - West spine
     - South-east spine
     - Trunk
     - Column channel
     - Overflow
     - Hold buffers
   * - layout D
     - 88.9%
     - 66.2%
     - 82.7%
     - 86.5%
     - 0
     - 2,783
   * - seed 2
     - 85.0%
     - 67.1%
     - 85.7%
     - 83.6%
     - 0
     - 2,853
   * - seed 3
     - 88.1%
     - 67.3%
     - 81.8%
     - 84.7%
     - 0
     - 2,932
   * - seed 4
     - 85.1%
     - 68.4%
     - 84.3%
     - 87.1%
     - 0
     - 3,131
   * - seed 5
     - 87.1%
     - 68.5%
     - 83.7%
     - 88.3%
     - 0
     - 3,022
   * - density 0.55
     - 85.2%
     - 64.4%
     - 84.8%
     - 89.4%
     - 0
     - 2,954

Every build starts detailed routing without overflow and keeps every bus
channel within 90%. The column channel along the notch comes nearest, at
89.4% in the build at density 0.55. The hold buffers of the repair at
global route run from 2,783 to 3,131, so three of the five changed builds
would miss the target of 2,950 that layout D meets with 2,796 (13 more
after routing).

The metal trial
---------------

``make eco-trial TRIAL_BUILD=...`` (commits 2e166ba and c718f44) copied the
release build of layout D and changed the copy in its metal and via layers
alone. The channel check gave the west spine's fullest band as y = 140 to
160 um (72.1% across the width). The stage chose one broadcast bit and one
return bit whose wires cross the band and the nearest spare groups whose
inverters are free::

   trial bit broadcast net net5801 on the path of u_stage0.bc_ref\[76\]$_DFF_P_, 22.7 um of wire in the band, crossing at (144.7, 149.8) um
   trial bit return net _00891_ on the path of u_stage0.root_rt_err\[5\]$_DFF_P_, 34.0 um of wire in the band, crossing at (143.0, 147.2) um
   trial spares broadcast group t19 at (137.9, 180.9) um, 37.8 um from the crossing, 20.9 um outside the band
   trial spares return group t05 at (137.9, 131.8) um, 20.5 um from the crossing, 8.2 um outside the band
   trial figure nets_touched 8
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Router's violations after the incremental detailed route
     - 0
   * - Cells against the base (master, place, orientation)
     - 0 changed
   * - Equivalence of the trial's netlist with the base's routed netlist
     - equivalent, register by register
   * - Flat timing, setup at SS and hold at FF
     - +34.6 and +10.7 ps, as the base; returns +11.4 ps
   * - Masks that differ from the base
     - M2 to M7 and V1 to V6 only
   * - Spares against the plan with the trial's table of used spares
     - pass
   * - Sign-off's DRC on the trial's layout
     - pass, no violation; the deck ran on 551 of the die's 2,754 windows,
       as sign-off samples them

The trial is not released and its table (``flow/howse_eq/spine_trial.csv``)
is not the table of used spares. No spare group stands inside the fullest
band. The spares plan puts two groups in the west spine beside each pair
stage, at a quarter and three quarters of the partition's height, and one
at the trunk and one at the row channel. The band lies between the group
at y = 131.8 um and the one at the trunk (180.9 um), so both pairs of
inverters stand outside it and their nets cross it. Equivalence was run
against the base's routed netlist, not the RTL.
