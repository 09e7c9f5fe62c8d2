=================================
Testbench: first runs and mutants
=================================

The first complete runs of the testbench on the RTL (commit c69581d)
matched every output bit for bit, but every run ended BENCH FAIL on one
check::

  ERROR at 75.100 ns, clk edge 64: APB read of 0x000 took 2 wait states

A transfer that starts in the first ``apb_pclk`` cycle after
``apb_presetn`` rises meets the synchronized reset, which is released two
edges after the pin, so ``apb_pready`` stays low for one or two more
cycles. The RTL is right to refuse a transfer while its logic is in reset,
but the Howse-EQ interface did not say so. The document now gives the
bound (up to two more wait states) and the testbench checks it
(commit bdf91de). All nine runs then passed, in about 2 s of simulation
and 20 s with the build::

  PASS  bench        13 of 13 items passed, 20 s
  figures: bench_bin_interval_cycles=5 bench_bin_latency_cycles=20

Coverage passes (lines 99.6%, branches 97.8%). The first mutant draw over
all modules caught 26 of 30 and 19 of 20 in control logic (693 s with six
jobs)::

  PASS  mutants      2 of 2 items passed, 693 s
  note: survivor 15 (all): rtl/clock_gate.sv:9: u_engine0.g_mac[0].u_cmac.clk inverted at pin CLK of u_engine2.u_shared_gate.u_icg
  note: survivor 17 (all): rtl/engine_sequencer.sv:365: u_engine4.g_mac[1].u_cmac.op_valid stuck at 1
  note: survivor 18 (all): rtl/engine_sequencer.sv:598: u_engine2.u_sequencer.train[1] stuck at 1 in 'active & train'
  note: survivor 30 (all): rtl/engine_sequencer.sv:456: u_engine0.u_sequencer.g_port[0].older stuck at 0
  note: survivor 97 (control): rtl/engine_sequencer.sv:453: '~retire_ctx' stuck at 1

The partition's own draw (the same bench, mutants in ``rls_engine``
alone) first caught 26 of 30 and 17 of 20. Each survivor of both draws was
then simulated against the unmutated RTL with every port handshake traced,
over the nine runs and extra stress (one partition fed at spacings of 30 to
100 cycles, repeated addresses, gaps of 0 to 90 cycles).

One survivor changed outputs. A mutant of the normalization's absolute
value (``p_normalize.sv:52``) needs a negative diagonal of P of magnitude
2^k - 1 as the largest entry, which ordinary traffic never makes. The
config run now ends with a sequence at lambda zero that projects one lane
at a time out of P, and catches it (15 wrong outputs). The partition's
draw then caught 27 of 30.

For the others the traces were identical, timing included, and the RTL
shows why:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Survivor
     - Why no port changes
   * - inverted clock at the gain's clock gate
     - The gain registers sample the same values half a cycle early. Only
       the first gain issue moves one cycle earlier, into slots that the
       error powers leave free, so writes and retirement keep their cycles.
   * - MAC unit valid stuck at 1
     - The unit computes on idle operands, and every accumulating operation
       directly follows the previous one of its chain, so every result taken
       is the same.
   * - update clock enable held on (two mutants)
     - Extra clock edges only shift zeros into the reciprocal's valid
       pipeline while no training bin uses it.
   * - SRAM port priority (three mutants)
     - A newer bin never has a write pending before the older bin retires,
       and a bin's P write always comes at least three cycles before its W1
       write, so the changed priority never decides anything.
   * - issue check stuck at 1
     - It matters only after an odd number of single-unit issues, and single
       issues come in the four quadratic-form cycles only, always four.
   * - lambda-rule flag recomputed every cycle
     - After age 3 it recomputes the same value from the bin's exponent and
       the static DELTA_EXP, and before that no bin reads that context.
   * - train flag not cleared at retirement
     - TRAIN changes only while the partition is empty, and every use of the
       flag is gated by the context being active.
   * - reciprocal valid without reset
     - Its clock runs during reset with the start held at 0, so the valid
       pipeline is flushed within six edges of the 34-edge minimum reset.

These arguments rest on simulation traces and reading of the RTL, not on
a proof. The survivors stay in the draws as they are.

What the bench cannot see from the ports: whether two partition returns
ever meet in one cycle (only their effects on the outputs are checked),
the init walk itself, which phase of a crossing each swept reset hit,
power-only logic, scan, and metastability.
