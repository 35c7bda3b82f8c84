base-rebuild-1: a rebuild from the RTL against the base digests
===============================================================

A change in metal starts from the layout that make rebuilds, so the rebuild
must give the base that went to masks exactly. ``make tile unit`` ran with
``BUILD`` set to an empty folder, at the Makefile's thread counts (8 for the
tile, 4 for the top), from synthesis on, at the commit that first committed
the digests (c6031ce). ``scripts/base_digest.py compare`` then read both
final layouts against ``doc/handoff/``::

  PASS base layers: .../vix_tile/final.def matches doc/handoff/vix_tile_base.tsv in 162 rows and 0 instances outside them, 59500 instances
  PASS base layers: .../vix_unit/final.def matches doc/handoff/vix_unit_base.tsv in 836 rows and 8 instances outside them, 422547 instances

Every instance's name, cell, orientation and place, fill included, came out
the same at both levels. The layouts changed after this run (the tile's slew
allowance and the top's hold margin), and the digests were written again.
Those of the release are compared by ``make signoff`` itself, which runs
``check-base-digests`` on the layouts that it builds, so the release's run
from a clean checkout repeats this test. A rebuild with another tool
version or thread count was not tried.
