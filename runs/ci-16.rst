ci-16: the landing checks with the tile's new inputs and synthesis
==================================================================

``.ci/run`` ran on a clean clone of bf75e5e, which holds the tile's inputs
at their pins, the synthesis that weighs power by the virus run (whose dump
the tile flow now simulates first) and the top's crossing sizing, with an
empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 2,494 s of wall time (15:03 to 15:45), while
``make signoff`` ran in the head's build folder on the same machine, so the
time says nothing of CI alone:

.. code-block:: text

   PASS model                        1s
   PASS bench                     1254s
   PASS function-unit              611s
   PASS function-tile              100s
   PASS proofs                     138s
   PASS bench-cycles                 5s
   PASS register-equivalence         8s
   PASS rtl-equivalence             19s
   PASS tile-flow                   96s
   PASS power-sources                1s
   PASS spares                       5s
   PASS pins-stamp                   1s
   PASS scan-tile                   68s
   PASS unit-flow                  187s
   14 passed, 0 failed

The commits after bf75e5e change the top's hold extras and the tile's slew
charges, which CI's top flow through placement and early sign-off do not
reach, and documents; CI was not run again on them.
