=============================================
R41: release 1.6 laid out, and its record run
=============================================

After a core reset the walk ran with a control word from before the reset
ended. The core's request for the control values reached the APB side while
the core was still in reset, so a crossing opened with the register values
of that moment, and a write made later in the reset waited behind it. After
the release the core took that word, and the walk that the reset had made
pending ran with it. A crossing that was open when the reset came ended the
same way, and with both resets the APB reset cleared the request only at
its next ``apb_pclk`` edge, after the core had taken it. The APB side of the
error-power crossing took a crossing from before an APB reset in the same
way.

The mend (commit 9dbc1b5) makes the receiving side of each handshake wait
after its release until its request synchronizer shows no request in a
sample taken after the release. Until then it acknowledges without taking
the word, and only then does the core raise its request for the control
values. A busy flop tells the APB side that the core waits for a word. The
top's netlist gains seven registers, and the partition is unchanged.

Testbench
---------

The resets case took the issue's three sequences and two more groups
(commits 62892b7 and 33f7e51). Failing trials by group, at clk 1.176 ns:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trials
     - RTL of 497a92f
     - RTL of 9dbc1b5
     - mutant 112
   * - Writes inside a long core reset (6)
     - 6
     - 0
     - 0
   * - A write 30 to 60 ns into a core reset of 80 ns (12)
     - 10
     - 0
     - 0
   * - A core reset 0 to 10 ns after four writes, a crossing open (12)
     - 12
     - 0
     - 0
   * - Both resets, the APB reset 0.5 to 9 ns before the core's end (12)
     - 7
     - 0
     - 0
   * - APB resets around the error-power crossings (10)
     - 8
     - 0
     - 0
   * - A crossing opening in the last two clk cycles of a core reset (4)
     - 4
     - 0
     - 4

The walks of the failing trials ran with DELTA_EXP -3 or LAMBDA
0x7C11_840F, the values that crossed before the release, and the APB resets
let ORDER_ERR or ERRPOW from before them reach the registers. With the mend
every walk ran with the programmed values (-20, 4, the reset values and
-9), at clk 1.176 and 1.000 ns, and the other eleven bench runs passed
unchanged. Mutant 112 of the top's draw (``settle`` reset to 2'b10) survived
the first version of the case and is caught by the last group. The crossing
placement of the third group is timed for clk at 1.176 ns, and at 1.000 ns
that group passes on the old RTL too.

Layout
------

``make release-top`` from a clean checkout of 9dbc1b5 took the partition
snapshot (GDS MD5 dc7e05b85d3485e883214550ebaa1b2a, that of 1.5) and laid
the top out in 260 s (GDS MD5 bfd13214a4e51956c37720171874f7c2).

.. code-block:: text

   figure bus channel west spine: fullest 2.3 um square 83.3%
   figure bus channel southeast spine: fullest 2.3 um square 66.7%
   figure bus channel trunk: fullest 2.3 um square 83.4%
   figure bus channel column channel: fullest 2.3 um square 84.5%
   overflow howse_eq: 0 tracks on 0 gcell edges where detailed routing starts
   flat howse_eq_func slow: setup WNS 31.2 TNS 0.0, hold WNS 23.1 TNS 0.0
   flat howse_eq_func slow mean clock: ... howse_eq 778.9, spread 10.6
   flat howse_eq_func fast: setup WNS 199.6 TNS 0.0, hold WNS 10.7 TNS 0.0
   flat howse_eq_func fast mean clock: ... howse_eq 378.1, spread 5.8
   flat howse_eq_func fast rt: 1568 of 1568 ports checked at 60% in 8 places, 0 over, worst 12.4 at u_engine6/rt_err[13]

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.5 (R40)
     - 1.6 (R41)
   * - Flat setup at SS
     - +34.6 ps
     - +31.2 ps
   * - Flat hold at FF
     - +10.7 ps
     - +10.7 ps
   * - Returns' hold margin at FF
     - +11.4 ps
     - +12.4 ps
   * - Mean clock spread, SS and FF
     - 7.0 and 4.4 ps
     - 10.6 and 5.8 ps
   * - Fullest square: west spine, SE spine, trunk, column
     - 88.9, 66.2, 82.7, 86.5%
     - 83.3, 66.7, 83.4, 84.5%
   * - Hold buffers (tree, global route, routing)
     - 2,808 (12, 2,783, 13)
     - 3,061 (1, 3,039, 21)
   * - SLVT cells in the top
     - 412 (2.0%)
     - 632 (3.1%)

