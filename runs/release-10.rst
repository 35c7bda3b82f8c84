release-10: the mended layouts at the release bars from a clean checkout
========================================================================

Commit 5d937f5 was cloned into an empty folder and built with an empty
``HOME`` and no ``build/`` link:

.. code-block:: text

   env -i PATH=$PATH HOME= TERM=xterm bash -c 'make signoff SIGNOFF_FLAGS=--release'

It took 65 minutes (3,882 s), beside ``ci-15`` for its first 45, and ended
with exit 2. Make synthesized and laid out both narrow levels from the RTL,
compared both with the committed base digests, ran every project check and
self-test that comes before the whole runs, and signed both levels off with
the release bars:

.. code-block:: text

   PASS base layers: build/vix_tile/final.def matches doc/handoff/vix_tile_narrow_base.tsv in 226 rows and 0 instances outside them, 59645 instances
   PASS base layers: build/vix_unit/final.def matches doc/handoff/vix_unit_narrow_base.tsv in 1128 rows and 8 instances outside them, 395473 instances
   SIGNOFF PASS vix_tile_narrow_1000: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   FAIL  goals        6 of 7 items passed, 0 s
           fail power_mw: 46.458 (at most 44.9) [open: ...]
   SIGNOFF FAIL vix_unit_narrow_1000 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Both final DEFs equal those of ``mend-signoff-1`` byte for byte, and the
record check compared both runs with ``runs/signoff.csv`` of the commit and
passed (32 of 32 figures of the unit). The release bars allow nothing open,
so the virus power goal that ``signoff/pending`` lists fails the unit, and
make stopped there: the hold classes and floors, views, reports and
workload power that follow the whole runs in ``make signoff`` did not run in
this checkout; ``mend-signoff-1`` ran them on the same layouts. The head is
not a release, and release 5.0 (``release-9``) stays the last signed-off
one.
