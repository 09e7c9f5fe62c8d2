===========================================
R7 to R9: partition routing and sign-off
===========================================

``make final-rls_engine``, eight threads, about two minutes from the
netlist to GDS.

.. image:: rls_engine_routed.png
   :width: 360

R7 stopped at global routing, because the router found no access point on
1,563 SRAM pins. The macro script had put the SRAM corners on M4 tracks, but the
pin centres sit 0.060 um above the corner, so every pin lay a quarter pitch
off its track. The script now places the SRAMs so that the pin centres lie
on the tracks, and the placement check tests the pins rather than the
corner.

R8 reached GDS. The SRAM clock pins leave the clock net before the tree
and are hung afterwards on copies of their nearest register leaf buffers,
so the SRAMs sit on the register tree. Once the tree exists the SDC is
read again, so that the port budgets count from the mean clock arrival,
and setup and hold are repaired.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement, ideal clocks
     - +47.4
     - +4.8
     - 55.0% utilization
   * - clock tree, after repair
     - +37.3
     - +10.2
     - skew 3.9 ps, latency 289 to 293 ps, register clock slew 37.6 ps
   * - global route
     - +23.8
     - +10.7
     - 452 hold buffers, no antenna violation
   * - detailed route
     - \-
     - \-
     - markers 328, 170, 5, 0 over the iterations
   * - final, extracted
     - +36.2
     - +10.9
     - 9,837 um², 56% utilization

Global routing leaves no edge short of tracks. It reports 32 edges one
track over the derated capacity, just west of ``u_pmem``'s pins. A soft
placement blockage in front of each SRAM made that worse (114 edges and
13 ps less setup slack after the tree), so it was dropped.

The first whole sign-off run (R8) passed every timing, layout and deck
item. It failed on the pending rows that had become stale and on gate-level
simulation. The testbench had judged an output at the first clock edge,
before any reset had acted, which a random start state breaks. With the
bench fixed (commit d749165) gate-level simulation passes all 18 runs. R9
(commit d749165) is the whole run on the same layout with the pending rows
of the partition removed. It gives SIGNOFF PASS with 27 checks passed and
the rest not applicable. Its summary is in ``rls_engine_signoff.txt``
beside this file, and its recorded figures are in ``runs/signoff.csv``::

  setup/func/SS   +49.1 ps   g_mac[0].u_cmac.re_im_q[1] to g_mac[0].u_cmac.acc_im[32]
  hold/func/FF    +10.9 ps   u_sequencer.issue_op[55] to g_mac[1].u_cmac.shift_p_q[1]/SI
  clock slew at typical 27.2 ps (limit 60), port skew 7.3 ps (limit 58.8)
  ir 0.27% (limit 1.0%), power 22.7 mW (SRAMs 10.9, clock 2.2)
  router_violations 0, drc_violations 0

The deck's markers of rules that stock blocks also break (12,799 in nine
rules) are counted apart by sign-off and not judged.
