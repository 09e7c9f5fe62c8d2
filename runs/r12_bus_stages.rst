============================================================
R12: pair stages, scan ports by mode and budgets by group
============================================================

Commits 401c69a to 0d0ec7e. R11 passed sign-off at both levels, but the
project's flat timing of both levels together failed. In the functional
mode at SS one path missed setup by 1.7 ps (``u_engine4``'s last chain-0
flop to ``scan_out[8]``), and 435 partition ports were outside their 60%
budget in their placed contexts. The worst were every scan output (up to
-318 ps), the returns of ``u_engine6`` and ``u_engine7`` (up to -218 ps) and
the configuration inputs of ``u_engine4`` and ``u_engine5`` (-56 ps). The
partition had 185 to 237 ps to spare on those ports, so the misses were the
top's long hauls across the die in one cycle.

Each step below was built from synthesis to the routed top against the
routed partition, in a build folder of its own, and judged at global
routing and by flat timing.

Scan data ports
---------------

Nothing samples ``scan_out`` while ``scan_en`` is low, and ``scan_in``
reaches only the scan inputs of flops whose select is ``scan_en``. The
functional mode of both levels now cuts the two port groups, and shift mode
times them. ``scripts/scan_ports.py`` proves the structure on the scan
netlists of both levels and was seen to fail on copies in which a
``scan_in`` or the last net of a chain also fed a gate. On the R11 layout
this alone removed the ``scan_out[8]`` path (func SS -1.7 to +27.3 ps) and
the 19 misses of the scan groups. 416 ports were still over.

Pair stages
-----------

A register stage per partition pair in each direction (``pair_stage``) takes
the two spare cycles of the latency limit. The workload run measures 22
cycles port to port (limit 24), and every bench run stays bit-exact.
Placing the 1,752 stage registers took five layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Placement of the stage registers
     - Global routing overflow
     - Why
   * - inclusive region over the pair's spine
     - 2,352 tracks, not converging
     - registers pulled to the region ends next to the trunk, where they
       pushed the gather into the 18 um channel
   * - as above, and the gather held to the trunk's west end
     - 168,403 tracks
     - 1,446 gather cells in a channel that partitions bound on M1 to M5
   * - a region for each direction, over its ports' span
     - stopped on congestion, 2,550 nets across 19 um of trunk
     - the returns of ``u_stage0`` and the broadcast of ``u_stage1`` still
       met at the trunk
   * - no region
     - 26 tracks
     - registers left halfway along the haul, ``u_stage3``'s returns 60 um
       from their ports
   * - each register on the spine row of its ports (``place_stages.tcl``)
     - 8 tracks
     - the gather spreads into the spine around the trunk as in R11

The last is kept. Each register stands in the middle of its spine on the
row nearest the partition ports it serves, and stays fixed from before the
scan chains are stitched.

Budgets by group
----------------

The budgets are now one table by port group, read by the partition's SDC,
its sign-off configuration and flat timing. With 60% everywhere, flat
timing of the first staged top passed setup and hold in both modes but
found 46 returns of ``u_engine6`` and ``u_engine7`` short on the hold side
at FF, by up to 3.2 ps. The stage register that takes a return is clocked
after the partition's mean, and the budget let the partition change its
outputs at that mean. In every placed context the returns change 53 ps
after the mean at FF. The table therefore gained a hold term, by which the
partition keeps its returns 30 ps. A first try with 20 ps left 2.4 ps on
that side and 7.0 ps on the reset of ``u_engine4`` at SS, whose haul from
the south strip has no stage. The reset goes to one register beside its
port, so it now takes 70% outside.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flat timing, functional mode
     - R11
     - stages, 60%
     - stages, table
   * - Setup WNS at SS (ps)
     - -1.7
     - +24.9
     - +8.4
   * - Hold WNS at FF (ps)
     - +10.3
     - +9.9
     - +8.8
   * - Ports over budget at SS
     - 435
     - 0
     - 0
   * - Ports over budget at FF
     - 0
     - 46 (rt, -3.2)
     - 0
   * - Worst margin at SS (ps)
     - -318.0 (scan_out)
     - +55.4 (rst)
     - +253.3 (rst)
   * - Worst margin at FF (ps)
     - not recorded
     - -3.2 (rt)
     - +10.2 (rt)

The middle column is ``build/dev4``, the last ``build/release`` at 0d0ec7e.
Shift mode passed every check at both corners in both staged builds. The
top's setup slack moves by 15 ps between builds that differ only in the
partition's views, which is the swing that R11 described.

Floorplan in Python
-------------------

The floorplan's derivation moved from Tcl into ``scripts/floorplan.py``,
which writes ``flow/howse_eq/floorplan.tcl`` for the flow's hooks and now
also gives the pair stages' spines. Before the stages were added, the top
was placed from an untouched copy and from the generated plan, against the
R11 partition: the placed DEF came out byte-identical to R11's own
``3_place.def`` in both, and so did the synthesized netlist, the placed SDC
and the database checksums of every stage from the floorplan to detailed
placement. The floorplan check passed 21 of 21 on both.

Not checked here
----------------

Sign-off of either level was not run on these builds. The partition was
laid out again for each hold term, since its flow reads the budgets, and
its netlist changed with the first.
