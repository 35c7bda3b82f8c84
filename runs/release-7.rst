release-7: release 3.0 from a clean checkout
============================================

Commit 1bb8170 was cloned into an empty folder and built with an empty
``HOME`` and no ``build/`` link:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c 'make signoff SIGNOFF_FLAGS=--release'

It took 41 minutes (2,476 s) at the Makefile's thread counts and ended with
exit 0. Make built the tile from its RTL and compared it with release 2.1's
committed digest, built the top with ``IGNORED`` in its RTL, ran every
project check and self-test and signed off both levels with the release
bars:

.. code-block:: text

   SIGNOFF PASS vix_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vix_unit_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both final DEFs equal those of ``release3-signoff-1`` byte for byte, and the
figures are the same: the top at +104.7 ps of setup and +10.7 ps of hold,
22,146 placed cells and 262 hold buffers at global route, the tile at +48.1
ps and +7.4 ps, and the unit at 38.870 mW under the virus and 26.585 mW
under the sustained workload:

.. code-block:: text

   workload power: vix_unit virus: 38.870 mW over 1417.6 ns at clk 1.111 ns, 100.00% of 84907 pins annotated
   workload power: vix_unit sustained: 26.585 mW over 1137.7 ns at clk 1.111 ns, 100.00% of 84907 pins annotated
   PASS hold floors: 33 class floors kept

The ``record`` check compared both runs with ``runs/signoff.csv`` of the
commit and passed. The self-tests' expected failures print ``FAIL`` lines in
the log, and each self-test passed on them. Release 3.0 is commit 1bb8170.
