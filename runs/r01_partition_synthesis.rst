=====================================
R1 and R2: first partition synthesis
=====================================

R1 synthesized the complete partition RTL in a revision that was reworked
before its first commit. R2 synthesized the committed RTL (commit 25dc1da).
Both came out above the estimate of about 26,000 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Area with the SRAMs (um²)
   * - R1
     - 35,517
     - 4,625
     - 9,368
   * - R2
     - 31,117
     - 4,415
     - 8,838

R2 has about 19% LVT cells and no SLVT. Its cells split as below, from a
run that keeps the hierarchy, so the rows add to a little more than the
flat total.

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
target of one bin every 5 cycles. The count is an estimate, and no function
was cut or padded to meet it. The Howse-EQ specification gives these
figures in section Cell counts.

R2's synthesis estimate was a worst slack of -38.4 ps before any repair, on
the reciprocal's first Newton step, the partial products of a MAC unit and
the sequencer's program counter. Placement repair closed it (R3).
