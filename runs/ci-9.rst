ci-9: the landing checks of release 4.0
=======================================

``.ci/run`` ran on a clean clone of dde4cb3, release 4.0's commit with the
records of its trial change in metal, with an empty ``HOME``, beside the
release run ``release-8``:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c '.ci/run'

It passed 14 of 14 checks in 1,011 s. The function checks and the flows
run the 1 GHz grade's configurations, and the changed modules' equivalence
with release 3.0 joined them:

.. code-block:: text

   PASS bench                      469s
   PASS function-unit              286s
   PASS function-tile               44s
   PASS rtl-equivalence             10s
   PASS tile-flow                   50s
   PASS unit-flow                   86s
   14 passed, 0 failed