The hold buffers miss the target of 2,950. To find where they went, 1.5's
top was built again from 54dfb68 (its GDS matched R40's) and the buffers of
both were sorted by the register or port that their chain ends at. The
input ports took the same (1,055 and 1,053). The ingress's broadcast
registers ``bc_x`` and ``bc_ref`` took 160 more, the returns into pair 3's
stage 80 more and the scan shift into the gather's output register 41 more.
At FF the broadcast registers, behind their clock gate, are clocked at
384.6 ps on average against 371.2 ps for the skid entries that feed them,
where 1.5 had both at about 371 ps. The four stages' return registers
came 2 to 5 ps later than in 1.5. The new netlist places every cell afresh,
so the tree's branches come out differently. This is not traced further,
and the miss is listed as ``top_hold_buffers``. The counts here are every
hold buffer of the routed top, so 1.5's 2,808 includes the 12 behind the
tree that its README row of 2,796 left out.

Builds with a changed placement
-------------------------------

Five builds of the 1.6 top ran through global route from 9dbc1b5's flow
(placer seeds 2 to 5, and target density 0.55), each with the channel
check and the overflow check:

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 14 14 12 14

   * - Build
     - West spine
     - South-east spine
     - Trunk
     - Column channel
     - Overflow
     - Hold buffers
   * - release
     - 83.3%
     - 66.7%
     - 83.4%
     - 84.5%
     - 0
     - 3,039
   * - seed 2
     - 81.6%
     - 68.9%
     - 85.4%
     - 85.9%
     - 0
     - 3,270
   * - seed 3
     - 84.7%
     - 67.2%
     - 82.3%
     - 85.3%
     - 0
     - 2,827
   * - seed 4
     - 83.5%
     - 64.8%
     - 84.3%
     - 83.2%
     - 0
     - 3,021
   * - seed 5
     - 84.0%
     - 71.1%
     - 83.1%
     - 86.9%
     - 0
     - 2,987
   * - density 0.55
     - 83.4%
     - 69.9%
     - 85.1%
     - 82.9%
     - 0
     - 2,956

Every build starts detailed routing without overflow and keeps every bus
channel within 90%, the fullest at 86.9%. The hold buffers behind global
routing run from 2,827 to 3,270, so one of the five would meet the target.

The metal trial
---------------

``make eco-trial TRIAL_BUILD=...`` on a copy of this layout took the west
spine's fullest 20 um band (140 to 160 um along it, 69.3% on average) and
put two inverters of the nearest free spare groups in series into the
broadcast bit and the return bit with the most wire in it:

.. code-block:: text

   trial bit broadcast net net4505 on the path of u_stage0.bc_x\[55\]$_DFF_P_, 23.9 um of wire in the band, crossing at (132.1, 148.8) um
   trial bit return net net6579 on the path of u_stage3.root_rt_y\[108\]$_DFF_P_, 35.7 um of wire in the band, crossing at (138.1, 148.7) um
   trial spares broadcast group t19 at (137.9, 180.9) um, 37.9 um from the crossing, 20.9 um outside the band
   trial spares return group t05 at (137.9, 131.8) um, 17.2 um from the crossing, 8.2 um outside the band
   trial figure route_violations 0
   trial figure cells_changed 0 of 222377
   mask list pass: metal and via masks M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

The spare check, equivalence with the base and its test on a copy with one
inverter bypassed, the cell comparison and its test, and the release
build's sums after the run passed. Flat timing of the trial met setup at SS
by 33.9 ps (base 31.2) and hold at FF by 10.7 ps (base 10.7) in the
functional mode, and the shift mode was unchanged. Sign-off's DRC of the
trial's layout (``make trial-signoff-drc``, four jobs, 66 minutes) passed
on the 551 of the die's 2,754 windows that it samples.

Record run
----------

``make signoff-rls_engine`` and then ``make signoff-howse_eq
SIGNOFF_RECORD=--record`` on this layout:

.. code-block:: text

   SIGNOFF PASS rls_engine_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS howse_eq_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, record
   figures: ... cell_area_um2=3028.4 wire_length_um=5.1336e+05 power_mw=129.3 period_ns=1 setup_slack_ns=0.047213 hold_slack_ns=0.012968 ...

The partition's figures equal R39's (16 of 16 record items). The top reads
setup +47.2 ps and hold +13.0 ps (1.5: +45.1 and +11.1), 3,028 um2 of
standard cells (2,981), 129.3 mW (129.1) and a static drop of 1.21% (VSS,
8.47 mV; VDD 1.04%). Its draw of mutants passed its bars with mutant 112
alive, which the resets case of 33f7e51 catches. The run's excerpt is in
`r41_howse_eq_signoff.txt <r41_howse_eq_signoff.txt>`_.

Not run here: flat timing in the shift mode and the capture run, the scan
shift simulation, the power breakdown and the hand-off, which the release
build R42 runs.
