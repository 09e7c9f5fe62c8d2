===========================
R3: partition placement
===========================

Commit 2ab6862, ``make place-rls_engine``, four threads, about 45 s from
the netlist.

.. image:: rls_engine_placed.png
   :width: 360

The core is sized from the netlist. The SRAM column sets the height
(three macros of 46.8 um with their halos, 556 rows), and the width brings
cells, taps and SRAMs to 54% of the core. That gives 118.368 x 152.28 um
against the first estimate of 105 x 150 um (Howse-EQ specification,
section Floorplan), because the partition has 31,117 cells rather than
26,000. The SRAMs stand in a column at the east edge in R0
with ``u_pmem`` in the middle, and the 442 ports are on the west edge.

::

  figure die_um 118.368 x 152.280
  figure cells 33638
  figure utilization_pct 54.9
  figure scan_chain0_flops 2207
  figure scan_chain1_flops 2208
  figure setup_wns_slow_ps 48.6
  figure setup_tns_slow_ps 0.0
  figure hold_wns_fast_ps 1.0

Four problems were found and fixed on the way:

- The M5 straps over the SRAMs were cut off from the rest of the grid,
  because no rails run under the column. Rows are now kept in the gaps
  between the SRAMs, and their rails tie the straps in.
- Timing repair after detailed placement ignored the platform's barred
  cells and added 7,390 ``*xp*`` cells. The repair hook now bars them first.
- The stock placement density left the logic in a clump near the SRAM pins.
  A density lower-bound addition of 0.15 spread it evenly and gained 7 ps.
- The plain flops cannot be swapped for scan flops in place, since the pin
  counts differ, so each is recreated under its own name.

Placed slack at SS is +48.6 ps with ideal clocks, inside the bound of 5% of
the period (-59 ps) allowed at placement. No clock tree has been built, so
hold (+1.0 ps at FF) and the port budgets after the tree are not judged
yet. Early sign-off on this DEF passes lock, taps, sdc, constrained and
exceptions::

  PASS  placement    2 of 2 items passed, 5 s
  PASS  exceptions   3 of 3 items passed, 134 s
  PASS  constrained  19 of 19 items passed, 134 s
  PASS  sdc          20 of 20 items passed, 135 s
  SIGNOFF PARTIAL rls_engine (not signed off): 5 passed
