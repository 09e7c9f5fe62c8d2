=====================================
R1 and R2: first partition synthesis
=====================================

The first synthesis of the complete partition RTL (R1, an RTL revision that
was reworked before its first commit) gave 35,517 cells and 4,625
registers, 9,368 um² with the SRAMs. The committed RTL (R2, commit
25dc1da) gives 31,117 cells and 4,415 registers, 8,838 um², about 19% LVT
and no SLVT, against the estimate of about 26,000 cells.

The cells split as below (a run that keeps the hierarchy, so the rows add
to a little more than the flat total).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``operand_regs``
     - about 15,600
   * - ``cmac`` (each of two)
     - about 4,000
   * - ``p_normalize``
     - 3,200
   * - ``recip``
     - 1,850
   * - ``engine_sequencer``
     - 1,200
   * - partition top (port registers)
     - 2,100

About 4,400 of the cells are one inverter per flop. ASAP7's flops offer
only an inverted output, and synthesis keeps every register's polarity so
that equivalence and the sign-off register check can pair flops by name.

We kept ``MAC_UNITS`` at 2. One unit would take about 4,000 cells off and
land near the estimate, but a partition would then take a bin every 80
cycles and the block one bin every 10 cycles, which misses the throughput
target of one bin every 5 cycles. The count is an estimate, so no function
was cut or padded to meet it, and the specification's cell-count section
gives these figures.

R2's synthesis estimate was a worst slack of -38.4 ps before any repair, on
the reciprocal's first Newton step, the partial products of a MAC unit and
the sequencer's program counter. Placement repair closed it (R3).
