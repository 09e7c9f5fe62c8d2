=====================================
R27: power breakdown of release 1.2
=====================================

R27 breaks down the power of release 1.2 at TT on the workload run, as
R26's sign-off computed it (commit 2e3d5cd), for one partition and for the
top's own cells. It reads sign-off's outputs of both levels as they stand
(``power/instances.tsv``, ``power/clocks.log``, ``activity/activity.tcl``,
``layout/final.v`` and ``report.json``) and adds one power run of our own
per level. Nothing was rebuilt. ``make power-breakdown
POWER_SIGNOFF_DIR='<R26 outputs>/$(level)'`` runs both levels in about
four minutes and writes ``build/power/<level>``.

How it was measured
-------------------

The registers' power is split by a second power run in OpenROAD
(``scripts/power_clock_pins.tcl``, 4 threads), on the same database,
parasitics (TT), libraries and activity as sign-off's run, with the
toggle rate of every register pin D, SI, SE, Q and QN set to zero. What a
register draws in that run is its clock pins' power, and the rest of its
power in sign-off's table is its data. The clock network is every cell
that sign-off's ``clocks.log`` lists as driving a clock, with the wire to
the register clock pins, since the timer charges a net's switching to its
driver. Leakage is the standard cells' own. The SRAM row holds all that
the macros draw, their leakage included.

Units are the first level of the instance name. Synthesis flattened the
netlist, so most logic cells lost their names, and each is charged to the
unit of the nearest register, macro or partition port it feeds (scan
inputs left out). This is an attribution, not a measurement.

A register's load kind comes from its synthesis type and its clock
pin. ``$_DFF_P_`` and its reset forms load every cycle, ``$_DFFE_PP_`` is
a flop behind a feedback mux, and a register whose clock net leads back
through buffers to a clock gate's output is counted as gated. Load rates
are per cycle of the register's own clock:

- every cycle: 1 by construction;
- enable: the mux select is found by evaluating the D pin's input cone
  (Liberty functions) for the net at which D equals Q, and the rate is
  that net's probability in ``activity.tcl``. Where two nets load the
  register (a read and a write-back), the rate is bounded by the larger
  of the two probabilities and their sum. Where no select was found, the
  Q toggles per cycle give a lower bound;
- gated: the gate's GCLK toggles over its clock's. For an enable flop
  below a gate the rate is bounded by Q toggles per cycle below and the
  smaller of gate and select above.

Sign-off's total and the power table
------------------------------------

The partition's ``instances.tsv`` sums to 19.340 mW against a
``power_mw`` of 22.940 mW. The difference, 3.600 mW, is the partition's
limits setting ``macro_mw.fakeram7_64x256 = 1.2`` counted once for each of
its three SRAMs. ``macro_power_mw`` (10.865 mW) is the three SRAMs'
7.265 mW in the table plus those 3.600 mW. In the table each SRAM draws
2.289 mW of internal power, which is the Liberty view's 1.345 pJ on every
clock edge (1.70068e9 edges per second), whatever ``ce`` does, and 0.129 mW
of leakage.

The top's table holds its own cells only (9.737 mW). The eight partitions
show 0 W in it, and sign-off adds the partition's own 22.940 mW for each,
183.517 mW in all, to reach 193.254 mW.

By kind
-------

Figures in mW, from R26's sign-off outputs and R27's clock-pin runs.

.. list-table::
   :header-rows: 1
   :widths: 34 16 12 16 12

   * - Kind
     - Partition
     - Share
     - Top's own cells
     - Share
   * - Clock network
     - 2.367
     - 10.3%
     - 2.795
     - 28.7%
   * - Register clock pins
     - 4.181
     - 18.2%
     - 4.315
     - 44.3%
   * - Register data
     - 0.647
     - 2.8%
     - 0.488
     - 5.0%
   * - Combinational logic
     - 4.870
     - 21.2%
     - 2.134
     - 21.9%
   * - SRAM (3 macros, 1.2 mW each of them added)
     - 10.865
     - 47.4%
     - 0
     -
   * - Leakage of standard cells
     - 0.009
     - 0.0%
     - 0.005
     - 0.0%
   * - Total
     - 22.940
     -
     - 9.737
     -

At the top, the partitions are 183.517 mW of 193.254 mW, and their SRAMs
86.9 mW (45.0% of the chip). The registers' clock (network and pins)
is 6.55 mW in the partition, 54% of all that is not SRAM, and 7.11 mW in
the top's own cells (73%). Register data is small at both levels.

By unit
-------

