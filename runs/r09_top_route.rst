====================================================
R10: top clock tree, routing, GDS and flat timing
====================================================

Commit 79128e0, run by hand with ``FLOW_BUILD=build/top_route`` and
``RLS_ENGINE_RESULTS`` pointing at a snapshot of the routed partition of
R8 (``make partition-snapshot``), six threads, about two minutes from
placement to the merged GDS. It ran outside CI and before any whole
sign-off of the top.

.. image:: howse_eq_routed.png
   :width: 480

The partition's views are written from its routed database, one corner a
session, with the clock propagated and its SPEF read. Each reproduces the
partition's own slack, and the slow view carries the insertion delay as
clock tree path arcs of 244 to 302 ps on ``clk``. The tree builder takes
those arcs into account, so it reaches each partition's clock pin about
one insertion delay ahead of the top's registers. The trunk and branches
are the builder's own. The hand-placed trunk of the Howse-EQ specification
(section Clocks, resets and scan) was not built.

The first tree gave WNS -302.9 ps, TNS -104 ns, all on ``scan_en`` into
``apb_pclk`` registers. The crossing bound (``set_max_delay
-ignore_clock_latency`` of one core period) counts from the reference
register's arrival of 666 ps plus the 470 ps input delay, which left
40 ps. The flow SDC now cuts the test controls' paths from one clock to
the other, with its reason above it. Their delay timed on the receiving
clock still bounds them, and the sign-off SDCs are unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Notes
   * - placement, ideal clocks
     - +8.5
     - +15.6
     - 15,576 cells
   * - clock tree, after repair
     - -96.9
     - +10.6
     - on ``scan_en`` to ``u_engine5``, 627 hold buffers
   * - global route, after repair
     - +8.1
     - +10.3
     - no edge short of tracks, 6,710 buffers on nets into or over partitions
   * - detailed route
     - \-
     - \-
     - markers 164, 87, 80, 1, 1, 0
   * - final, extracted
     - +16.7
     - +11.5
     - 147,448 um², 55% with the partitions

Flat timing (``make flat-timing``) reads both netlists, the top's SPEF and
each partition's SPEF by its instance path, one corner a session. It found
nothing that the partition's own timing or the top's view-based timing
missed::

  func  SS: setup WNS 8.4 TNS 0, hold WNS 32.8   FF: setup WNS 251.4, hold WNS 5.5
  shift SS: setup WNS 3998.7, hold WNS 32.8      FF: setup WNS 4743.7, hold WNS 5.5
  setup SS +8.4  u_engine4/in_x[18] -> scan_out[8]
  hold  FF +5.5  scan_in[16] -> u_gather.eq_out_data[16]/SI

The top's own paths read 6 to 8 ps worse flat than through the views,
because the port budgets then count from the mean arrival of every
register, the partitions' included. At SS the top's registers arrive at
558 to 575 ps and the partitions' at 536 to 580 ps.

Partial sign-off runs on this layout passed every design item of slack,
clocks, electrical, corners, parasitics, sdc, constrained, exceptions,
routing, placement, macros, grid and lvs, and failed only on their pending
rows. Sign-off's DRC was stopped after 40 of its 579 windows, so it gave no
verdict. Its window files held markers of rules outside the stock list:
M4.W.5 (26), M5.W.5 (10), M7.W.5 (2), GCUT.AUX.1 (4) and one M3 sliver.
Every one lies 0 to 40 nm from the outer edge of a window's 0.6 um margin,
about 0.6 um outside the window itself. There the file holds a via pad,
a router patch or a decap's gate cut, while the wire or gate it joins in
the full GDS lies just beyond the margin and was left out. The flow's deck
finds none of these rules in clips of the full GDS around every marker.
That explains the markers, but it is not sign-off's verdict, which stays
open until a whole DRC run.

Sign-off's power, ir and levels checks then ran on R10 and passed every
item. The first attempt stopped at the configuration, which gave the SRAM
a macro power at the top, where the SRAMs lie inside the partitions. Each
partition now counts with the power of its own run, which adds the 1.2 mW
of each SRAM::

  power_mw=188.3 (partitions 181.4, the top's own logic 6.9)
  drop/VDD   1.3709 % (at most 2), 9.6 mV at u_engine3 (60.096, 268.428)
  drop/VSS   1.4213 % (at most 2), 9.95 mV at u_engine2 (198.426, 268.428)
  note: static, with ideal supplies: VDD over its 10 pin shapes on M9; VSS over its 11 pin shapes on M9

The drop is fed over the grid's M9 pin shapes, not over bumps at a 50 um
pitch, which the configuration does not list as sources yet. A whole run
of the top was not made.

A fresh synthesis of the top against the routed partition's views, taken
through the same chain, ends at -0.9 ps on ``u_engine5`` to
``scan_out[11]``. This result keeps the netlist synthesized against the
placed partition's views.

Logic checks on R10
-------------------

Sign-off's structure, equiv, rtl and gatesim checks passed every design
item on R10 (173 outputs and 2,834 registers proved, all nine runs on the
synthesized and the final netlist from three random starts and all ones),
each in under two minutes. The crossings check fails on the resets::

  crossings: 7 of 8, fails reset/rst_n; unlisted/func 0

The bypass of each reset synchronizer, ``scan_mode ? rst_in_n :
stages[1]``, is mapped to an OA222 that also carries the redundant
glitch-cover term ``rst_in_n & stages[1]``. Holding ``scan_mode`` at 0
cuts the raw reset at one input but not at that term, so the check sees
the raw reset reaching 305 flops of the core and 247 of the APB side
through it. Two fixes were tried in scratch copies, and each passed
crossings, structure, equiv, rtl and gatesim:

- The mux as a kit cell (``AO22x1``) kept by synthesis. Timing closed
  (+38.4 ps setup, +10.5 ps hold by sign-off), but synthesis warns that a
  change of ``scan_mode`` reaches the partitions' reset by two ways, so a
  mode change outside reset could pulse it.
- ``rst_out_n = stages[1] | (scan_mode & rst_in_n)``, which is the same
  function because ``stages[1]`` is cleared whenever ``rst_in_n`` is low.
  Its layout run missed setup by 120.7 ps on ``scan_en`` into the
  partitions, a path the change does not touch, against -0.9 ps for an
  unchanged fresh run. The top's ``scan_en`` timing swings that much with
  small netlist changes, which needs its own fix first.

Neither is applied yet. The crossing stays open.
