ci-17: the landing checks with the load data crossing drivers
=============================================================

``.ci/run`` ran on a clean clone of b0374d1, which holds the top's load
data crossing drivers (``flow/unit/drivers.tcl``), the top's new base
digest and pictures, with an empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 2,543 s of wall time (20:20 to 21:02), while
the spare reach and the unit's sign-off at the release bars ran on the same
machine, so the time says nothing of CI alone:

.. code-block:: text

   PASS model                        1s
   PASS bench                     1260s
   PASS function-unit              648s
   PASS function-tile               98s
   PASS proofs                     135s
   PASS bench-cycles                 5s
   PASS register-equivalence         8s
   PASS rtl-equivalence             18s
   PASS tile-flow                  127s
   PASS power-sources                1s
   PASS spares                       6s
   PASS pins-stamp                   0s
   PASS scan-tile                   72s
   PASS unit-flow                  164s
   14 passed, 0 failed

CI's top flow runs through placement, so it sizes and holds the load data
crossings at global placement; the sizing on the global routes is not
reached there. The commits after b0374d1 change records and documents
only.
