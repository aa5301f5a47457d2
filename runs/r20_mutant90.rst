r20: mutant 90, second and third attempts
=========================================

Mutant 90 of the slice drops ``!opens`` from the issue stage's snapshot read
(``tests/cases/mutant90.sed``). It differs from the RTL only where a context
that is not open holds ``sums_valid``. Run r13 argued that this cannot happen
and left the mutant unproved. Two more attempts were made, each by a method of
its own.

Equivalence with a longer budget
--------------------------------

``tools/mutant_equivalence.sh acm_slice tests/cases/mutant90.sed OUT 4 5400``
on 15 otherwise idle cores ended as before:

.. code-block:: text

   Found difference: NOT VERIFIED (INCONCLUSIVE: budget-exhausted, no-proof)
   diagnosis: points that differ, with registers paired by name or behaviour (1): _6308_[0]:data
   diagnosis: suspect: u_issue.snapshot_read$_DFF_P_ (DFFHQNx1_ASAP7_75t_R) net at its data, ...
   diagnosis: no trace: no run was found that reaches a case in which the designs part
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 3404 s

Model check of the issue stage and the context state
----------------------------------------------------

The task ``snapshot_open`` of ``tb/formal/mutant_proofs.sby`` joins
``acm_slice_issue`` and ``acm_slice_context`` as ``acm_slice`` wires them, with
every other input free, and asserts ``sums_valid`` only with ``open`` for every
context, with four helper assertions (an empty remaining vector is flagged, a
closing context has none left, only a member adds, a waiting member's context
is open and not closing). It fails on the RTL in 3 s:

.. code-block:: text

   engine_0.basecase: Assert failed in snapshot_open_top: snapshot_open.sv:65.7-66.68
   summary: failed assertion snapshot_open_top._witness_.check_3596 at snapshot_open.sv:65.7-66.68 step 4
   DONE (FAIL, rc=2)

The counterexample frees a context at the edge where a member beat of that
context is classified, so the beat issues against a closed context. The free
input is free in this model. With the free assumed to name only an open,
closing context, the same model passed by k-induction in 6 s, and its covers
were reached by step 4, so the assumption is not vacuous. That assumption was
not proven, and that variant is not kept.

To see whether the slice itself can give such a free, the whole slice was run
in a bounded model check with free pins and ``test_mode`` held low. It reached
``sums_valid`` on a closed context at step 32: beat 0 opens and completes
context 1, and the next beat is a beat 15 that names context 31 and another
source. That beat's result goes to egress, its last beat frees context 31, and
by then context 31 is open again with a member beat at the edge of the free. A
simulation of the trace on the RTL showed the same. The interface's packet
rules (beats 0 to 15 in order, one context and one source to a packet, from
the switch contract) forbid that input. With one packet rule assumed on the
beats into the issue stage, the bounded run found nothing through step 33 and
was stopped in step 34 after 26 minutes. These slice runs are not kept.

Result
------

Mutant 90 is not equivalent at the slice's own pins: a packet whose beats
name different contexts lets the mutant read sums on a closed context. Under
the packet rules, which the top's crossbar and lookup supply to the slice,
nothing found a difference, and nothing proved it. The bench drives the slice
through the top only, and cannot give it the illegal packet. The mutant stays
a survivor, and ``snapshot_open`` stays in the proof file as a failing task.

The other three tasks were run again on the release RTL, one task a run, and
passed (``adder_zero`` and ``round_zero`` by k-induction, ``accumulate_reads``
by PDR). With ``tests/cases/mutant_proofs_faults.sed`` applied to a copy of
``rtl/``, all four failed, ``snapshot_open`` at step 3 on its new fault (a
dropped beat 0 that marks its context's sums valid).

Not run: PDR on the joined model, since it fails on the free input and not on
depth, and an unbounded proof on the whole slice or the top.
