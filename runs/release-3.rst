release-3: make signoff from a clean checkout of release 2.0
============================================================

Commit 4524f6b was cloned into an empty folder, and ``make signoff
SIGNOFF_FLAGS=--record`` ran there with an empty environment but for
``PATH`` and ``HOME``, on 8 threads. It built both levels from the RTL, ran
every project check and self-test, signed off ``vix_tile_900`` and
``vix_unit_900`` whole, and wrote the IR maps, the views, the comparison of
the pins with release 1.0 (rebuilt from 89d4b0f), the timing reports and the
workload power. It ended with exit code 0 after 32 minutes, and its
``runs/signoff.csv`` rows for both configurations are committed.

Both verdicts are SIGNOFF OPEN, and what is open is exactly the rows of
``signoff/pending``: the bench's ``test=handshake,seed=7``, the same run on
both netlists, coverage and mutants, and at the top the level check that
reads the tile's verdict. Every other check passed, 23 at the tile and 24 at
the top. The layouts, figures and maps equal those of ``grade-signoff-1``.

::

  SIGNOFF OPEN vix_tile_900 (not signed off): 23 passed; open: bench, coverage,
    mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record
  SIGNOFF OPEN vix_unit_900 (not signed off): 24 passed; open: bench, coverage,
    mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults,
    record
  OPEN  bench        13 of 14 items passed
  PASS  slack        30 of 30 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed

Project checks, from the run's log::

  bench misses: 24 results, 4 listed misses, 0 failures
  bench misses: 54 results, 24 listed misses, 0 failures
  PASS vix_tile: 637 items, outline and every pin the same
  PASS vix_unit: 4505 items, outline and every pin the same
  PASS sum VDD: 1.362% at 1.25 times virus power, limit 3.0%
  PASS sum VSS: 1.612% at 1.25 times virus power, limit 3.0%

Timing of the final layouts (``make timing-excerpt``)::

  level  mode   corner  setup_wns_ps  setup_tns_ps  hold_wns_ps  hold_tns_ps
  tile   func   SS      38.8          0.0           28.8         0.0
  tile   func   FF      155.2         0.0           8.7          0.0
  unit   func   SS      50.7          0.0           39.0         0.0
  unit   func   FF      310.2         0.0           16.2         0.0
  flat   func   SS      38.8          0.0           28.8         0.0
  flat   func   FF      321.5         0.0           8.7          0.0

These are the layout flow's timer on the final layouts; sign-off's own timing
gives +49.8 ps and +8.4 ps at the tile and +59.8 ps and +15.6 ps at the top.

Workload power at 1.111 ns (``make workload-power``), all pins annotated:

=========  =============  ===============
Level      Virus (mW)     Sustained (mW)
=========  =============  ===============
Tile       4.154          2.778
Unit       38.450         26.025
=========  =============  ===============

Release 1.1 drew 34.51 and 23.25 mW at the unit and 3.718 and 2.475 mW at
the tile (``workload-power-4``), so the grade draws 11.4% and 11.9% more at
the unit, close to the clock's 12.5%.

The same build was then signed off with the release bars,
``signoff run signoff/vix_tile_900.toml --release`` and the same for the
top, each with its own output folder. The release bars allow no open item,
so both end in FAIL on the pending items alone, and every other check,
``record`` included, passes::

  SIGNOFF FAIL vix_tile_900 (not signed off): 24 passed; failed: bench,
    coverage, mutants, gatesim; not applicable: frozen, macros, antenna,
    rebuilt, levels, faults
  SIGNOFF FAIL vix_unit_900 (not signed off): 25 passed; failed: bench,
    coverage, mutants, gatesim, levels; not applicable: frozen, antenna,
    rebuilt, faults

``make signoff SIGNOFF_FLAGS=--release`` would stop at the tile's run for the
same reason. That command was not run for this record.
