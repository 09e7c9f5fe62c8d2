=======================================
Mutant proofs of the sign-off survivors
=======================================

Sign-off's last mutant draws left six survivors in the partition's draw
and five in the top's, and set mutant 104 of the top's control draw aside
without a proof. All twelve lie in modules of ``rls_engine``. The testbench
run record (Testbench: first runs and mutants) argues from traced
simulation that the eleven survivors change no port, and 104 was not
traced on its own. Here we tried to settle each one by an equivalence
proof of the mutated RTL against the original, and where that fails, by a
test.

How a proof is made
===================

``make mutant-proof MUTANT_DRAW=rls_engine MUTANT=12`` reads the mutant's
record from the draw's ``mutants.csv`` (``MUTANT_CSV`` names another copy).
``scripts/mutant_proof.py`` copies the partition's sources twice and makes
the recorded change in one copy, only in the instance and generate block
that the record names. A parameter ``MUTANT_HERE`` is passed down the
instance path for that, so ``g_mac[1].u_cmac`` changes and ``g_mac[0]``
does not. The script reads the common forms of a record by itself (a pin of
an instance, a quoted expression, an operand inside a quoted expression, a
net that an ``assign`` drives). A record it cannot read, such as a
condition that is stuck for one register of an ``if`` or a net named after
a reader in another module, takes the edit listed for its exact text in
``tests/mutants/edits.json``. The draw is taken from each expression's own
text, so these entries should survive a redraw.

A mutant inside a partition module is proved at the partition, and a
mutant of the top's draw in a partition module is proved there as well,
with its ``u_engineN.`` prefix dropped. The partition alone is too free:
with bins on every cycle its contexts overwrite one another, and the first
trial found a difference for mutant 12 after 76 clock cycles. Both designs are
therefore wrapped in ``tests/mutants/rls_engine_env.sv``, which passes a
free input on only where the Howse-EQ interface (section Partition ports)
allows it:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Input
     - Allowed
   * - ``bc_valid``
     - at least OCCUPANCY (40) cycles after the last one, with at most one
       earlier bin un-retired (a ``rt_wb_done`` in the same cycle counts as
       retired), never at the address of the un-retired bin, never during a
       walk, and not in the first cycle out of reset
   * - ``cfg_lambda``, ``cfg_lambda_inv``, ``cfg_delta``, ``bc_train``
     - any value while the partition holds no bin, otherwise held
   * - ``cfg_init``
     - while the partition holds no bin and none arrives
   * - ``rst_n``
     - any time, but once low it stays low for at least 34 cycles, the
       interface's minimum reset of 40 ns
   * - ``bc_addr``, ``bc_x``, ``bc_ref``, ``scan_in``
     - any value in every cycle

The train flag is not among the partition conditions of the interface
document. The top sends its own TRAIN value, which the ingress changes only
when every partition has retired every bin, so the wrapper holds it like
the configuration. Every rule is as loose as the top allows, so a mutant
that is equivalent inside the wrapper is equivalent in the top.

The SRAM macros stay black boxes whose pins are compared and whose read
data are free in every cycle. The macro ignores its address while ``ce`` is
low and its write data while ``we`` is low, so
``tests/mutants/sram_64x256_access.sv`` holds both at zero then. Without
it, the proof of mutant 12 ended with a difference at the address pins of
a W SRAM after 222 cycles. The sequencer drives that address from the
older context also while the SRAM is idle, which is the likely cause, but
the trace was not kept.

The proof itself is the tools' (``tools/mutant_equivalence.sh``). The
mutant is synthesized, its netlist is proved equal to its own RTL, and
then to the original RTL, both from 34 cycles of ``rst_n`` low with
``scan_en`` held at 0, within 900 s.
Every proof in this record ran on the partition RTL of R13 with the scripts
of commit 6c18f93, in ``build/mutants``.

The check fails on a killed mutant
==================================

Mutant 103 of the partition's control draw (``'~in_valid' inverted`` in
the SRAM grant, caught by ``test=apb``) was run first. The synthesis step
passed in 25 s. The proof against the original ended in 125 s with exit 1
and a verdict of not equivalent, with the designs differing at
``u_engine.u_pmem.u_ram.we_in`` in frame 242, and ``make`` failed.
Run again through ``make mutant-proofs``, it failed in 92 s and the target
exited 2.

Results
=======

Times are those of the proof against the original RTL, on four threads
while other work loaded the machine. Synthesis and the proof of the
mutant's netlist against its own RTL took 13 to 59 s more and passed for
every mutant.