.. list-table:: Partition, mW
   :header-rows: 1
   :widths: 24 12 12 12 12 12 12

   * - Unit
     - Clock network
     - Register clock pins
     - Register data
     - Logic
     - SRAM
     - Total
   * - ``u_operands``
     - 0
     - 2.211
     - 0.053
     - 1.852
     - 0
     - 4.119
   * - ``u_pmem``, ``u_wmem0``, ``u_wmem1``
     - 0
     - 0
     - 0
     - 0.116
     - 7.265
     - 7.381 (+3.600)
   * - clock tree and gates
     - 2.367
     - 0
     - 0
     - 0
     - 0
     - 2.368
   * - ``g_mac[0]``
     - 0
     - 0.362
     - 0.266
     - 1.366
     - 0
     - 1.996
   * - ``g_mac[1]``
     - 0
     - 0.362
     - 0.258
     - 1.281
     - 0
     - 1.902
   * - ``rls_engine`` own (ports)
     - 0
     - 0.431
     - 0.010
     - 0.066
     - 0
     - 0.508
   * - ``u_normalize``
     - 0
     - 0.407
     - 0.000
     - 0.011
     - 0
     - 0.419
   * - ``u_sequencer``
     - 0
     - 0.232
     - 0.055
     - 0.069
     - 0
     - 0.355
   * - ``u_recip``
     - 0
     - 0.177
     - 0.004
     - 0.086
     - 0
     - 0.268
   * - unattributed logic
     - 0
     - 0
     - 0
     - 0.023
     - 0
     - 0.024

.. list-table:: Top's own cells, mW
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Unit
     - Clock network
     - Register clock pins
     - Register data
     - Logic
     - Total
   * - clock tree
     - 2.795
     - 0
     - 0
     - 0
     - 2.795
   * - ``u_gather``
     - 0
     - 1.373
     - 0.111
     - 0.421
     - 1.906
   * - ``u_ingress``
     - 0
     - 0.758
     - 0.117
     - 0.329
     - 1.205
   * - pair stages ``u_stage0`` to ``u_stage3``
     - 0
     - 1.732
     - 0.242
     - 1.159
     - 3.132
   * - ``u_monitor``
     - 0
     - 0.240
     - 0.019
     - 0.027
     - 0.286
   * - ``u_mon_sync``
     - 0
     - 0.149
     - 0.000
     - 0.008
     - 0.157
   * - logic to the partitions' ports
     - 0
     - 0
     - 0
     - 0.123
     - 0.123
   * - ``u_cfg_sync``, ``u_apb_regs``, resets, spares, unattributed logic
     - 0
     - 0.064
     - 0
     - 0.068
     - 0.133

Register banks
--------------

The partition has 4,415 registers (96 spare flops left out): 778 load
every cycle, 3,014 behind an enable mux and 623 below the three clock
gates. The top's own cells have 4,651: 2,340 every cycle, 2,311 behind an
enable and none gated. The largest banks by power:

.. list-table::
   :header-rows: 1
   :widths: 34 8 12 10 10 14 12

   * - Bank
     - Flops
     - Load
     - mW
     - Clock pins mW
     - Load rate
     - From
   * - ``u_operands.w_field``
     - 1024
     - enable
     - 0.987
     - 0.963
     - 0.0232
     - select
   * - ``u_gather.slot_data`` (top)
     - 1024
     - enable
     - 0.978
     - 0.959
     - 0.0232
     - select
   * - ``u_operands.p_field``
     - 512
     - enable
     - 0.497
     - 0.482
     - 0.0464
     - select (2 flops two selects)
   * - ``u_ingress.entry_data`` (top)
     - 384
     - enable
     - 0.394
     - 0.363
     - 0.0928
     - select
   * - ``u_normalize.store`` (per-bin exponents)
     - 384
     - enable
     - 0.389
     - 0.389
     - 0.0005
     - select
   * - ``u_operands.e``
     - 256
     - enable
     - 0.242
     - 0.240
     - 0.0116
     - select
   * - ``u_gather.gather_y`` (top)
     - 128
     - every cycle
     - 0.184
     - 0.128
     - 1
     - plain
   * - ``u_stage0..3.root_rt_y`` (top, each)
     - 128
     - every cycle
     - 0.138 to 0.143
     - 0.131
     - 1
     - plain
   * - ``u_gather.eq_out_data`` (top)
     - 128
     - enable
     - 0.141
     - 0.120
     - 0.1855
     - select
   * - ``u_monitor.lane_sums`` (top)
     - 128
     - enable
     - 0.139
     - 0.133
     - 0.1887
     - select
   * - ``rt_y``
     - 128
     - every cycle
     - 0.136
     - 0.131
     - 1
     - plain
   * - ``u_mon_sync.held_sums`` (top)
     - 128
     - enable
     - 0.127
     - 0.127
     - 0.0004
     - select
   * - ``u_operands.lane``
     - 128
     - enable
     - 0.127
     - 0.121
     - 0.045 to 0.114
     - select, 9 flops Q bound
   * - ``u_stage0..3.bc_x`` (top, each)
     - 96
     - every cycle
     - 0.116 to 0.117
     - 0.090
     - 1
     - plain
   * - ``u_operands.k``
     - 128
     - gated (shared)
     - 0.116
     - 0.112
     - 0.012 to 0.080
     - gate and select
   * - ``u_ingress.bc_x``, ``bc_ref`` (top)
     - 96, 96
     - every cycle
     - 0.115, 0.115
     - 0.090, 0.092
     - 1
     - plain
   * - ``u_stage0..3.bc_ref`` (top, each)
     - 96
     - every cycle
     - 0.113
     - 0.091
     - 1
     - plain
   * - ``u_operands.g_update[0].pi_q``, ``[1]``
     - 128, 128
     - gated
     - 0.103, 0.103
     - 0.102, 0.102
     - 0.006 to 0.116, 0.006 to 0.194
     - gate and select
   * - ``u_sequencer.issue_op``
     - 70
     - every cycle
     - 0.094
     - 0.068
     - 1
     - plain
   * - ``in_x``, ``in_ref``
     - 96, 96
     - enable
     - 0.093, 0.093
     - 0.090, 0.091
     - 0.0232
     - select
   * - ``u_monitor.power`` (top)
     - 64
     - every cycle
     - 0.093
     - 0.082
     - 1
     - plain
   * - ``g_mac[0..1].u_cmac.acc_re``, ``acc_im`` (each)
     - 42
     - enable
     - 0.065 to 0.068
     - 0.040
     - 0.904
     - select

