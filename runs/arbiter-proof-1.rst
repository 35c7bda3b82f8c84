arbiter-proof-1: the probe arbiter's service rule
=================================================

The probe arbiter hands read pairs to the first requesting searcher after the
one last served, so a searcher whose request stays high waits behind at most
6 pairs to other searchers. ``make arbiter-proof`` proved that rule on
``vix_probe_arbiter`` alone, and ``make arbiter-proof-selftest`` showed the
proof failing on sign-off's surviving mutants 96 and 109 and on a hand-written
fault. Both ran at commit 95803ed in the head's build folder, one after the
other, in 46.8 s and 5.7 s of wall time, and again in CI on a clean clone
(``ci-13``).

Property and invariant
----------------------

The checker ``formal/vix_probe_arbiter_props.sv`` is bound to the arbiter,
whose searchers' requests, ``rst_n``, ``probe_req_ready`` and probe
responses are free at every edge, as is the start state. A searcher waits in
every cycle with its request high, ``rst_n`` high and a first reset behind it.
The count of pairs granted to others restarts after its own grant and after
every cycle with ``rst_n`` low, and a grant in such a cycle is not counted
(finding 49).

========================  ========================================================
Assertion                 Holds in every cycle
========================  ========================================================
``bound``                 A waiting searcher's count, with this cycle's grant to
                          another searcher, is at most 6
``ahead_in_bound``        The count so far plus the pairs still ahead is at most
                          6, where the pairs ahead are the searchers strictly
                          after the pointer and before the waiting one, or,
                          while a pair is in progress, one for its owner plus
                          those strictly after the owner
``last_in_range``,        After a first reset, the pointer and the owner name
``owner_in_range``        searchers 0 to 6
========================  ========================================================

The invariant is what lets the induction close although probe stalls have no
bound (finding 51). Without it, an unreachable state with six counted and a
pair in progress for the next searcher stalls and then grants.

Results
-------

=========================  ==============  ======  =============================  =======
Run                        Mode, engine    Depth   Result                         Time
=========================  ==============  ======  =============================  =======
Proof                      prove, z3       20      PASS, induction closed at its  45 s
                                                   second step (steps 20 and 19)
Cover of the bound         cover, Yices    16      every searcher waits behind 6  1 s
                                                   pairs at step 12 (13 steps)
Tightness, bound of 5      bmc, Yices      16      FAIL at step 12, searcher 4,   0 s
                                                   trace from reset
=========================  ==============  ======  =============================  =======

.. code-block:: text

   formal: PASS, the bound of 6 pairs proved by k-induction, closed after 2 induction steps
   formal: searcher 0 waits behind 6 pairs to others at step 12, a trace of 13 steps from reset
   formal: failed g_searcher[4].bound at step 12, rst_n low at step(s) 0 trace build/formal/arbiter/prove/tight/engine_0/trace.vcd
   formal: PASS, proved the bound, reached it for every searcher and failed it one lower

The proof runs on z3 and the bounded runs on Yices. The bounded runs'
failures come with traces, and an earlier run of every task on z3, with the
checker's sums still 32 bits wide, gave the same verdicts in 3 min 41 s.

Self-test
---------

The draw is sign-off's for ``signoff/vix_unit_narrow_1000.toml`` at the
default seed (sign-off 1.6d), as listed in ``goal-open-2`` and in ``ci-12``'s
mutant check. Its control survivors are 96, 102, 105, 108 and 109, and 96 and
109 are the two on the arbiter:

====  ==========================================================================
#     Place and change as sign-off lists them
====  ==========================================================================
96    ``rtl/unit/vix_probe_arbiter.sv:113``: ``u_probe_arbiter.first_issue``
      stuck at 1 as the condition of ``end else if (first_issue) begin``, in the
      logic of ``u_probe_arbiter.last_q``
109   ``rtl/unit/vix_probe_arbiter.sv:116``: ``u_probe_arbiter.second_issue``
      inverted as the condition of ``end else if (second_issue) begin``, in the
      logic of ``u_probe_arbiter.last_q``
====  ==========================================================================

Each patch moves the pointer's update into a block of its own so that the
change reaches ``last_q`` alone. With 96 the pointer never leaves searcher 0,
and with 109 it moves only in cycles that issue no read, so it stays behind
while pairs run back to back. The third copy takes the searcher last served
as after the pointer (``>=`` for ``>``), so that searcher can be served again
and again. A pointer set from the first read's pick is equivalent to the
design from reset and was not used (finding 50).

=================================================  ============================  ===============================
Patch (change)                                     Proof (prove, z3, depth 20)   Rule alone (bmc, depth 20,
                                                                                 from reset)
=================================================  ============================  ===============================
``arbiter_pointer_first_issue_stuck.patch``        FAIL, ``ahead_in_bound`` at   FAIL, ``bound`` of searcher 2
(mutant 96)                                        step 3                        at step 14, a 15-step trace
``arbiter_pointer_second_issue_inverted.patch``    FAIL, ``ahead_in_bound`` at   FAIL, ``bound`` of searcher 4
(mutant 109)                                       step 3                        at step 14, a 15-step trace
``arbiter_pick_at_or_above_last.patch``            FAIL, ``ahead_in_bound`` at   FAIL, ``bound`` of searcher 5
(``>=`` for ``>``)                                 step 4                        at step 14, a 15-step trace
=================================================  ============================  ===============================

Every trace holds ``rst_n`` low at step 0, which the script reads from the
trace itself. The proof's failures come first on the invariant, within the
first two pairs after reset. The rule alone fails at step 14, the
seventh pair granted to others in a row after the reset cycle. The cover check
fails on a count of 7 (not reached in 16 steps), and the tightness check fails
on the bound of 6, which holds to depth 16, so both of those checks are seen
to fail as well.

Not covered
-----------

Sign-off's mutant check still counts 96 and 109 as survivors of the locked
bench. The proof stands beside it and does not change that count. The proof
covers the arbiter alone, and says nothing of how often the searchers raise
their requests. No RTL, bench, layout or sign-off figure changed.

Correction
----------

This record first said that the proof runs on z3 because the installed
Yices can pass a false property on sums. No run showed such a case.
``solver-crosscheck-1`` ran every task of this proof and of its self-test,
and every other proof under ``formal/``, on Yices 2.7.0 and on z3 4.13.3
from a clean clone of e50e37b. Both solvers gave the same verdict at the
same step on all 25 tasks: among them this proof (PASS, induction closed at
its second step, 2 s on Yices and 48 s on z3), the proof on each of the
three broken copies (FAIL on ``ahead_in_bound`` at steps 3, 3 and 4) and the
rule alone on each (FAIL on ``bound`` at step 14). The same cross-check with
the checker's sums 32 bits and 5 bits wide gave the same verdicts on both
solvers. The sentence is withdrawn from this record and from
``formal/probe_arbiter.sby``. The proof stays on z3, the solver of this
record, and the figures above stand.
