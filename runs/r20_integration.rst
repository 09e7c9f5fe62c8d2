=====================================================
R20: release 1.1 put together, and the record run
=====================================================

R20 builds the spare cells (R19), the clock balance and the returns' hold
(R18), the capture run (R16) and the partition's placement aim (R17)
together. Each trial below is one ``make release-top``, ``make
route-overflow`` and ``make release-flat-timing`` in a scratch build from
the RTL. The last of them is the record run, whose sign-off figures went
into ``runs/signoff.csv``.

Overflow with the spares
------------------------

Built together at commit 1de3691, both levels started detailed routing with
3 tracks of overflow. In the partition the spare groups took the room that
R17's placement aim of 85% had left, and an aim of 80% cleared it again in
every trial. In the top the edges moved from trial to trial, but they were
always one or two gcells wide on M3 and M5, in the west spine beside the
pair stages and at the junction of the spine with the trunk channel, and
once at the foot of the ``bin_in`` pins on the notch edge. The first full
route ended with none or one, and the incremental routes behind hold
repair brought them back.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 15 15

   * - Trial
     - Partition
     - Top
     - Hold buffers
     - Flat spread SS / FF (ps)
     - Worst ``rt`` hold margin at FF (ps)
   * - 1de3691 as built, partition at 85%
     - 3
     - 3
     - 5,851
     - 5.9 / 7.1
     - 51.4
   * - clock pads spread over a 3 um grid
     - 3
     - 1
     - 4,805
     - 15.1 / 12.9
     - 50.5
   * - the same, with repair only at the hold ends that miss
     - 3
     - 1
     - 1,943
     - \-
     - -4.7
   * - pads spread, junction buffers 4 um apart, partition at 80%
     - 0
     - 4
     - \-
     - \-
     - \-
   * - the same, repair only at the ends that miss, cushion 25 ps
     - 0
     - 3
     - 2,526
     - \-
     - \-
   * - the same, trunk repeaters every 130 um
     - 0
     - 2
     - 2,301
     - \-
     - \-
   * - pads stacked, junction buffers apart, partition at 80%
     - 0
     - 3
     - \-
     - 8.7 / 5.9
     - 47.6
   * - the same, top placement aim 80%
     - 0
     - 1
     - 5,137
     - 4.9 / 6.0
     - 46.1
   * - the same, top placement aim 70%
     - 0
     - 4
     - 5,675
     - \-
     - \-

Spreading the clock pads took them off the junction but cost the balance:
the trim then ended at 13 to 18 ps on the taps, against about 10 ps with the
pads stacked. Repair only at the hold ends that miss halved the hold
buffers, but flat timing then read the returns 20 to 25 ps worse than the
routed estimates, and their hold terms at SS were missed by up to 26 ps.
A second full global route behind repair routed nothing, because the router
only reports on a routed design. None of the trials started the top's
detailed routing with no overflow, and the counts moved by two or three
tracks between trials with small changes. The top's overflow therefore
stays open (``signoff/pending``), with the partition's aim of 80%, the
junction buffers apart and three trim passes kept. Detailed routing
cleared the top's edges with no violation in the first trial and in the
last two, whose logs were read. The other trials' detailed routing was not
read.

Record run
----------

The record run built commit 13f9131 from a clean checkout with ``make
release-top``, ``route-overflow``, ``release-spares`` and
``release-flat-timing``, and ran the sign-off of each level with
``--record``, the partition beside the top's build and the top after it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Partition
     - Top
   * - Overflow where detailed routing starts
     - 0
     - 3 tracks on 3 edges
   * - Spare check
     - 672 cells in 48 groups as planned
     - 420 cells in 30 groups as planned
   * - Sign-off
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 28 passed, ``electrical`` failed
   * - Setup at SS, hold at FF (sign-off)
     - +44.2 ps, +10.2 ps
     - +28.4 ps, +9.8 ps

Flat timing met in every mode and corner: functional setup +22.2 ps at SS
and hold +10.5 ps at FF, the nine groups within 8.7 ps at SS and 5.9 ps at
FF, and the worst hold margins at FF of 45.8 ps (``bc``), 46.0 ps
(``cfg``), 138.3 ps (``rst``), 47.6 ps (``rt``), 165.9 ps (``scan_en``,
capture run), 31.4 ps (``scan_in``) and 12.8 ps (``scan_out``).

The top's sign-off failed one item of its electrical check::

  port_buffers: 1 ports meet logic with no buffer or pad between: bin_in_valid

In 1.0 the port drove a BUFx3 of its own. Here setup repair had taken that
buffer out, because the path from ``bin_in_valid`` to the ingress registers
became the top's worst, and the port drove an AND2x4 directly. The layout
tool's setting that keeps every port's own buffer is now set with its other
settings for the top (``tools/layout_settings.tcl``), and the record is
taken again in R21.
