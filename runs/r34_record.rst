=================================================
R34: release 1.4's record run, and routing margin
=================================================

R34 signs off the layouts of commit 460a4b0 (run record R33) in runs of
their own with ``--record``, which writes each configuration's figures into
``runs/signoff.csv`` for the release build to be compared with:

.. code-block:: sh

   make signoff-rls_engine SIGNOFF_RECORD=--record SIGNOFF_JOBS=6
   make signoff-howse_eq SIGNOFF_RECORD=--record SIGNOFF_JOBS=8

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS howse_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition ``rls_engine_1ghz``
     - Top ``howse_eq_1ghz``
   * - Setup slack at SS (ps)
     - +55.9
     - +38.1
   * - Hold slack at FF (ps)
     - +10.6
     - +8.6
   * - Power at TT on the workload at 1 GHz (mW)
     - 15.29
     - 129.0 (the block)
   * - Standard-cell area (um²)
     - 5,212
     - 3,056
   * - Static IR drop
     - 0.23%
     - 1.17%
   * - Cells in sign-off's synthesis count
     - 30,711
     - 10,877
   * - Coverage, lines and branches
     - 99.5%, 98.4%
     - 99.7% and 98.8%
   * - Mutants, all and control
     - 93.3%, 75%
     - 93.3% and 90%

The partition's power breakdown (``make power-breakdown``) puts its SRAMs
at 4.42 mW with the limits' 3.6 mW, against 10.87 mW in release 1.3 at 850
MHz, so ``sram_clock_gate`` is closed on these figures. The SRAM enables
are high in 5.2% of the cycles of the workload.

Five builds of the top with a changed placement (placer seeds 2 to 5 and a
density of 0.55, on 4 threads against the partition of R33) started
detailed routing as follows. A build on 4 threads with the default seed
came out identical to the 8-thread build, so the thread count is no
perturbation any more.

.. list-table::
   :header-rows: 1

   * - Build
     - Overflow (tracks)
     - West spine, fullest 2.3 um square
     - Setup SS (ps)
     - Hold buffers
   * - placer seed 2
     - 0
     - 99.1%
     - +19.8
     - 2,715
   * - placer seed 3
     - 3
     - 99.7%
     - +31.3
     - 2,886
   * - placer seed 4
     - 0
     - 99.8%
     - +52.7
     - 2,834
   * - placer seed 5
     - 0
     - 99.0%
     - +52.5
     - 2,605
   * - placement density 0.55
     - 0
     - 98.8%
     - +33.0
     - 2,990

Seed 3's overflow lies at the junction of the west spine with the trunk
channel (131, 183 um), where the clock gates' new tap stands beside the
junction's trunk buffers, whose clock pins each take a via stack up to the
clock layers. Placing that tap at its gates' centroid would take it off the
junction. That was not tried in this release, so the target of no overflow
in five changed builds stays open under ``overflow_margin``.

Excerpts of both sign-off reports and of flat timing are in
`r34_rls_engine_signoff.txt <r34_rls_engine_signoff.txt>`_,
`r34_howse_eq_signoff.txt <r34_howse_eq_signoff.txt>`_ and
`r34_flat_timing.txt <r34_flat_timing.txt>`_. The routed pictures of both
levels are ``rls_engine_r34_routed.png`` and ``howse_eq_r34_routed.png``.
