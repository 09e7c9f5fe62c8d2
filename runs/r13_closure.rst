=====================================================
R13: clock trunk, long nets and the closure build
=====================================================

Commits bbb3b3d to 5eb2dfe, both levels built by ``make release-top`` in
``build/release`` (the partition in ``build/flow`` and its snapshot). The
RTL and budgets are those of R12, with the scan outputs' hold term added.

.. image:: howse_eq_r13_routed.png
   :width: 480

Clock trunk
-----------

In R11 the tree builder's tree reached the partitions through the
insertion-delay arcs of their views, and the mean register arrivals of the
nine groups (eight partitions and the top's own registers) spread over
46.3 ps at SS. ``clock_trunk.tcl`` now builds the trunk of the Howse-EQ
specification (section Clocks, resets and scan). Placed buffers run up the
west spine and along the trunk channel on M6 and M7. Each partition pair
has a site in its spine with one tap for the two partition pins and one for
the pair stage's registers, and more sites serve the junction, the west
end of the trunk and the corner region. ``cts_repair.tcl`` pads and
sizes the early taps until the estimated mean below each tap meets the
latest at SS (10 rounds, 663.4 to 666.3 ps in the estimate).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Flat timing, SS
     - R11, tree builder
     - R13, trunk
   * - Mean arrival, partitions (ps)
     - 596.8 to 640.3
     - 632.8 to 654.9
   * - Mean arrival, top's registers (ps)
     - 643.1
     - 623.2
   * - Spread of the nine means (ps)
     - 46.3
     - 31.7
   * - Insertion, all registers, rising edge (ps)
     - 503.2 to 660.5
     - 537.3 to 674.2
   * - Setup skew (ps)
     - 197.3
     - 188.6

The R11 means come from the same flat timing on a rebuild of R11. Flat
timing has reported the top's mean itself since bbb3b3d. The
specification's aim of 30 ps is missed by 1.7 ps. The balance works on the
placed tree with estimated wires, and after routing the top's registers
come out 10 to 30 ps earlier against the partitions than the estimate said,
so the top's mean is the low one. The far row (``u_engine4`` and
``u_engine5``) and the southeast pair are 15 to 22 ps earlier than the
lower rows of the west spine. At FF the spread is 24.5 ps. The staged top
needed 4,346 hold buffers after global routing with the tree builder's tree
(``build/dev4``) and 2,408 with the trunk.

Long nets
---------

Repair after global routing added about 5,300 buffers on nets into and
over the partitions in every build since R10, and the top's setup moved by
up to 100 ps between builds that differed in unrelated changes. No slew,
capacitance or fanout limit asked for them. They were the layout tool's
noise cures, which sharpen every edge slower than 72 ps at SS on nets
among hardened blocks and cut long wires. Their setup cost, up to 230 ps,
was then won back by resizing, in a different way each time.
They are now off (``tools/layout_settings.tcl``), and the repair after
global routing adds 3 buffers.

A planned repeater chain on every net longer than 100 um, with layers set
by slack and the repeaters kept from later repair, was tried as well. On
the unstaged top it moved only 1.3 ps for a one-site move of an unrelated
flop after the tree, but it lost 26 ps of setup to a late partition clock,
and on the staged top with the trunk it ended at -4.6 ps at SS. It was not
kept. With the stages every long haul is a register-to-register path with
the whole period, and the layers of those nets are left to the router.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Staged top with the trunk
     - noise cures on
     - off (kept)
   * - Buffers added by repair after global routing
     - 5,347
     - 1 (3 in the release build)
   * - Flow's final setup at SS (ps)
     - +31.3
     - +67.8
   * - Flat setup at SS, functional mode (ps)
     - +31.3
     - +42.2
   * - Flat hold at FF (ps)
     - +10.3
     - +10.3

To test repeatability, the release build was run again from its clock-tree
database with one unrelated flop (``u_apb_regs.apb_prdata[15]``) moved by
one site. Flat setup at SS went from +42.2 to +35.9 ps, flat hold at FF
stayed at +10.3 ps, and the worst hold margin of the returns' budget went
from 4.4 to 2.4 ps. The same move before placement repair was undone by
legalization and changed nothing. R11 moved by up to 100 ps between such
builds, so the cause is gone. Repeatability within a few picoseconds is
not yet reached at SS, because the detailed router and the hold repair still
differ.

Budgets and flat timing
-----------------------

The first flat run of this build found the scan outputs of ``u_engine0``
and ``u_engine1`` short on the hold side of their budget in shift mode at
FF, by up to 7.0 ps. The top times its scan pins from its own mean clock,
which is about 18 ps ahead of the partitions' at FF, and the scan outputs
change 52 to 54 ps after the partition's mean in every context. They now
get the returns' hold term of 30 ps, the partition was laid out again
against it, and the top rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Flat timing, R13
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +42.2
     - +278.8
     - +4,341.3
     - +4,910.9
   * - Hold WNS (ps)
     - +24.2
     - +10.3
     - +24.2
     - +10.3
   * - Ports over budget
     - 0 of 3,488
     - 0 of 3,488
     - 0 of 3,520
     - 0 of 3,520
   * - Worst margin (ps)
     - +78.7, ``rst``
     - +4.4, ``rt``
     - +1,173.6, ``scan_out``
     - +4.4, ``rt``

Ports checked exclude ``scan_en``, which both modes hold constant, and in
the functional mode the scan data ports. Every group's worst margin by
placed context is in the flat timing logs, and ``make budget-triage``
sorts them. The reset, whose haul has no stage, keeps 78.7 ps in
``u_engine7`` and 205.2 ps in the top row.

Sign-off
--------

Both levels were signed off whole on the tree of 5eb2dfe, the partition
first and then the top, each with ``--record``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off
     - ``rls_engine``
     - ``howse_eq``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - Setup at SS (ps)
     - +47.9
     - +55.0
   * - Hold at FF (ps)
     - +10.2
     - +9.3
   * - Static IR drop, worse rail
     - 0.24% (limit 1%)
     - 1.71% (limit 2%)
   * - Power at TT, workload (mW)
     - 22.6
     - 189.7
   * - Mutants, general and control
     - 86.7% and 85%
     - 90.0% and 95%
   * - Coverage, lines and branches
     - 99.5% and 98.7%
     - 99.7% and 99.0%
   * - Outline (um²)
     - 18,025 (goal at most 18,200)
     - 269,446 (goal at most 272,000)

The top's DRC ran on 541 of its 2,703 windows and found nothing that the
kit's stock blocks do not break as well. The excerpts are in
``runs/rls_engine_signoff.txt`` and ``runs/howse_eq_signoff.txt``, and the
flat timing summary in ``runs/r13_flat_timing.txt``. ``make ci`` passed from
a clean checkout of 5eb2dfe, 18 of 18 steps in 19 minutes.

Not checked here
----------------

``make signoff`` was not run in one go from a clean checkout. Its steps
were run one by one on the release build, and a clean checkout of 5eb2dfe
rebuilt both levels with ``make release-top`` in 3 minutes 51 seconds, to
byte-identical DEF files and netlists. The partition's routed picture was
not drawn again.

The commit message of 5eb2dfe says that the new start of the config run
kills survivor 30 of the partition's draw. It kills a mutant made by hand
that resets the sequencer's retire context to 1. The drawn mutant inverts
the register's next value instead (in sign-off's mutated netlist, an XOR on
the register's input), and it survives: the context then alternates while
no bin retires, so a completed bin still retires within two cycles and in
admission order, and only the cycle of ``rt_wb_done`` moves.