.. list-table::
   :header-rows: 1
   :widths: 12 5 18 41 14 10

   * - Draw
     - Id
     - Place
     - Change
     - Outcome
     - Time (s)
   * - partition, all
     - 7
     - ``clock_gate.sv:9``
     - ``scan_en`` inverted at the SE pin of ``u_shared_gate``, so the shared update clock runs in every cycle
     - open, no answer
     - 813
   * - partition, all
     - 12
     - ``engine_sequencer.sv:453``
     - ``~retire_ctx`` stuck at 0 in the older-context choice of SRAM port 2
     - open, no answer
     - 761
   * - partition, all
     - 13
     - ``engine_sequencer.sv:352``
     - the second unit's readiness check reads operation ``pc + 1`` while the first unit issues none
     - open, no answer
     - 834
   * - partition, control
     - 95
     - ``operand_regs.sv:346``
     - ``prepare`` stuck at 1 for the divide flag of context 1
     - open, no answer
     - 809
   * - partition, control
     - 101
     - ``engine_sequencer.sv:507``
     - admission condition stuck at 1 for the train flag of context 1
     - open, no answer
     - 757
   * - partition, control
     - 112
     - ``recip.sv:33``
     - the reciprocal's valid pipeline loses its reset
     - open, no answer
     - 710
   * - top, all
     - 15
     - ``clock_gate.sv:9``
     - clock inverted at the CLK pin of ``u_engine2.u_shared_gate``
     - open, no answer
     - 779
   * - top, all
     - 17
     - ``engine_sequencer.sv:365``
     - issue valid of unit 1 of ``u_engine4`` stuck at 1
     - open, no answer
     - 776
   * - top, all
     - 18
     - ``engine_sequencer.sv:598``
     - ``train[1]`` stuck at 1 in ``update_any`` of ``u_engine2``
     - open, no answer
     - 754
   * - top, all
     - 30
     - ``engine_sequencer.sv:456``
     - ``older`` stuck at 0 in ``granted`` of SRAM port 0 of ``u_engine0``
     - open, no answer
     - 755
   * - top, control
     - 97
     - ``engine_sequencer.sv:453``
     - ``~retire_ctx`` stuck at 1 in the older-context choice of SRAM port 0 of ``u_engine2``
     - open, no answer
     - 664
   * - top, control
     - 104
     - ``cmac.sv:63``
     - ``op_valid`` stuck at 1 as the load condition of ``a_re_q`` in ``u_engine4.g_mac[1]`` (set aside by sign-off)
     - open, no answer
     - 718

No survivor was proved. The checker pairs the registers of both designs and
searches for a relation between them that holds from the reset, and each of
these mutants needs an invariant of the design that it does not find.
Mutant 104 is the plainest case. Its ``a_re_q`` loads in every cycle
instead of only with ``op_valid``, so the two designs agree on it only in
the cycles in which ``op_valid_q`` is high, which is where the products are
used. Proved on the MAC unit alone, with every input free, it still ended
without a relation after 445 s, and after 555 s with the registers that
reset leaves unset given values chosen after the reset. The sequencer's
mutants (12, 13, 17, 18, 30, 97, 101) rest on facts about the order of
bins, such as that a newer bin never has a write pending while the older
one has none. Mutants 7, 15 and 95 rest on what extra or earlier edges of
the update clocks load, and mutant 112 on the reciprocal's valid pipeline
being flushed by the clock that runs during reset. In none of these runs
did the checker find an input sequence on which the designs part.

Mutant 101 (the train flag of context 1 follows ``in_train`` in every
cycle) was first run without the rule on ``bc_train``, and differed at
``rt_wb_done`` after 304 cycles, with the free train input changing from
bin to bin. With the rule the same mutant ended without a difference. So
the mutant is most likely visible at the partition's ports to bins of
mixed train flags, which the interface document does not rule out but the
top never sends, and then no testbench run of the top can kill it.

No test was written, because no proof found a trace that the top can
produce.

On a new draw
=============

``make mutant-proofs MUTANTS="howse_eq:15 howse_eq:97"`` runs several
mutants of one draw in turn and adds a line for each to
``build/mutants/summary.txt``. The top's draw is read from
``build/signoff/mutants-howse_eq/mutants/mutants.csv``, which ``make
mutants-howse_eq`` writes, or from ``MUTANT_CSV``. A record in a form that
the script does not read stops with ``mutant refused`` and exit 2 until its
edit is listed in ``tests/mutants/edits.json``. Each proof takes about
15 minutes on four threads, nearly all of it the checker's budget.

What was not checked
====================

- The wrapper's rules come from the interface document and the ingress
  RTL. That the top keeps them was not proved.
- Unknown values of the reference were taken as don't-care, as in the
  project's own equivalence check, because the partition's reference holds
  unknown values where an index is not covered by a case.
- Mutants 7, 12, 13, 95, 15 and 17 were run with the first wrapper only,
  which let the train flag change while bins were held and kept the
  configuration from changing in the cycle of a bin. None of them ended
  with a difference. Mutants 104 and 112 ended without an answer under
  both wrappers (799 and 805 s under the first).
- Mutants 7, 13 and 95 have no ``result.txt``, because the tools script was
  rewritten while they ran. Their verdicts are taken from the checker's logs
  and reports in their folders.
- The top has no proof set-up of its own. A mutant of a later draw in a
  module of the top alone (ingress, gather, APB registers, crossings) is
  refused by the script, and would need both clocks and both resets.
- A stand-in with the open tools (a Yosys miter and ABC's property
  directed reachability) was started on mutant 104 and not finished.
