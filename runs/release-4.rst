release-4: release 2.0 signed off from a clean checkout
=======================================================

Commit d1da0b7 was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--release`` ran there on 8 threads, beside ``ci-3``. It built
both levels from the RTL, ran every project check and self-test, signed off
``vix_tile_900`` and ``vix_unit_900`` whole with the release bars, and wrote
the IR maps, the views, the comparison of the pins with release 1.0 (rebuilt
from 89d4b0f), the tile slews' checks, the timing reports and the workload
power. It started at 22:49 UTC and ended with exit code 0 after 34 minutes
21 seconds.

Both verdicts are SIGNOFF PASS with the release bars, and ``record`` found
every main figure within 2% of ``runs/signoff.csv`` (31 of 31 items at each
level). The rebuilt layouts give exactly the figures of ``grade-signoff-2``.

::

  SIGNOFF PASS vix_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS vix_unit_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  PASS  record       31 of 31 items passed, 0 s

Project checks, from the run's log::

  24 passed, 0 failed                      (make bench, both simulators)
  bench period: PASS, 41 passed
  PASS old_clock_start: the run fails on the clock edge check
  54 passed, 0 failed                      (make reset-spread)
  mutant proofs: 0 of 3 failed
  xcheck: 3 passed, 0 failed
  PASS vix_tile: 637 items, outline and every pin the same
  PASS vix_unit: 4505 items, outline and every pin the same
  constraints/tile_slews_900.tcl gives the routed unit's slews
  tile slew charges, func SS: every charged slack is at or below the assigned one
  PASS sum VDD: 1.363% at 1.25 times virus power, limit 3.0%
  PASS sum VSS: 1.613% at 1.25 times virus power, limit 3.0%
  PASS u_tile_4 VSS: 1.489% at 1.25 times virus power (tile's worst plus the top's worst feed)

The charges' check passed in both modes at SS and FF, and every self-test
failed its bad case as expected.

Timing of the final layouts (``make timing-excerpt``), by the layout flow's
timer::

  level  mode   corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps
  tile   func   SS      38.8          0.0           28.8         0.0
  tile   func   FF      155.2         0.0           8.7          0.0
  unit   func   SS      50.7          0.0           39.0         0.0
  unit   func   FF      310.2         0.0           16.2         0.0
  flat   func   SS      38.8          0.0           28.8         0.0
  flat   func   FF      321.5         0.0           8.7          0.0

Flat timing gives +38.8 ps of setup at SS and +8.7 ps of hold at FF in each
of the eight tile instances, 22.3 ps of skew in a tile and 55.7 ps across the
unit at SS, and 49.1 ps of clock slew at worst. Sign-off's own timing gives
+32.9 ps and +8.4 ps at the tile, with the input slews charged, and +59.8 ps
and +15.6 ps at the top.

==============================  =============  ===============
Workload power at 1.111 ns      Virus (mW)     Sustained (mW)
==============================  =============  ===============
Tile                            4.157          2.780
Unit                            38.479         26.048
==============================  =============  ===============

All pins were annotated, and the windows are exactly 1,111 ps a cycle
(973.792 to 2,391.430 ns for the virus, 1,137.670 ns over 1,024 cycles for the
sustained workload). The first candidate's figures (``release-3``), read
with ``clk`` at 1.112 ns, were 0.07% lower.
