solver-crosscheck-1: every proof on Yices and on z3
===================================================

Every proof under ``formal/`` ran once on Yices and once on z3 from a clean
clone of e50e37b with an empty ``build/`` and an empty ``HOME``, and both
solvers gave the same verdict at the same step on all 25 tasks. The run
answers finding 53: the arbiter proof's configuration and record said that the
installed Yices "can pass a false property on sums", and no run here shows
such a case, so that sentence is withdrawn (the correction at the end of
``runs/arbiter-proof-1.rst``).

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c 'make solver-crosscheck; make solver-crosscheck-selftest'

Tools: SymbiYosys 0.68 on Yosys 0.69, Yices 2.7.0 and z3 4.13.3 (the Debian
package ``z3`` 4.13.3-1, which ``.ci/install.sh`` installs where it is
missing; ``tools/check_tools.sh`` requires both solvers and prints their
versions).

How it runs
-----------

``formal/run_solver_crosscheck.sh`` runs each of the proof scripts in both
of its modes, ``prove`` and ``selftest``, on each solver: the job cycle
counter (``run_proof.sh``), the ``IGNORED`` flag (``run_ignored_flag.sh``),
the three survivor proofs of ``make mutant-proofs`` (``run_mutant_proof.sh``
with ``repeat``, ``collector`` and ``store_port``) and the probe arbiter
(``run_arbiter_proof.sh``), twelve runs a solver, six side by side.
``PROOF_SOLVER`` makes each script put every task of its staged
configuration on one ``smtbmc`` engine on that solver
(``formal/set_solver.sh``). So the cross-check holds every ``prove`` task on
the design, each script's cover and bounded tasks, and each self-test's
broken copy, on which a claim is false.

``formal/solver_crosscheck.py`` then reads every task folder: the engine in
the configuration that the task ran (it must be the solver the run is filed
under), the verdict, the step and the time. A ``prove`` task's step is the
induction step at which the induction closed, or the base case's failing
step; a bounded run's is its failing step or its depth; a cover's the step
of its last reached cover. A task passes when both solvers give PASS or both
FAIL at the same step, and each proof script ends with exit code 0 on both
(each script checks its own expected verdicts). An error, a time-out, an
unknown, a task missing on one solver or a line that cannot be read fails
it. The table is ``build/formal/solvers/crosscheck.tsv``.

Results
-------

