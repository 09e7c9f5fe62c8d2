==================================================
R25: release 1.2's metal change on 1.1's routed top
==================================================

R25 tried the change of release 1.2 (``STATUS.ERR_NEW``) on the routed top
of release 1.1 and recorded its sign-off figures. The base was a copy of
R24's release build: the top's ``6_final.gds`` with MD5 sum
cffc71a6d13f99b77b88b0090f3994ee and the partition's with
8b77ba9ffd465739f93585906b6defba, the sums of R24 and of the record runs
R23 and R20. The change's stage ran in the working tree of commits
b423832 to 0abf0b5 with ``FLOW_VARIANT_howse_eq=eco``, and the sign-off
runs used ``signoff/howse_eq_eco.toml``.

The plan had been reviewed before (design review R29). Two faults of the
stage's script showed on its first runs on the database and never reached
a layout. Spares and their tie nets are ``dont_touch``, so connecting a pin
stopped with ``ODB-0370`` and then ``ODB-0372``. The script now lifts the
flag around each connection and sets it again.

The change's stage
------------------

The stage connected the table's pins, removed the wires of the touched nets
and routed them again incrementally. No cell moved, and the stage's own
comparison of every cell's master, place and orientation found none
changed. From its log (the second change, below)::

   eco pin spare_t21_aoi22_0/B2 AOI22x1_ASAP7_75t_R spare_t21_lo -> net8793
   eco pin u_apb_regs.apb_prdata[3]$_SDFF_PP0_/D SDFHx2_ASAP7_75t_R _07509_ -> eco_prdata3_next
   eco figure nets_touched 22
   [INFO GRT-0009] rerouting 22 nets.
   [INFO GRT-9011] Tightest area (259.9, 167.6) (262.2, 169.9) um: 9% of what detailed routing can fill
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 1.51 s, cpu 4.57 s, peak 853 MB
   eco figure cells_changed 0

The stage, the final report and the GDS merge take about a minute on 8
threads.

First change: a tie cell counted as added
-----------------------------------------

The first change took 12 spares, with the group's TIEHI on B2 of the AOI22
so that it acted as an AOI21. Its sign-off passed 30 checks. ``frozen``
passed every kept item with 0 changes, but gave ``cells_added`` as 1, so
the change's goal failed::

   FAIL  goals        6 of 7 items passed, 0 s
           fail cells_added: 1 (at most 0)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for howse_eq_eco: run once with --record, and commit it

We ran the frozen check alone on copies of the DEF. With 1.1's DEF and
only the spare flop's clock joined to the leaf, or only one inverter joined
to a net, the figure was 0. With the changed DEF and the flop's output left
open, it was still 1. With the changed DEF and the TIEHI's net taken out,
it was 0. So sign-off counts a tie cell that gains a load as an added cell,
although no cell was added. The AOI22 now takes the APB reset on both B
inputs, which gives the same function without the TIEHI, and the change
takes 11 spares (commit 0abf0b5). The second change gave::

   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

Checks of the second change
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - overflow
     - the top 0 tracks where detailed routing starts, and 0 after the
       change's incremental route (``GRT-1279``: the base keeps one old
       marker of its full route)
   * - spares
     - 420 cells in 30 groups as planned, 11 used as the table lists (34
       pins), 59 flops with the clock tied
   * - mask list
     - 47 layers compared, 12 differ: M2 to M7 and V1 to V6. M1 and every
       base layer are unchanged.
   * - flat timing
     - func, shift and capture at SS and FF: 0 ports over budget, 0
       unchecked groups. Setup at SS +19.7 ps (R24 +19.6), hold at FF
       +10.1 ps (R24 +10.1), clk spread 8.4 ps at SS and 3.8 ps at FF as in
       R24. The worst shift-mode setup path now ends at ``apb_prdata[3]``
       (4,435.0 ps against 4,483.9 ps at ``apb_prdata[10]`` in R24), through
       the two gates of the read path and their wires.
   * - scan shift, scan ports, reset check
     - 18 chains, 0 of 39,967 scan flops unknown; 0 problems; passed
   * - sign-off, first change
     - 30 checks passed; ``goals`` failed on ``cells_added`` as above, and
       ``record`` had no row yet
   * - sign-off, second change
     - ``frozen`` and ``equiv`` passed alone, then the record run below

The record run (``--record``, not a release, since sign-off records only
in a run of its own) wrote the row ``howse_eq_eco`` of ``runs/signoff.csv``.
It passed every check that a record run judges::

   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       3 of 3 items passed, 52 s
   figures: ... power_mw=193.25 period_ns=1.176 setup_slack_ns=0.041019 hold_slack_ns=0.010025 timed_endpoints=22822 ...
   SIGNOFF PASS howse_eq_eco: 31 passed; not applicable: antenna, rebuilt, record

Against the top of 1.1 (R23), setup at SS is +41.0 ps (+41.0), hold at FF
+10.0 ps (+10.0), power 193.3 mW (193.3) and the wire 511,693 um (511,337).
Two more endpoints are timed (22,822), the new flop's D pin among them.
The synthesis of the patched RTL that ``equiv`` compares with counts
13,654 cells in sign-off's count, against 13,661 for 1.1's netlist.

The mutant draw on the patched RTL reached the new line of ``mon_sync``
(mutant 14, ``capture`` stuck at 0 in ``sums_copied``, caught by the
``err_new`` run alone) and no line of ``sums_new`` in ``apb_regs``. Sign-off's
fault check planted three faults there (a clear that beats a copy, no
reset, bit 3 read as 0), and the bench failed on each.

Not checked
-----------

- Hold of the new paths was read from the sign-off slack figures of the
  whole top (+10.0 ps at FF, unchanged), not path by path.
- Gate-level simulation of the ``err_new`` run on the changed netlist ran
  inside sign-off's ``gatesim`` without delays. Its race trials at the copy
  edge were not simulated with delays.
