release-8: release 4.0 from a clean checkout
============================================

Commit ead2584 was cloned into an empty folder and built with an empty
``HOME`` and no ``build/`` link:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c 'make signoff SIGNOFF_FLAGS=--release'

It took 43 minutes (2,579 s) at the Makefile's thread counts, beside the
landing checks of ``ci-9`` and other runs for part of the time, and ended
with exit 0. Make synthesized and laid out both levels of the 1 GHz grade
from the RTL, compared both with the committed base digests, proved the
staging buffer equal to release 3.0's RTL, ran every project check and
self-test, and signed off both levels with the release bars:

.. code-block:: text

   SIGNOFF PASS vix_tile_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vix_unit_1000: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both final DEFs and the tile's synthesized netlist equal those of
``grade-signoff-1000-3`` byte for byte, and the figures are the same: the
tile at +39.6 ps of setup and +5.3 ps of hold, the top at +70.8 ps and
+10.2 ps with 172 hold buffers at global route, and the unit at 43.982 mW
under the virus and 29.629 mW under the sustained workload:

.. code-block:: text

   PASS base layers: build/vix_tile/final.def matches doc/handoff/vix_tile_base.tsv in 162 rows and 0 instances outside them, 58997 instances
   PASS base layers: build/vix_unit/final.def matches doc/handoff/vix_unit_base.tsv in 836 rows and 8 instances outside them, 420596 instances
   PASS tile pin arrivals: load_valid top 63.9 ps, needs 583.6 of the tile's 585 ps (u_tile_5/load_a_valid)
   PASS hold floors: 33 class floors kept
   PASS hold floors: 36 class floors kept
   workload power: vix_unit virus: 43.982 mW over 1276.0 ns at clk 1 ns, 100.00% of 86215 pins annotated
   workload power: vix_unit sustained: 29.629 mW over 1024.0 ns at clk 1 ns, 100.00% of 86215 pins annotated

The ``record`` check compared both runs with ``runs/signoff.csv`` of the
commit and passed. The self-tests' expected failures print ``FAIL`` and
``ERROR`` lines in the log, and each self-test passed on them. Release 4.0
is commit ead2584.