``make solver-crosscheck``: PASS, 25 of 25 tasks agree, every script ended
with exit code 0 on both solvers, 163 s of wall time. The runs took 30 s on
Yices and 530 s on z3 in all (the sums of each script's time).

.. code-block:: text

   crosscheck: all runs ended after 163 s with 6 side by side
   crosscheck: PASS, all 25 tasks of 12 runs give the same verdict and step on yices and z3, table in .../build/formal/solvers/crosscheck.tsv

.. csv-table::
   :header: "Run", "Task", "Mode", "Verdict on both solvers", "Yices (s)", "z3 (s)"
   :widths: 18 34 7 25 8 8

   "``cycles-prove``", "``job``", "prove", "PASS, induction closed at its step 2", "0", "5"
   "``cycles-selftest``", "``job``", "prove", "FAIL at step 1", "0", "0"
   "``ignored_flag-prove``", "``ignored_flag_cover``", "cover", "PASS, last cover at step 6", "1", "1"
   "``ignored_flag-prove``", "``ignored_flag_prove``", "prove", "PASS, induction closed at its step 2", "0", "0"
   "``ignored_flag-selftest``", "``ignored_flag_prove``", "prove", "FAIL at step 1", "0", "0"
   "``repeat-prove``", "``repeat_flag_cover``", "cover", "PASS, last cover at step 1", "0", "0"
   "``repeat-prove``", "``repeat_flag_prove``", "prove", "PASS, induction closed at its step 2", "1", "148"
   "``repeat-selftest``", "``repeat_flag_selftest``", "bmc", "FAIL at step 27", "2", "107"
   "``collector-prove``", "``collector_reset_cover``", "cover", "PASS, last cover at step 5", "1", "1"
   "``collector-prove``", "``collector_reset_prove``", "prove", "PASS, induction closed at its step 4", "1", "4"
   "``collector-selftest``", "``collector_reset_selftest``", "bmc", "FAIL at step 11", "1", "3"
   "``store_port-prove``", "``store_port_reset_cover``", "cover", "PASS, last cover at step 1", "0", "0"
   "``store_port-prove``", "``store_port_reset_prove``", "prove", "PASS, induction closed at its step 2", "2", "17"
   "``store_port-selftest``", "``store_port_reset_selftest``", "bmc", "FAIL at step 1", "0", "0"
   "``arbiter-prove``", "``cover``", "cover", "PASS, last cover at step 12", "1", "21"
   "``arbiter-prove``", "``prove``", "prove", "PASS, induction closed at its step 2", "2", "48"
   "``arbiter-prove``", "``tight``", "bmc", "FAIL at step 12", "0", "11"
   "``arbiter-selftest``", "``arbiter_pick_at_or_above_last/prove``", "prove", "FAIL at step 4", "0", "0"
   "``arbiter-selftest``", "``arbiter_pick_at_or_above_last/rule``", "bmc", "FAIL at step 14", "0", "18"
   "``arbiter-selftest``", "``arbiter_pointer_first_issue_stuck/prove``", "prove", "FAIL at step 3", "0", "0"
   "``arbiter-selftest``", "``arbiter_pointer_first_issue_stuck/rule``", "bmc", "FAIL at step 14", "0", "19"
   "``arbiter-selftest``", "``arbiter_pointer_second_issue_inverted/prove``", "prove", "FAIL at step 3", "0", "0"
   "``arbiter-selftest``", "``arbiter_pointer_second_issue_inverted/rule``", "bmc", "FAIL at step 14", "0", "21"
   "``arbiter-selftest``", "``checks/cover_over``", "cover", "FAIL, covers unreached in 16 steps", "0", "38"
   "``arbiter-selftest``", "``checks/tight_at``", "bmc", "PASS to depth 16", "0", "49"

Where a bounded run fails, the two solvers' traces may name different
searchers at the same step: on the arbiter's tightness run, Yices's trace
fails the bound of searcher 4 at step 12 and z3's that of searcher 3; on the
rule alone with mutant 96, Yices names searcher 2 and z3 searchers 0 and 2
to 6, all at step 14. Both are traces from reset that fail the same
assertion at the first step at which it can fail, and the cross-check
compares verdicts and steps, not witnesses. The arbiter's self-test reads
``rst_n`` low at step 0 in every such trace on both solvers.

No task disagreed, so no trace had to be replayed in a simulator, and no
landing check moves to another solver. The landing checks keep one solver
per task: z3 for the job cycle counter, the ``IGNORED`` flag and the
arbiter's proof, Yices for the three survivor proofs and the arbiter's
bounded runs and cover.

The claim about sums
--------------------

A reproduction would have been a task on which Yices passes and z3 fails.
The run above holds eight broken copies on which a claim is false (the
wrapping counter, the flag without its clear, the three survivor proofs'
patches and the arbiter's three patches), and the arbiter's tightness run
and cover past the bound, which must fail; Yices failed each of them at the
step at which z3 did. The arbiter's
checker adds 6-bit sums, one bit wider than its counts. The same
cross-check ran again on copies of ``formal/`` with those sums 32 bits wide,
as the checker had them before its first record, and 5 bits wide, the
counts' own width, so that a sum can wrap in a state that the induction
leaves free:

.. code-block:: text

   T=build/formal/sum_width
   for W in 5 32; do
     rm -rf $T/$W && mkdir -p $T/$W && cp -r formal $T/$W/formal && ln -s "$PWD/tb" $T/$W/tb
     sed -i "s/localparam int SUM_WIDTH = COUNT_WIDTH + 1;/localparam int SUM_WIDTH = $W;/" $T/$W/formal/vix_probe_arbiter_props.sv
     $T/$W/formal/run_solver_crosscheck.sh check rtl $T/$W/work 6 > $T/$W.log 2>&1
     tail -n 1 $T/$W.log
   done

They ran in the same clean clone, one after the other, with the same empty
``HOME``:

.. list-table::
   :header-rows: 1

   * - Checker's sums
     - Arbiter proof, Yices / z3
     - Broken copies: proof / rule alone
     - All 25 tasks
   * - 6 bits (as committed, the run above)
     - PASS, induction step 2, 2 s / 48 s
     - FAIL at steps 3, 3 and 4 / FAIL at step 14 on each, on both solvers
     - agree
   * - 32 bits
     - PASS, induction step 2, 4 s / 78 s
     - the same
     - agree
   * - 5 bits
     - PASS, induction step 2, 2 s / 49 s
     - the same
     - agree

The arbiter's cover, tightness run and the self-test's own checks gave the
verdicts and steps of the committed checker at both widths as well.

No installed Yices run gave a verdict that z3 did not, so the claim is not
reproduced and is withdrawn. The arbiter's proof stays on z3, the solver of
its first record, and its configuration now says so; Yices gives the same
verdicts in about a second where z3 takes 48 s.

Self-test
---------

``make solver-crosscheck-selftest``: PASS in 27 s. The summary is seen to fail
on each bad input:

.. code-block:: text

   crosscheck: selftest case timeout fails as expected: arbiter-prove prove: ended PASS on yices and TIMEOUT on z3, and only PASS or FAIL decides
   crosscheck: selftest case disagree fails as expected: cycles job: PASS on yices against FAIL on z3; a failure whose trace replays on the RTL in a simulator decides
   crosscheck: selftest case engine fails as expected: cycles job on z3: .../engine/z3/cycles/job ran on 'smtbmc yices', not smtbmc z3
   crosscheck: selftest PASS, the summary fails on a time-out, a disagreement and a run on another solver

The time-out case runs the arbiter's proof on z3 with ``PROOF_TIMEOUT=5``;
the disagreement case files the counter's proof on Yices beside its
self-test's wrapping copy on z3; the engine case files a run on Yices under
z3.

Not covered
-----------

- The cross-check does not replay a disagreeing failure in a simulator; it
  reports the task as undecided and fails. None disagreed here.
- ``make register-equivalence`` and ``make rtl-equivalence`` run in the
  equivalence tool, not on these solvers, and are not part of the
  cross-check.
- ``make solver-crosscheck`` and its self-test are not landing checks: the
  cross-check takes about three minutes, and CI keeps one solver per task
  (``ci-14`` took 1,359 s without them).
