=====================================
Testbench at three and one MAC units
=====================================

``MAC_UNITS`` is a package constant, and sign-off's bench builds the
package as it stands, at two units. The sequencer's programs for one and
three units are switched off by that constant, so sign-off's runs and its
mutant draw never reach them. ``make bench-units`` runs the top's
testbench, with the twelve runs and the clk period of sign-off's bench
(1.176 ns), on a copy of the package with ``MAC_UNITS`` set to
``BENCH_UNITS`` (3 by default). A run passes when the simulator exits 0,
no line says BENCH FAIL and the last line is BENCH PASS. CI runs it at
three units.

At three units all twelve runs pass, with every output bit-exact against
the cases' expected outputs. The summary lines:

.. code-block:: text

   workload: 2048 bins taken, 2048 outputs, 0 dropped by core resets, latency 20 to 20 cycles, 5.00 cycles per bin
   saturated: 2048 bins taken, 2048 outputs, 0 dropped by core resets, latency 20 to 47 cycles, 4.18 cycles per bin
   gaps: 1536 bins taken, 1536 outputs, 0 dropped by core resets, latency 20 to 29 cycles, 11.06 cycles per bin
   paced: 2048 bins taken, 2048 outputs, 0 dropped by core resets, latency 20 to 20 cycles, 6.50 cycles per bin
   backpressure: 1536 bins taken, 1536 outputs, 0 dropped by core resets, latency 20 to 552 cycles, 14.91 cycles per bin
   config: 4486 bins taken, 4486 outputs, 0 dropped by core resets, latency 20 to 112 cycles, 6.03 cycles per bin
   resets: 7612 bins taken, 7556 outputs, 56 dropped by core resets, latency 20 to 151 cycles, 26.75 cycles per bin
   restart: 1682 bins taken, 1682 outputs, 0 dropped by core resets, latency 20 to 126 cycles, 6.85 cycles per bin
   apb: 17 bins taken, 17 outputs, 0 dropped by core resets, latency 20 to 55 cycles, 5.38 cycles per bin
   bypass: 768 bins taken, 764 outputs, 4 dropped by core resets, latency 20 to 151 cycles, 8.90 cycles per bin
   longframe: 2556 bins taken, 2556 outputs, 0 dropped by core resets, latency 20 to 45 cycles, 4.00 cycles per bin
   err_new: 657 bins taken, 657 outputs, 0 dropped by core resets, latency 20 to 47 cycles, 41.37 cycles per bin

The latency of 20 cycles is within the 21 that the specification gives
for three units. The saturated run takes 4.18 cycles a bin, which passes
the case's limit of 5.00 set for two units but not the 4 that the
requirements give for three units. That miss is listed in
``signoff/pending`` (``three_mac_rate``) from the spacing sweep, and this
bench does not check it.

``make bench-units-test`` sees the bench fail on a bad input. It writes a
copy of the sequencer in which unit 1 of the three-unit program issues its
first y terms at every age except 3 to 6
(``tests/faults/sequencer_fault.py unit1_y_window``), and the workload run
on that copy must end in BENCH FAIL with wrong outputs. It does:

.. code-block:: text

   ERROR at 336.500 ns, clk edge 337: output 0 (case position 0, taken at edge 317): expected index 0 data f814f7ac08d4f838f72007b803f406ac, got index 0 data f814f7ac08d4f838xxxxxxxx03f406ac
   BENCH FAIL: 2053 errors, 2048 of them wrong outputs

With the copy in place of the sequencer, ``make bench-units`` failed all
twelve runs. Both targets are in CI.

At one unit (``make bench-units BENCH_UNITS=1``, not in CI) every output
of all twelve runs is right, and seven runs pass. Five fail on checks that
the cases set for the two-unit pace. The workload and paced runs find 255
and 399 bins not taken in the cycle they were offered, the saturated run
takes 9.97 cycles a bin against its limit of 5.00, and the config and
err_new runs read ``ERRPOW3``, ``STATUS`` and ``ERRPOW0`` to ``ERRPOW3``
at times when the slower pace has summed other bins (1 and 11 reads
wrong). So a fault in the one-unit program that changes outputs would
still pass CI. The one-unit option needs cases of its own for those five
runs, which were not written.
