=====================================================
R11: reset crossing, top timing and the release build
=====================================================

Commits c1aac45 to bf60cd2, built by ``make release-top`` in
``build/release`` against the snapshot of the routed partition of R9.
The top went from synthesis to the merged GDS in about two minutes on six
threads, and gave the same layout on three.

.. image:: howse_eq_r11_routed.png
   :width: 480

Reset crossing
--------------

R10 failed the crossing check on both resets. The bypass of each reset
synchronizer was written as ``scan_mode ? rst_in_n : stages[1]``, and
synthesis mapped it to an OA222 with the glitch-cover term ``rst_in_n &
stages[1]``, which has no ``scan_mode`` input. Case analysis with
``scan_mode`` at 0 therefore left the raw reset on 305 core flops and 247
APB flops. The bypass is now ``stages[1] | (scan_mode & rst_in_n)``. That
is the same function, because ``stages[1]`` is low whenever ``rst_in_n``
is, and the raw reset passes only through the AND that ``scan_mode``
closes::

  R10   crossings: 7 of 8, fails reset/rst_n
  R11   crossings: 8 of 8 items passed

Top timing
----------

The first run with the new bypass, synthesized against the routed
partition's views as ``make signoff`` does, missed setup at SS::

  -120.7  scan_en -> u_engine5/scan_en        13 buffers, 332 ps of them for 438 um
   -80.1  u_engine5 -> scan_out[10]           11 buffers
   -64.3  u_gather.err_power[0] -> u_monitor.lane_sums[30]   884 ps of logic, 182 um

``scan_en`` is timed by sign-off in shift mode only, on a 10 ns clock,
but the flow SDC timed it on ``clk`` with the bin inputs' 470 ps. Its
late arrival there is now 0, which still asks more than shift mode, and
its apb_pclk delays are set again after it, since the new line replaced
them. The error monitor summed error powers straight from the gather's
registers at the far end of the trunk. It now registers them first, so
the 32-bit sums start next to the monitor. That adds one cycle before
the sums, off the bin's latency path.

The scan outputs of the top-row partitions carried chains of buffers with
six hold buffers among them. Hold had been repaired at the clock tree on
estimated wires, which left about 100 ps more hold slack on those outputs
than the routed top needed, all of it paid for in setup. Hold is now
repaired after global routing only. The long nets of the top were found
on M6 and M7 (85 to 95% of their wire), so the placement estimates use M6
for signal wires as well.

Each change was tried on its own in a copy of the tree, from the same
netlist and snapshot:

.. list-table::
   :header-rows: 1

   * - Top layout
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - R10, before the bypass change
     - +16.7
     - +11.5
   * - new bypass, fresh synthesis
     - -120.7
     - +8.4
   * - with ``scan_en`` on the core period
     - +22.7
     - +10.6
   * - and the monitor's input register
     - -102.1 (``scan_out[8]``)
     - +10.9
   * - that, with hold after global routing
     - +14.8
     - +9.8
   * - that, with signal wires estimated on M6
     - +27.1
     - +10.3
   * - that, with both
     - +34.5
     - +10.1
   * - R11, with the apb_pclk delays of ``scan_en`` restored
     - +27.3
     - +10.3

The top's timing swings by up to 100 ps with changes that do not touch a
path, because the repairs on the long nets between the partitions and
the south edge come out differently each time. A margin of 10% on the
synthesis of the top (+22.2 ps) and output budgets 40 ps tighter in the
flow (-12.0 ps, and -21 ps flat) were tried and not kept.

Flat timing
-----------

``make release-flat-timing`` found one violation that the top's view-based
timing and sign-off do not see::

  func  SS: setup WNS -1.7 TNS -1.7, hold WNS 29.4    FF: setup WNS 216.3, hold WNS 10.3
  shift SS: setup WNS 4411.0, hold WNS 29.4           FF: setup WNS 4950.2, hold WNS 10.3
  setup SS -1.7  u_engine4/in_x[18] (last flop of chain 8) -> scan_out[8]
  howse_eq 22,650 standard cells, rls_engine 36,242, none SLVT

The same script now also reports the insertion delay and skew of ``clk``
over the registers of both levels, derates included::

  SS  latency 503.2 to 660.5 ps (rise), 157.3 ps apart; largest setup skew 197.3 ps, hold skew -130.7 ps
  FF  latency 293.2 to 392.0 ps (rise),  98.8 ps apart; largest setup skew 119.6 ps, hold skew  -66.0 ps

Flat timing counts the output budgets from the mean clock arrival of every
register, the partitions' flops and SRAMs included, and that mean is 34 ps
earlier than the mean of the top's own registers, which the top's flow
and sign-off use. Each of the four scan outputs of ``u_engine4`` and
``u_engine5`` reads 33.7 to 33.9 ps worse flat:

.. list-table::
   :header-rows: 1

   * - Output
     - Setup at SS by the views (ps)
     - Setup at SS flat (ps)
   * - ``scan_out[8]``
     - +32.0
     - -1.7
   * - ``scan_out[9]``
     - +42.6
     - +8.7
   * - ``scan_out[10]``
     - +56.6
     - +22.8
   * - ``scan_out[11]``
     - +56.0
     - +22.3

