release-5: release 2.1 signed off from a clean checkout
=======================================================

Commit 47b0acf was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads. It built both levels from
the RTL with their spare clusters, ran every project check and self-test,
compared the rebuilt layouts with the committed base digests, signed off
``vix_tile_900`` and ``vix_unit_900`` whole with the release bars, and wrote
the IR maps, the views, the comparison of the pins with release 1.0 (rebuilt
from 89d4b0f), the tile slews' checks, the timing reports and the workload
power. It started at 02:14 UTC and ended with exit code 0 after 37 minutes.

::

  check_spares: all checks passed in build/vix_tile/final.def
  check_spares: all checks passed in build/vix_unit/final.def
  PASS base layers: build/vix_tile/final.def matches doc/handoff/vix_tile_base.tsv in 162 rows and 0 instances outside them, 59628 instances
  PASS base layers: build/vix_unit/final.def matches doc/handoff/vix_unit_base.tsv in 836 rows and 8 instances outside them, 417067 instances
  SIGNOFF PASS vix_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vix_unit_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  scan: all 8 chains of vix_tile_scan_tb passed
  scan: all 35 chains of vix_unit_scan_tb passed
  PASS sum VSS: 1.532% at 1.25 times virus power, limit 3.0%
  PASS u_tile_4 VSS: 1.422% at 1.25 times virus power (tile's worst plus the top's worst feed)

Both verdicts are SIGNOFF PASS with the release bars, ``record`` passed at
each level against ``runs/signoff.csv`` of ``grade-signoff-3``, and the
rebuilt layouts give exactly that run's figures: tile +44.1 ps setup and
+7.4 ps hold, top +53.1 and +15.2 ps, flat +41.9 ps at SS and +3.6 ps at FF,
4.150 and 38.93 mW at virus power. Every self-test failed its bad case as
expected, the spare check's and the base comparison's included.

The base digests matched a second rebuild from the RTL, after
``base-rebuild-1``, so a change in metal that starts from ``make`` at this
commit starts from the release's base layers. The trial change in metal
(``metal-trial-2``) was not part of this run.
