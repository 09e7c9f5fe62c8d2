===============================================
R21: the top's record run with its port buffers
===============================================

R21 rebuilt the top of R20 at commit c3e31dd, in the same checkout, with
the layout tool's settings given before global placement and the setting
that keeps every port's own buffer. The partition was not rebuilt, so its
R20 record stands. The top's sign-off ran with ``--record``, beside the
project's own checks.

The port buffer behind ``bin_in_valid`` had gone in the timing-driven
repair of global placement, which ran before the settings were given. With
them given first, the port drives its BUFx3 again, and sign-off's
electrical check passed 13 of 13 items before the whole run was started.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R20
     - R21
   * - Top sign-off
     - FAIL (``electrical``)
     - SIGNOFF PASS, 29 checks
   * - Top setup at SS, hold at FF (sign-off)
     - +28.4 ps, +9.8 ps
     - +53.8 ps, +10.3 ps
   * - Flat setup at SS, hold at FF (functional mode)
     - +22.2 ps, +10.5 ps
     - +33.7 ps, +10.5 ps
   * - Spread of the nine ``clk`` register groups, SS and FF
     - 8.7 ps, 5.9 ps
     - 13.6 ps, 4.2 ps
   * - Overflow where the top's detailed routing starts
     - 3 tracks on 3 edges
     - 4 tracks on 4 edges
   * - Top placed cells, hold buffers
     - 25,672, 5,460
     - 25,534, 5,617

Worst margin of each port group in flat timing, both modes and all eight
placed contexts (the capture run for ``scan_en``):

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Group
     - Setup share at SS (ps)
     - Hold term at FF (ps)
     - Worst port at FF
   * - ``bc``
     - 449.5 (func)
     - 45.1
     - ``u_engine1/bc_ref[44]``
   * - ``cfg``
     - 546.3 (func)
     - 46.5
     - ``u_engine1/cfg_lambda[1]``
   * - ``rst``
     - 217.3 (func)
     - 136.9
     - ``u_engine2/rst_n``
   * - ``rt``
     - 305.1 (func)
     - 45.1
     - ``u_engine5/rt_y[45]``
   * - ``scan_en``
     - 968.2 (capture)
     - 149.6
     - ``u_engine2/scan_en``
   * - ``scan_in``
     - 1,246.9 (shift)
     - 27.6
     - ``u_engine0/scan_in[0]``
   * - ``scan_out``
     - 1,204.9 (shift)
     - 25.7
     - ``u_engine1/scan_out[1]``

At SS the hold terms keep 83.9 ps on the returns and 21.0 ps on the scan
outputs. The capture run reaches all 39,991 SE and test-enable pins from
``scan_en``.

The top's overflow moved from 3 to 4 tracks with the new placement, at
x = 129 to 131 um in the west spine (y = 157 to 163 um, beside the first
pair stage, and y = 192 um, at the junction with the trunk channel).

The top's sign-off with ``--record`` gave SIGNOFF PASS, 29 checks, with
setup +53.8 ps at SS, hold +10.3 ps at FF, a static drop of 1.75% (12.3 mV)
and 193.3 mW in the workload run. Its figures and the partition's of R20
are those of ``runs/signoff.csv``, against which the release run compares.
