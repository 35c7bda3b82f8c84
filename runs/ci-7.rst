ci-7: the landing checks of release 3.0
=======================================

``.ci/run`` ran on two clean clones with an empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

=======  ========  =====================================  ==========  ========
Clone    Commit    State                                  Checks      Time
=======  ========  =====================================  ==========  ========
ci-7     f72b809   release 3.0's checks before its final  13 of 13    1,079 s
                   layout, beside a whole sign-off run
ci-8     457979b   after release 3.0's records            13 of 13    953 s
=======  ========  =====================================  ==========  ========

ECO 2's four checks left CI with its stages, and the register block's
equivalence with release 2.2's block joined it, with the flag's proof in the
proofs check and the repair inputs' self-test in the top's flow check:

.. code-block:: text

   PASS bench                      456s
   PASS function-unit              276s
   PASS proofs                      20s
   PASS register-equivalence         5s
   PASS unit-flow                   82s
   13 passed, 0 failed

ci-7 ran beside the whole sign-off of layout F (``unit-repair-1``),
which slowed its bench and function checks.
