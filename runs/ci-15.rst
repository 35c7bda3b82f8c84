ci-15: the landing checks on the mended RTL
===========================================

``.ci/run`` ran on a clean clone of 5d937f5, which holds the mended RTL,
the bench's new checks and the frontier proof, with an empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 2,693 s of wall time (10:12 to 10:57), while
``release-10`` built and signed off the same commit from another clean
clone on the same machine:

.. code-block:: text

   PASS model                        1s
   PASS bench                     1563s
   PASS function-unit              453s
   PASS function-tile               91s
   PASS proofs                     131s
   PASS bench-cycles                 4s
   PASS register-equivalence         8s
   PASS rtl-equivalence             16s
   PASS tile-flow                  115s
   PASS spares                       7s
   PASS scan-tile                   83s
   PASS unit-flow                  220s
   14 passed, 0 failed

The proofs check now runs the frontier proof and its self-test as well. The
bench took 1,563 s against 619 s in ``ci-14``, since both clean clones
compiled the bench in Verilator at the same time, so this run says nothing
of the checks' time alone. It is far over the budget of about 20 minutes;
the landing run, with nothing beside it, was not timed here.
