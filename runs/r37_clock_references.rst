==============================================================
R37: the partition view's clock offset and the bin outputs' hold
==============================================================

Release 1.4 left two timing figures that it could not explain. The
partition view's clock offset had grown from +36.5 ps at SS in 1.3 to
+80.5 ps, and flat timing read the bin outputs' hold about 32 ps worse at
FF than the top's own timing did. Both were measured on the routed release
builds of R31 (release 1.3, commit de2d5e3) and R35 (release 1.4, commit
9091bf9), copied to scratch folders, with ``make clock-pins clock-offset``
(commit b2f66d2) and ``make port-reference`` (commit 8624c3f). Nothing was
rebuilt.

The view's clock offset
-----------------------

The session that writes a timing view takes the partition's register clock
pins, SRAM clock pins included and spare flops left out, and writes the
offset of their mean arrival from the middle of the earliest early and the
latest late arrival. The view's clock tree arcs come from the same two
pins. The top estimates the partition's mean as the derated middle of the
arcs plus the offset. By pin kind, at SS (late mean, earliest, latest, in
ps):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Pins
     - 1.3 (R31)
     - 1.4 (R35)
   * - free flops
     - 326.4, 271.4, 356.1
     - 319.5, 268.8, 329.1
   * - flops behind gates
     - 321.1, 262.3, 357.9
     - 323.7, 266.0, 328.4
   * - SRAM clock pins
     - 253.8, 214.3, 264.4
     - 192.8, 154.8, 203.8
   * - clock gates (not counted)
     - 251.4, 95.7, 272.3
     - 239.8, 75.5, 265.0

Of the 44.0 ps of growth at SS, 29.7 ps come from the earliest pin, an
SRAM clock pin in both releases, which 1.4's SRAM gates, fed high in the
tree, clock 59 ps earlier. Another 14.4 ps come from the latest pin, a tail
of 1.3's operand bank 31 ps past its gated flops' 90th percentile that 1.4's
tree no longer has. The registers' mean moved by 0.1 ps. At FF the offset
grew by 16.2 ps, 13.8 of them from the SRAM pin.

This is a change of reference, not a fault. The top's estimate of the
partition's mean moved from 333.8 to 330.6 ps at SS and from 141.7 to
140.9 ps at FF, within 3.2 ps of the true mean's move. Flat timing, which
uses no view, puts the nine register groups within 5.0 ps at SS and 4.5 ps
at FF in R34. The SRAM gates' own clock pins, the earliest pins of the
partition, are not register clock pins, so they enter neither the mean nor
the arcs.

An integrator applies each corner's offset only with the same corner's
timing view, added to the derated middle of its clock tree arcs at the
partition's clock pin slew: +80.48 ps with the SS view, +54.94 ps with the
TT view and +14.37 ps with the FF view of release 1.4 and 1.5. Mixing the
offset of one release with the arcs of another would put the partitions
about 44 ps late at SS.

The bin outputs' hold
---------------------

The outputs ``eq_out_*`` and ``bin_in_ready`` are timed for hold from the
mean clock arrival, through a reference register that sign-off picks near
the mean. The mean itself barely differs: 412.2 ps at FF over the top's
4,392 registers, 411.4 ps over all nine groups in flat timing. The reference
register differs. The top alone picks one of its own (``u_gather.eq_out_data[89]``
at FF), and flat timing one in a partition. Every top register hangs on the
clock trunk's late branch with the bin-output registers, while each
partition leaves the trunk at the junction. The reference therefore shares
more clock path with the launching register in the top alone, and clock
reconvergence pessimism removal credits the top's own timing with more:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Credit, top alone
     - Credit, flat
   * - FF
     - 29.0 ps, up to 45 ps from the same tap
     - 13.2 ps
   * - SS
     - 54.3 ps
     - 22.7 ps

Flat timing given the top's reference reads the top's own figures (+40.0 ps
at FF, +72.1 at SS), and against the register nearest the mean of each
partition it reads 23.2 to 24.5 ps at FF. Over the 139 ports the gap runs
from 16.6 to 45.5 ps at FF, 36.6 on average, and is 29.9 ps at SS.

No single figure in the top's constraints reproduces this, because the
credit depends on each port's launching register and on the tap of the
reference. The top's flow SDC keeps its 22 ps of extra hold on these
outputs, now with this measured reason.

Unchecked
---------

The view session pairs an early-derated earliest pin with a late-derated
latest pin, while the top derates both arcs alike. That leaves the top's
estimate about 8 ps late at SS and 9 ps early at FF in 1.4. It predates 1.4,
and flat timing's spread shows no effect beyond 5 ps, so it was left.
Sign-off's own top run reads the bin outputs 43 ps (FF) and 81 ps (SS)
looser than flat timing. Its reference registers and extraction were not
broken down. The same reference effect applies to the top's other outputs
timed from the mean, which were not measured.
