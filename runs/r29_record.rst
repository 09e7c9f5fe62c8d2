==============================
R29: release 1.3's record run
==============================

R29 signs off the layouts of R28's last builds, both levels as ``make
signoff`` builds them, with ``--record``, so that the release build R30 has
figures to compare with. The partition and the top were built in the
step-by-step folder ``build/flow`` from the files of commit c0c79a6, whose
later commits up to 6e4d878 change documents, run records and the list of
``make signoff``'s steps only. The partition ran as ``signoff run
signoff/rls_engine.toml --record``, and the top with its ``engine`` and
``top`` variables pointed at that build.

::

   SIGNOFF PASS rls_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS howse_eq: 30 passed; not applicable: frozen, antenna, rebuilt, record

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - Partition R20
     - Partition R29
     - Top R26
     - Top R29
   * - Setup at SS
     - +44.2 ps
     - +55.8 ps
     - +41.0 ps
     - +68.7 ps
   * - Hold at FF
     - +10.2 ps
     - +10.2 ps
     - +10.0 ps
     - +11.0 ps
   * - Power at TT, workload
     - 22.94 mW
     - 19.99 mW
     - 193.25 mW
     - 165.51 mW
   * - Cell area
     - 5,188 um²
     - 5,144 um²
     - 3,522 um²
     - 2,979 um²
   * - Cells in sign-off's synthesis count
     - 31,114
     - 29,964
     - 13,661
     - 11,039
   * - Static IR drop, worst rail
     - 0.25%
     - 0.30%
     - 1.75%
     - 1.51%
   * - Clock-pin slew at TT
     - 27.9 ps
     - 28.7 ps
     -
     - 29.5 ps
   * - Port registers' skew at SS
     - 6.4 ps
     - 7.0 ps
     -
     - 56.8 ps
   * - Coverage, lines and branches
     - 99.5%, 98.7%
     - 99.5%, 98.4%
     - 99.7%, 99.0%
     - 99.7%, 98.8%
   * - Mutants, all and control
     - 86.7%, 85%
     - 93.3%, 75%
     - 90.0%, 95%
     - 93.3%, 90%

The partition's SS sign-off reads its returns and scan outputs against the
100 ps term (+112 ps of slack on ``rt_y[125]``) and its FF sign-off against
60 ps. The top's port skew at SS, 56.8 ps against the limit of 58.8 ps, is
the output slots' status flop ``u_gather.slot_filled[3]``, which the
junction tap clocks 57 ps before the mean of the top's port registers now
that the gated slots hang on the same tap. It passes with little room.

Power by kind from ``make power-breakdown`` on R29's outputs against R27:
the partition's register clock pins fall from 4.18 to 1.97 mW and its
clock network from 2.37 to 1.57 mW, and the top's own cells from 9.74 to
5.56 mW. The SRAMs are unchanged at 10.87 mW a partition.

Flat timing of R29's layouts (``make flat-timing``, all three runs):
setup +46.8 ps at SS (a MAC path inside the partitions), hold +10.6 ps at
FF, mean clock spread 10.4 ps at SS and 5.5 ps at FF, no port outside its
group's budget in any run or corner, the hold terms at SS met by +18.5 ps,
and every SE and test enable pin timed with positive slack in the capture
run. The returns keep +7.3 ps at FF in partitions 6 and 7, which stays
open (R28).

Five builds of the top with a changed placement (placer seeds 2 to 4,
density 0.55, 4 threads in place of 8) all started detailed routing with
no overflow. Their west spine read 98.6 to 100%.

Mutant survivors
----------------

The partition's draw leaves 11 and 12 of all and 95, 97, 98, 104 and 106
of control, and the top's 18 and 19 of all and 97 and 102 of control. Those
in the sequencer, the MAC units and the update registers (partition 11, 12,
95, 104, top 18, 19, 102) are the kinds that the earlier draws left, now
under new numbers. Three lie in the new gates' lines:

- Top 97 holds the write of exponent word 38 open whenever the held
  renormalization address is 38. Outside the walk that rewrites the word
  with the exponent just written, and inside it the walk writes every word
  with the same value, so no output changes. This is reasoning, not a
  proof.
- Partition 106 inverts the walk's address match of word 19, so the walk
  writes that word in each of its other 63 cycles with the same value. The
  same reasoning holds.
- Partition 97 (U results of context 1 no longer open its P gate) and 98
  (one bit of a P field's write condition) were not argued. The bench is
  locked, so no test can be added; both stay under ``mutant_survivors``.

Not run here
------------

The scan shift simulation, the scan port check, the spare check of the
routed levels and the hand-off ran in R30 only.
