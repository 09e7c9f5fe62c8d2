=========================================
Own checks and their failure on bad input
=========================================

Each check that the project writes was run once on an input made wrong on
purpose, and failed as it should. The bad inputs were made by hand under
``build/`` and are not committed.

Floorplan check (``scripts/check_floorplan.py``), on a placed top DEF with
``u_engine1`` turned to R0, ``u_engine6`` moved 3 um east and one
``bin_in`` pin moved to the west edge. It exited 1::

  FAIL  spine: 4 channels of [18.954, 21.978] um (plan 22.0 +- 0.5); off the plan: [('u_engine6-u_engine7', 18.954)]
  FAIL  plain channels: 5 channels, widest 15.012 um (limit 12.0); over the limit: [('u_engine0-u_engine6', 15.012)]
  FAIL  port edges face a spine: not facing a spine: {'u_engine1': ('die', 0.0), ...}
  FAIL  top pin edges: 1 wrong, such as ['bin_in_data[0] on west, not notch']
  FAIL  top pin order: out of order: ['bin_in_data']
  FAIL  partitions closed to top routing on M1-M5: open on ['M1', 'M2', 'M3', 'M4', 'M5']
  9 passed, 6 failed

Its scan-chain count once missed a chain on a good layout, because
repair had put a large clock inverter into that chain. The check now
follows any cell with one input and one output.

Scan shift simulation (``make scan-sim-rls_engine``, ``scan-sim-howse_eq``).
The pattern is the input delayed by the traced chain length, and inverted
when the chain has an odd count of inversions (every SDFH counts one,
since it has only QN). With the SI wires of two flops of chain 0 swapped
it exited 1 with five flops left unknown, and with the wires into
``scan_out[0]`` and ``scan_out[1]`` swapped both chains failed (48 of 101
bits wrong). One weakness is known. A swap between two chains that leaves
both complete passes, because the expected lengths come from the netlist
itself.

Unknown-after-reset check (``make xcheck-howse_eq``). It starts from
unknown values, holds both resets for the minimum length and runs 2,000
cycles with idle inputs. On an RTL copy with the reset of
``bin_in_ready``'s flop removed it exited 1 with
``42.336 ns: bin_in_ready is x``. It covers idle inputs only, so a flop
that clears itself under traffic would not be caught.

Bump generator (``scripts/bump_sources.py``), which writes the feed points
for the top's drop analysis. It stopped with an error on a copy of the
routed top's DEF in which the VSS net was renamed (``no M9 straps of VSS``)
and on one with a VDD strap bent off the vertical (``strap on M9 of VDD is
not vertical``). ``make bump-sources`` also fails when the points it writes
differ from the committed file.

SLVT share, in the flat timing script. It counts the cells whose names end
in the SLVT suffix at each level. It was not run on a bad input, because
neither level is synthesized with SLVT cells, and its zero rests on that
setting as much as on the count.

Hand-off SDC read-back (``scripts/handoff_sdc.tcl``, role ``check``). On
a copy of the partition's functional SDC at SS with the ``-max`` input
delay of ``bc_x[0]`` raised by 20 ps it exited 1, although the worst setup
and hold slack stayed the same::

  rls_engine bad delay ports: 441, largest difference 20.000 (bc_x[0] setup, original 200.571, written 180.571), DIFFERS

With ``source /opt/signoff/sdc.tcl`` put at the head of a copy it stopped
before reading it (``still depends on other files``). Its first version
also failed on a real SDC, the top's shift mode at SS, which is described
in the record Hand-off set from R11.

Hand-off GDS check (``scripts/check_gds.py``). On a copy of the top's GDS
with one shape taken off layer 20/0 of ``rls_engine`` it exited 1
(``rls_engine differs from the partition's on layers [(20, 0)]``), and
with the partition's GDS given as the top it exited 1 on the top cell and
the missing instances.

Port budget table (``scripts/budget_table.tcl``). With the return group
narrowed to ``rt_y*`` and ``bc_x*`` added to the scan outputs it exited 1,
naming the 68 return ports in no group and the 96 ``bc_x`` ports in two
groups and of the wrong direction, and wrote no table. ``make handoff``
stops at once when the table file is missing.

The hand-off target itself stopped before its first session when a flat
timing log was older than the routed layouts, and when the extraction
rules were given with three corners. The manifest writer exited 1 on a
file that it could not describe.
