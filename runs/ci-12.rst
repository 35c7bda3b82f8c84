ci-12: the landing checks after the virus power trial
=====================================================

``.ci/run`` ran on a clean clone of 9f9b18b, with the trial's sizing
recovery in the flow (off in both parts), ``make power-account``, the
context constraints' new comment and the records of the trial, with an
empty ``HOME``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 946 s:

.. code-block:: text

   PASS bench                      440s
   PASS function-unit              281s
   PASS function-tile               37s
   PASS rtl-equivalence              8s
   PASS tile-flow                   41s
   PASS power-sources                0s
   PASS spares                       3s
   PASS scan-tile                   30s
   PASS unit-flow                   83s
   14 passed, 0 failed

CI does not run the sizing recovery, which is off, nor ``make
power-account``, which reads whole sign-off runs.