A setup ECO on the routed top, with those four outputs held to a budget
45 ps tighter, found no move that gained on ``scan_out[8]`` (five
BUFx12f on M7 after the partition's own output buffer), so it is not part
of the flow. The miss stays open.

Supply drop at the bumps
------------------------

The top's drop analysis now feeds each rail at its bumps, every 50 um on
its M9 straps, as section Power grid and IR drop of the Howse-EQ
specification describes. It fed them at the M9 pin shapes before. On R10,
with the same grid, the drop rose but stays under the top's 2%::

  M9 pin shapes   VDD 1.37%, VSS 1.42%
  bumps           VDD 1.57% (11.0 mV at u_engine3), VSS 1.72% (12.1 mV at u_engine2)

Partition port budgets
----------------------

The partition is signed off with 60% of the period outside every port,
counted from the mean clock arrival at its own registers. The flat timing
script now holds each port of each of the eight instances to that share in
its place. At FF and in shift mode every port keeps its budget. At SS in
functional mode 435 ports do not, although every path through them but
``scan_out[8]`` meets timing, because the partition's side of those paths
has slack to spare::

  u_engine4 budgets: mean clock 640.0, inputs -56.0 at cfg_delta[1], outputs -318.0 at scan_out[1]
  u_engine6 budgets: mean clock 596.8, inputs   6.2 at cfg_lambda[5], outputs -218.5 at rt_err[4]
  budgets: 435 partition ports outside their budget of 60%

.. list-table::
   :header-rows: 1

   * - Ports
     - Worst margin (ps)
     - Where
   * - ``scan_out``
     - -318.0
     - every partition, worst in the top row
   * - ``rt_err``, ``rt_y`` and their valids
     - -218.5
     - ``u_engine6`` and ``u_engine7``, the far end of the return bus
   * - ``cfg_delta``, ``cfg_lambda``, ``cfg_lambda_inv``
     - -56.0
     - ``u_engine4`` and ``u_engine5``
   * - ``scan_in``, ``bc_ref``, ``bc_x``
     - -37.1
     - several

The partition's own run leaves 185 to 237 ps of slack on these ports. A
return register on all eight paths, for which the specification keeps two
spare cycles of latency (section Latency and throughput), or budgets of
about 77 to 79% on the returns would close the returns, and budgets of
about 65% would close the configuration, broadcast and scan inputs. The
scan outputs need about 87% of the period outside, against 76% that the
partition could give. None of these changes is made yet.

One re-budgeting was tried in a scratch copy and not kept: 67% outside on
the broadcast, configuration and scan inputs, 80% on the returns, and the
partition laid out again against that (setup +39.1 ps, hold +9.5 ps in its
flow), with the top rebuilt on it. Flat timing then met at both corners
(setup +4.8 ps at SS, hold +2.8 ps at FF), but 25 ports still missed their
new budgets at SS: the scan outputs by up to 315 ps, ``rst_n`` by 20 ps,
``cfg_lambda`` by 18 ps, ``rt_y`` by 15 ps and ``rt_err`` by 2 ps, because
the top's own side moved as well.

Whole sign-off
--------------

The first whole run of the top (``--record``, eight jobs, 49 minutes, most
of it DRC) passed 27 checks, DRC among them on 541 of the die's 2,703
windows with no marker outside the stock rules, and failed two::

  FAIL  mutants      80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  FAIL  levels       rls_engine: build/signoff/rls_engine-full2/report.json says PASS, but changed since: rtl/reset_sync.sv, rtl/err_monitor.sv
  setup_slack_ns=0.039575 hold_slack_ns=0.009746 power_mw=188.33

The partition's run that it found was an older one, from before the RTL
change (the partition's bench reads the top's RTL). The two new survivors
came from the changed RTL and got runs of their own in the testbench
(``bypass`` and ``longframe``), after which both levels were run whole
again, side by side. The partition passed (SIGNOFF PASS, 27 checks, its
mutants 27 of 30 and 17 of 20). The top caught 26 of 30 mutants and passed
every check but levels, because its run started in the same second as the
partition's, which first empties its folder, so it found no partition run
at all. For the same reason it counted the partitions with no power of
their own, and recorded 6.9 mW where the first run had 188.3 mW. Those
figures were not kept, and the top was run whole a third time once the
partition's report stood.

The third run (``--record``, ten jobs, 44 minutes) passed every check::

  PASS  slack        42 of 42 items passed
  PASS  mutants      86.667 % (at least 85), 26 of 30 caught; control 95 %, 19 of 20
  PASS  coverage     lines 99.647 % (847 of 850), branches 99.027 % (407 of 411)
  PASS  ir           drop/VDD 1.5651 % (at most 2), drop/VSS 1.7203 %, at the bumps
  PASS  drc          ran 258 rules on 541 of the die's 2,703 windows
  PASS  levels       1 of 1 items passed
  setup_slack_ns=0.039575 hold_slack_ns=0.009746 power_mw=188.33 synth_cells=9516
  SIGNOFF PASS howse_eq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The whole report is in ``howse_eq_signoff.txt`` and the partition's in
``rls_engine_signoff.txt``. Among the top's surviving mutants one is new
to the draw, a MAC unit's input valid stuck at 1 (``cmac.sv:63``, control).
It is the same fault one register after the survivor argued in the
testbench record (the sequencer's ``op_valid`` stuck at 1), and was not
traced on its own.

Not run or not kept
-------------------

The ECO above and the two margins are not part of the flow. The flat
miss on ``scan_out[8]`` and the 435 ports outside their budget are open.
``make signoff`` was run here step by step, not in one go from a clean
checkout. From a clean checkout of 304a757, ``make release-top`` took both
levels from the RTL to GDS in 4 minutes 8 seconds. Its DEF files and
netlists are the same as R11's, byte for byte, and its GDS files are the
same size and differ in about 1,200 bytes of timestamps. The sign-off runs
were not repeated on that build. The hand-placed clock trunk of the
specification (section Clocks, resets and scan) is not built.