The pair stages hold 1,752 plain flops (4 x 438) that load every cycle,
with 1.73 mW at their clock pins, while their data is valid in 4.6% of
cycles (``bc_valid`` is high 2.3% of the time on each partition's bit,
and ``root_rt_valid`` 4.6%). ``build/power/<level>/banks.tsv`` has every
bank.

Clock gates and sign-off's power
--------------------------------

Sign-off's power does see the activity below a clock gate. In the
partition's ``activity.tcl`` the gates' outputs toggle less than ``clk``,
and the registers below carry the gated rate on their clock pins:

::

   clk                                {1.70068e+09 0.499977}
   u_shared_gate.u_icg.GCLK           {1.58567e+09 0.466187}   0.9324 of clk
   g_update_gate[0].u_gate.u_icg.GCLK {1.43961e+09 0.423246}   0.8465
   g_update_gate[1].u_gate.u_icg.GCLK {1.43684e+09 0.422431}   0.8449
   u_operands.k[0]$_DFFE_PP_.CLK      {1.58567e+09 0.466187}

In the clock-pin run, an ``SDFHx1_ASAP7_75t_R`` draws 0.9592 uW at its
clock pin on ``clk`` (mean of 3,282), 0.8898 uW below the shared gate
(270, ratio 0.928) and 0.7968 and 0.7957 uW below the two update gates
(144 and 147, ratios 0.831 and 0.830). The power falls with the gate's
duty to within 2%. The gates themselves save little on this workload: the
shared gate is open 93% of cycles and the update gates 85%, while the
registers below them load in at most 8 to 19% of cycles.

Opportunities, largest first
----------------------------

1. SRAM clocks. The three SRAMs draw 6.87 mW of clock-pin power in
   sign-off's model at a ``ce`` duty of 0.0522 (``we`` 0.0290), because the
   Liberty view charges every clock edge. Gating each SRAM's clock with
   its ``ce`` would take up to about 6.5 mW from the partition's figure
   (52 mW at the top). The 1.2 mW added per SRAM does not move.
2. Low-rate registers behind enable muxes in the partition. 41 banks with
   2,673 flops load in under 5% of cycles and draw 2.54 mW at their clock
   pins, led by ``u_operands.w_field``, ``p_field``, ``e``,
   ``u_normalize.store`` and ``in_x``/``in_ref``. A feedback mux saves
   nothing at the clock pin, so only a clock gate recovers this, and with
   it part of the 2.37 mW clock tree that drives them.
3. Pair stages in the top: 1.73 mW at the clock pins of 1,752 flops that
   load every cycle for data valid in 4.6% of cycles.
4. ``u_gather.slot_data`` (0.96 mW at its clock pins, rate 0.023),
   ``u_ingress.entry_data`` (0.36 mW, 0.093) and ``u_mon_sync.held_sums``
   (0.13 mW, 0.0004) in the top.
5. The per-bin exponent flops (``u_normalize.store``, 384 flops,
   0.389 mW, 1.7% of the partition) load in 0.05% of cycles and are part
   of item 2.

The partition's items count eight times at the top.

The script fails on bad input
-----------------------------

With a copy of the partition's outputs whose ``instances.tsv`` was cut in
the middle of a line, the script stopped with exit code 2:

::

   power_breakdown: bad/rls_engine/power/instances.tsv:56531: unparsed line, its total is not the sum of its parts

Cut at a line boundary (60,000 lines), it stopped with exit code 2 on
``4683 registers or clock cells of clocks.log are not in the power
table``, and on a missing folder with ``.../power/instances.tsv: missing``.

Not measured
------------

- Glitch power: the activity comes from a run without cell delays.
- The SRAM figures are the Liberty view's and the limits' setting, not
  data of a real memory, so item 1's size depends on that model.
- What a change saves: the clock tree's share of each bank, the gates'
  own power and any new enable logic need a new sign-off run.
- Load rates come from single-net probabilities. Banks with two load
  conditions, or an enable below a gate, are given as bounds, and 9 flops
  of ``u_operands.lane`` and a few small banks only as a Q lower bound.
- The units of the flattened logic cells are attributed, as above.
