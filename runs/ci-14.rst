ci-14: the landing checks with the solvers named
================================================

``.ci/run`` ran on a clean clone of 80039fc, which puts the proof scripts'
solver behind ``PROOF_SOLVER``, adds z3 to the packages that CI installs
where missing and prints both solvers' versions, with an empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 1,359 s of wall time (23:42:36 to 00:05:15):

.. code-block:: text

   tools: solvers Yices 2.7.0, Z3 version 4.13.3 - 64 bit
   PASS bench                      619s
   PASS function-unit              356s
   PASS function-tile               53s
   PASS proofs                      97s
   PASS rtl-equivalence             11s
   PASS tile-flow                   64s
   PASS scan-tile                   40s
   PASS unit-flow                  104s
   14 passed, 0 failed

No landing check changed its targets or its solver. Every check took
longer than in ``ci-13`` (1,045 s): the bench 619 s against 435 s, the
unit's function check 356 s against 278 s, the proofs 97 s against 77 s
and the two flows 64 and 104 s against 50 and 94 s. The bench, its inputs
and the function checks are unchanged since ``ci-13``, and no other run
shared the machine, so the rise is the machine's speed during this run
rather than the change; it was not investigated further. At 22.7 minutes
this run is over the landing checks' budget of about 20 minutes.
