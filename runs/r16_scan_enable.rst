=================================================
R16: scan enable timed, and a typical top view
=================================================

Both sign-off modes hold ``scan_en`` by case analysis, at 0 in ``func`` and
at 1 in ``shift``, so until now no run timed the ``scan_en`` tree to the
SE pins of the scan flops and the test enables of the clock gates. Flat
timing also printed "0 of 8 ports checked" for the ``scan_en`` budget group
in every mode and corner, and the group still counted as passing.

R16 adds a capture run to the project's flat timing and a rule for groups
with no checked port. The layouts are R14's. ``make release-top`` rebuilt
both levels from a clean build folder on commit 43acd7a, and the partition's
and the top's DEF files and netlists came out byte-identical to R14's.
``make release-flat-timing`` and ``make handoff`` then ran on commit b9d8ad3.

Capture run
-----------

``constraints/howse_eq_capture.sdc`` sources the same drive and common files
as the shift mode, with both clocks at 10 ns and the shift mode's port
delays. It holds ``scan_mode`` at 1 and leaves ``scan_en`` free. Because
``scan_en`` has an input delay on both clocks, the run cuts the ``clk``
delay at the ``apb_pclk`` registers and the reverse, as the flow's
constraints do. The budget check takes the shift column of the budget
table.

The run collects the paths from ``scan_en`` to every pin named SE, which
the kit gives its scan flops and its clock gate ``ICGx1`` (there the test
enable), and fails if any of them has no path or a negative slack.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Pins
     - Count
     - Timed
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - SE of scan flops, both levels
     - 39,967
     - 39,967
     - +4,474.7
     - +31.5
   * - SE of clock gates (three a partition)
     - 24
     - 24
     - +4,444.9
     - +195.1

The worst setup pins are ``u_engine6/in_ref[12]`` and
``u_engine6/u_shared_gate.u_icg``. The worst hold pin is a pair-stage
register of the top (``u_stage0.root_rt_y[81]``), the worst clock gate
``u_engine2/g_update_gate[0].u_gate.u_icg``. The whole run gives setup
+4,341.3 ps at SS and hold +10.3 ps at FF, as shift mode does, and every
other budget group keeps the margins of shift mode.

The ``scan_en`` group is checked in all eight contexts. Its share is 60% of
the 10 ns period outside the partition and its hold term 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Context
     - Margin at SS (ps)
     - Margin at FF (ps)
   * - ``u_engine0``
     - +1,020.7
     - +209.3
   * - ``u_engine1``
     - +1,021.1
     - +208.9
   * - ``u_engine2``
     - +1,269.4
     - +118.3
   * - ``u_engine3``
     - +953.4
     - +256.3
   * - ``u_engine4``
     - +1,056.4
     - +212.1
   * - ``u_engine5``
     - +1,056.2
     - +212.3
   * - ``u_engine6``
     - +894.4
     - +276.6
   * - ``u_engine7``
     - +958.8
     - +253.6

The first capture run on the R14 layout put ``u_engine2/scan_en`` 81.7 ps
over its hold budget at FF. The budget check read the earliest arrival
at the port's inner pins, and that was the one launched by ``apb_pclk``,
whose tree is shorter. Every register inside a partition is on ``clk``, so
the check now counts only the arrivals that ``clk`` launches. No figure of
the two modes changed with it, since their partition inputs carry no other
clock. A first version of the pin check, which found the pins by walking
forward from ``scan_en``, reached none of the partitions' pins and failed
with 35,344 untimed, so the pins are now taken from the timer's paths.

Groups with no checked port
---------------------------

A group that a run times now fails if any of its ports is neither checked
nor held constant, a port counting as held where every pin on its inner net
has a constant logic value in that mode. A group with no checked port thus
passes only when the mode holds all of its ports, and its line then says
so. A closing line counts the failing groups, which ``make flat-timing``
rejects::

  flat howse_eq_func slow scan_en: 8 ports held constant by the mode (at 0)
  flat howse_eq_shift fast scan_en: 8 ports held constant by the mode (at 1)
  flat howse_eq_func slow groups: 0 timed groups with a port neither checked nor held constant

Both checks were seen to fail on a copy of the capture constraints whose
common file gives the input delays of the test controls to ``scan_mode``
only, so that ``scan_en`` has none::

  flat howse_eq_nodelay_capture slow scan_en: 0 of 8 ports checked at 60% in 8 places, 0 over, worst none
  flat howse_eq_nodelay_capture slow groups: 1 timed groups with a port neither checked nor held constant (scan_en)
  flat howse_eq_nodelay_capture slow enables: 39991 of 39991 SE and TE pins untimed or negative

