ci-13: the landing checks with the probe arbiter proof
======================================================

``.ci/run`` ran on a clean clone of 95803ed, which adds ``make
arbiter-proof`` and its self-test to the proofs check, with an empty
``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 1,045 s of wall time:

.. code-block:: text

   PASS bench                      435s
   PASS function-unit              278s
   PASS function-tile               41s
   PASS proofs                      77s
   PASS rtl-equivalence              9s
   PASS tile-flow                   50s
   PASS scan-tile                   35s
   PASS unit-flow                   94s
   14 passed, 0 failed

The arbiter proof took 47 s of the proofs check and its self-test about 6 s.
The unit's function check drew the same mutants as ``goal-open-2``, with 96
and 109 on the arbiter's pointer among its five control survivors.
