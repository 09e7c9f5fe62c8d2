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
and the interface document had simply not said so. The document now
gives the bound (up to two more wait states) and the testbench checks it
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

The survivors invert the clock at one clock gate, keep a MAC unit or the
update clock enable active while idle, or change which of a partition's
two bins wins the SRAM port. They stay listed until a test catches them or
shows they change nothing at the ports.

What the bench cannot see from the ports: whether two partition returns
ever meet in one cycle (only their effects on the outputs are checked),
the init walk itself, which phase of a crossing each swept reset hit,
power-only logic, scan, and metastability.
