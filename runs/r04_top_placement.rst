==========================
R4 to R6: top placement
==========================

.. image:: howse_eq_placed.png
   :width: 480

The top floorplan is computed from the partition abstract, the placement
grid and the channel rules. The die is a rectilinear L, so no rows, grid or
routing enter the notch.

R4 placed the top around an earlier partition abstract (125.712 um wide)
with a stand-in timing view that gave every partition arc 470 ps. It
reached detailed placement with WNS -310 ps and TNS -4.4 ns, on
``u_engine4`` to ``scan_out[9]`` and ``rst_n`` to ``u_engine5``. Both
paths ran through the stand-in arcs, so the figure said nothing about the
top's own logic. We also tried placement regions for the spines, trunk and
corner region. With regions on the flops only, wirelength rose 8% and the
routing hot spot 14%, and the regions were left out.

R5 and R6 (commit 2ab6862) use the abstract and the slow and fast views
written from the placed partition of R3, each view in a session with one
corner loaded and from an SDC without driving cells. The top is 529.416 x
508.950 um with a notch of 24.99%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - global placement (R5)
     - -89.0
     - -844
     - +15.9
   * - detailed placement with repair (R6)
     - +6.8
     - 0
     - +13.2

The floorplan check passes all 21 items on R6, for example::

  PASS  outline: 529.416 x 508.950 um, notch 258.714 x 260.280 um = 24.99% of the box (target 25 +- 1)
  PASS  plain channels: 5 channels, widest 11.988 um (limit 12.0)
  PASS  scan chains: 18 complete chains from scan_in to scan_out (target 18)

Still open after R6:

- The partition views come from an unrouted partition with ideal clocks.
  Its clock pin shows 1.8 pF and a minimum pulse width of 1.95 ns, which a
  routed partition with a tree will not have.
- The top has no clock tree.
- A trial global route on M2 to M7, outside the flow, left 11 overflowed
  edges at 7.9% usage.
- The scan chains run west to east, which leaves long wires from
  ``scan_in`` and to ``scan_out``.
