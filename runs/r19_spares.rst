=============================
R19: spare cells, both levels
=============================

Release 1.1 puts groups of spare cells into both levels, as the
specification's section Spare cells describes: 48 groups (672 cells) in the
partition and 30 groups (420 cells) in the top, each fixed at the place that
``flow/<level>/spares.csv`` plans. R19 built the partition to GDS with
``make final-rls_engine`` and the top against its snapshot with ``make
release-top``, then ran the project's checks, flat timing and groups of
sign-off at both levels.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - R14
     - R19
   * - Partition, placed: cells, utilization
     - 33,530, 54.7%
     - 34,223, 55.2%
   * - Partition, placed: setup at SS, hold at FF (ps)
     - +49.7, +3.8
     - +36.7, +3.8
   * - Partition, routed: cells, area without fill and taps (um²)
     - 36,279, 5,093.3
     - 36,692, 5,173.6
   * - Partition, sign-off: setup, hold (ps)
     - +47.9, +10.2
     - +36.8, +11.4
   * - Partition, sign-off: power at TT (mW)
     - 22.57
     - 22.67
   * - Top, sign-off: setup, hold (ps)
     - +55.0, +9.3
     - +44.5, +8.1
   * - Top, sign-off: own cell area (um²), wire length (um)
     - 3,162, 502,030
     - 3,194.6, 505,500
   * - Top, placed: cells, own utilization
     - 19,311, 6.1%
     - 19,997, 6.2%
   * - Top, placed: setup at SS, hold at FF (ps)
     - +29.7, +12.1
     - +38.5, +13.2
   * - Top, routed: setup at SS, hold at FF (ps)
     - +45.3, +10.4
     - +29.7, +10.1
   * - Global route wire length, partition and top (um)
     - 415,087, 549,757
     - 415,461, 555,154
   * - Flat timing, func: setup at SS, hold at FF (ps)
     - +42.2, +10.3
     - +33.1, +10.1
   * - Flat timing, shift: setup at SS, hold at FF (ps)
     - +4,341.3, +10.3
     - +4,242.8, +10.1
   * - Flat timing: spread of the clk means at SS, FF (ps)
     - 22.1, 13.9
     - 11.3, 17.7

Both outlines are unchanged (118.368 x 152.28 um and the 529.416 x
508.950 um box). Every partition port stays within its group's budget in
both modes and corners. The placed cell counts rise by the spares (672 and
420) and by the repair's own changes (21 cells in the partition, 266 in the
top).

Sign-off's timing and layout groups passed at both levels (``signoff run
signoff/<level>.toml -j 4 --only timing,layout``), 14 checks each with
antenna not applicable, and the partition's logic and decks groups passed
too (size, structure, equiv, crossings, rtl, drc and lvs, with frozen not
applicable). The top's power in the partial run (9.1 mW) is not comparable
with R14's 189.7 mW from the whole run and was not judged. The constrained check did not object to
the 96 unclocked spare flops. The spares did not stop the tree builder
(no ODB-0370 at either level), since their clock pins are on tie nets and
not on a clock net. Each repair warned that the tie cells hold too many pins
(RSZ-9918, 48 tie cells in the partition) and left them, as dont_touch
asks.

Setup slack
-----------

The partition loses 13 ps of setup slack at placement and 11 ps at
sign-off, the top 16 ps at its own routed timing and flat timing 9 ps. All
stay positive. At placement the worst path is the same as in R14 (the
reciprocal's seed to its correction register, cells within 0.4 um of their
R14 places), but the setup repair after detailed placement made no change
at all. In a build without spares, which gave R14's placed figures again, it
resized 8,793 cells and took the slack from +35.9 to +49.7 ps, and the cells
of that path stand within 0.4 um of where R19 has them.

We traced this on the database before detailed placement. The repair made
its usual changes once the spare flops were removed (+49.9 ps, or +47.2 ps
with every spare removed) or once their clock pins were put on ``clk``
(+61.8 ps). It made none while any spare flop was present, whether tied,
left open, disabled for timing, with a case value on its clock pin or
swapped to ``SDFHx1`` (+33.3 ps in each case). The combinational spares and dont_touch made no
difference. The later repairs, behind the clock tree and after global
routing, ran as usual, and the top's repair was not affected.

A trial build that kept each spare flop's place with a placement blockage
and put the flops in only after global routing reached +54.6 ps at
placement but +18.1 ps setup and +9.0 ps hold after routing, against +33.1
and +11.6 ps with the flops in from the start. Slack after routing moves by
this much between builds that differ only in their history, so the trial
was not kept, and the flops go in with the other spares after global
placement.

The top's worst routed path is now ``bin_in_valid`` to the ingress entry
registers (+29.7 ps), which was +45.4 ps in R14. A trial build of the top without group ``t22``,
which stands at the west end of the corner region near the ingress logic,
gave +29.1 ps on the same path, so that group is not the cause. The path
was not traced further.

The spare check
---------------

``scripts/check_spares.py`` passed on both placed levels and both routed
levels:

::

   check passed: spares: 672 cells in 48 groups as planned, 96 flops with the clock tied, in 6_final.def and 6_final.v
   check passed: spares: 420 cells in 30 groups as planned, 60 flops with the clock tied, in 6_final.def and 6_final.v

It was seen to fail on a copy of the globally placed partition DEF in which
``spare_e10_nand2_0`` was moved 0.54 um east, ``spare_e20_dff_1`` was
removed and the output of ``spare_e30_inv_0`` was put on a net with three
loads. It exited with 1 and printed:

::

   check FAIL: spares: DEF: spare_e10_nand2_0 at (61236, 28620) N, planned (60696, 28620) N
   check FAIL: spares: DEF: spare_e20_dff_1 is missing
   check FAIL: spares: DEF: output spare_e30_inv_0/Y drives _00001_, which has 3 loads
   check FAIL: spares: 3 faults in build/spares-bad/bad.def

A DEF cut short before its UNITS line failed with "cannot read". Its first
CI run failed too, because the top's placed netlist it named was not
written by the top's layout check. It now reads the netlist written from
each level's database.

Other checks
------------

The equivalence proof of the globally placed partition netlist with the spares
passed (``make equiv-rls_engine``, EQUIVALENT, 4,514 registers in the
netlist against 4,422 in the reference). The floorplan check, both early
sign-offs, the scan shift simulation of every chain at both levels, the
scan port checks and ``make spares-plan`` passed on the placed levels.
The layout checks of both levels now allow unclocked register pins only on
the spare flops' clock pins and report their count. ``make handoff`` passed
on the release build and wrote 56 files, the two lists of spares among them.

Not checked
-----------

- The top's logic and decks groups, and the function and project groups
  of both levels, were not run on the spares.
- The release sign-off compares its figures with ``runs/signoff.csv``
  within 2%. The partition's setup slack moved from 47.9 to 36.8 ps, so the
  record must be written again in a run of its own before release 1.1.
- No ECO was tried on the spares.
