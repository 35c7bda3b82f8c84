solver-crosscheck-2: the proofs on both solvers with the frontier proof
=======================================================================

The head adds the frontier step's proof and a second broken copy to the
counter's self-test, so ``formal/run_solver_crosscheck.sh check`` ran every
proof script in both its modes on Yices 2.7.0 and on z3 4.13.3 again, six
runs side by side, in folders of their own while the head's sign-off ran on
the same machine.

The first run (286 s) reported 28 of 30 tasks and two problems it could not
read: the frontier tasks fail and cover at step 0, and sby leaves the step
out of such a summary line, so the summary found no failed assertion or
reached cover with a step. ``formal/solver_crosscheck.py`` now reads such a
line as step 0, and reads the events of base case and cover traces alone,
since an induction trace counts its steps from its own start and had put a
step 0 beside the IGNORED flag's broken copy on Yices. Read again with that
summary, the first run's folders give all 30 tasks the same verdict at the
same step on both solvers:

.. code-block:: text

   crosscheck: PASS, all 30 tasks of 14 runs give the same verdict and step on yices and z3

=================================  =======  =====================================
New task                           Mode     Verdict and step on both solvers
=================================  =======  =====================================
``frontier_step_prove``            prove    PASS, induction closed at step 1
``frontier_step_cover``            cover    PASS, 3 covers reached at step 0
Old step (compares not chained)    prove    FAIL at step 0
Per-list prefixes                  prove    FAIL at step 0 (``progress``)
Counter with the reset clear       prove    FAIL at step 1 (``hold_reset``)
Counter that wraps                 prove    FAIL at step 1 (``saturate``)
=================================  =======  =====================================

On the old step the two solvers name different properties among those that
its trace breaks (Yices ``select_a_onehot``, z3 ``progress`` among others);
the cross-check compares verdicts and steps, and the proof's self-test
accepts either. The self-test's disagreement case paired the counter's
proof with its self-test's task of the same name, which the self-test now
files in a folder of each broken copy, so it pairs the IGNORED flag's proof
with its broken copy instead; ``formal/run_solver_crosscheck.sh selftest``
then passed on all three cases.

A second whole run with the final scripts (428 s, the machine loaded by a
clean-checkout sign-off) agreed on 29 of 30 tasks. The searcher repeat
flag's proof on z3 reached its 300 s time-out, where it took 232 s in the
first run and 148 s in ``solver-crosscheck-1``, so that run failed as it
should; no run on an idle machine was made with the final scripts.
