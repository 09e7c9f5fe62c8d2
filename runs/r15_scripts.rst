=============================================
R15: stamp-free GDS and scan bench refusals
=============================================

A rebuild of release 1.0's commit gave a top GDS whose MD5 sum differed
from the README's. The cause is the time of writing, which KLayout puts
into the BGNLIB record and into every BGNSTR record (twelve 2-byte words
each) when the flow's merge step writes a level's 6_final.gds. Nothing
else moved. The rebuild gave the partition's DEF, ODB, netlist, SDC and
SPEF and the top's DEF, netlist and SPEF byte for byte as in 1.0.

The 6_final.gds rules of both levels now run ``scripts/gds_clear_stamps.py``
on the flow's file. It sets those dates to zero, as KLayout writes them with
time stamps turned off, and leaves every other byte alone, so the partition
snapshot, the top's merge, sign-off and the hand-off all read stamp-free
files. It fails on a file whose records it can't walk. The hand-off
manifest now fails unless both GDS files are present and stamp-free, and
prints their MD5 sums.

Two builds
----------

Build 1 ran in ``build/flow`` and ``build/release`` (``make final-rls_engine``,
then ``make release-top``). Build 2 ran from the RTL in fresh folders from a
clean tree at 2cc6bc3, with ``make release-top FLOW_BUILD=build/flow2
RELEASE_BUILD=build/release2``. Between the two, only the stamp rule and the
scan and manifest scripts changed, and none of them feeds the layout.
Each level took about two minutes.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - GDS
     - 1.0 (R14)
     - 1.0, dates zeroed
     - Builds 1 and 2
   * - howse_eq
     - e261b5a7453bb1b41fcbcbfcba160922
     - 211a8694047f25b54a69787198836fca
     - 211a8694047f25b54a69787198836fca
   * - rls_engine
     - 7f34620ccd4378572247583225af6439
     - 5853d1bd41e6e6000ed7e54d0ddc5551
     - 5853d1bd41e6e6000ed7e54d0ddc5551

The flow's own file (6_1_merged.gds, which keeps its dates) and 6_final.gds
were compared with KLayout's LayoutDiff at both levels and are the same
layout. Of their bytes, 2,716 differ in the partition and 2,556 in the top,
all of them inside the date words. ``check_gds.py`` reads the top with the
partition merged in::

  check gds rls_engine instances in howse_eq: 8
  check gds rls_engine cells compared with the partition's GDS: 194
  check gds: pass

``make release-flat-timing`` and ``make handoff`` then ran on build 1 and
passed. The manifest lists 54 files and prints::

  manifest: howse_eq/howse_eq.gds 211a8694047f25b54a69787198836fca
  manifest: rls_engine/rls_engine.gds 5853d1bd41e6e6000ed7e54d0ddc5551

Against 1.0's ``manifest.md5``, only the two GDS files and the four flat
timing logs differ. The logs differ only in the checkout's path, which they
print, so their sums depend on where the repository is cloned.

The partition snapshot keys on the sums of the 6_final files. Both builds
wrote the same ``snapshot.md5``, and ``make release-partition
FLOW_BUILD=build/flow2`` against build 1's snapshot printed ``Snapshot up to
date``. In 1.0 the GDS sum changed with every rebuild, and the three views
were written again each time.

Both rules were seen to fail once. A copy of the partition's GDS cut at
1,000,000 bytes and another with the LIBNAME record's length set to 7 were
refused, and left as they were::

  gds stamps truncated.gds: FAIL: record of 92 bytes at byte 999992 runs past the end (1000000 bytes)
  gds stamps badlength.gds: FAIL: record length 7 at byte 34

``handoff_manifest.py`` on a copy of 1.0's hand-off folder exits 1::

  manifest: howse_eq/howse_eq.gds has 213 records with a date, so a rebuild would not repeat its MD5 sum

Scan bench
----------

``scan_bench.py`` printed a chain that did not reach its own scan_out, but
still wrote the bench and exited 0. It now removes any earlier bench and
exits 1, and it also requires a partition's chain to leave by its own
scan_out bit. An ``--extra`` below the longest chain is refused, because
that chain would not be unloaded in full. The runs below use the routed
partition's netlist (6_final_scan.v) with the options of ``scan-sim-rls_engine``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Message (exit 1)
   * - Netlist copy with the SI pin of ``\u_operands.p_field[425]$_DFFE_PP_``,
       the 1,001st flop of chain 0, moved to an undriven net
     - ``chain  0:  1000 flops,  1036 inversions, _02482_ ends on no scan flop or port``
       and ``scan bench: 1 of 2 chains do not trace from scan_in to their own scan_out``
   * - ``--extra 2207``, the longest chain being 2,208 flops
     - ``scan bench: --extra 2207 is below the longest chain, 2208 flops, so that chain would not be unloaded in full``
   * - Top bench with a partition netlist whose two scan_out drivers are swapped
     - ``chain  0: ... u_engine0 scan_in[0] reaches scan_out[1]`` and
       ``scan bench: 16 of 18 chains do not trace from scan_in to their own scan_out``

With ``--extra 2208`` the same netlist gives a bench and exits 0.
``make release-scan-sim-howse_eq``, which runs the partition's scan
simulation first, passed on both builds, in about 20 s each.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Level
     - Chains
     - Result
   * - rls_engine
     - 2 (2,207 and 2,208 flops)
     - PASS, 0 of 4,415 scan flops unknown after 4,416 shift cycles
   * - howse_eq
     - 18
     - PASS, 0 of 39,967 scan flops unknown after 8,780 shift cycles

Not checked
-----------

Sign-off was not run on these builds. The README still quotes 1.0's
sums. The flat timing logs in the hand-off carry the checkout's path, as
noted above.
