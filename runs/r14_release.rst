===========================
R14: release 1.0 in one go
===========================

Release 1.0 is commit 94f968b. It was cloned into a fresh folder from
which sign-off's lock check reaches the locked files, ``build/`` was
linked to an empty folder, and ``make signoff SIGNOFF_JOBS=10`` ran in one
go. The run rebuilt the partition from its RTL to GDS, wrote its abstract and three timing views, built the top
against them to a merged GDS, and ran every step that the README lists.
The layout steps keep their pinned thread counts (8 for the partition's
routing, 6 for the top's).

.. image:: howse_eq_r13_routed.png
   :width: 480

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - ``release-partition`` (partition to GDS, snapshot and views)
     - 118
     - PASS
   * - ``release-top`` (top to merged GDS)
     - 111
     - PASS
   * - ``signoff-rls_engine``
     - 741
     - SIGNOFF PASS, 29 checks
   * - ``signoff-howse_eq``
     - 2,027
     - SIGNOFF PASS, 30 checks
   * - ``release-flat-timing``
     - 44
     - PASS, both modes at SS and FF
   * - ``release-scan-sim-rls_engine``
     - 4
     - PASS, 2 chains
   * - ``release-scan-sim-howse_eq``
     - 12
     - PASS, 18 chains
   * - ``release-scan-ports-rls_engine``
     - 2
     - PASS
   * - ``release-scan-ports-howse_eq``
     - 10
     - PASS
   * - ``xcheck-howse_eq``
     - 0
     - PASS
   * - ``handoff``
     - 556
     - PASS, 54 files

The tally read ``11 passed, 0 failed``, and the whole run took 3,625 s
(60 minutes). Both sign-off runs had the release bars and passed the lock
and the check of their figures against ``runs/signoff.csv``, which R13
wrote. The top's DRC ran on 541 of its 2,703 windows, as in R13, and is
most of its sign-off time.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``rls_engine``
     - ``howse_eq``
   * - Setup slack at SS (ps)
     - +47.9
     - +55.0
   * - Hold slack at FF (ps)
     - +10.2
     - +9.3
   * - Clock-pin slew (ps), port skew (ps)
     - 28.0, 8.9
     - 28.4, 14.4
   * - Static IR drop
     - 0.24%
     - 1.71%
   * - Power at TT, workload (mW)
     - 22.6
     - 189.7
   * - Mutants caught, all and control
     - 86.7%, 85%
     - 90.0%, 95%
   * - Line and branch coverage
     - 99.5%, 98.7%
     - 99.7%, 99.0%
   * - Synthesized cells
     - 31,114
     - 13,654
   * - Die area (um²)
     - 18,025
     - 269,446

Flat timing gives functional setup +42.2 ps at SS and hold +10.3 ps at FF,
and shift mode +4,341.3 ps and +10.3 ps. No partition port is over its
budget in any mode, corner or context, and the worst margins are +78.7 ps
(reset, SS) and +4.4 ps (returns of ``u_engine0``, FF). The scan shift
simulation compared 4,390 bits through chain 16 and left no flop unknown,
and the reset check passed.

The check lists of both sign-off runs are in ``r14_rls_engine_signoff.txt``
and ``r14_howse_eq_signoff.txt``, the flat timing summary in
``r14_flat_timing.txt``, and the routed partition in
``rls_engine_r14_routed.png``.

Against the step-by-step runs
-----------------------------

The partition's and the top's DEF files and netlists are byte-identical to
those of R13, and both GDS files have the same geometry (the files differ
in their time stamps only). Every sign-off figure above equals R13's, and so
do the mutant survivors. Of the 54 hand-off files, 48 are byte-identical to
the set built from R13. The others are the two GDS files and the four flat
timing logs, whose mean clock line changed as described below. The comment
changes since R13 reach synthesis and the flow as inputs, so both levels
were rebuilt, with the same result.

The top's global routing ended without overflow, as in R13. The 3 tracks
on 3 edges first recorded here are the figure after the third of four
extra iterations (see R17). The partition started detailed routing with
102 tracks over the adjusted capacity on 102 edges.

Mean clock arrival
------------------

Flat timing reported the top's mean clock arrival over every register of
the top, including the 259 ``apb_pclk`` registers, whose own tree reaches
them at about 229 ps at SS. That pulled the top's mean from 646.5 to
623.2 ps, and the spread of the nine groups that R13 reported (31.7 ps)
came from it. The script now counts only the ``clk`` registers. Re-timed
with it, the R13 layout gives 22.1 ps at SS and 13.9 ps at FF, and R14
gives the figures below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Flat timing, functional mode
     - SS
     - FF
   * - Partitions' mean arrival (ps)
     - 632.8 to 654.9
     - 311.5 to 318.0
   * - Top's clk registers (ps)
     - 646.5
     - 304.0
   * - Spread of the nine means (ps)
     - 22.1
     - 13.9

The remaining spread is pair by pair. ``cts_repair.tcl`` balances the taps
with the trunk and pad nets on the default rule and puts them on the
tree's non-default rule only at the end, and the router keeps that rule.
Re-estimating the R13 tree with the rule takes 20 to 24 ps off most taps
but 35 ps off pair 4/5, whose branch is mostly wire. The trunk estimate
adds +7 to +11 ps on the west spine taps and -4 to 0 ps on the east ones
against the routed SPEF. Clock pin slew, the partitions' insertion
(1.9 ps over the views, the same in every instance), hold repair and the
router's changes after the tree were ruled out as causes.

A trial build that put the nets on the rule before balancing was made on
the R13 partition and not signed off. Its change to ``cts_repair.tcl`` was
not committed, so the trial cannot be rebuilt from the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Flat timing
     - R13 layout
     - rule first
   * - Mean arrival, pairs 0/1, 2/3, 4/5, 6/7 at SS (ps)
     - 654.7, 651.0, 639.9, 632.9
     - 653.8, 652.7, 651.6, 639.6
   * - Spread of the clk groups at SS (ps)
     - 22.1
     - 14.6
   * - Functional setup at SS, hold at FF (ps)
     - +42.2, +10.3
     - +42.2, +9.7
   * - Worst budget margin of the returns at FF (ps)
     - +4.4
     - +2.4

Pair 4/5 then arrives about 11 ps after the others at FF, because cells
speed up more than wire there, and the returns' hold budget loses 2 ps.
The aim is met without it, so the release keeps the R13 tree.

Other changes since R13
-----------------------

- Scan shift simulation shifts twice the longest chain, so chain 16
  (4,390 flops) is compared on 4,390 bits instead of 100.
- ``make spacing-sweep`` and ``make bound-study`` rebuild figures of the
  specification that had no run. The sweep confirmed the retirement ages at
  two units but measured 75 rather than 57 with random gaps, and the study
  found the collapse in the fourth update and lost bins near 30,000 LSB. The
  specification now gives their figures.
- Comments and documents were read against the project's style, and the
  model tests gained a check of the reciprocal's three-bit correction.

Failed or not checked
---------------------

- The first attempt, at ac9d788, stopped both sign-off runs within
  seconds. ``make signoff`` asked for ``--release --record``, and sign-off
  answered "CI and releases compare figures with the record; write it in a
  run of your own". The release now compares with ``runs/signoff.csv``.
- Commit 94f968b also carries a draft of the README's release text and of
  the integration notes' clock figures, written before this run, although
  its message names only the Makefile. The commit that records this run
  gives the run's figures. Neither file is read by the build.
- A rehearsal of ``make signoff`` on commit 351db24 in a checkout placed
  elsewhere reproduced every R13 sign-off figure, but its lock check was
  N/A because no locked copy was reachable from there, and its hand-off
  step was stopped together with the first attempt.
- The specification's aim for the clock spread is met only because the
  measurement changed. The layout is that of R13.
- DRC covered a sample of windows, LVS traced metal to the cells' pins, and
  the kit has no antenna rules, as in every earlier run.
- ``.ci/run`` was run with an empty HOME on a clean clone of 17b7d5f, the
  commit that records this run, not on 94f968b itself. The two differ in
  documents and run records only. It passed 18 of 18 steps in 976 s.