``make flat-timing`` stopped with an error at both corners. With the same
constraints and a copy of the budget table that puts ``rst_n`` into the
``scan_en`` group, the group had ports checked and still failed::

  flat howse_eq_nodelay_capture slow scan_en: 8 of 16 ports checked at 60% in 8 places, 0 over, worst 5255.2 at u_engine7/rst_n
  flat howse_eq_nodelay_capture slow groups: 1 timed groups with a port neither checked nor held constant (scan_en)

The copies lay in a scratch folder outside the repository, and their logs
were moved out of the release build afterwards.

Typical view of the top
-----------------------

The top's flow now names the TT libraries and the partition's typical view,
and the hand-off writes the top's views at SS, TT and FF, one corner a
session, with the constraints of both modes at each. The table gives the
top in func mode as the hand-off's constraint sessions time it (the top's
netlist and SPEF with the partition's view of the corner), and the clock
tree paths of ``clk`` in each view. At every corner the written SDC gives
the same slack as the mode's own.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Setup, func (ps)
     - Hold, func (ps)
     - ``clk`` tree paths at 20 ps (ps)
   * - SS
     - +45.0
     - +30.0
     - 554.2 to 627.0
   * - TT
     - +236.0
     - +17.1
     - 405.8 to 451.0
   * - FF
     - +304.7
     - +10.4
     - 309.2 to 355.4

The view sessions themselves report a worst setup slack of -4,794.8 ps at
SS (-4,510.2 at TT), as R14 did at SS. It is the path from ``scan_mode``,
whose input delay is on ``clk``, to the ``apb_pclk`` output ``apb_pready``
under the crossing bound of one core period. The view constraints leave
``scan_mode`` free, while both modes and the flow's constraints hold it, so
the figure belongs to no mode. It was left as it is.

Minimum capacitance at FF
-------------------------

The FF flat reports of R14 and R16 list 13,991 output pins below a minimum
capacitance in every mode, 1,071 in the top and 1,615 in each partition.
Every one is an RVT cell, and none is listed at SS.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Cell and pin
     - Limit (fF)
     - Top
     - Each partition
     - Least hold slack through it at FF (ps)
   * - ``OR2x2/Y``
     - 1.44
     - 776
     - 150
     - +51.1
   * - ``AND2x2/Y``
     - 1.44
     - 58
     - 422
     - +18.4
   * - ``FAx1/SN``, ``FAx1/CON``
     - 0.72
     - 17, 15
     - 216, 206
     - +52.9, +61.4
   * - ``NOR2x1/Y``
     - 0.72
     - 20
     - 103
     - +29.5
   * - ``XOR2x2/Y``, ``XNOR2x2/Y``
     - 1.44
     - 15, 20
     - 102, 90
     - +56.7, +58.1
   * - ``AND5x1/Y``
     - 5.76
     - 6
     - 101
     - +46.2
   * - ``AND4x1/Y``, ``AND3x1/Y``, ``AND3x2/Y``
     - 0.72, 0.72, 1.44
     - 81, 40, 2
     - 27, 53, 0
     - +56.5, +41.8, +75.7
   * - ``NAND2x1``, ``XOR2x1``, ``XNOR2x1``, ``OR3x1``, ``OR4x1``,
       ``OR5x1``, ``MAJx2`` (all Y)
     - 0.72 (``MAJx2`` 1.44)
     - 21
     - 145
     - +31.5 or more

The limit comes from one library of the kit, the FF corner of the RVT
simple gates (``asap7sc7p5t_SIMPLE_RVT_FF``), which gives every output pin a
``min_capacitance`` equal to the first load point of its delay tables. The
same cells at SS and TT, and the LVT and SLVT cells at FF, have the same
load points and no such attribute, and no other Liberty file of the kit
has one. We read it as the characterized range rather than an electrical limit, so
none of the pins was changed. Below the first point the timer extrapolates
the delay and slew along the table's first step (``AND5x1`` at 0.70 fF gives
34.5 ps against 46.6 ps at 5.76 fF). The delay tables bend slightly, so the
extrapolated delay is a little too long, the optimistic side for hold. From
the change in slope between the first two steps, the error on a path is
about a picosecond even through ``AND5x1``, whose first point is farthest
out, and no hold path through any of these pins has less than 18.4 ps in
any of the three runs. The integration notes say the same.

Failed or not checked
---------------------

- The capture run checks the scan-enable tree at the shift clock. Capture
  at the functional clock (at-speed test) is not timed, because the
  project has no such test mode.
- Sign-off was not run. The layouts are R14's, which sign-off passed.
