tile-signoff-2: the tile's sign-off on the final bench
======================================================

The bench gained the long-list jobs of the probe run after ``tile-signoff-1``,
so ``signoff run signoff/vix_tile.toml --record`` ran whole again on the same
routed tile, from commit 8012d7b. It gave SIGNOFF PASS with 26 checks passed,
and the same layout figures as ``tile-signoff-1``: +48.0 ps of setup, +6.1 ps
of hold, 3.36 mW at virus activity and 0.60% of static drop on VSS.
